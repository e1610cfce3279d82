.. =============================================================================
.. integration.rst          Integration notes of the fme block
.. =============================================================================

=======================
fme integration notes
=======================

1 Block
=======

The fme block is a hard block of the stabilization SoC, placed between the
feature detector (north) and the warp engine (south) of one camera pipeline.
It is laid out flat on ASAP7 with the seven-layer stack (M1 to M7) and is
supplied over its M7 straps. Its function, ports and registers are given in
the Shyok-FME specification and the fme interface specification. The figures
in these notes come from the final layout of run 7 of the run table, unless
a row says otherwise.

The main figures of the block are listed below.

=================== =================================================================
Figure              Value
=================== =================================================================
Die                 364.500 x 121.500 um, origin at the south-west corner
Core                358.020 x 119.340 um, from (3.240, 1.080)
Metal               M1 to M7, no shape above M7
Timing corners      SS 0.63 V 100 C, FF 0.77 V 0 C
Clocks              ``core_clk`` 900 MHz, ``ahb_hclk`` 400 MHz, asynchronous
Signal pins         700
Cells               52,902 placed standard cells and eight SRAM macros (run 7)
=================== =================================================================

2 Abstract
==========

The abstract is the committed LEF view ``handoff/fme.lef``. The tables of
this section are generated from it by ``scripts/abstract_tables.py``.

2.1 Signal pins
---------------

Pins stand on M3 and M5 on the long edges and on M4 and M6 on the short
edges, in the regions that ``flow/pins.tcl`` gives each port group. The bits
of a bus alternate between the two layers of their edge and are not in index
order. The LEF gives the place of each bit. A position is the centre of a
pin along its edge, measured from the die origin (x on the north and south
edges, y on the east and west edges). The pitch is the smallest distance
between neighbouring pins of a row. The inputs that are never read
(``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``) were placed where room
was left, and some of their rows span most of the east edge.

The pins are listed below by edge.

==================== ===== ===== ========== ========== ========= ==========
Pins                 Edge  Layer Bits       First (um) Last (um) Pitch (um)
==================== ===== ===== ========== ========== ========= ==========
``kp_tdata[287:0]``  north M3    160 of 288 119.313    154.161   0.072
``kp_tdata[287:0]``  north M5    128 of 288 119.340    154.188   0.096
``core_rst_n``       north M3    1          138.321    138.321   --
``kp_tready``        north M5    1          138.348    138.348   --
``core_clk``         north M3    1          139.545    139.545   --
``kp_tvalid``        north M3    1          148.113    148.113   --
``kp_tlast``         north M5    1          149.388    149.388   --
``hom_coef[287:0]``  south M3    177 of 288 110.097    177.417   0.072
``hom_coef[287:0]``  south M5    111 of 288 110.508    177.420   0.096
``hom_valid``        south M3    1          138.321    138.321   --
``hom_ready``        south M5    1          138.348    138.348   --
``hom_inliers[9:0]`` south M3    6 of 10    177.489    177.849   0.072
``hom_inliers[9:0]`` south M5    4 of 10    177.516    177.804   0.096
``ahb_haddr[11:0]``  east  M4    6 of 12    2.028      25.644    0.096
``ahb_haddr[11:0]``  east  M6    6 of 12    2.064      25.744    0.128
``ahb_hsize[2:0]``   east  M4    2 of 3     2.124      119.340   117.216
``ahb_hresp``        east  M4    1          4.620      4.620     --
``ahb_hrdata[31:0]`` east  M4    18 of 32   19.404     25.068    0.096
``ahb_hrdata[31:0]`` east  M6    14 of 32   19.472     24.592    0.128
``ahb_hwdata[31:0]`` east  M6    13 of 32   20.496     25.360    0.128
``ahb_hwdata[31:0]`` east  M4    19 of 32   20.652     25.836    0.096
``ahb_hclk``         east  M6    1          20.752     20.752    --
``ahb_hwrite``       east  M4    1          25.740     25.740    --
``ahb_hready``       east  M4    1          25.932     25.932    --
``ahb_hsel``         east  M6    1          26.000     26.000    --
``ahb_htrans[1:0]``  east  M4    2 of 2     26.028     119.436   93.408
``irq``              east  M4    1          26.796     26.796    --
``ahb_hresetn``      east  M4    1          30.444     30.444    --
``ahb_hreadyout``    east  M4    1          43.596     43.596    --
``ahb_hsize[2:0]``   east  M6    1 of 3     118.928    118.928   --
``scan_in[7:0]``     west  M4    5 of 8     2.028      33.900    0.096
``scan_out[7:0]``    west  M6    3 of 8     9.232      9.616     0.128
``scan_out[7:0]``    west  M4    5 of 8     9.324      10.188    0.096
``scan_in[7:0]``     west  M6    3 of 8     33.680     33.936    0.128
``scan_en``          west  M4    1          33.996     33.996    --
``test_mode``        west  M4    1          34.380     34.380    --
==================== ===== ===== ========== ========== ========= ==========

2.2 Supply pins
---------------

The supply pins are the M7 straps of the block's grid, in pairs with VSS to
the west of VDD. They are listed below.

======= ===== ====== ========== ========== ============ =========== ================
Net     Layer Straps Width (um) Pitch (um) First x (um) Last x (um) y (um)
======= ===== ====== ========== ========== ============ =========== ================
``VDD`` M7    33     0.544      10.752     8.960        353.024     0.000 to 121.500
``VSS`` M7    33     0.544      10.752     8.320        352.384     0.000 to 121.500
======= ===== ====== ========== ========== ============ =========== ================

M7 is the top metal of the chip, and the abstract blocks all layers over the
die. The chip's grid therefore reaches the block only on M7, at these
straps, which run from the south to the north die edge. A chip strap that
feeds the block must abut a block strap at the north or south edge, at its
x and at least its width. All 66 straps must be fed, because the static drop
of section 6 assumes each of them held at the supply over its whole length.

2.3 Blockages
-------------

The abstract blocks the routing layers M1 to M7 and the threshold implant
layers over the whole die, as listed below. No chip wire may cross the
block, and chip signals end on the pins of section 2.1.

================================================================ ================================
Layers                                                           Blocked area (um)
================================================================ ================================
LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7 0.000, 0.000 to 364.500, 121.500
================================================================ ================================

3 Seven-layer stack
===================

The technology files of the block are derived at build time from the
installed ASAP7 kit by ``flow/derive_stack.py`` (``make stack``). The script
drops M8, M9, V7 and V8, and with them V9 and Pad, which stack only on M9.
Every layer, via, via rule, track and RC entry that names one of these
layers is left out, and all other lines are copied unchanged. M1 to M7 keep
the kit's rules, and the kit's DRC deck runs unchanged on the GDS.

The derived files and what each leaves out are listed below.

=================== ====================== ====================================================
Kit file            Derived file           Left out
=================== ====================== ====================================================
technology LEF      ``tech_7layer.lef``    layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89
                                           and VIA9Pad, via rules M8_M7, M9_M8 and Pad_M9
track definitions   ``make_tracks.tcl``    tracks of M8, M9 and Pad
layer RC settings   ``setRC.tcl``          via resistance of V7 and V8
extraction rules    ``rcx_patterns.rules`` metals 8 to 10, the OVERUNDER section of M7 and 187
                                           tables that couple to a metal above M7, layer count
                                           10 to 7
=================== ====================== ====================================================

M7 becomes the top metal of the extraction rules. Its UNDER and DIAGUNDER
sections are kept without entries, as the kit writes its own top metal.
The script lists what it removed in ``removed.txt`` next to the derived
files.

Nothing is drawn above M7. Signals are routed on M2 to M7 and clocks on M4
to M7, and the grid ends on the M7 straps. ``make gds-layers`` counts the
shapes of the final GDS by layer and fails on any layer above M7 or on any
layer that it cannot name. On run 7 it found none above M7 (17,103 M7
shapes and 198 M7 pin shapes on the 66 straps of section 2.2), and sign-off found
no net routed above M7.

4 Timing
========

4.1 Clocks
----------

Each clock enters on one pin and drives one tree over the whole block. The
core clock's tree also clocks the eight macros, one level above the flops,
so the macros are clocked about 50 ps ahead of the flops that drive their
inputs (Shyok-FME specification, section 8.6). The clocks are listed below
with sign-off's insertion delays on the final layout of run 7, taken with
extracted parasitics and 5% OCV. Each delay is the mean over the clock's
flops, followed by the earliest and the latest flop. Macros and clock gates
are not counted.

============ ============================ ======== ===== ======================== ========================
Clock        Pin                          Period   Flops Insertion delay, SS (ps) Insertion delay, FF (ps)
============ ============================ ======== ===== ======================== ========================
``core_clk`` north edge, M3, x 139.545 um 1.111 ns 9,342 286.1 (275.2 to 294.3)   181.3 (173.8 to 188.7)
``ahb_hclk`` east edge, M6, y 20.752 um   2.5 ns   609   169.8 (166.6 to 172.8)   105.0 (102.0 to 107.2)
============ ============================ ======== ===== ======================== ========================

The registers that face the ports are held close to that mean, as listed
below for SS. Sign-off's limit is 5% of the period.

============ ============== ====================== =======
Clock        Port registers Farthest from the mean Limit
============ ============== ====================== =======
``core_clk`` 1,975          7.0 ps                 55.6 ps
``ahb_hclk`` 373            3.0 ps                 125 ps
============ ============== ====================== =======

Both clocks run at 100 MHz in scan shift. Setup uncertainty is 35 ps and
hold uncertainty 10 ps on both clocks in both modes, and the chip's jitter
and skew at the clock pins must fit within them. The Liberty views carry
the insertion delay of each clock as its clock tree path, for the chip's
tree to balance against.

4.2 Port budgets
----------------

Every port budget counts from the mean arrival of its clock at the block's
registers, because both neighbours abut. Each budget is referenced to the
register whose clock arrival is nearest that mean (at SS in run 7, for
``core_clk`` ``u_scorer.cur_coef[108]`` at 286.1 ps), and the hand-off
SDCs name such a register as a fixed reference pin. A budget holds
at the chip level when the neighbour's register is clocked at that same
mean arrival. The chip's tree must therefore balance the neighbours' port
registers against the insertion delay of section 4.1.

The budgets of the functional mode (``flow/constraints/fme_func.sdc``) are
listed below. An input's delay is the time that the chip may take from its
own register's clock edge to the pin, and an output's delay is the time that
the chip needs from the pin to its register, setup included. Every minimum
delay is 0, and each input is driven by ``BUFx2_ASAP7_75t_R``.

=============================================================== ============ ========= ========= ======
Ports                                                           Clock        Direction Max delay Load
=============================================================== ============ ========= ========= ======
``kp_tvalid``, ``kp_tlast``, ``kp_tdata``                       ``core_clk`` in        450 ps
``kp_tready``                                                   ``core_clk`` out       450 ps    5 fF
``hom_ready``                                                   ``core_clk`` in        500 ps
``hom_valid``, ``hom_coef``, ``hom_inliers``                    ``core_clk`` out       500 ps    5 fF
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``    ``core_clk`` in        450 ps
``scan_out[6:0]``                                               ``core_clk`` out       450 ps    5 fF
``ahb_hresetn`` and the other AHB-Lite inputs                   ``ahb_hclk`` in        1.25 ns
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``       ``ahb_hclk`` out       1.1 ns    10 fF
``scan_in[7]``                                                  ``ahb_hclk`` in        450 ps
``scan_out[7]``                                                 ``ahb_hclk`` out       450 ps    5 fF
=============================================================== ============ ========= ========= ======

In scan shift (``flow/constraints/fme_shift.sdc``) both clocks have a period
of 10 ns, and each port has an input or output delay of 3.0 ns from the
mean arrival of its own domain's clock, with a load of 5 fF.

``core_rst_n`` gates ``kp_tready`` and ``hom_valid`` in one gate each, so
the reset pin has a path to both outputs within one cycle. That path has
1111 - 450 - 450 - 35 = 176 ps to ``kp_tready`` and 126 ps to
``hom_valid`` inside the block, and sign-off gives it +40.1 ps at SS in
run 7. The layout tool's timer reads it 48.8 ps more pessimistic (-8.7 ps),
because it charges the spread between early and late clock arrival at the
reference register, which sign-off's timer does not. The Liberty views are
written by that timer, and a chip check with them can show these two paths
tighter than sign-off found them.

4.3 Clock-domain crossings
--------------------------

The two clocks are asynchronous, and the chip needs no phase relation
between them. Every crossing is inside ``fme_cdc``. Configuration and status
each cross by a four-phase handshake of single-bit levels, each level
synchronized by a two-flop ``fme_sync`` reset by the receiving domain's
reset, and the data cross from a holding copy that stays stable while the
request is raised (Shyok-FME specification, sections 7.3 and 7.4). The
crossings are listed below.

================================================= =============== ===========================================
Signal                                            Direction       Receiver
================================================= =============== ===========================================
configuration request ``cfg_req``                 fabric to core  ``u_cfg_req_sync``
acknowledge, free and need levels                 core to fabric  ``u_cfg_ack_sync``, ``u_cfg_free_sync``,
(``cfg_ack``, ``cfg_free``, ``cfg_need``)                         ``u_cfg_need_sync``
configuration holding copy ``cfg_copy``           fabric to core  ``cfg``, loaded through a clock gate
                                                                  enabled from the synchronized request
status request ``stat_req``                       core to fabric  ``u_stat_req_sync``
status acknowledge ``stat_ack``                   fabric to core  ``u_stat_ack_sync``
status holding copy ``status_copy``               core to fabric  STAT registers, loaded with an enable from
                                                                  the synchronized request
================================================= =============== ===========================================

Sign-off found 316 crossings in run 7, all of them in these groups. Paths
between the clocks are bounded to 1.111 ns without clock latency, for the
data to settle before the synchronized level arrives, and hold is not
checked between them. No scan chain crosses between the domains.

5 Resets
========

5.1 Reset of one domain
-----------------------

Each domain has its own active-low synchronous reset, and a reset of one
domain leaves the other running. What each does alone is listed below
(Shyok-FME specification, section 2.3).

=============== ========================================================= ==============================================
Reset           Effect in its own domain                                  Other domain
=============== ========================================================= ==============================================
``core_rst_n``  empties the keypoint pipeline, the match list and the     keeps running, registers unchanged
                estimator, clears the occupancy of both frames, drops a
                result not yet taken, sets the prediction to the identity
                and marks the configuration as not loaded
``ahb_hresetn`` returns the registers to their defaults, clears           the core keeps the configuration it last
                ``FRAME_DONE`` and the STAT registers, drops ``irq`` and  loaded and its frame count
                abandons a transfer in progress
=============== ========================================================= ==============================================

5.2 Power-up
------------

The block has no reset synchronizer, because the scan flops of the kit have
no asynchronous reset. The chip's reset controller must release
``core_rst_n`` on a ``core_clk`` edge within the port budget of section 4.2,
and ``ahb_hresetn`` on an ``ahb_hclk`` edge. At power-up the sequence is as
follows:

1. Hold ``scan_en`` and ``test_mode`` low, and both resets low with both
   clocks running.
2. Keep each reset low for at least four cycles of its own clock.
   ``ahb_hresetn`` must also stay low for at least three ``core_clk``
   cycles, which four ``ahb_hclk`` cycles give at the specified clocks.
3. Release the resets in either order. The core asks for the fabric's
   holding copy after its reset, and the fabric answers once its own reset
   has ended, with the register defaults until the first APPLY.

The testbench releases the resets in both orders.

5.3 First transfer after a reset
--------------------------------

No port accepts a transfer while the logic behind it is in reset. The first
transfer that each port accepts is listed below (fme interface
specification, sections 1 and 5).

================ ===================================================================================
Port             First transfer
================ ===================================================================================
keypoint stream  ``kp_tready`` is low while ``core_rst_n`` is low and until the core has loaded its
                 configuration, about 15 to 30 core cycles after the release. A beat offered in
                 the first cycle after the release waits and is accepted then.
result           ``hom_valid`` falls with ``core_rst_n``. The first result after the release is that
                 of the first complete frame, which is the identity with zero inliers.
AHB-Lite         A transfer whose address phase is in the first cycle after ``ahb_hresetn`` rises
                 is accepted and answered normally. ``irq`` is low in that cycle.
================ ===================================================================================

The testbench resets each domain alone, in mid-traffic, and makes an access
in the first cycle after each reset ends.

6 Power
=======

The power and drop figures are listed below. Sign-off's power adds the
macro power of the drop limit (5 mW per 256x256 macro and 1.5 mW per 256x64,
26 mW in all) to the power that each macro's Liberty gives for the workload.
Every figure that involves the macros rests on their typical-only Liberty
and is an estimate.

========================================= ==================================================
Figure                                    Value
========================================= ==================================================
Power at TT, workload (sign-off, run 7)   59.5 mW, of which 46.5 mW in the macros
Standard cells alone                      13.0 mW, of which 0.04 mW leakage
Macros by their Liberty alone             20.5 mW, of which 1.03 mW leakage
Static drop at TT 0.70 V, at the power    0.22 % on VDD and on VSS (1.51 mV and 1.52 mV)
above (sign-off, run 7)
Static drop at SS 0.63 V, 109 mW, cells   1.44 % on VDD (9.06 mV), 1.45 % on VSS (9.11 mV)
at a toggle rate of 0.1, macros by their
Liberty (``make ir-drop``, run 7)
========================================= ==================================================

Both drop analyses hold every M7 strap at the supply and measure the drop
from the straps to the cells and macro pins. The chip's own drop from its
supply to the straps adds to the block's. The block's limit of 3% per rail
(18.9 mV at 0.63 V) is its own share of the chip's budget, and the chip's
grid must hold the straps within the remainder. The drop at the workload's
power is the block's share; the sizing condition, with about six times the
workload's cell power, bounds it.

7 Test
======

Every flop of the block is a scan flop, stitched by location after global
placement into eight chains. Seven chains hold the ``core_clk`` flops and
one the ``ahb_hclk`` flops. No chain crosses a domain or ends on the first
stage of a synchronizer. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the scan ports stand on the west edge.

The chains of the final netlist of run 7 are listed below. The kit's scan
flops have an inverted output only. Data therefore invert at each stage,
and repair has added inverter pairs on some chains. The last column gives the
parity of all inversions from ``scan_in`` to ``scan_out``. A chain with odd
parity returns its input inverted after as many shift cycles as it has
flops.

===== ================ ================= ============ ===== ========== ======
Chain Input            Output            Clock        Flops Inversions Parity
===== ================ ================= ============ ===== ========== ======
0     ``scan_in[0]``   ``scan_out[0]``   ``core_clk`` 1,334 1,334      even
1     ``scan_in[1]``   ``scan_out[1]``   ``core_clk`` 1,335 1,353      odd
2     ``scan_in[2]``   ``scan_out[2]``   ``core_clk`` 1,334 1,350      even
3     ``scan_in[3]``   ``scan_out[3]``   ``core_clk`` 1,335 1,341      odd
4     ``scan_in[4]``   ``scan_out[4]``   ``core_clk`` 1,334 1,338      even
5     ``scan_in[5]``   ``scan_out[5]``   ``core_clk`` 1,335 1,335      odd
6     ``scan_in[6]``   ``scan_out[6]``   ``core_clk`` 1,335 1,337      odd
7     ``scan_in[7]``   ``scan_out[7]``   ``ahb_hclk`` 609   609        odd
===== ================ ================= ============ ===== ========== ======

``scan_en`` high selects the scan input of every flop. ``test_mode`` high
enables all clock gates and holds the macros' chip enables low. The macros
are then idle, and the chains do not test them. Both are held at 1 in
shift, at 100 MHz on both clocks, and at 0 in the functional mode. Only
scan shift is a timed test mode, with a setup slack of +810 ps at SS in
run 7. ``make scan-shift`` simulates a 96-bit pattern through each chain
of the final netlist, and all eight passed on run 7. The order of the flops
in each chain is written by the flow to
``build/fme/reports/scan_chains.tsv``.

8 Hand-off views
================

``make handoff`` builds the hand-off views from the final layout into
``build/fme/handoff/``, with a list of their SHA-256 sums in
``SHA256SUMS``. The LEF views and the SPEF are on the seven-layer stack,
and one SPEF serves both corners. The LEF abstract and the two Liberty
views are also committed in ``handoff/``. The views, what each is built
from and what checked it are listed below.

======================= ================================================ ======================================================
View                    Built from                                       Checked by
======================= ================================================ ======================================================
``fme.gds``             the final DEF, with the kit's cell GDS merged    sign-off DRC (no class of error beyond a stock
                        in (``flow/gds.py``)                             block's) and connectivity (clean), ``make
                                                                         gds-layers`` (nothing above M7)
``fme.lef``             the final database, by the layout tool's         sign-off, equal to the committed copy, not compared
                        abstract writer, all layers blocked up to M7     with the GDS
``fme_ss.lib``,         the final database and parasitics and the        sign-off, equal to the committed copies, not compared
``fme_ff.lib``          functional SDC without its driving cells, one    with the block's flat timing
                        corner in each session
``fme.v``               the final database, without fill and tap cells   sign-off equivalence and gate-level testbench,
                                                                         ``make scan-shift``
``fme.spef``            extraction of the final DEF with the kit's rules equal to sign-off's own extraction apart from its
                        and via resistances (``flow/handoff_spef.tcl``)  date
``fme_func.sdc``,       the timed final layout, with the port budgets    ``make check-handoff-sdc``: plain SDC, same commands
``fme_shift.sdc``       resolved to fixed references, so that they need  as the mode's own, port timing within 5 ps of
                        no other file (``flow/handoff_sdc.tcl``)         sign-off with only Liberty, netlist and SPEF
``derive_stack.py``,    ``flow/derive_stack.py`` and its output          sign-off, which reads the derived LEF for its layout
``tech_7layer.lef``                                                       checks
======================= ================================================ ======================================================

The views carry the following caveats:

- The macros' Liberty is typical only, and timing figures that involve a
  macro are estimates. Their delays carry a derate of 10% both ways in
  both modes.
- The kit has one set of extraction rules. The SS and FF views read the
  same wire parasitics and differ only by their cells.
- The SDCs hold times in ps and loads in fF. Their port delays count from
  the named reference register's clock pin, which stands for the mean clock
  arrival. Read in plain OpenSTA with the kit's Liberty, the registers
  behind clock gates are untimed in scan shift, because the gates' clock
  arcs carry a condition that fails once ``test_mode`` holds SE at 1. The
  sequential libraries must be read without that condition, as
  ``make check-handoff-sdc`` does.
- The kit has no antenna rules, and no antenna check has been run on the
  block. Sign-off marks its antenna check as not applicable.
- The kit has no layout of the SRAM macros. The GDS holds the eight macros
  as empty cells of the kit's names (``fakeram7_256x256``,
  ``fakeram_256x64``), and DRC and the connectivity check took them as
  their LEF pins.
- The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the pins of the cells and extracted no devices.
- Sign-off's DRC ran the kit's deck on 97 of the 481 windows of the die in
  run 7, and did not judge 77,032 markers in the 13 rules that stock blocks
  also break.
- The netlist was proved equal to the synthesized netlist. Against the RTL,
  8,923 of 9,951 next states were proved and the rest were compared in 64
  random runs of 20,000 cycles, with ``scan_en`` at 0.
