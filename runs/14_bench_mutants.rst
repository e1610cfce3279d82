.. =============================================================================
.. 14_bench_mutants.rst     Testbench answers to further mutant draws
.. =============================================================================

==================================================
Run 15: the testbench against further mutant draws
==================================================

Releases 1.3 and 1.4 were signed off with sign-off's own draw of mutants
caught in full (30 of 30, 20 of 20). Five further draws (``--seed 2`` to
``--seed 6``) on release 1.3's RTL (``signoff/fme.toml``) and on release
1.4's patched copy (``signoff/fme_eco.toml``) left survivors, and the draws
with seeds 3 and 5 missed the bar of 26 of 30 on both. This run changes the
testbench alone. ``rtl/``, ``model/``, ``eco/rtl.patch``, the scripts and
both layouts are as they were, and ``eco/tb.patch`` was made again on the
new testbench with the same changes as before.

Draws
-----

Each draw ran as ``signoff run signoff/CONFIG.toml --only mutants --seed N
-j 4 --out DIR``, with its own folder. Seed 0 below is sign-off's own draw,
run without ``--seed``. "Before" is the testbench of commit
``6e9c2b83b5ce`` (release 1.4), "after" that of commit ``8ec3dd9``. Both
configurations drew the same mutants, and the table gives caught of all and
caught in control logic.

==== ============================ ============================ ============================ ============================
Seed ``fme`` before               ``fme`` after                ``fme_eco`` before           ``fme_eco`` after
==== ============================ ============================ ============================ ============================
0    30 of 30, 20 of 20           30 of 30, 20 of 20           30 of 30, 20 of 20           30 of 30, 20 of 20
2    26 of 30, 19 of 20           29 of 30, 20 of 20           26 of 30, 19 of 20           29 of 30, 20 of 20
3    **24 of 30**, 20 of 20       26 of 30, 19 of 20           **24 of 30**, 19 of 20       26 of 30, 19 of 20
4    27 of 30, 20 of 20           28 of 30, 20 of 20           27 of 30, 20 of 20           28 of 30, 20 of 20
5    **24 of 30**, 18 of 20       27 of 30, 19 of 20           **24 of 30**, 18 of 20       27 of 30, 19 of 20
6    27 of 30, 19 of 20           29 of 30, 19 of 20           27 of 30, 19 of 20           29 of 30, 19 of 20
==== ============================ ============================ ============================ ============================

Every draw now meets both bars. Control mutant 93 of seed 3 (a compare
step of Hamming slice 0) was proved equivalent in the draw of ``fme``
before and survived the others, because the proof did not finish within
its minute.

Survivors answered by a test
----------------------------

Five tests were added and chained behind existing runs, because sign-off
takes twelve runs at most and all twelve were in use. A run now starts with
one test and names the tests that follow with ``+then=a+b``. Each mutant
below was run again with the new testbench in its draw, and the line is
the first failure of its log (``mutants/runs/N.log``).

=========== ==================================== ===================== =============================================================
Seed:mutant Change                               Test                  First failing line
=========== ==================================== ===================== =============================================================
3:19        ``u_cfg_free_sync`` reset value of   ``core_reset_hold``   ``FAIL kp_tready high 4.444 ns after core_rst_n rose, before
            stage 1 stuck at 1                                         the fabric could answer the core's request``
2:3         lane 0 ``w_positive3`` stuck at 1    ``scorer_edges``      ``FAIL frame 14: 4 inliers, model 3``
2:30        lane 0 ``v_y1[16]`` stuck at 1       ``scorer_edges``      ``FAIL frame 14: h11 is 3f800000, model bf800000``
4:30        bit 0 of ``first_bin = 3'(b)``       ``scorer_edges``      ``FAIL frame 18: 1 inliers, model 4``
5:13        ``u_coef.b_overflow`` stuck at 0     ``scorer_edges``      ``FAIL frame 12: h11 is 3f94a998, model 3f800000``
5:99        ``b_valid && !in_range`` stuck at 0  ``scorer_edges``      ``FAIL frame 12: h11 is 3f94a998, model 3f800000``
2:16        FMA trailing zeros, ``zeros[57]``    ``solver_edges``      ``FAIL frame 22: h31 is b7d9c431, model b7d9c430``
            stuck at 0
5:10        FMA leading zeros, level 0 ``none``  ``solver_edges``      ``FAIL frame 24: h12 is 2e12ac1d, model 2efc22fe``
            stuck at 0
5:5         bit 3 of the ``a22`` shift stuck at  ``solver_edges``      ``FAIL frame 27: h12 is 00000000, model 80000000``
            1 in the prediction
6:22        converter ``fixed[3]`` stuck at 1    ``solver_edges``      ``FAIL frame 20: h11 is 3f7b5abe, model 3f7fffff``
3:25        ``own_x_low_q[15]`` stuck at 1 in    ``cell_edges``        ``FAIL frame 29: h11 is 3f7ffff1, model 404aa482``
            the own-column sum
6:24        bit 8 of ``coef_a22 * y_low``        ``cell_edges``        ``FAIL frame 34: h11 is 3f800000, model 3feaa9e2``
            inverted
2:91        ``draw_count[8]`` stuck at 0         ``long_stop``         ``FAIL frame 6: STAT_EST 016a0010, model inliers 16
                                                                       iterations 262``
=========== ==================================== ===================== =============================================================

The causes were all of one kind: the change shows only at an edge that no
run reached. ``core_reset_hold`` holds the core reset for 9 to 64 cycles
with beats waiting and requires ``kp_tready`` to stay low for two fabric
periods and three core cycles after the release (8.3 ns), because the core
asks for its configuration only once it has left the reset (specification
7.3). The design gives 12.2 to 14.4 ns. With the free level stuck at 1 the
fabric answers the request that the core raises during the reset, and
``kp_tready`` rises 4.4 ns after the release. ``scorer_edges`` builds exact
hypotheses from four hand-placed records: h31 = 2 for the P format's
overflow, a tolerance of 0 with one record behind the horizon, a record
exactly at the tolerance, and a list whose lowest filled bin is 6.
``solver_edges`` sends points below half a pixel, two quads found by search
whose FMA results end on an exact tie at the sticky boundary and cancel
down to bit 12 of the window, and a vertical scale of 5 that puts h22 in
[4, 8) in the prediction. ``cell_edges`` places keypoints on the first and
last position step of every column and row with 64-pixel columns, and
queries predicted next to a change of search group after a rotated frame
pair. ``long_stop`` stops at hypothesis 262 with a confidence of 823, so
the draw count passes 256.

Survivors listed with their evidence
------------------------------------

The survivors below change no output that a test within the
specification can show. None was answered by a change of the design.

=========== ==================================== ==============================================================
Seed:mutant Change                               Evidence
=========== ==================================== ==============================================================
3:20        reciprocal's range test stuck at 0   The branch needs an exponent of p33 of 253 or more. With
                                                 coordinates below 2^12 the solver's products bound p33 below
                                                 2^106 (exponent at most 232). These are also the only lines
                                                 that coverage does not reach.
3:27        bit 2 of the FMA's underflow         Every solver value is a multiple of 2^-36 except 1/p33 and
            constant                             the products with it, so underflow needs a cancellation of
                                                 about 120 bits in one solve.
3:28        ``b_top`` stuck at 0 in the FMA's    An infinite operand fails the finiteness check of the same
            infinite product                     solve, so the hypothesis is rejected either way, and a
                                                 rejected hypothesis never reaches the result.
4:16        bit 2 of h13's exponent in the       Changes only \|h13\| of 32768 or more, which the scorer's
            prediction's saturation test         s15.16 conversion rejects, and -32768.0, for which both paths
                                                 give -2^19.
6:28        ``own_x_low_q[3]`` stuck at 1 in     The other addend is shifted by 8 bits, so bit 3 reaches only
            the own-column sum                   bit 3 of the sum, which nothing reads.
3:26        slice 3 ``query[103]`` inverted      The query register is also the bank's write data, so every
                                                 stored descriptor and every query of bank 3 carry the same
                                                 inverted bit and every distance is unchanged.
2:11        slice 3 ``compare_step_q`` stuck     Extra compares fall outside the four slot cycles and before
            at 1                                 the first slot, whose start discards them; the merge reads
                                                 the slice one edge before an extra update can show.
3:93        slice 0 ``best_slot`` compare        Same cause as 2:11. Proved equivalent by the check in one of
(control)   outside the slot cycles              the six draws of seed 3 that were run.
5:25        ``hold_last_q`` inverted             The register toggles, and its one reader samples it exactly
                                                 four cycles after the load, when three toggles and the
                                                 inversion give back the loaded value.
5:17        clock of the solver's sample gate    The gated registers load on the falling edge of the start
            inverted                             cycle the value they would load on the next rising edge,
                                                 because their source is stable then, and their readers run on
                                                 a clock that is still gated off at that edge.
6:97        the reject slot of the scorer        Only the latency changes, by about 140 cycles for each
(control)   (``park_fire``) never used           rejected hypothesis that ends during a pass (the workload run
                                                 ends at 105 us against 102 us). Both meet the bound of
                                                 specification section 5.7, which gives no exact duration.
5:26        ``ready_q`` without its reset        Shows only with a core reset of one cycle, because the
                                                 configuration's valid bit clears on the first edge of the
                                                 reset; the specification requires four (section 2.2). A copy
                                                 of the testbench with one-cycle pulses fails on it; the copy
                                                 is not kept, because such a reset is out of specification.
4:4         ``rec_write`` without its reset      A one-cycle write into an empty bin, rewritten before any
                                                 read, and only with a core reset of one cycle.
5:105       ``~test_mode`` stuck at 1 in the     ``test_mode`` is held at 0 in the functional mode, so the
(control)   read enable of ``u_pos0``            read enable is unchanged. The check sets aside a clock
                                                 gate's test pin, not a RAM enable gated by ``test_mode``.
=========== ==================================== ==============================================================

What was run and what was not
-----------------------------

The mutants of each draw were run again with the new testbench by the
draws above. The reasoning of the second table was followed through the RTL
for each mutant. It rests on no proof of the tool's own except for 3:93,
and the bounds of 3:20 and 3:27 are reasoned from the solver's number
formats, not proved. The latency of 6:97 was seen in the mutant's
simulation, and the failure of 5:26 with one-cycle resets in a copy of the
testbench that is not kept. The twelve runs took 3.4 s of simulation
together in the whole sign-off below (``rtl_simulation_s``), and 3.5 s in
release 1.4's. The new tests add about 0.3 s, which is within the spread
of that figure from run to run, and the watchdog of every run is
unchanged.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``8ec3dd9`` signed off
both configurations on their unchanged layouts (release 1.3's final DEF
SHA-256 ``f7c8ed1646e0...``, release 1.4's ``5e31d936f44a...``) in 3,017 s,
with every own check of both passing::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  faults       8 of 8 items passed, 138 s
    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  faults       7 of 7 items passed, 154 s
    SIGNOFF PASS fme_eco: 31 passed; not applicable: antenna, levels, record
    release 1.3 bench: the test fails as it must
    ECO sign-off: every step passed
    whole sign-off: every step passed

Coverage stayed at 99.7% of lines and 99.3% of branches, the four lines
that it misses being the reciprocal's range branch of 3:20. Sign-off's own
draw caught 30 of 30 and 20 of 20 in both. The eight faults of release 1.3
and the seven of release 1.4 failed their testbenches, and the patched
testbench still fails on release 1.3's RTL. Every recorded figure was
measured again with the same value, so ``runs/signoff.csv`` did not change.

Release 1.4's ``SHA256SUMS`` in ``build/fme_eco/handoff/`` now names the
mask list ``fme_masks.tsv`` too, so it lists every file of the package
(``HANDOFF_EXTRA`` in ``flow/backend.mk``, set by ``eco/eco.mk``). No new
check differs between the releases, so ``eco/tb.patch`` changes exactly
the lines that it changed before.

``make signoff SIGNOFF_FLAGS=--release`` then ran once in a fresh clone of
``8ec3dd9`` with an empty build folder and an empty home folder. It
rebuilt release 1.3's final DEF (``f7c8ed1646e0...``) and release 1.4's
(``5e31d936f44a...``) byte for byte and gave both verdicts in 3,897 s::

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels
    ECO sign-off: every step passed
    whole sign-off: every step passed

In that clone sign-off found no locked files to compare, so ``lock`` was
not applicable. The continuous integration script passed in a clean clone
of ``8ec3dd9`` with an empty home folder (15 passed, 459 s).

``make mutant-draws MUTANT_JOBS=12`` on commit ``a72f23c``, which runs the
ten further draws of the table in ``build/fme/draws/``, gave the same
figures and survivors for every draw in about 26 minutes (``every draw met
both bars``).
