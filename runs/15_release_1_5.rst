.. =============================================================================
.. 15_release_1_5.rst       Runs 16 to 19, release 1.5 power recovery
.. =============================================================================

==============================================================
Runs 16 to 19: release 1.5, macros clocked on their accesses
==============================================================

Release 1.5 is a new base-layer build with release 1.4's function and
register map, made to bring the workload's power at TT from 59.6 mW to at
most 48.0 mW (the locked goal ``power_mw``). The RTL is release 1.3's with
``eco/rtl.patch`` folded in, each SRAM macro clocked through a clock gate
enabled by its access, and three register groups clocked on their loads
(specification sections 8.6, 8.10 and 9). The testbench is the locked one
of release 1.4. The outline, pins, pin order, grid, macro placement and
abstract are release 1.4's, and the ID stays 0x464D4503.

Where the power went
--------------------

Sign-off's per-instance power of release 1.3's final layout (run 13, the
layout of release 1.4 too) on the workload at TT gave 59.6 mW: 26.0 mW of
fixed macro power that the limits add, 20.5 mW in the macros by their
Liberty, almost all of it the clock pin (2.42 mW a macro at one edge a
cycle), and 13.1 mW in the standard cells, 3.1 mW of it in the clock
network. The banks are accessed on about 6% of the core cycles, the
position store on about 3.5% and each list macro on about 40%.

Macro clock gates
-----------------

Each SRAM wrapper clocks its macro through ``fme_clock_gate`` at four
strength (``ICGx4_ASAP7_75t_L``), enabled by ``ce & ~test_mode``, the term
that drives ``ce_in``, with the test enable tied low. The kit's Liberty
gives the delay and slew of each candidate into the macro clock pin (26 fF,
20 ps input slew) as listed below; the four-strength gate matches the
buffer that the tree step used to put there.

============ ====================== ======================
Cell         SS delay / slew (ps)   FF delay / slew (ps)
============ ====================== ======================
``ICGx2``    83.4 / 153.6           40.4 / 71.2
``ICGx4``    55.8 / 80.3            29.3 / 37.8
``BUFx4f``   53.0 / 79.9            27.6 / 37.8
============ ====================== ======================

The tree step leaves each gate off the tree while the builder runs, moves
it beside its macro's clock pin and hangs its clock input on a tree net
(``flow/cts.tcl``). ``flow/macro_clocks.tcl`` reports each macro's lead
over its source flops and the worst hold slack of its inputs at SS and FF
before repair (``4_cts_tree.txt``).

Placed power
------------

``make placed-power`` simulates the workload run on a placed netlist,
puts each net's activity on the cell pins and reads the power at TT with
ideal clocks and wires estimated from placement. It has neither the fixed
macro power nor a tree, so it compares placed layouts with each other. Run
on release 1.3's placed database and on the new base's (runs 17 to 19 share
one placement), the same script and workload gave:

=================================== ============= =============
Part (mW)                           Release 1.3   Release 1.5
=================================== ============= =============
Macros by their Liberty             20.43         3.80
of which the clock pins             19.37         2.75
Registers and latches               6.31          5.26
Combinational cells                 3.74          3.82
Cells on clock nets (gates)         0.19          0.22
Total                               30.67         13.10
=================================== ============= =============

The placed figure fell by 17.57 mW, above the 11.6 mW that the plan asked
of it before routing. The macros' clock pins toggled 0.064 to 0.068 edges
a cycle on the banks, 0.034 to 0.037 on the position store and 0.40 on the
two list macros. Release 1.3's macros drive unknown read data after every
idle edge, so 13,576 of its nets were unknown for more than a tenth of the
run and counted no toggles then, against 1,133 on the new base: the fall
is a little conservative.

Run 16: macro gates alone
-------------------------

The first layout of the new base (RTL of ``7e3d3eb``, flow of ``adfaa86``)
placed 53,890 cells with +3.8 ps of setup at placement and gave a final
layout of 55,407 cells. Sign-off's power, slack, clocks and electrical
checks passed on it: 42.9 mW on the workload, setup +13.6 ps, hold +5.0 ps
at FF. The macros drew 3.85 mW by their Liberty (20.5 mW before).

The spare check failed on it twice. Ten port buffers that the route step
puts at input pins stood up to 36.7 um from the nearest island, and one tie
net of island ``i16`` ran on M5 and M6. The route step now adds islands
after its port buffers, as placement does after its repairs, and after
every hold round a tie net with wire above M4 is routed again on M2 to M4
(``flow/tie_nets.tcl``).

The census of sign-off's per-instance power by register group showed about
1 uW for each flop on the free clock, and 0.06 to 0.12 uW behind a clock
gate. The groups whose only load control was a flop enable took a gate with
that enable; the cell counts of the ingest were left on the free clock,
because their flops keep per-entry enables and a gate there would save
power alone (design review, section 7).

========================= ===== ============= =============
Register group            Flops Run 16 (mW)   Run 19 (mW)
========================= ===== ============= =============
``u_ingest.entry_q``      578   0.585         0.018
``u_output.coef_q``,      266   0.271         0.000
``inliers_q``
``u_sampler.sample``      256   0.256         0.023
``u_ingest.occupancy_q``  768   0.796         0.795
All flops                 9,955 6.193         5.108
Clock network             --    3.060         2.274
========================= ===== ============= =============

Run 17: register gates
----------------------

With the register gates (``72d6d1a``) the placement held 52,843 cells, as
the enable multiplexers went, with -11.2 ps at placement on a scorer path
that the tree step repaired. The route step added one island for its port
buffers, and the tie nets of island ``i16`` came down to M4 after the tie
cells moved beside their loads. A sign-off run on a copy of that layout
passed 16 checks (power 41.0 mW, setup +20.5 ps, hold +4.7 ps) and failed
``crossings``: the status mark is now an RTL register and crosses into the
fabric beside the holding copy, so it joined that crossing's sources.

The tree step then chose each gate's net by its arrival alone. Two banks
took a net with a lead of 45 ps at SS and 21 ps at FF, their inputs missed
hold at FF by 1.6 and 0.8 ps before repair, and six hold cells were placed
on their input nets, where release 1.3 had none.

Run 18: hold at FF, trunk nets allowed
--------------------------------------

Choosing each gate's net by the worst hold of its macro's inputs at FF
(goal 15 ps) and then by arrival left no hold cell on a macro input net, but
the tree step hung ``u_bank0``'s gate on a second-level net with 100 um of
new wire. The flops' mean arrival moved by 25 ps, hold cells rose from 39 to
223 after the tree and from 621 to 772 in the first hold round, and one
``i16`` tie net stayed on M5 after its tie cell moved: two of its loads
stood 6 um from the rest.

Run 19: nets below the trunk, tie nets split
--------------------------------------------

The candidate nets of the gates now start at the tree's fourth buffer
level, and a tie net whose loads lie apart is split by the groups of its
loads, each further group with a tie cell of its own (``a9eb2f6``). The
macros' leads and input hold before repair are listed below
(``4_cts_tree.txt``). No hold cell stands on a macro input net, as in
release 1.3, and the flops' mean arrival is 310 ps at SS.

============================== ======= ======= ======= ======= ==================
Macro                          Lead SS Lead FF Hold SS Hold FF Tree net
============================== ======= ======= ======= ======= ==================
``u_bank0.u_macro``            37.6    26.0    78.9    16.3    ``clknet_leaf_2``
``u_bank1.u_macro``            41.0    27.8    82.1    14.8    ``clknet_leaf_2``
``u_bank2.u_macro``            38.4    24.9    80.9    9.9     ``clknet_leaf_4``
``u_bank3.u_macro``            33.8    20.8    70.7    5.8     ``clknet_leaf_4``
``u_match_list.u_list0``       44.0    22.7    148.2   49.5    ``clknet_leaf_5``
``u_match_list.u_list1``       52.5    28.8    139.9   41.6    ``clknet_3_3_0``
``u_pos_store.u_pos0``         63.4    36.9    132.9   39.7    ``clknet_3_0_0``
``u_pos_store.u_pos1``         19.0    13.3    86.4    12.3    ``clknet_4_1_0``
============================== ======= ======= ======= ======= ==================

Release 1.3's tree step, read by the same report on its database, gave
leads of 42 to 63 ps at SS and 28 to 42 ps at FF and input hold of 15 to
74 ps at FF. The banks' leads are shorter here, and ``u_bank3`` and
``u_pos1`` end nearest their hold goal, but every macro input met hold at
FF before repair and none took a hold cell later. The flow's figures of
the four layouts at each stage are listed below (setup at SS, hold at FF;
the flow's final setup is that of ``hom_valid``, which its timer reads
with the reference spread, section 4.2 of the integration notes).

===================================== ========= ========= ========= =========
Stage figure                          Run 16    Run 17    Run 18    Run 19
===================================== ========= ========= ========= =========
Placed cells at placement             53,890    52,843    52,843    52,843
Setup at placement (ps)               +3.8      -11.2     -11.2     -11.2
Hold cells after the tree             2         38        223       39
of which on macro input nets          0         6         0         0
Hold cells of the hold rounds         n/r       623       772       506
Final placed cells                    55,407    54,198    54,254    54,106
Final cell area (um2)                 8,619.9   8,437.7   8,443.0   8,429.1
Flow setup, ``hom_valid`` (ps)        -28.4     -20.8     -27.0     -25.5
Flow hold, FF (ps)                    +5.0      +4.6      +5.1      +4.5
SLVT share                            10.8%     6.6%      6.3%      5.2%
===================================== ========= ========= ========= =========

Sign-off
--------

The whole sign-off of the final layout with ``--record`` (layout of commit
``3e7e544173d7``, final DEF SHA-256 ``f240e36e9b9e...``) gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record

with an empty ``signoff/pending`` and the locked goal met. Excerpts of its
report (``report.json``)::

    goals   power_mw              40.917 (at most 48)
    power   total                 40.92 mW on the run test=workload, mode func, corner TT
    slack   setup/func/SS         0.012395 ns, u_scorer.g_lane[0].u_lane.up2[1]$_DFF_P_/QN to u_scorer.g_lane[0].u_lane.eu3[35]$_DFF_P_/D
    slack   output_setup/func/SS  0.02079 ns, core_rst_n to hom_valid
    slack   hold/func/FF          0.005069 ns, u_pos_store.pos1_rd_q[36]$_DFF_P_/QN to u_pos_store.pos1_rd_q[28]$_DFF_P_/SI
    slack   setup/shift/SS        0.69213 ns, u_cdc.cfg_copy[227]$_SDFF_PP0_/QN to u_cdc.cfg[227]$_DFF_P_/D
    clocks  port_skew/func/SS/core_clk  0.017032 ns (at most 0.05555), mean 0.2637; 0 of 1975 port registers over
    ir      drop/VDD              0.156 % (at most 3), 1.09 mV at clkbuf_leaf_9_core_clk
    routing rules                 0 violations
    lvs     shorts                0 shorts
    mutants all                   29 of 30 caught; control 20 of 20
    coverage lines                99.734 % (1497 of 1501); branches 99.299 % (708 of 713)
    faults  (20 of 20)            revision_bit_flipped: read of 000 gave 464d4507, expected 464d4503
    rtl     registers             8934 of 9963 registers' next states proved equal to the RTL

Sign-off also proved the final netlist equal to the synthesized netlist
(9,963 of 9,963 next states). Against the RTL the remaining next states
were compared in 64 random runs.

The figures of release 1.4 and release 1.5 are listed below, both from
whole sign-off runs (run 15 for release 1.4's layout, run 19). Power is at
TT on the workload.

======================================= ===================== =====================
Figure                                  Release 1.4 (run 15)  Release 1.5 (run 19)
======================================= ===================== =====================
Power, workload at TT                   59.59 mW              40.92 mW
Macros, fixed and by their Liberty      46.52 mW              29.84 mW
Standard cells                          13.08 mW              11.07 mW
Clock network                           3.08 mW               2.27 mW
Sequential and combinational cells      6.26, 3.74 mW         5.11, 3.69 mW
Leakage                                 1.080 mW              1.074 mW
Placed cells                            55,356                54,106
Spare, tie and revision cells           1,584, 264, 16        1,620, 272, 16
Cell area                               8,577.6 um2           8,429.1 um2
Setup, func SS, registers               +23.7 ps              +12.4 ps
Setup, func SS, ports                   +22.3 ps              +20.8 ps
Hold, func FF and SS                    +5.2 ps, +19.7 ps     +5.1 ps, +21.1 ps
Setup and hold, shift                   +645 ps, +5.2 ps      +692 ps, +5.1 ps
core_clk latency at SS, mean            290.1 ps              263.7 ps
Port registers from the mean, SS        7.2 ps, 2.3 ps        17.0 ps, 3.3 ps
(core_clk, ahb_hclk)
ahb_hclk latency at SS, mean            196.4 ps              161.2 ps
IR drop, VDD and VSS (sign-off)         0.22%, 0.22%          0.16%, 0.14%
Wire length                             456,956 um            457,031 um
SLVT share                              6.1%                  5.2%
Synthesized cells                       48,655                46,960
======================================= ===================== =====================

The power goal is met by 7.1 mW. The macros' clock gates took 16.7 mW off
their Liberty power, and the register gates 1.1 mW off the flops and 0.8
mW off the clock network. The worst register path, a scorer lane's
multiplier, lost 11.3 ps against release 1.3's layout and stays positive;
it is not near a gate. The port registers of ``core_clk`` spread 17.0 ps
from the mean at most (a cell count of the ingest), against the limit of
55.6 ps.

Own checks
----------

The project's own checks on the final layout passed in the same run
(``whole sign-off: every step passed``): the four-state reset check, scan
shift through all eight chains (1,334, six of 1,335, 611), the SLVT share
(5.2%), no shape above M7, the clock tree report, the floorplan check of
the final database (the blockage item skipped, as the strips are filled
there), the spare check (45 islands, 1,620 spares, 2.99% of placed cells,
reach 26.6 um, every tie net on M1 to M4), the revision read (0x464D4503
as is, 0x464D4502 with bit 0 moved), the pins against release 1.4's
abstract (702 pins and 898 shapes equal), the comparison of the flow's
timing with sign-off's, the timing views and the hand-off SDCs against
sign-off. Each of them also failed on its bad input. ``make check-pins``
compares with release 1.4's abstract now, whose pins equal release 1.2's.

Release run
-----------

Release 1.5 is commit ``78aa8848dcf4``, which adds only this record of the
release run and the README to ``95ce39598b95``, so the build inputs of the
two are equal. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
``95ce39598b95`` (empty build folder and home folder) rebuilt the final DEF
byte for byte (SHA-256 ``f240e36e9b9e...``) and gave::

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    whole sign-off: every step passed

with ``record`` passing (every recorded figure equal), faults 20 of 20,
mutants 29 of 30 and 20 of 20 (the extra benches do not count at a release,
so 0:21, a list macro read stuck on, survives there), and every own check
passing, in 1,981 s. ``lock`` is not applicable in the clone because the
clone lies outside the working folder, so sign-off finds no locked files
there. It passed in the working checkout.

A first release run on ``683040b1f39c`` rebuilt the same DEF byte for byte
and passed 29 checks, but its faults check could not copy the project and
stopped with no space left on the device. The disk was cleared and the run
repeated on ``95ce39598b95``. CI in a clean clone of ``95ce39598b95`` with an
empty home folder passed (14 passed, 0 failed) in 7 minutes. The hand-off
folder ``build/fme/handoff/`` of the release run holds every view with its
``SHA256SUMS`` (integration notes, section 8).

The checks that sign-off reported as not applicable are listed below.

============ ===============================================================
Check        Reason
============ ===============================================================
``antenna``  The ASAP7 kit has no antenna rules.
``levels``   No macro is a hardened block with a GDS and no netlist, so the
             block has one level.
``frozen``   ``signoff/fme.toml`` freezes no file, because release 1.5 is a
             new base and not an ECO.
``record``   In the recording run only, which writes ``runs/signoff.csv``
             instead of comparing with it.
``lock``     In the release clone only (above).
============ ===============================================================

Mutant draws
------------

Sign-off's own draw in the whole run caught 29 of 30 and 20 of 20. ``make
mutant-draws`` on the RTL of ``3e7e544`` met both bars with every seed, as
listed below. The draw with seed 6 was run again after the test-mode bench
changed (below).

========== ========== ========== ======================
Seed       All        Control    Survivors
========== ========== ========== ======================
own        29 of 30   20 of 20   14
2          29 of 30   19 of 20   11, 92
3          26 of 30   19 of 20   20, 26, 27, 28, 93
4          27 of 30   20 of 20   4, 15, 21
5          28 of 30   20 of 20   25, 26
6          27 of 30   19 of 20   10, 18, 28, 98
6, again   28 of 30   19 of 20   18, 28, 98
========== ========== ========== ======================

Survivors in the code of this release, and those that the gating made:

- 6:10, ``~test_mode`` stuck at 1 in ``u_bank1``'s gate enable, clocks the
  bank when an access comes in test mode. The test-mode bench sent one
  keypoint again and again, whose cell lies in one bank only. It now sends
  keypoints at random places and holds each beat on the bus for 12 cycles
  after its transfer, since test mode opens the register gates and the
  skid buffer loads the bus on every edge; the checker then fails on
  ``u_bank1`` (macro clock edge at 92.852 ns while ce_in is 0), and the
  draw with seed 6 caught it.
- 2:92, the slot compare of ``u_sampler.g_sample[3]``'s gate enable stuck
  at 1, loads slot 3 on the fetches of slots 0 to 2 as well. Slot 3 is
  fetched last, so its own fetch overwrites those loads before the sample
  is marked valid, and no output changes.
- 4:21, the test enable of ``u_best_gate`` stuck at 0, acts only with
  ``test_mode`` high, on a clock gate's test pin, which only scan shift of
  the netlist reaches.
- 6:18, ``cur_ce`` stuck at 1 in ``pos1_ce``, adds reads of ``u_pos1``
  whose data no stage takes. Earlier draws set it aside as an unused read;
  the read now also opens the macro's gate, so it survives.
- 0:14, ``prepare`` stuck at 0 in the next state of ``u_stop.right``: at a
  prepare the stop unit's phase is IDLE, where ``right`` holds either way.

The others were met before (``runs/14_bench_mutants.rst``, some under
other numbers): 2:11, 3:20, 3:26, 3:27, 3:28, 3:93, 4:4, 4:15, 5:25, 5:26,
6:28 and 6:98. Their reasons were followed through the RTL and are not
proved.

Not run or left open
--------------------

- The spare share is 2.99% of placed cells, at the top of the plan's 1%
  to 3%: the register gates removed about 1,000 enable multiplexers and the
  route step added a 45th island.
- The cell counts of the ingest (768 flops, 0.80 mW) stay on the free
  clock (design review, section 7).
- The worst register path (+12.4 ps) has less slack than release 1.3's
  (+23.7 ps); the ports are within 1.5 ps of release 1.3.
- The macros' Liberty is typical only, so the macro power and every macro
  timing figure are estimates.
- The drop at the sizing condition (``make ir-drop``) was not run on this
  layout.
- The whole sign-off ran before the test-mode bench changed; that bench
  counts for sign-off's mutants and coverage, not for a release, and the
  draw with seed 6 and the faults ran again with it.
