.. =============================================================================
.. 12_release_1_3.rst       Run 13, release 1.3 on a new base
.. =============================================================================

================================================
Run 13: release 1.3, a new base with ECO islands
================================================

Release 1.3 carries release 1.2's function on a new base-layer build, so
that the next fix after tape-out can change the metal masks alone
(specification sections 8.8 and 9). The RTL is the frozen RTL of commit
``95cdb11`` with release 1.2's patch folded in and one wrapper added,
``fme_revision``, which gives the ID's low byte from 16 revision cells. The
testbench is release 1.2's (release 1.1's with its patch applied), and the
model is unchanged. Software sees release 1.2 exactly (ID 0x464D4502), and
the abstract keeps release 1.2's outline, ports, pins and pin order. The
limits are unchanged.

RTL and testbench
-----------------

The bench (16 runs), line and branch coverage (99.7% and 99.3%) and the
mutants (30 of 30, 20 of 20 in control) passed on the new RTL in the whole
sign-off below. The seven faults planted in release 1.2's lines, rebased on
``rtl/``, and an eighth, a revision bit moved to its other cell in the
wrapper, are ``[[fault]]`` entries of ``signoff/fme.toml`` (patches in
``tests/cases/faults/``), and each failed the bench, the eighth reading the
ID as 0x464D4503.

Synthesis with release 1.1's script and settings gave 48,655 cells and
9,953 registers. The 16 revision cells and their 8 nets are dont-touch, so
the constant is not folded: each revision net runs from its tie cell into
the ID's read logic, through four or five cells to ``u_regs.hrdata[n]``.
``make revision-sim`` copies the final netlist with bit 0 moved from its
tie-low to its tie-high cell, and a gate-level read of the ID gave
0x464D4503; the unchanged netlist read 0x464D4502 and failed that check,
as it must.

Islands
-------

``flow/spares.tcl`` places the islands after the first global placement,
on free sites only, and makes every spare and tie cell FIRM and
dont-touch. 27 islands came from the lattice of the plan and 17 from the
pass after the placement repairs, 44 in all (specification 8.8 gives the
reach, mix and ties). The spare check of the final layout gave::

    PASS  spare share 2.86 % of placed cells (1584 of 55356), 1 % to 3 % planned
    PASS  islands: 44
    PASS  mix: 36 spares of the plan in each of 44 islands
    PASS  spare inputs tied: 3784 of 3784 on a tie net of their island
    PASS  spare flop clocks off the clock nets: 88 of 88
    PASS  reach: worst logic cell u_pos_store.pos1_rd_q[29]$_DFF_P_ 26.6 um from i24, 0 of 53508 beyond 30 um
    PASS  rebuild of release 1.2 within 30 um of u_regs at (281.5, 20.5), u_cdc.status_copy at (283.0, 15.7): islands i03 i10 i16 i37 hold it
    PASS  revision value 0x02 from the cells, 0x02 planned
    PASS  tie net layers: M1 V1 M2 V2 M3 V3 M4 on 264 tie nets, none above M4

On the placed layout the share was 2.92% (1,584 of 54,249). The spare
flops were released for the tree builder's run only, and none joined the
tree or a chain. ``make handoff`` lists every spare, tie and revision cell
with its place and island in ``fme_spares.tsv``, committed in
``handoff/``.

Closure
-------

Release 1.1's settings stand: the target density, the repair margins (setup
5 ps at global route, hold 5 ps), the hold cells, the tree and the global
route adjustments are unchanged. One setting was added, with its reason
below. The timing of the new base at the tree and at global route against
release 1.2's base (release 1.1's flow at release 1.2's commit
``822994fab81d``, rebuilt to global route beside this run) is listed below.
Both are the flow's own figures at SS for setup and FF for hold.

================================ ==================== ====================
Stage figure                     Release 1.2 base     Release 1.3 (run 13)
================================ ==================== ====================
Placed cells at placement        51,735               54,249 (1,848 spare
                                                      and tie cells)
Cell area at placement           8,183.2 um2          8,408.1 um2
Utilization at placement         52.2%                52.7%
Setup after the tree             -28.2 ps             -20.6 ps
Hold after the tree, FF          -36.2 ps             -28.6 ps
Setup at global route            -17.2 ps             -25.0 ps
Worst setup endpoint there       ``hom_valid``        ``hom_valid``
Next register endpoint there     +9.9 ps              +5.0 ps
Scan shift setup at global route +808.9 ps            +731.5 ps
================================ ==================== ====================

At global route, both bases are worst on ``hom_valid``, whose reset path
the router's timer reads with the reference spread added (as in release
1.1, section 4.2 of the integration notes), and the register paths of the
scorer follow within a few ps. The islands cost the register paths about
5 ps there and changed nothing in the order of the paths.

The first layout of this run, without the setting below, routed with no
violation at global and detailed routing, but the three rounds of hold
repair on routed wires left 1,676 router violations in a window 16 um
wide under the keypoint pins, and sign-off's LVS found 92 shorts there.
The rows under the 288 keypoint pins (0.048 um apart) were 62% full after
placement and 98% once the port buffers stood, so the 278 delay cells that
hold repair puts at those port buffers had no sites near them. Global
placement now holds those rows, 8 um deep and 4 um beyond the pin field on
either side, to 30% density, and removes the screen before legalization
(specification 8.4). Placement then left them 21% to 24% full, every round
of the hold repair routed with no violation, and the worst setup after
placement moved from -3.6 ps to +4.0 ps.

That layout's whole sign-off passed (setup +21.8 ps at the ports, hold
+5.1 ps at FF), but two own checks failed on it. ``make check-views`` read
the setup of ``scan_in[2]`` from the Liberty views 5.6 ps below sign-off,
over its 5 ps bar: the port's net ran 77 um inside the block to a repair
inverter near the first flop of chain 2, and a timing view can only lump
that wire into the pin. The routing step kept any buffer or inverter on a
port's net as its port buffer, wherever it stood; it now gives an input
whose kept buffer stands more than 20 um from the pin a port buffer of its
own at the pin (57 port loads, all scan, keypoint and AHB inputs; no input
load is then farther than 18.2 um from its pin). Placement and the tree are
unchanged by this, and the layout was built again from the routing step.
The other failure was the scan shift check, which took the spare flops for
flops outside every chain (below). No other closure setting changed.

Sign-off
--------

The whole sign-off of the final layout with ``--record`` (layout of commit
``e32b40c``, final DEF SHA-256 ``f7c8ed1646e0...``) gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, record

with an empty ``signoff/pending``. Excerpts of its report
(``report.json``)::

    slack   setup/func/SS         0.023729 ns, u_scorer.g_lane[0].u_lane.up2[1]$_DFF_P_/QN to u_scorer.g_lane[0].u_lane.eu3[42]$_DFF_P_/D
    slack   output_setup/func/SS  0.022254 ns, core_rst_n to hom_valid
    slack   hold/func/FF          0.005159 ns, u_cdc.cfg_free$_SDFF_PP0_/QN to u_solver.fetch_a_pick[4]$_DFF_P_/SI
    slack   setup/shift/SS        0.73407 ns, u_cdc.status_copy[25]$_DFFE_PP_/QN to u_regs.irq$_SDFF_PP0_/D
    clocks  port_skew/func/SS/core_clk  0.0072062 ns (at most 0.05555), 0 of 1975 port registers over
    ir      drop/VDD              0.21529 % (at most 3), 1.51 mV at u_match_list.u_list0.u_macro
    routing rules                 0 violations
    lvs     shorts                0 shorts
    faults  revision_bit_flipped  caught by the bench: read of 000 gave 464d4503, expected 464d4502
    rtl     registers             8928 of 9953 registers' next states proved equal to the RTL
    rebuilt handoff/fme_spares.tsv  equals build/fme/handoff/fme_spares.tsv

The figures of release 1.2 and release 1.3 are listed below. Both columns
come from whole sign-off runs: run 12 (the ECO layout of release 1.2) and
run 13. Power is at TT on the workload.

======================================= ===================== =====================
Figure                                  Release 1.2 (run 12)  Release 1.3 (run 13)
======================================= ===================== =====================
Placed cells                            52,895                55,356
Spare and tie cells                     0                     1,584 and 264
Revision cells                          0                     16
Cell area                               8,354.2 um2           8,577.6 um2
Utilization                             52.6%                 53.1%
Setup, func SS, registers               +21.0 ps              +23.7 ps
Setup, func SS, ports                   +34.1 ps              +22.3 ps
Hold, func FF and SS                    +5.1 ps, +22.2 ps     +5.2 ps, +19.7 ps
Setup and hold, shift                   +608 ps, +5.1 ps      +734 ps, +5.2 ps
Power, workload at TT                   59.58 mW              59.59 mW
Leakage at TT                           1.079 mW              1.080 mW
Wire length                             458,502 um            456,956 um
IR drop, VDD and VSS (sign-off)         0.22%, 0.28%          0.22%, 0.22%
IR drop at SS, 0.1 toggle rate          1.29%, 1.26%          1.63%, 1.56%
(``make ir-drop``)
core_clk latency at SS, mean (range)    296.7 ps (285.9 to    290.1 ps (282.0 to
                                        310.1)                297.3)
core_clk skew at SS, flops              24.1 ps               15.3 ps
ahb_hclk latency at SS, mean (range)    173.1 ps (171.0 to    196.4 ps (194.4 to
                                        175.7)                198.7)
Port registers from the mean, SS        6.9 ps, 2.6 ps        7.2 ps, 2.3 ps
(core_clk, ahb_hclk)
SLVT share                              5.9%                  6.1%
Synthesized cells                       47,966                48,655
DRC stock markers, not judged           77,631                77,746
======================================= ===================== =====================

What the spares cost: 1,584 spare, 264 tie and 16 revision cells take
173.9 um2, 2.0% of the cell area (161.7 um2 of spares, 11.6 um2 of ties,
0.7 um2 of revision cells), and 0.5 points of utilization. Sign-off's
power gives the spare and tie cells 0.2 uW of leakage at TT and no
switching, so power is unchanged within 0.01 mW. The other 597 new cells
and 50 um2 come from the new synthesis and its repairs and the port
buffers of the routing step. Timing closed with the same margins: the
worst register path gained 2.7 ps and the worst port path, the reset to
``hom_valid``, lost 11.8 ps, both positive; hold at FF is unchanged. The
``core_clk`` tree is 6.6 ps shorter and 8.8 ps tighter, and the
``ahb_hclk`` tree 23.3 ps longer, all inside the port skew limits. The
drop at the sizing condition of ``make ir-drop`` rose from 1.29% to 1.63%
on VDD, at a cell in the densest rows, well under the 3% limit; at the
workload it is unchanged.

Own checks
----------

The project's own checks on the final layout of this run passed: the
four-state reset check, scan shift through all eight chains (1,334 or 1,335
``core_clk`` flops, 611 ``ahb_hclk`` flops, the 88 spare flops off the
chains), SLVT 6.1%, no shape above M7, the floorplan check of the final
database, the spare check, the revision read (0x464D4503 from the moved
netlist, and the unchanged one failing that check), the LEF's 702 pins and
898 shapes equal to release 1.2's abstract (the pin check failing on a
moved pin), ``make timing-compare`` (register endpoints within 0.13 ps of
sign-off, ports within 1.5 ps with the spread added back), ``make
check-views`` (every port group within 1.0 ps) and ``make
check-handoff-sdc``. Two checks that the project wrote before the islands
failed on the spare flops in the recorded run: the scan shift check (in
the first layout) and the clock tree report, which took the 88 spare flops
for flops outside every chain and registers that no clock reaches. Both
now count flops with the spare prefix apart, as the scan stitcher and the
floorplan check do, and still fail on any other flop; the clock tree
report then passed on the recorded layout (``core_clk`` 9,342 flops,
``ahb_hclk`` 611, 88 spare flops off the tree). ``make check-stack-rc``
found the stack's rules within 0.04% of the kit's on the kit's technology
(1,889 nets differ, all with wires on M7).

Release run
-----------

A fresh clone of commit ``9dd496735c94`` (release 1.3), with an empty build
folder, an empty home folder and only the tool paths in its environment,
ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage from synthesis to the GDS and the hand-off views
(about 22 minutes, with a continuous integration run beside it for the
first 15), ran the whole sign-off with the release bars (about 30
minutes) and the project's own checks, and took 4,050 s in all. Its final
DEF (SHA-256 ``f7c8ed1646e0250a...``), like its routed DEF, is the same
byte for byte as that of the recorded run. It gave::

    SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, antenna, levels
    XCHECK PASS
    scan shift: 8 passed, 0 failed
    vt share: SLVT 6.1 % (limit 25 %): pass
    gds layers: pass, no shape above M7
    Spare check: all passed
    REVISION PASS
    pins: all 702 pins and 898 shapes equal those of handoff/release_1_2/fme.lef
    timing compare: pass, 800 endpoints compared
    views SS: pass, every port group within 5 ps of sign-off
    whole sign-off: every step passed

``record`` held every figure to ``runs/signoff.csv`` (17 of 17 items),
``rebuilt`` held the committed views and the spare list (6 of 6), and the
release bars found ``signoff/pending`` empty. In that clone sign-off found
no locked files to compare, so ``lock`` was not applicable there; in the
working checkout it passed (3 of 3). The continuous integration run
(``.ci/run``) in another clean clone of ``9dd496735c94`` with an empty home
folder passed its 14 steps in 873 s.
