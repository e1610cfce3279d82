.. =============================================================================
.. 13_release_1_4.rst       Run 14, release 1.4 as a metal-only ECO
.. =============================================================================

=====================================================
Run 14: release 1.4, a metal-only ECO on release 1.3
=====================================================

Release 1.4 makes LIST_DROP report the dropped records of a frame whose
status snapshot was replaced before it was sent, and moves the ID to
0x464D4503 (specification sections 7.4, 8.9 and 9). Release 1.3's masks are
taken as cut, so the change is made in M1 to M4 and V1 to V3 alone, from
the spare and revision cells that release 1.3 placed for it. Release 1.3's
RTL and scripts are unchanged, and ``make`` rebuilds its final DEF byte for
byte (SHA-256 ``f7c8ed1646e0...``). The change is a patch in ``eco/`` that
make applies to a copy, and the ECO is a scripted stage on release 1.3's
final routed database, signed off by ``signoff/fme_eco.toml`` with the same
limits. The figures below are those of the ECO layout built from commit
``c841299`` and of its whole sign-off with ``--record`` (recorded in
``7339135``), unless a line says otherwise.

Change and review
-----------------

The core keeps a mark with the waiting snapshot, set when a frame end
replaces a waiting snapshot that dropped records or carried the mark,
copied into the holding copy at the copy load and cleared there; the fabric
sets LIST_DROP when the loaded snapshot's count is not zero or its mark is
set. The mark has no reset of its own and is cleared one edge after a core
reset clears ``snapshot_new``. A review of the change and the ECO plan
worked the cases of section 7.4 and the layout plan through release 1.3's
netlist and DEF. The mark logic held in every case, and eleven faults of
the plan, the checks and the documents were fixed before the layout runs
(``doc/design_review.rst``, section 6). The heaviest was revision bit 0,
which runs on M5 and would have lost that wire had it been routed again on
M1 to M4 as the plan first had it.

Patch and testbench
-------------------

``eco/rtl.patch`` adds ``u_cdc.snapshot_mark`` and ``u_cdc.status_mark``,
their term in ``list_drop_set`` and revision bit 0 on its tie-high cell.
``eco/tb.patch`` changes the ID check to 0x464D4503, lets the LIST_DROP
predictor follow the new rule once STAT_FRAME shows a dropping frame, and
adds ``list_drop_replaced``, chained to the ``cdc_sweep`` run because the
bench takes twelve runs at most. At the specified clocks a snapshot is only
replaced while a transfer is held open, so the test holds a fabric reset
while frames end. It checks B with drops and C without (set, STAT_LIST of
C), B and C without drops (not set), a dropping frame sent and cleared and
then two clean frames (not set again), three replaced snapshots, the frame
end swept over 17 delays across the copy load, and each reset alone with a
mark pending or in the holding copy, with STATUS read in the first cycles
after each release. On release 1.3's RTL the test fails with 18 errors
(``tests/cases/eco_bench_on_release_1_3.sh``)::

    FAIL STATUS 00000002 after a replaced snapshot with drops, LIST_DROP 1 expected
    FAIL STATUS 00000002 after three replaced snapshots, one with drops, LIST_DROP 1 expected
    FAIL LIST_DROP not set by a waiting snapshot with drops or by the one that replaced it
    release 1.3 bench: the test fails as it must

In the whole sign-off the patched bench passed 16 of 16 items, coverage
reached 99.7% of lines and 99.3% of branches, the mutants were 30 of 30 and
20 of 20, and each of the seven faults planted in the patched copy failed
the bench:

============================= ======================================================
Fault                         Run that caught it
============================= ======================================================
``mark_stuck_low``            ``list_drop_replaced``, 18 errors
``mark_never_cleared``        ``list_drop_replaced``, 54 errors
``mark_not_copied``           ``list_drop_replaced``, 18 errors
``fabric_term_without_mark``  ``list_drop_replaced``, 18 errors
``copy_load_term_missing``    ``list_drop_replaced``, 1 error at the copy-load step
``snapshot_new_term_missing`` ``registers`` with ``list_drop``, 36 errors
``revision_bit_unmoved``      ``core_reset``, ID read 0x464D4502
============================= ======================================================

``copy_load_term_missing`` is caught at one step of the sweep only. The
default mutant draw lands on none of the new lines; two other draws
(seeds 2 and 3, not part of sign-off) left survivors in release 1.3's logic
only, and one of them missed the 85% bar (24 of 30).

ECO stage
---------

The stage runs on release 1.3's final database in four saved steps
(``build/fme_eco/eco_1_edit``, ``eco_2_trim``, ``eco_3_route``, ``final``):

- ``eco/edit.tcl`` joins 13 spares of island ``i16`` to the logic, enters
  both flops into chain 2 between ``u_sampler.grow_count[2]`` and
  ``[4]``, hangs them on ``clknet_leaf_127_core_clk`` and the scan enable
  net of that leaf's flops, and swaps the nets of the two revision cells of
  bit 0. It lists 39 changed nets: 13 new, 9 that lost a pin and run on M1
  to M4 only (six tie nets, the AND5 output, the cut chain link and the
  open net of the tie-low cell), routed again whole, and 17 that keep their
  wires and gain a stub.
- ``eco/splice.py cut`` removes the V1 via and the M2 piece on the tie-low
  pin of revision bit 0, whose wiring reaches M5.
- ``eco/route.tcl`` reads that DEF in a session of its own, holds every
  other wire in a 58 x 52 um window as special wiring, holds each stubbed
  net's old wiring as a net of its own, offers its nearest old M2 or M3
  segment as the only pin of a temporary port, and routes on M2 to M4.
  ``eco/splice.py splice`` puts the new wiring into the DEF and leaves out
  the last stub pieces that the router drew along the old segment.
- ``eco/final.tcl`` reads the spliced DEF, checks placement, grid, rules
  and wiring, and writes the final database, DEF and netlist.

The first layout had no rule violation but 64 wiring faults on the stubbed
nets: the old wiring was held as the same net, so the router ran stubs
along it (overlaps and loops), and two stubs ended on pieces of wire that
served nothing. Holding the old wiring as a net of its own, one tap
segment of at least 0.2 um, and pruning the M2 piece and V2 via left
hanging by the cut brought the count to 0. The spliced layout then gave::

    routing faults: 0 rule violations, 0 wiring faults
    PASS  frozen       14 of 14 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

The wire of the changed nets moved as follows (``make eco-wire``, centre
lines):

====== ========== =======
Layer  Wire (um)  Vias
====== ========== =======
M2     -12.7      V1 +15
M3     +125.0     V2 +37
M4     +217.9     V3 +214
M5-M7  0          V4-V6 0
====== ========== =======

The two longest stubs, from ``snapshot_new`` and ``stat_copy_load`` near
(294, 11 um), are about 31 um; the rest are 0.2 to 18 um. The mask
comparison of the two GDS files (``make eco-masks``) names the masks that
differ::

    M2  20/0  0.3778 um2
    V1  21/0  0.0347 um2
    V2  25/0  0.0431 um2
    M3  30/0  2.6902 um2
    V3  35/0  0.0968 um2
    M4  40/0  5.5086 um2
    PASS  40 layers compared, 6 changed, all of them allowed

M1 carries 15 more shapes, all inside existing pins, and its mask is
unchanged. The comparison fails on a copy with a rectangle on the active
layer.

Timing, clock and power
-----------------------

The two flops joined a leaf whose 35 sinks arrive between 317.8 and
319.7 ps at SS, and both arrive at 319.5 ps (``make eco-new-sinks``). The
worst setup path into the mark has 362 ps of slack and into its copy
500 ps; the copy's mark reaches LIST_DROP, bit 2 of the read data and
``irq`` with more than 810 ps. No hold cell was needed. Sign-off of the ECO
layout against release 1.3's (run 13):

===================================== ===================== =====================
Figure                                Release 1.3           Release 1.4
===================================== ===================== =====================
Setup, func SS, ports and registers   +22.3 and +23.7 ps    +22.3 and +23.7 ps
Hold, func FF                         +5.2 ps               +5.2 ps
Setup, shift SS                       +734 ps               +645 ps
Hold, shift FF                        +5.2 ps               +5.2 ps
Timed endpoints                       43,232                43,240
Power, workload at TT                 59.59 mW              59.60 mW
IR drop, VDD and VSS                  0.22% and 0.22%       0.22% and 0.22%
Wire                                  456,956 um            457,287 um
Placed cells and cell area            55,356, 8,577.6 um2   55,356, 8,577.6 um2
===================================== ===================== =====================

The shift setup figure is the path from ``u_cdc.status_copy[25]`` to
``u_regs.irq`` in scan shift, which now runs through the new AND2.

Equivalence and own checks
--------------------------

Sign-off proved the ECO netlist equal to the patched RTL's synthesis
(9,955 of 9,955 next states) and compared it with the patched RTL (8,932
proved, the rest in 64 random runs). The equivalence checker first gave no
answer, because the two spare flops carry spare names and it paired no
register of the mark; with the two names given as synthesis gives them in
its copy of the netlist it proved the final netlist equal to the patched
RTL's reference. The floorplan check failed once: it counted 9,953 scan
flops against 9,955 scan enables reached, because it left every spare flop
out, and now counts a spare flop whose scan enable left its tie net. In the
recorded run every other own check passed on the ECO layout: scan shift
(chain 2 at 1,336 flops, 86 spare flops off the chains), four-state reset,
SLVT 6.1%, layers, clock tree, spares (13 used, revision 0x03), revision
read (0x464D4503 as is, 0x464D4502 with bit 0 moved back), pins (702 pins
and 898 shapes equal to release 1.3's), masks, timing against sign-off
(0.13 ps), views and hand-off SDC.

Release run
-----------

Release 1.4 is commit ``6e9c2b83b5ce``, which adds only this record of the
release run, the README and the figures of section 8.9 of the specification
to ``743547de39c8``, so the build inputs of the two are equal.
``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of
``743547de39c8`` with an empty build folder and an empty home folder. It built
release 1.3 from synthesis, signed it off, ran the ECO stage on its final
database and signed that off, in 4,062 s::

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels
    ECO sign-off: every step passed
    whole sign-off: every step passed

Release 1.3's final DEF (SHA-256 ``f7c8ed1646e0...``) and the ECO's final
DEF (SHA-256 ``5e31d936f44a...``) were byte for byte those of the working
checkout. ``lock`` found no locked files in that clone and was not
applicable; it passed in the working checkout. CI (``.ci/run``) in a clean
clone of ``743547de39c8`` with an empty home folder gave 15 passed, 0 failed,
in 414 s.
