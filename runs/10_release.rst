.. =============================================================================
.. 10_release.rst           Release 1.1 of the fme block
.. =============================================================================

=============================
Release 1.1: layout of run 11
=============================

Release 1.1 is the layout of run 11 (``runs/09_release_1_1.rst``). The
layout was built from commit ``48c430b``, and its figures were recorded by a
whole sign-off with ``--record`` (``runs/signoff.csv``, committed in
``bdc49ab``), which gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

Release run
-----------

A fresh clone of commit ``8b310cfb1199`` (release 1.1), with an empty build
folder, an empty home folder and only the tool paths in its environment,
ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage from synthesis to the GDS and the hand-off views in
948 s, ran the whole sign-off with the release bars and then the project's
own checks, and took 2,407 s in all. Its routed DEF and its final DEF are
the same byte for byte as those of the recorded run (final DEF SHA-256
``1b28bb229573abd7...``). It gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, faults
    XCHECK PASS
    scan shift: 8 passed, 0 failed
    vt share: SLVT 5.9 % (limit 25 %): pass
    gds layers: pass, no shape above M7
    whole sign-off: every step passed

The release bars found nothing open, with ``signoff/pending`` empty, and
``record`` held every figure to the recorded ones (17 of 17 items). A
continuous integration run in another clean clone ran beside the first ten
minutes of the build, so the build time is an upper bound.

Excerpts of the release report (``report.json``)::

    slack   setup/func/SS         0.021025 ns (at least 0), u_scorer.g_lane[0].u_lane.vp2[1]$_DFF_P_/QN
                                  to u_scorer.g_lane[0].u_lane.ev3[24]$_DFF_P_/D
    slack   output_setup/func/SS  0.034148 ns (at least 0), core_rst_n to hom_valid
    slack   hold/func/FF          0.005091 ns (at least 0), g_slice[1].u_slice.candidate_q[33]$_DFF_P_/QN
                                  to g_slice[1].u_slice.query[33]$_DFF_P_/SI
    clocks  port_skew/func/SS/core_clk  0.0069378 ns (at most 0.05555), 0 of 1975 port registers over
    ir      drop/VDD              0.21529 % (at most 3), 1.51 mV at u_match_list.u_list0.u_macro
    ir      drop/VSS              0.28414 % (at most 3), 1.99 mV at clkbuf_leaf_48_core_clk
    size    cells                 47633 cells (at most 1.5e+05), buffers and ties aside
    figures placed_cells=52861 cell_area_um2=8350.1 utilisation_pct=52.6 die_area_um2=44287
            power_mw=59.58 clock_latency_ns=0.297 clock_skew_ns=0.0241 drc_violations=0

Hand-off
--------

``make handoff`` built the GDS, the LEF abstract, the Liberty at SS and FF,
the scan netlist, the SPEF, the SDC of each mode, the stack derivation
script and the derived technology LEF into ``build/fme/handoff/`` with
their SHA-256 sums. The committed LEF and Liberty equalled the rebuilt ones
(``rebuilt``, 3 of 3). On the recorded run, ``make check-handoff-sdc``
agreed with sign-off within 0.1 ps in both modes at SS and FF, ``make
check-views`` put every port group of the Liberty views within 2.5 ps of
sign-off at SS and FF, ``make check-stack-rc`` found the stack's rules
within 0.04% of the kit's on the kit's technology, and ``make
timing-compare`` found the flow within 0.14 ps of sign-off on the worst 100
register endpoints of each set. These four were run on the build of the
recorded run, not in the release clone.

What is not covered
-------------------

The four checks that sign-off reported as not applicable are these:

- ``frozen``: the configuration freezes no file.
- ``antenna``: the ASAP7 kit has no antenna rules, and no antenna check was
  run on the block.
- ``levels``: the macros are SRAMs with no layout, not hardened blocks, so
  the block has one level.
- ``faults``: no fault is listed for the sign-off run. The project's own
  checks are each seen to fail on a bad input by ``make check-faults``,
  ``make check-floorplan``, ``make check-handoff-sdc``, ``make check-views``
  and ``make check-stack-rc``.

Sign-off's DRC ran the kit's deck on 97 of the die's 481 windows and did
not judge 77,577 markers in 12 rules that stock blocks break too. The kit
has no LVS deck and no macro layout, so LVS traced connectivity with the
macros as their LEF pins. Against the RTL, 8,925 of 9,951 next states were
proved and the rest compared in 64 random runs. The macros' timing and
power rest on their typical-only Liberty.
