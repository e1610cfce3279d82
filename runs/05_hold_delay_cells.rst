.. =============================================================================
.. 05_hold_delay_cells.rst  Hold repair with delay cells
.. =============================================================================

===================================
Run 5: hold repair with delay cells
===================================

Run 4 placed 59,432 cells, 19% over the planned about 50,000, and 7,078 of
them were hold buffers. The hold misses before repair at the clock tree
(FF, functional mode) were read by endpoint kind:

================================ ========= =================
Endpoint                         Endpoints Mean slack (ps)
================================ ========= =================
Flop data pins                   662       -26.3
Flop scan inputs                 409       -5.8
Macro inputs                     303       -6.4
Output ports                     2         -16.6
================================ ========= =================

578 of the data-pin misses are the keypoint beat register in the ingest,
fed straight from ``kp_tdata``, whose minimum input delay is 0 by the
specification's port budget. Each needs about 26 ps at FF, and the repair
stacked two to four BUFx2 or BUFx4 for it, because the list of cells not to
use bars every xp cell of the kit, and with them its delay cells.

Change
------

Hold repair may now take the RVT delay cells (``HOLD_CELLS`` in the
Makefile, freed just before each hold repair at the tree, at global route
and in the repair round). Nothing else changed, and the RTL is still that
of the freeze.

Result
------

The table compares the two final layouts, with sign-off's figures.

============================== ============== ==============
Figure                         Run 4          Run 5
============================== ============== ==============
Hold cells                     7,078          5,893
Placed cells                   59,432         58,602
Cell area                      8,969 um2      8,781 um2
Utilization                    54.0 %         53.6 %
SLVT share                     17.4 %         13.4 %
Setup slack, func, SS          +38.0 ps       +37.9 ps
Hold slack, FF                 +10.5 ps       +10.6 ps
Clock latency / skew, SS       287 / 22.8 ps  290 / 21.1 ps
Wire length                    464,793 um     466,466 um
Power, workload, TT            60.2 mW        59.9 mW
Leakage, TT                    1.141 mW       1.118 mW
============================== ============== ==============

Of the 5,893 hold cells, 5,733 are delay cells (4,381 HB1, 850 HB2, 394
HB3, 108 HB4). The saving is smaller than the buffer count suggested,
because the other repair buffers (slew, load and port buffers, and rebuilt
logic) came to 674 more than in run 4, and because the tree still clocks the
macros early, which asks for hold cells at their inputs (954 at the tree,
against 501).

A trial build in a separate folder was signed off first. Its final DEF and
that of ``make views`` at commit ``ef6ea30`` are the same byte for byte
(SHA-256 ``3ffe0c5b9426...``). ``make signoff SIGNOFF_FLAGS=--record`` on
it gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

and recorded the new figures in ``runs/signoff.csv``. The committed views in
``handoff/`` were checked against the rebuilt ones (``rebuilt``, 3 of 3).

Excerpt of the sign-off report (``report.json``)::

    slack   output_setup/func/SS  0.037895 ns (at least 0), core_rst_n to hom_valid
    slack   setup/func/SS         0.1215 ns (at least 0), u_ingest.a21_x_low_q[1]/QN to u_ingest.predict_y_q[20]/D
    slack   hold/func/SS          0.028867 ns (at least 0), u_cdc.cfg[225]/QN to u_cdc.cfg[236]/SI
    clocks  port_skew/func/SS/core_clk  0.0074 ns (at most 0.05555)
    ir      drop/VDD              0.216 % (at most 3)
    rebuilt                       3 of 3 items passed
    figures placed_cells=58602 cell_area_um2=8780.7 utilisation_pct=53.6
            power_mw=59.90 leakage_power_mw=1.118 clock_latency_ns=0.290 clock_skew_ns=0.0211

The own checks that ``make signoff`` runs after the command all passed on
this layout: the four-state reset check, the scan shift through all eight
chains of the final netlist, the SLVT share (13.4 %), the layers of the GDS
(no shape above M7) and the clock tree report (core_clk flops 395 to 468 ps
and macros 379 to 420 ps late at SS without parasitics, ahb_hclk 213 to
227 ps).

What stays open
---------------

The placed count is still 17% over the planned about 50,000 cells. The
remaining hold cells sit on the zero-budget keypoint inputs, on short scan
paths and at the macro inputs, and a further cut needs a change of the
clock plan (macros clocked later) or of the port budget, which is the
specification's.
