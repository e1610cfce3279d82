.. =============================================================================
.. 06_hold_repair.rst       Hold cells read at their cause
.. =============================================================================

=====================================
Run 6: hold cells read at their cause
=====================================

Run 5 held 5,893 hold cells, 10% of its 58,602 placed cells, although only
about 1,380 endpoints missed hold before repair at the clock tree. The
repair was read by endpoint class with ``make hold-census``, which times
every mode and corner in a session of its own, as sign-off does, and sums
the hold cells on each endpoint's worst hold path. Its plain timing of the
run-5 layout read the worst hold at FF as +10.7 ps and at SS as +29.5 ps,
against sign-off's +10.6 ps and +28.9 ps.

Classes of run 5
----------------

The table gives each class on the final layout of run 5, in sign-off's
view. Added is the delay of the hold cells on the worst hold path, left is
the slack that remains, and needed is their difference (means in ps over
the endpoints with hold cells). Every class binds at FF in the functional
mode, except 32 scan outputs, which bind in shift mode.

====================== ========= ============ ===== ===== ====== ======
Class                  Endpoints With cells   Cells Added Needed Left
====================== ========= ============ ===== ===== ====== ======
Scan inputs            9,943     2,356        2,853 22.3  0.1    36.0
Macro inputs           1,360     1,056        1,437 44.3  0.0    78.8
Flop data pins         9,315     1,134        1,239 18.9  0.0    69.2
Data pins from ports   315       312          474   25.4  0.0    71.3
Keypoint beat register 87        87           199   58.5  5.9    52.7
Output ports           309       35           35    21.0  0.0    83.3
====================== ========= ============ ===== ===== ====== ======

The same layout with every hold cell taken out, on placement estimates,
misses hold at 403 endpoints in sign-off's view: 352 bits of the keypoint
beat register (mean -7.2 ps, worst -10.7 ps), 48 scan inputs (mean -4.5
ps) and 3 scan inputs fed from ports. In the view that the flow's repairs
used, the same layout misses at 1,455 endpoints, among them 352 macro
inputs and 472 scan inputs. The hold cells were added for the flow's view
and for more than its misses, for four causes.

Causes
------

**The router's estimate.** The router's estimate of sign-off, which the
flow set after every reading of the constraints, adds what it expects
crosstalk and slower tables to take: early edges come sooner and late data
later. The sign-off timer models neither, and on the run-5 layout the
estimate read hold 12 ps (scan inputs) to 41 ps (macro inputs) worse than
sign-off. From the clock tree on, the layout hooks now set the estimate to
the libraries' tables on grounded wires, which read the same figures as
sign-off to 0.6 ps. Before the tree it still foretells the routed design,
so that placement is unchanged.

**Padding of ends that meet.** By default the router's hold repair also
pads ends that meet hold narrowly. At global route in run 5 it found 11
ends under the margin and inserted 1,954 hold cells, 1,070 of them on scan
inputs. A trial with the new estimate alone still inserted 840 cells at global
route for 12 ends, on scan inputs whose slack in sign-off's view was 4.6
ps and more (median 13.1 ps). Every hold repair now pads no end that meets
its margin.

**Placement estimates against routed wires.** The repair at the tree works
on placement estimates. There, in a trial build with the new estimate, the
keypoint beat register read -15.6 ps on the mean without hold cells, while
on the routed layout its cells cover a need of 6.8 ps on the mean. One
delay cell is the smallest repair, so this class keeps about one cell a
bit, and routed timing leaves it about 28 ps to spare. The need itself
comes from the specification's zero minimum delay on ``kp_tdata``.

**Margins.** The uncertainty of 10 ps and the 5% derates of the
specification are kept. The margin of the repair rises from 2 ps to 5 ps
(``HOLD_MARGIN_PS``), because the chip's flat timing can read hold inside
the block a few picoseconds worse than the block alone; it cost 42 cells
in a trial against a margin of 2 ps.

Three further candidates were read and found to add no cells:

- Shift and functional repairs act on the same endpoints with the same
  need. Each class binds at FF in the functional mode, and shift mode adds
  only the scan outputs.
- The macros are clocked ahead of their source registers (25 to 56 ps at
  the tree). Without hold cells every macro input meets hold in sign-off's
  view with at least 14.8 ps, so the lead covers the macros' 50 ps hold and
  no hold cell is needed there.
- Scan chains are stitched by location, so a chain often runs from a flop
  to its neighbour with almost no wire. This leaves 48 to 86 scan inputs
  about 4.5 ps short, one cell each, too few to justify a new stitch by
  clock arrival.

Result
------

Run 6 changed the estimate from the tree on, the padding and the margin, and
ran the M7 straps to the die edges. The RTL, the netlist and the placement
are those of run 5. Its whole sign-off failed one item: a repair buffer
that served ``hom_valid`` as its port buffer had been rebuilt into the
reset gate at global route (``electrical``, ``port_buffers``). Run 7 keeps
every buffer that serves a port and checks the ports again after the
repairs at global route; nothing else changed. ``make views handoff
route-picture`` built it from commit ``4d6eeda``, and the whole sign-off of
that layout gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

The table compares the final layouts with sign-off's figures.

============================== ============== ==============
Figure                         Run 5          Run 7
============================== ============== ==============
Hold cells                     5,893          517
Placed cells                   58,602         52,902
Cell area                      8,781 um2      8,384 um2
Utilization                    53.6 %         52.6 %
SLVT share                     13.4 %         4.7 %
Setup slack, func, SS          +37.9 ps       +22.7 ps
Register to register, SS       +121.5 ps      +22.7 ps
Hold slack, FF                 +10.6 ps       +3.3 ps
Hold slack, SS                 +28.9 ps       +15.2 ps
Clock latency / skew, SS       290 / 21.1 ps  286 / 19.1 ps
Wire length                    466,466 um     459,551 um
Power, workload, TT            59.9 mW        59.5 mW
Leakage, TT                    1.118 mW       1.071 mW
============================== ============== ==============

The hold cells by stage were 3,802, 1,954 and 137 in run 5 (tree, global
route, after routing) and 451, 50 and 16 in run 7. Of the 517 in run 7, 220
are HB1, 61 HB2, 52 HB3, 148 HB4 and 36 buffers. The setup margin shrank
because the repairs no longer work against the estimate's slower reading: the
register paths now close at the repair's own margin, and the worst,
``u_scorer.g_one.macro_pipe[1]`` to ``u_scorer.g_lane[0].u_lane.u_x1[37]``,
keeps 22.7 ps. The worst hold, 3.3 ps at FF on a scan input, lies 1.7 ps
under the repair's margin of 5 ps, which is the difference between the
flow's extraction and sign-off's.

The census of run 7 in sign-off's view is listed below (``make
hold-census``).

====================== ========= ============ ===== ===== ====== ======
Class                  Endpoints With cells   Cells Added Needed Left
====================== ========= ============ ===== ===== ====== ======
Keypoint beat register 578       557          635   33.7  6.8    27.5
Scan inputs            9,943     149          149   18.3  1.9    18.0
Data pins from ports   319       6            6     19.7  1.2    19.8
Scan inputs from ports 8         3            3     41.0  25.4   15.6
Flop data pins         8,822     2            2     13.4  0.0    19.8
Output ports           309       1            1     11.8  1.3    10.4
Macro inputs           1,360     0            0     --    --     --
====================== ========= ============ ===== ===== ====== ======

Cells counts a cell once for each worst path that it lies on, so the sum
exceeds the 517 hold cells of the layout.

What stays open
---------------

The keypoint beat register keeps one hold cell a bit, sized on placement
estimates that routing then overshoots by about 28 ps. A later hold repair
of that class alone, on global-route parasitics, could choose smaller
cells, but not fewer. The scan chains were not stitched anew by clock
arrival, which would save at most about 150 cells. The margins of the
specification were not changed, and neither was the RTL.
