.. =============================================================================
.. 16_release_1_5_1.rst     Run 20, release 1.5.1 position reads
.. =============================================================================

==================================================================
Run 20: release 1.5.1, each macro's accesses against the schedule
==================================================================

Release 1.5.1 checks each SRAM macro's clock edges against the accesses
that the specification schedules for it (section 8.10), and removes the
position macro accesses that the check showed no stage to use. Function,
ports, registers, cycle timing and the ID 0x464D4503 are release 1.5's, and
so are the outline, pins, abstract, grid and macro placement. The layout is
new from the synthesized netlist on (run 20).

Access count
------------

Section 8.10 of the specification now lists the accesses of each macro per
keypoint, per hypothesis and per frame end. The reference model counts
them as it models each frame (``model/fme_model_pkg.sv``), and a checker
bound into each macro model counts the macro's clock edges from the end of
the first core reset and compares the two at the end of the run
(``tb/fme_tb_access.sv``): exactly for the banks and the position macros,
and for the list macros within the frame-end allowance of 4 *
min(4, MAX_ITER - i) + 26 reads per frame that stops at hypothesis i below
MAX_ITER. The model holds no frame that a core reset cuts, so the check
runs in the ten runs other than ``core_reset`` and ``registers``, which
reset the core within a frame. It is an extra bench of sign-off, with
the register load check below, and ``tools/access_sim.sh`` runs it in the
simulator.

On release 1.5's RTL the check failed on both position macros in each of
its ten runs, and on nothing else. The counts of the ``workload`` run are listed
below (clock edges over the 101.7 us run, the simulator's RTL run).

==================== ============ ============ ===========================
Macro                Release 1.5  Scheduled    Release 1.5.1
==================== ============ ============ ===========================
``u_bank0``          6,143        6,143        6,143
``u_bank1``          6,185        6,185        6,185
``u_bank2``          5,979        5,979        5,979
``u_bank3``          5,884        5,884        5,884
``u_pos0``           3,090        2,394        2,394
``u_pos1``           3,345        2,670        2,670
``u_list0``          36,765       36,704       36,765 (61 at frame ends)
``u_list1``          36,406       36,353       36,406 (53 at frame ends)
==================== ============ ============ ===========================

The allowance at the frame ends of the ``workload`` run is 294 reads for
each list macro over its seven frames that stop before MAX_ITER, and 61
and 53 were used.

Two kinds of position access had no use:

- The previous frame's position was read for every keypoint whose best
  distance was within MAX_DIST (``pos_prev_ce`` from
  ``final_result.best <= cfg.max_dist``), but the record stage writes a
  record only for a keypoint that also passes the ratio test, so the read
  of a keypoint that failed it was never used.
- The current frame's word was read before every position write. A
  keypoint in an even slot writes its word's low half, and the high half
  belongs to the next slot of the same cell, which holds no position of
  the current frame until a later keypoint is stored there. Its read
  data was written back unused.

The ratio test now runs on the merged result in the cycle of
``pair_valid_q`` and enables the read, and its result is kept in a new
register ``match_accept_q`` for the record stage, so the record still
leaves on the same edge (latency 17 cycles). The read before a write is
made for an odd slot alone. Section 4.6 of the specification states both.
The two changes take 1,371 of the position macros' 6,435 edges on the
workload, about 0.02 mW of clock pin power by their Liberty.

Register loads
--------------

A second checker in the same bench (``tb/fme_tb_loads.sv``) is bound into
the ingest, the output and the sampler, and compares the gated clock edges
of each skid buffer entry, of the result register and of each sample slot
with the number of edges on which the group's load condition held. It
passes in every run on the RTL. With 2:92 (slot 3's compare stuck at 1)
planted, slot 3 took 1,276 edges against 319 loads on the workload.

Sign-off's mutants check does not carry this checker. It runs each mutant
on one flattened module that stands for the whole design, in which the
ingest, the output and the sampler are no longer modules, so the binds
into them find no instance there (the access checker binds into the macro
models, which stay). 2:92 therefore still survives the draw with seed 2.
The checker runs in sign-off's coverage check, in
``tools/access_sim.sh``, and as the planted fault below.

Planted faults
--------------

Four faults join sign-off's list, each run by ``tools/access_sim.sh`` and
each failing it with its own message:

========================================= ====================================================
Fault                                     Message
========================================= ====================================================
``pos1_read_every_cycle`` (6:18)          ``u_pos1``: 42,818 macro clock edges against 2,670
                                          scheduled accesses, ``workload``
``pos_read_unmatched`` (release 1.5)      position macros over their schedule in every run
``pos_read_even_slot`` (release 1.5)      position macros over their schedule in every run
``sample_slot3_on_every_fetch`` (2:92)    slot 3: 1,276 gated clock edges against 319 loads
========================================= ====================================================

Layout
------

The flow ran once from synthesis with the changed RTL, with every script
and setting of run 19. The stage figures of both runs are listed below
(the flow's own timing, setup at SS and hold at FF).

===================================== ========= =========
Stage figure                          Run 19    Run 20
===================================== ========= =========
Placed cells at placement             52,843    52,735
Setup at placement (ps)               -11.2     +4.7
Hold cells of the hold rounds         506       720
Final placed cells                    54,106    54,242
Final cell area (um2)                 8,429.1   8,475.7
Flow setup, ``hom_valid`` (ps)        -25.5     -18.4
Flow hold, FF (ps)                    +4.5      +5.1
SLVT share                            5.2%      6.6%
===================================== ========= =========

The macros' leads and input hold before repair (``4_cts_tree.txt``) were
37.6 to 70.0 ps at SS and 26.4 to 46.1 ps at FF, with input hold of 9.0 to
85.0 ps at FF, so every macro input met hold before repair. The new
compare path, from the pair results through the merge and the ratio
product to ``pos_prev_ce`` and ``match_accept_q``, has +67.3 ps in the
flow's final report (``6_setup_func_ss.txt``), the 27th of the listed
``core_clk`` endpoints, behind the scorer lane's multipliers.

Sign-off
--------

The whole sign-off of run 20's layout with ``--record`` (final DEF
SHA-256 ``50e022470e7bea3c...``), run in the working checkout, gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record

with an empty ``signoff/pending``. Excerpts of its report
(``report.json``)::

    goals   power_mw              41.219 (at most 48)
    slack   setup/func/SS         0.040338 ns, u_scorer.g_one.macro_pipe[1]$_DFF_P_/QN to u_scorer.g_lane[0].u_lane.w_x1[34]$_DFF_P_/D
    slack   output_setup/func/SS  0.025891 ns, core_rst_n to hom_valid
    slack   hold/func/FF          0.005047 ns, u_ingest.entry_q[131]$_DFF_P_/QN to u_ingest.own_x_low_q[23]$_DFF_P_/SI
    slack   setup/shift/SS        0.7592 ns, u_cdc.status_copy[20]$_DFFE_PP_/QN to u_regs.irq$_SDFF_PP0_/D
    clocks  port_skew/func/SS/core_clk  0.011474 ns (at most 0.05555), mean 0.3059; 0 of 1976 port registers over
    ir      drop/VSS              0.22429 % (at most 3), 1.57 mV at clkbuf_3_0_0_core_clk
    routing rules                 0 violations
    mutants all                   30 of 30 caught; control 20 of 20
    coverage lines                99.734 % (1499 of 1503); branches 99.299 % (708 of 713)
    faults                        24 of 24 items passed
    rtl     registers             8935 of 9964 registers' next states proved equal to the RTL

The figures of releases 1.5 and 1.5.1 are listed below, both from whole
sign-off runs. Power is at TT on the workload.

======================================= ===================== =====================
Figure                                  Release 1.5 (run 19)  Release 1.5.1 (run 20)
======================================= ===================== =====================
Power, workload at TT                   40.92 mW              41.22 mW
Macros, fixed and by their Liberty      29.84 mW              29.81 mW
Standard cells                          11.07 mW              11.41 mW
Clock network                           2.27 mW               2.58 mW
Sequential and combinational cells      5.11, 3.69 mW         5.11, 3.72 mW
Leakage                                 1.074 mW              1.080 mW
Placed cells                            54,106                54,242
Cell area                               8,429.1 um2           8,475.7 um2
Setup, func SS, registers               +12.4 ps              +40.3 ps
Setup, func SS, ports                   +20.8 ps              +25.9 ps
Hold, func FF and SS                    +5.1 ps, +21.1 ps     +5.0 ps, +17.8 ps
Setup, shift SS                         +692 ps               +759 ps
core_clk latency at SS, mean            263.7 ps              305.9 ps
Port registers from the mean, SS        17.0 ps               11.5 ps
IR drop, VDD and VSS (sign-off)         0.16%, 0.14%          0.17%, 0.22%
Wire length                             457,031 um            456,400 um
Synthesized cells                       46,960                46,895
======================================= ===================== =====================

The position macros' saving is too small to see in sign-off's total: the
macros by their Liberty fell by 0.03 mW, and the clock network of the new
tree draws 0.31 mW more, so the workload's power rose by 0.30 mW and stays
6.8 mW under the goal. On the placed layout, with ideal clocks and the
same script as release 1.5 (``make placed-power``), release 1.5.1 gives
13.074 mW against 13.10 mW, its macros 3.765 against 3.80 mW and their
clock pins 2.710 against 2.75 mW. The worst register path gained 27.9 ps.

Own checks
----------

In the same run every own check passed but the scan shift, which held the
chains to release 1.5's lengths (1,334 for ``scan_in[0]``): the new
register joined that chain, which now holds 1,335 flops. ``SCAN_LENGTHS``
in the Makefile was set to seven chains of 1,335 and one of 611, and
``make scan-shift`` on the final netlist then passed (8 of 8 chains, and it
still fails on a wrong length). The other checks gave: the SLVT share
6.6%, no shape above M7, the pins against release 1.4's abstract (702 pins
and 898 shapes equal), the spare check, the revision read, the flow's
timing against sign-off's, the timing views and the hand-off SDCs against
sign-off, each of them also failing on its bad input.

``make ir-drop`` at the sizing condition (SS 0.63 V, a toggle rate of 0.1,
90.7 mW) gave 1.50% on VDD (9.42 mV) and 1.42% on VSS (8.93 mV), against
1.63% and 1.56% on release 1.3's layout (run 13) and the limit of 3%.

Mutant draws
------------

``make mutant-draws`` on the RTL of run 20 met both bars with every seed.
The draws of release 1.5 (``runs/15_release_1_5.rst``, before the access
and load checks) and of this release are listed below.

========== ===================== ===================== ======================
Seed       Release 1.5           Release 1.5.1         Survivors, 1.5.1
========== ===================== ===================== ======================
own        29 of 30, 20 of 20    30 of 30, 20 of 20    none
2          29 of 30, 19 of 20    29 of 30, 19 of 20    12, 92
3          26 of 30, 19 of 20    26 of 30, 19 of 20    20, 26, 27, 28, 93
4          27 of 30, 20 of 20    27 of 30, 20 of 20    4, 15, 21
5          28 of 30, 20 of 20    28 of 30, 20 of 20    25, 26
6          28 of 30, 19 of 20    29 of 30, 19 of 20    28, 98
========== ===================== ===================== ======================

6:18 is now caught, by the access check in the ``short_frames`` run. The
own draw's 0:14 was proved to change no output this time and was drawn
again. 2:12 is release 1.5's 2:11 (a slice's compare step stuck at 1),
renumbered because the draw now takes a bit of the new ratio product as
its number 11, which the testbench catches. 2:92 survives for the reason given under register loads. The other
survivors are those of release 1.5, whose reasons
``runs/15_release_1_5.rst`` and ``runs/14_bench_mutants.rst`` give; they
were followed through the RTL and are not proved. The draw with seed 3
meets the bar of 26 of 30 with nothing to spare.

Release run
-----------

Release 1.5.1 is commit ``ce16fa896ab0``. The commits after it change
documents only. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of ``ce16fa896ab0`` placed beside the working checkout, with an empty build
folder and an empty home folder, rebuilt the final DEF byte for byte
(SHA-256 ``50e022470e7bea3c6d49443980c459868bbca7bb106258581c937cc9cec15be4``)
and gave::

    SIGNOFF PASS fme: 31 passed; not applicable: frozen, antenna, levels
    whole sign-off: every step passed

in 2,481 s, with ``lock`` passing (the clone lies beside the working
checkout, so sign-off finds the locked files), ``record`` passing (17 of
17 figures within 2% of ``runs/signoff.csv``), faults 24 of 24, and
mutants 29 of 30 and 20 of 20. The extra benches do not count at a
release, so 0:21 (``smp_rd_ce[1]`` stuck at 1, a list macro read on every
cycle) survives there, as in release 1.5; the access check catches it in
the whole sign-off.

Not run or left open
--------------------

- Sign-off's mutant runs do not carry the register load check, so 2:92
  survives there (above).
- The access check leaves out the runs ``core_reset`` and ``registers``,
  whose core resets cut frames that the model never sees.
- The frame-end allowance of the list macros is a bound derived from the
  estimator's structure (specification, section 8.10), not proved. It
  allows up to 42 reads a frame, and the ``workload`` run used at most 61
  over seven frames.
- The position macros' saving (0.02 mW) is smaller than the spread of the
  clock network between two bases (0.3 mW).
- The first whole sign-off with ``--record`` ran while ``SCAN_LENGTHS``
  still held release 1.5's lengths, so its scan shift step failed. The
  whole sign-off with ``--record`` was run again on ``c4a0e24``, whose
  build inputs are those of ``ce16fa896ab0`` (``make signoff
  SIGNOFF_FLAGS=--record``): ``SIGNOFF PASS fme: 30 passed; not
  applicable: frozen, antenna, levels, record``, ``runs/signoff.csv``
  unchanged, faults 24 of 24, and ``whole sign-off: every step passed``.
  CI in a clean clone of ``221ac23`` with an empty home folder passed (14
  passed, 0 failed) in 494 s.
- At placement the 45 islands' 1,620 spares are 3.07% of 52,735 placed
  cells, above the plan's 3%, and CI's spare check on the placed layout
  failed on it. Release 1.5 had 44 islands at placement and its 45th from
  the route step. The spare check now judges the share on a routed DEF
  alone and reports it on an unrouted one, since the plan's share is of
  the final layout's cells (2.99% in run 20).
