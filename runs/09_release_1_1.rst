.. =============================================================================
.. 09_release_1_1.rst       Runs 8 to 11, release 1.1
.. =============================================================================

================================================
Runs 8 to 11: sign-off's wires, pins, hold cells
================================================

Release 1.0 was read as the chip's integrator reads it. Four faults were
found in its hand-off, and one recovery followed from them. The RTL and the
netlist are those of release 1.0 (RTL of commit ``95cdb11``).

Extraction rules of the stack
-----------------------------

The derived extraction rules read 4.2% more net capacitance than the kit's
rules on the final DEF of run 7. The cause was not the derivation. The
extractor finds the table of a wire with a metal below and a metal above it
by an index whose stride is the rules' layer count. The kit's rules (ten
metals) read on the seven-metal technology, as sign-off read them for
release 1.0, take the tables of wires under M8 and higher metals. Emptying
the 63 tables of M1 to M7 whose upper metal is M8 or above lowered that
reading by another 5.1%, and left the kit's rules on the kit's own
technology unchanged. The derived rules on the seven-metal technology agree
with the kit's rules on the kit's technology within 0.05%. The kit's rules
cannot be read with a layer count of seven, and the derived rules cannot be
read on the kit's technology (the extractor crashes), so the comparison is
made as ``make check-stack-rc`` does it.

Sign-off now takes the derived rules for every corner (``[[corner]]`` in
``signoff/fme.toml``), and so do the flow and the hand-off SPEF. The
derivation itself is unchanged, and ``removed.txt`` lists each edit. On run
11, ``make check-stack-rc`` gave::

    total capacitance      74.1506      74.1212 pF   -0.040 %
    total resistance      19679826     19679826 ohm   +0.000 %
    changed nets with wires on M7: 1972 of 1973 (2457 nets have wires on M7)
    PASS  total capacitance and resistance within 0.5 %
    FAIL  total capacitance -4.060 %, over 0.5 %    (kit's rules on the stack)

The remaining difference lies on M7 wires, which the extractor reads as the
top metal on the seven-metal technology and as a metal under an empty M8 on
the kit's.

Flow timing against sign-off
----------------------------

With the same parasitics, four causes kept the flow's timing apart from
sign-off's:

- The router's extraction reads about 6% more net capacitance than
  OpenROAD's with the same rules. The final SPEF and the SPEF of the hold
  repair are now extracted by OpenROAD from the DEF, as sign-off extracts.
- The sessions after routing defined the four scenes twice, once without
  parasitics. The repairs timed both sets, and the hold repair on run 10's
  first trial found 1,071 ends at -35 ps where the reports showed 568 at
  -22 ps. Scenes are now defined once, with the SPEF.
- The port budgets take their reference register while the SDC is read.
  The SDC was read before the SPEF, so the flow's reference differed from
  sign-off's by 4.8 ps at FF and 7.9 ps at SS. The SPEF is now read first,
  and the hold repair and the comparison time one corner a session.
- The router's timer times gate inputs that carry one signal as switching
  together (up to 27 ps in setup and 33 ps in hold on run 7). The views,
  the reports and the hold repair now turn that off; the setup repairs
  keep it.

``make timing-compare`` on run 11 compared sign-off's worst 100 register
endpoints and worst 100 port endpoints of each set::

    Set             Kind      Count Mean (ps) Largest (ps)  Endpoint of the largest
    func SS setup   register    100     -0.06        -0.14  u_scorer.g_lane[0].u_lane.w_y1[37]$_DFF_P_/D
    func SS setup   port        100     -0.02        -0.09  hom_coef[108]
    func FF hold    register    100     -0.03        -0.14  u_ingest.entry_q[558]$_DFFE_PP_/D
    func FF hold    port        100      0.06         0.10  hom_coef[230]
    shift SS setup  register    100     -0.02         0.09  u_cdc.cfg[227]$_DFF_P_/D
    shift SS setup  port        100      0.28         0.89  ahb_hrdata[23]

Port rows add back the spread that the router's timer charges between the
early and late clock arrival at the reference register, 45.8 ps at SS and
27.2 ps at FF on run 11. The flow's own port slack stays lower by that
spread (``hom_valid`` -11.6 ps in the flow against +34.1 ps at sign-off).

Liberty views
-------------

The views were written on the router's parasitics and read the keypoint
inputs' hold up to 14.8 ps tighter than sign-off on run 7. They are now
written on the hand-off SPEF, one corner a session, with gate inputs timed
one by one. ``make check-views`` reads them as a chip-level check does and
compares every port group with sign-off. Its figures on run 11 are in the
integration notes, section 4.2.

Pins in index order (runs 8 and 9)
----------------------------------

The pin placer had set the order of every bus. Runs 8 and 9 placed every
bus in index order with the netlist and flow of run 7. In run 8 the result
bus started 1 um east of the reset column. The output registers moved onto
the column, and the reset path to ``hom_valid`` read 12 to 14 ps lower in
the flow (two layouts, 757 and 568 hold cells, final overflow of 9 and 2
tracks). Run 9 centred the result in the 40 um east of the column. The table
compares run 9 with run 7.

=================================================== =================== ===================
Figure                                              Run 7               Run 9
=================================================== =================== ===================
Placement wire length, after detailed placement     413,953 um          406,379 um
Global-route overflow, first routes / final         41,002 / 1          31,423 / 1
Detailed-route wire length, violations              459,550 um, 0       454,238 um, 0
Reset to ``hom_valid``, flow slack + spread         +38.7 ps            +40.3 ps
Reset to ``kp_tready``, flow slack + spread         +59.9 ps            +57.9 ps
Ingest, median x (10 to 90%)                        131.4 (107 to 153)  133.3 (113 to 152)
Output, median x (10 to 90%)                        164.1 (146 to 178)  154.4 (139 to 168)
=================================================== =================== ===================

Index order cost no routing and no port timing, so no interleaved order
was needed. Run 9 kept the hold repair of run 7 and ended at +1.4 ps of
hold at FF in the flow, under the repair's margin.

Hold cells (run 10)
-------------------

Run 7 held 635 hold cells on the keypoint beat register, which added 33.7
ps on the mean for a need of 6.8 ps, and 149 on scan inputs. Run 6 had put
this down to placement estimates. Trials on the placement of run 7 (run 10)
showed two other causes. The repair chose its delay cells from a list led
by HB2 to HB4, and put one at each register, so that each keypoint pin took
two. Repaired after routing on the router's own extraction, the class
still added 25.6 ps on the mean for a need of 3.6 ps. Repaired on sign-off's
extraction with HB1 alone, the repair took 812 cells, because it timed the
scenes without parasitics too.

The flow now leaves the keypoint inputs and the scan inputs out of the hold
repairs at the tree and at global route. A new stage after routing repairs
hold in three rounds, each on the routed DEF extracted as sign-off extracts
it and timed at FF alone, with gate inputs timed one by one. Each keypoint
pin that misses the margin gets one delay cell at its port buffer, which
serves both entries of the beat register. The smallest cell comes first and
is made larger until the port meets the margin of 5 ps. The new nets have
no parasitics until they are routed, so the second round makes each cell
one size smaller where the routed port still meets the margin by 1 ps more.
Other ends get the smallest delay cell only. The third round takes what the
new wires of the second left. The margin, the uncertainty, the derates and
the ports' minimum delays are unchanged.

The trials of run 10 are listed below, with the census of the keypoint beat
register in sign-off's view (``make hold-census``).

============================================== ========== ======== ======= ======= ======
Trial on the placement of run 7                Hold cells Kp cells Added   Needed  Left
============================================== ========== ======== ======= ======= ======
Run 7                                          517        635      33.7    6.8     27.5
Repair after routing, router's extraction      420        589      25.6    3.6     23.9
One cell a keypoint pin, from typical delays   437        578      31.4    6.3     26.1
Smallest cell first, made larger               436        575      24.2    6.3     19.0
Made smaller on routed wires, third round      436        577      20.5    6.7     14.8
============================================== ========== ======== ======= ======= ======

Kp cells counts a cell once for each worst path that it lies on. The census
of the first two rows read the SDC before the SPEF and timed gate inputs as
switching together, so their figures are less exact. The last trial's
layout gave +27.0 ps of setup and +5.2 ps of hold at sign-off, with no HB3
or HB4 cell left (334 HB1, 61 HB2, 41 buffers).

Release 1.1 (run 11)
--------------------

Run 11 is run 9's pins with the hold stage of run 10, built by ``make views
handoff route-picture`` from commit ``48c430b`` in 856 s, and is release
1.1. Its whole sign-off with ``--record`` gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

The census of run 11 is listed below.

====================== ========= ============ ===== ===== ====== ======
Class                  Endpoints With cells   Cells Added Needed Left
====================== ========= ============ ===== ===== ====== ======
Keypoint beat register 576       576          611   23.2  8.0    16.4
Scan inputs            9,943     163          163   16.3  1.3    15.5
Scan inputs from ports 8         7            11    25.1  13.8   11.3
Data pins from ports   356       6            6     20.1  0.8    20.4
Output ports           309       1            1     17.7  7.2    10.5
Flop data pins         8,787     0            0     --    --     --
Macro inputs           1,360     0            0     --    --     --
====================== ========= ============ ===== ===== ====== ======

With the pins in index order every keypoint input needs a cell, and 244
pins carry one (204 HB1, 40 HB2). The keypoint class now keeps 16.4 ps on
the mean, against 27.5 ps in run 7, and the smallest cell at a port buffer
adds about 18 ps at FF, so most of what is left is the step of the
smallest cell. The table compares the final layouts in sign-off's figures.

============================== ============== ==============
Figure                         Run 7          Run 11
============================== ============== ==============
Hold cells                     517            497
HB1 / HB2 / HB3 / HB4          220/61/52/148  379/41/0/0
Buffers as hold cells          36             77
Hold cell area                 39.6 um2       31.6 um2
Placed cells                   52,902         52,861
Cell area                      8,384 um2      8,350 um2
SLVT share                     4.7 %          5.9 %
Leakage, TT                    1.071 mW       1.079 mW
Power, workload, TT            59.5 mW        59.6 mW
Setup slack, func, SS          +22.7 ps       +21.0 ps
Hold slack, FF                 +3.3 ps        +5.1 ps
Hold slack, SS                 +15.2 ps       +22.2 ps
Net capacitance, extracted     70.8 pF        74.1 pF
Wire length                    459,551 um     457,943 um
============================== ============== ==============

The 77 buffers that serve as hold cells come from the repairs at the tree
and at global route (56 and 17), which take any buffer, and from the first
round after routing (4). The setup margin of run 7 was read on the kit's rules on the seven-metal
technology, 4.1% under the layout's capacitance. Run 11 is read on the
derived rules. The worst hold, +5.1 ps at FF on a scan input, now sits at
the repair's margin of 5 ps, because the repair and sign-off read the same
wires.

What stays open
---------------

The repairs at the tree and at global route still choose any buffer as a
hold cell, 27 of them BUFx4. The setup repairs still time gate inputs as
switching together, which
makes them read some paths slower than sign-off and spend cells on them.
The router's port slack stays lower by the reference spread. The hold
repair's view of a new cell rests on unrouted nets until the next round.
Shift mode has no Liberty view. The scan chains were not stitched anew.
