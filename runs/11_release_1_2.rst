.. =============================================================================
.. 11_release_1_2.rst       Run 12, release 1.2 as an ECO
.. =============================================================================

========================================
Run 12: release 1.2, ECO on release 1.1
========================================

Release 1.2 adds STATUS[2] LIST_DROP, CTRL[2] DROP_IRQ_EN, their term in
``irq`` and the ID 0x464D4502 (specification sections 7.2 and 9). It is
made as an ECO on the final routed database of release 1.1 (run 11). The
frozen RTL, testbench and stage scripts stay as they are, ``make`` still
rebuilds release 1.1's final DEF byte for byte, and the change is a patch
in ``eco/`` that make applies to a copy in ``build/fme_eco/src/``.

Patch and testbench
-------------------

``eco/rtl.patch`` changes ``fme_pkg.sv`` (the ID) and ``fme_regs.sv`` (two
registers, their next states, bit 2 of the CTRL and STATUS read data, the
CTRL forwarding mask and the ``irq`` term). The model needed no change,
because it already gives each frame's dropped count. ``eco/tb.patch`` adds
the test ``list_drop``, which runs after ``registers`` in that run, since
sign-off takes at most twelve runs. It checks each new field, all sixteen
combinations of the four bits behind ``irq``, a clear of LIST_DROP and
CTRL writes that meet a snapshot on one edge, reads in the next cycle, and
each reset alone with a snapshot in flight and an access in the first cycle
after it. The meetings are made by holding the previous result with
``hom_ready`` low and raising it at a swept edge inside an AHB burst, and a
read on the write's data edge that shows FRAME_DONE or ``irq`` proves that
the edges met (a clear met a snapshot 3 times in 6 with drops and 3 in 6
without).

The changed checks of the existing testbench are listed below. None was
removed, and every STATUS read now also checks ``irq``.

=============== ============================================ ===============================================
Line (tb)       Release 1.1                                  Release 1.2 patch
=============== ============================================ ===============================================
687             ID read as the package's ``ID_VALUE``        the literal 0x464D4502, so an unchanged
                                                             package fails
688             CTRL read ``{30'd0, irq_en, 0}``             ``{29'd0, drop_irq_en, irq_en, 0}``
689             STATUS bit 2 expected 0                      bit 2 expected from the testbench's own
                                                             LIST_DROP, left out only while a snapshot with
                                                             drops may still arrive
708 to 709      ``irq`` high needs IRQ_EN set                ``irq`` high needs IRQ_EN or DROP_IRQ_EN set
=============== ============================================ ===============================================

Seven faults planted by hand in the new lines (``tests/cases/eco_faults``:
each new bit stuck, the clear winning over a set, each new register without
its reset, ``irq`` without the LIST_DROP term, the ID unchanged) are
``[[fault]]`` entries of ``signoff/fme_eco.toml``, and each fails the
patched bench.

Netlist edit
------------

Synthesis of the patched RTL with release 1.1's script and settings gave
47,974 cells and 9,953 registers, two more registers than release 1.1,
named ``u_regs.drop_irq_en$_SDFF_PP0_`` and ``u_regs.list_drop$_SDFF_PP0_``.
Copying its cones of the read data would have brought tens of cells for
each bit, so the netlist was edited by hand (``eco/edit.tcl``). The two
registers are scan flops with their next states, and the old next states of
``hrdata[0]``, ``hrdata[1]``, ``hrdata[2]`` and ``irq`` keep their cones and
take one correction gate each (ID bit 0 cleared, ID bit 1 set, bit 2 of CTRL
and STATUS, the LIST_DROP interrupt). The decodes of a read of words 0 to 2
and of a write to words 1 and 2 are built from the address port buffers and
the ``word_q`` and ``write_q`` registers. The reset port's own cell is an
inverter, so the edit takes the reset's complement from that tree and
inverts it once. That makes 34 cells (2 flops, 32 gates) and 80 touched
nets. Equivalence decided: the equivalence checker proved the ECO netlist
equal to the resynthesized netlist from both resets, and sign-off's
``equiv`` and ``rtl`` passed.

Placement, scan, clock and routing
----------------------------------

Each new cell starts at the mean of the existing cells it connects to by
nets of at most eight pins, held within the box of ``u_regs``'s registers.
In a first run, an AND gate fed only from port buffers started at the
die's east edge and was placed 80 um from ``u_regs`` with a 208 ps slew,
which the box now prevents. The fill within 3 um and one row of each new
cell is removed, every existing cell is locked while the new ones are
legalized, and the fill that no new cell covers is put back under its own
name and place, so 159 fill cells gave way and no other cell moved. The
new cells stand between x = 270 and 301 um beside the configuration
registers, framed in white in ``doc/fme_layout.png``.

The two flops join the fabric chain behind ``u_regs.irq_en`` (chain 7, now
611 flops and 613 inversions, parity odd), on its scan enable and on its
clock leaf ``clknet_leaf_16_ahb_hclk`` (15 sinks, now 17), so no clock
buffer was added or moved. The wires of the 80 touched nets were removed
and routed again by incremental global and detailed routing (2.7 s, no
violation left).

Setup at SS and hold at FF were then repaired at the flow's margins (setup
5 ps, hold 5 ps, hold cells HB1xp67 only) on OpenROAD's extraction of each
routed DEF, with every cell of release 1.1 kept from sizing. Neither repair
added a cell. The flow's reading before the hold repair was::

    func_ff   setup     41.8 ps  hold      5.1 ps
    shift_ff  setup    875.3 ps  hold      5.1 ps

The flow's own worst setup at SS (-11.5 ps, ``core_rst_n`` to
``hom_valid``) is the reference spread that the router's timer charges on
port paths, as in release 1.1. Fill was restored with a prefix of its own
(``ECO_FILLER_``), and the GDS merged. The whole ECO stage runs in about
eight minutes.

Sign-off
--------

The whole sign-off of the ECO layout with ``--record`` (layout of commit
``28d16f5``, final DEF SHA-256 ``704b6852c66d...``) gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS fme_eco: 31 passed; not applicable: antenna, levels, record

Excerpts of its report (``report.json``)::

    frozen  placement             0 changes
    frozen  clock_tree            0 changes (2 allowed by frozen.except)
    goals   cells_added           34 (at most 150)
    goals   nets_rerouted         91 (at most 400)
    slack   setup/func/SS         0.021025 ns, u_scorer.g_lane[0].u_lane.vp2[1]$_DFF_P_/QN
                                  to u_scorer.g_lane[0].u_lane.ev3[24]$_DFF_P_/D
    slack   hold/func/FF          0.005091 ns, g_slice[1].u_slice.candidate_q[33]$_DFF_P_/QN
                                  to g_slice[1].u_slice.query[33]$_DFF_P_/SI
    slack   setup/shift/SS        0.60791 ns, u_cdc.status_copy[29]$_DFFE_PP_/QN to u_regs.hrdata[2]$_SDFF_PP0_/D
    crossings                     8 of 8, the status copy's receivers now with LIST_DROP, hrdata[2] and irq
    faults  clear_wins            caught by the bench: STATUS 00000002 on the edge of a clear of LIST_DROP
                                  and FRAME_DONE
    rtl     registers             8926 of 9953 registers' next states proved equal to the RTL

The figures before and after the ECO are listed below. Both columns come
from whole sign-off runs: run 11 (release 1.1) and run 12.

======================================= ================= =================
Figure                                  Release 1.1       Release 1.2
======================================= ================= =================
Placed cells                            52,861            52,895
Cell area                               8,350.1 um2       8,354.2 um2
Registers                               9,951             9,953
Setup, func SS                          +21.0 ps          +21.0 ps
Hold, func FF                           +5.1 ps           +5.1 ps
Setup, shift SS                         +800 ps           +608 ps
Clock latency and skew, core_clk SS     297 ps, 24.1 ps   297 ps, 24.1 ps
Port skew, ahb_hclk SS                  n/r               2.6 ps
Power, workload at TT                   59.6 mW           59.6 mW
Leakage                                 1.079 mW          1.079 mW
IR drop, VDD and VSS                    0.22%, 0.28%      0.22%, 0.28%
Wire length                             457,943 um        458,502 um
DRC stock markers, not judged           77,577            77,631
Frozen items changed                    n/a               0 of 6
Cells added, moved, resized, removed    n/a               34, 0, 0, 0
Nets rerouted                           n/a               91
======================================= ================= =================

The worst setup in scan shift fell to +608 ps because the new term of
``hrdata[2]`` reads the dropped count of the status holding copy. That path
crosses from ``core_clk`` to ``ahb_hclk`` and is bounded in both modes by
the 1.111 ns maximum delay of the constraints, which in scan shift is
tighter than any path of the 10 ns shift clocks.

The own checks on the ECO layout (``make eco-signoff``) passed: four-state
reset check of the patched RTL, scan shift through all eight chains of the
ECO netlist with chain 7 at 611 flops, SLVT 5.9%, no shape above M7, the
clock tree report (``ahb_hclk`` 611 sinks, 13.1 ps skew), the floorplan
check of the final database (utilization 52.6% without fill, the strips
before the macros' pin edges skipped because a final layout fills them),
LEF pins equal to release 1.1's, ``make timing-compare`` (registers within
0.38 ps of sign-off) and ``make check-views`` (every port group within 2.8
ps, each scan port of the shift views alone).

Two faults of the build were found on the way. The floorplan check first
failed on the final database, which it had only judged before the clock
tree (fill counted as cells, and the blockages that the final layout
removes). The ECO's views are made by release 1.1's rules in a make that
takes the ECO's final DEF as old, so after the ECO was placed again its
views, hand-off SPEF and netlist stayed those of the first ECO layout, and
``check-views`` and ``check-handoff-sdc`` failed on them. The ECO's final
step now removes those views. The recorded run held the committed views
equal to those stale ones; the views of the final ECO layout were then
committed and ``signoff run signoff/fme_eco.toml --only rebuilt`` held them
(5 of 5).

Equivalence
-----------

The equivalence checker proved the ECO netlist equal to the resynthesized
patched RTL's netlist, from both resets held for four cycles, in about
three minutes (``make eco-equivalence``). Against the reference of the
patched RTL itself it found no relation between the registers: once from
an unknown start, and once from the reset, when its 1,200 s budget ran
out after 1,077 s. That proof is left open, and sign-off's ``rtl`` check
covers the RTL (8,926 of 9,953 next states proved, the rest in random
runs, as for release 1.1).

Release run
-----------

A fresh clone of commit ``822994fab81d`` (release 1.2), with an empty build
folder, an empty home folder and only the tool paths in its environment,
ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage of release 1.1 from synthesis to the GDS and the
hand-off views (21 minutes), then the patched copy, its synthesis and the
ECO stage to the ECO's GDS and views (10 minutes), ran both whole
sign-offs with the release bars and both sets of own checks, and took
6,720 s in all. Release 1.1's final DEF (SHA-256 ``1b28bb229573abd7...``)
and the ECO's final DEF (``704b6852c66d9cfd...``) are the same byte for
byte as those of the recorded runs. It gave::

    SIGNOFF PASS fme: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS fme_eco: 31 passed; not applicable: lock, antenna, levels
    Verdict: EQUIVALENT (exit 0)          (ECO netlist against the resynthesized netlist)
    scan shift: 8 passed, 0 failed        (chain 7 of 611 flops on the ECO netlist)
    pins: all 702 pins and 898 shapes equal those of build/fme/handoff/fme.lef
    ECO sign-off: every step passed
    whole sign-off: every step passed

``record`` held every figure of both releases to ``runs/signoff.csv``, and
``rebuilt`` held the committed views of both (3 of 3, 5 of 5). In that clone
sign-off found no locked files to compare, so ``lock`` was not applicable
there; in the working checkout it passed (3 of 3). A
continuous integration run of the same commit in another clean clone with
an empty home folder passed (14 steps, 13 minutes), before the release
run started.

What was not run
----------------

Gate-level simulation of the new test on the netlists ran only as part of
sign-off's ``gatesim`` (24 of 24). The case of two frames that end during
one status transfer, in which a replaced snapshot sets no LIST_DROP, is
stated in the specification and not made by the testbench.
