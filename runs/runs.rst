.. =============================================================================
.. runs.rst                 Table of flow runs of fme
.. =============================================================================

==========
fme runs
==========

Every flow run that decided something is listed below, newest last. Setup
slack is at SS with 5% OCV and 35 ps uncertainty in the functional mode. Hold
is at SS and FF. Area is standard-cell area without taps and fill. A dash
means the stage was not reached; n/r means the figure was not recorded.
Runs 3 to 7, 10 to 15 and 19 to 22 give sign-off's figures (setup at SS, hold at the
worst of SS, TT and FF, DRC beyond the stock markers); runs 8 and 9 give the
flow's own, and runs 16 to 18 the flow's own with the sign-off checks
that were run on them. Run 3 failed four sign-off checks; runs 4, 5, 7,
11, 12, 13, 14, 15, 19, 20, 21 and 22 gave SIGNOFF PASS, and run 6 failed one item. Runs 3 to 7 were signed off on the
kit's extraction rules read on the seven-metal technology, which read 4.1%
less capacitance than the layout has, and runs 10 to 15 on the stack's own
rules. Run 7 is release 1.0, run 11 release 1.1, run 12, an ECO on run
11's routed database, release 1.2, run 13, a new base with ECO islands,
release 1.3, and run 14, a metal-only ECO on run 13's routed database,
release 1.4. Run 15 signs off the layouts of runs 13 and 14 again with
the testbench that answers further mutant draws, and its row gives release
1.4's layout. Runs 16 to 19 are the new base of release 1.5, whose macros
are clocked on their accesses, and run 19 is release 1.5. Run 20 is
release 1.5.1, a new base whose position macros are read only where a
stage uses the data. Run 21 is release 1.5.2, a new base with the
estimator's two edge faults mended, analysed with the drop fed at the
strap ends. Run 22 signs off run 21's layout, rebuilt byte for byte, again
with the testbench's test of the scorer conversion's rounding edge. The cells of
runs 13 to 15 include their 1,864 spare, tie and revision cells, and those
of run 19 its 1,908.

=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ==============================================================
Run Commit               Stage      WNS (ps) TNS (ps) Hold     Overflow DRC    Cells    Area um2  Record
=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ==============================================================
1   95cdb11 (2 lanes)    placement  +0.9     0        --       --       --     61,076   9,510     ``01_first_synthesis.rst``
2   6445c37 (1 lane)     placement  +3.2     0        --       --       --     51,644   8,168     ``02_placement.rst``
3   61fb620 (1 lane)     sign-off   +41.0    0        +10.8    0        0      59,442   n/r       ``03_clock_tree_and_route.rst``
4   6ff659e (1 lane)     sign-off   +38.0    0        +10.5    0        0      59,432   8,969     ``04_signoff_pass.rst``
5   ef6ea30 (1 lane)     sign-off   +37.9    0        +10.6    0        0      58,602   8,781     ``05_hold_delay_cells.rst``
6   738d9b8 (1 lane)     sign-off   +19.5    0        +4.1     0        0      52,845   8,379     ``06_hold_repair.rst``
7   4d6eeda (1 lane)     sign-off   +22.7    0        +3.3     0        0      52,902   8,384     ``06_hold_repair.rst``, ``07_correlation.rst``, ``08_release.rst``
8   52aab9d + pins       final      -19.5    n/r      n/r      2        0      n/r      n/r       ``09_release_1_1.rst`` (pins against the reset column)
9   52aab9d + pins       final      -5.8     n/r      +1.4     1        0      53,037   n/r       ``09_release_1_1.rst`` (pins centred)
10  03243e3 to acba6ff   timing     +27.0    0        +5.2     n/r      0      52,757   8,370     ``09_release_1_1.rst`` (hold after routing, placement of run 7)
11  48c430b (1 lane)     sign-off   +21.0    0        +5.1     0        0      52,861   8,350     ``09_release_1_1.rst``, ``10_release.rst``
12  28d16f5 (ECO)        sign-off   +21.0    0        +5.1     0        0      52,895   8,354     ``11_release_1_2.rst`` (ECO on run 11)
13  e32b40c (1 lane)     sign-off   +22.3    0        +5.2     0        0      55,356   8,578     ``12_release_1_3.rst`` (new base, ECO islands)
14  c841299 (ECO)        sign-off   +22.3    0        +5.2     0        0      55,356   8,578     ``13_release_1_4.rst`` (metal-only ECO on run 13)
15  8ec3dd9 (testbench)  sign-off   +22.3    0        +5.2     0        0      55,356   8,578     ``14_bench_mutants.rst`` (runs 13 and 14 again, new testbench)
16  adfaa86 (1.5 base)   final      +13.6    0        +5.0     0        n/r    55,407   8,620     ``15_release_1_5.rst`` (macro gates alone; spare check failed)
17  337ec58 (1.5 base)   final      +20.5    0        +4.7     0        n/r    54,198   8,438     ``15_release_1_5.rst`` (register gates; crossings failed)
18  337ec58 + tree step  final      -27.0    n/r      +5.1     0        n/r    54,254   8,443     ``15_release_1_5.rst`` (macro nets on the trunk, flow's figures)
19  3e7e544 (1.5)        sign-off   +12.4    0        +5.1     0        0      54,106   8,429     ``15_release_1_5.rst`` (release 1.5, 40.9 mW)
20  ce16fa8 (1.5.1)      sign-off   +25.9    0        +5.0     0        0      54,242   8,476     ``16_release_1_5_1.rst`` (release 1.5.1, position reads, 41.2 mW)
21  e3770dd (1.5.2)      sign-off   +18.2    0        +4.9     0        0      54,230   8,489     ``17_release_1_5_2.rst`` (release 1.5.2, estimator edges, drop fed at strap ends)
22  b4223ff (testbench)  sign-off   +18.2    0        +4.9     0        0      54,230   8,489     ``18_coef_edges.rst`` (run 21's layout again, conversion edge test)
=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ==============================================================

Releases are named by commit, as listed below. The release run of each was
made in a fresh clone of the commit named.

======= ================ ================ ===========================
Release Commit           Release run on   Record
======= ================ ================ ===========================
1.0     ``5c71e782b893`` ``5c71e782b893`` ``08_release.rst``
1.1     ``8b310cfb1199`` ``8b310cfb1199`` ``10_release.rst``
1.2     ``822994fab81d`` ``822994fab81d`` ``11_release_1_2.rst``
1.3     ``9dd496735c94`` ``9dd496735c94`` ``12_release_1_3.rst``
1.4     ``6e9c2b83b5ce`` ``743547de39c8`` ``13_release_1_4.rst``
1.5     ``78aa8848dcf4`` ``95ce39598b95`` ``15_release_1_5.rst``
1.5.1   ``ce16fa896ab0`` ``ce16fa896ab0`` ``16_release_1_5_1.rst``
1.5.2   ``2ef57eb3bdba`` ``2ef57eb3bdba`` ``17_release_1_5_2.rst``
======= ================ ================ ===========================

``signoff.csv`` holds the figures of the last recording run of each
sign-off configuration. Its ``fme_eco`` rows are those of release 1.4's ECO
configuration from its last recording run, and that configuration is kept
at release 1.4's commit.
