.. =============================================================================
.. 18_coef_edges.rst        Run 22, the scorer conversion's rounding edge
.. =============================================================================

========================================================================
Run 22: the conversion's rounding edge, run 21's layout signed off again
========================================================================

The scorer takes each FP32 coefficient as the largest fixed-point value not
above it (specification 5.5). For a negative coefficient the sticky bit of
``fme_scorer_coef`` (line 131, bits of the magnitude below the unit)
decides between the truncated magnitude and one unit more. With the
condition one place early (``a_shift > 7 + a_trailing``), an exact negative
coefficient whose lowest set bit is the unit of its format converts one
unit low; one place late (``a_shift > 9 + a_trailing``), a negative
coefficient half a unit past a whole number of units converts one unit
high. This run adds ``coef_edges``, a test that shows either at the ports
of ``fme``, and the two changes as planted faults, and signs off run 21's
layout again with them. The RTL, the layout and release 1.5.2 are
unchanged.

Test
----

``coef_edges`` (chained behind ``cell_edges`` in the ``degenerate`` run)
builds two frames of five records with MAX_ITER 1 and a tolerance of half
a pixel (specification 10). The four records of bin 0 are a vertical flip
about the row at 768 pixels, each partner moved by up to a quarter pixel
by a fixed search sequence; the test takes the first set whose hypothesis,
by the reference model, has a negative A term that is an odd multiple of
the unit (first frame) or of half the unit (second frame). A fifth record
in bin 1, with its partner and decoy in its search group, is placed where
its inlier test under the converted hypothesis gives the other answer with
the term one unit lower (first frame) or higher (second frame). Each frame
checks the term's word on ``hom_coef`` and ``hom_inliers``, beside the
testbench's comparison of every result with the model. The search uses no
random number of the run, so both frames are the same at every seed.

================ =========== ============= ================= ==================== ========
Frame            Term        Word          Fixed (units)     Fifth record         Inliers
================ =========== ============= ================= ==================== ========
unit             h22         ``BF80D968``  -1,055,533        (13412, 12160) to    4
                                                             (13386, 12404),
                                                             outside
half unit        h22         ``BF7C3DF8``  -1,033,184        (13651, 12208) to    5
                                                             (13735, 12359),
                                                             inside
================ =========== ============= ================= ==================== ========

Coordinates are u12.4 (1/16 pixel).

Results on the RTL, with ``+test=coef_edges +seed=7`` alone and with the
whole ``degenerate`` run of ``design.json``:

=================================== ===================================== =====================================
RTL                                 ``coef_edges`` alone                  ``degenerate`` run
=================================== ===================================== =====================================
``rtl/`` as committed               ``BENCH PASS``                        ``BENCH PASS``
line 131 with ``6'd7`` (sticky bit  ``FAIL frame 2: 5 inliers, model 4``  ``FAIL frame 36: 5 inliers, model 4``
one place early)
line 131 with ``6'd9`` (sticky bit  ``FAIL frame 4: 4 inliers, model 5``  ``FAIL frame 38: 4 inliers, model 5``
one place late)
=================================== ===================================== =====================================

The ``degenerate`` run of the last row is sign-off's fault run; the others
were run in the simulator alone.

The two changed lines are the planted faults
``tests/cases/faults/coef_sticky_on_exact.patch`` and
``coef_sticky_lost_at_half.patch`` under ``[[fault]]`` in
``signoff/fme.toml``.

Sign-off
--------

The layout was rebuilt from the committed files with an empty build
folder (``make views handoff route-picture``, 9 min 34 s at eight threads)
and its final DEF has run 21's SHA-256
(``9067d65d4c9da52ed2a7eae086dcc5807f9fc7ae5869c32162a30714e595f684``).
``make signoff`` on commit ``b4223ff`` (24 min 19 s), excerpt::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  gatesim      24 of 24 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  faults       28 of 28 items passed, 244 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fme: 31 passed; not applicable: frozen, antenna, levels
    whole sign-off: every step passed

    coef_sticky_on_exact | caught by bench:run/test=degenerate,seed=7,then=scorer_edges
      +solver_edges+cell_edges+coef_edges: BENCH FAIL 2 errors, after: [20305000] FAIL
      frame 36: 5 inliers, model 4
    coef_sticky_lost_at_half | caught by bench:run/test=degenerate,...: BENCH FAIL 3
      errors, after: [20668000] FAIL frame 38: 4 inliers, model 5

Every figure equals run 21's (power 41.28 mW, setup +18.2 ps, hold
+4.9 ps, drop 1.63% on both rails; ``make ir-drop`` 10.54% and 10.65% at
the sizing condition, 2.07% on the workload at 0.70 V). Mutants: 30 of 30
and 20 of 20, 29 of 30 by the design's own bench alone (0:21, as in run
21). The gate-level runs of the testbench (``gatesim``) include
``coef_edges`` on the synthesized and the final netlists.

``make mutant-draws`` with the new testbench: seeds 2 to 6 caught 29, 26,
27, 28 and 29 of 30 and 19, 19, 20, 20 and 19 of 20, with the same
survivors as on run 21 (2:12, 92; 3:20, 26, 27, 28, 93; 4:4, 15, 21;
5:25, 26; 6:28, 107). None of these draws changes line 131 of
``fme_scorer_coef``.

``.ci/run`` in a clean clone of ``b4223ff`` with an empty home folder:
``ci: 16 passed, 0 failed`` (8 min 32 s).

Not run
-------

``make estimator-sim`` runs only the estimator edge tests, so the two-lane
build does not run ``coef_edges``; the conversion unit is one for both lane
counts. The search places the record only for an A term (h11, h12, h21,
h22); the rounding edges of h13, h23, h31 and h32 are not tested, nor
positive coefficients, which convert without the sticky bit.
