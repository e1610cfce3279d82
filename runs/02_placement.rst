.. =============================================================================
.. 02_placement.rst         Placement of the one-lane block at 900 MHz
.. =============================================================================

========================================
Run 2: placement of the one-lane block
========================================

The one-lane RTL was synthesized flat at SS (47,930 cells, 9,951
registers, SLVT 9.4%) and placed on a core of 358.02 x 119.34 um at a
starting utilization of 49.5%. Flops were swapped for scan flops after the
floorplan and stitched into eight chains after global placement.

Before setup repair at placement the longest paths were in the scorer lane
and the crossing unit's configuration fan-out, as given below. Repair closed
all of them without an RTL change.

=============================================== ================
Path                                            Slack before repair
=============================================== ================
scorer lane ``t3`` to ``inlier``                -121 ps
scorer lane ``up2``/``vp2``  to ``eu3``/``ev3`` -88 ps
``u_cdc.cfg`` to ``u_match_select``             -82 ps
match list ``rd_data`` to lane ``u_x1``         -70 ps
=============================================== ================

After repair and legalization the worst setup slack is +3.2 ps, on the
reset-gated port paths ``core_rst_n`` to ``hom_valid`` and ``kp_tready``
(budgets of 126 ps and 176 ps), with no failing endpoint. The placement
meets the target of the first pass, a worst slack no worse than -55 ps.

============================ =========
Figure                       Value
============================ =========
Placed cells (taps left out) 51,644
Utilization                  52.1%
SLVT share                   8.5%
Worst setup slack            +3.2 ps
Total negative slack         0
Static drop, VDD (estimate)  2.69%
Static drop, VSS (estimate)  2.55%
============================ =========

The equivalence of the placed scan netlist with the RTL was proved with scan
enable held at 0. The floorplan check passed on ratio, halos, pin sides and
layers, orientation, chains by domain and the scan enable tree. The drop is
the flow's own vectorless estimate at SS and not the sign-off figure. The
reset-gated port paths have only a few picoseconds to spare and need short
wires in routing. The south-west area below the first two banks stays empty.
