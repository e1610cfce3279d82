.. =============================================================================
.. 04_signoff_pass.rst      Whole sign-off pass and RTL freeze
.. =============================================================================

=========================================
Run 4: whole sign-off pass and RTL freeze
=========================================

The four failures of the first whole sign-off (run 3) were fixed in the
flow and the sign-off configuration, without an RTL change, at commit
``6ff659e``:

- the strips kept free in front of the macros' pin edges are filled with
  cells once placement is done, so that every row's n-well reaches a tap;
- the scan enable trees are repaired at routing with the case analysis on
  ``scan_en`` and ``test_mode`` lifted for that repair, so that their slew
  stays under the limit;
- the six AHB inputs that word-only access leaves unread are listed with
  that reason;
- the figures of the whole run are recorded in ``runs/signoff.csv``.

Result
------

The layout was rebuilt from the committed files with ``make views
route-picture`` (about 15 minutes on 4 and 8 threads) and the whole
sign-off ran on it with ``signoff run signoff/fme.toml -j 12 --record``
(about 33 minutes). It gave::

    SIGNOFF PASS fme: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``make signoff`` in a clean checkout of commit ``717a857`` (outline fixed)
rebuilt every stage, wrote the same final DEF byte for byte (SHA-256
``4426277739e0...``), and gave SIGNOFF PASS again with the same figures,
with every own check passing.

============================== ================================================
Figure                         Value (sign-off report, run 4)
============================== ================================================
Setup slack, func, SS          +38.0 ps (``core_rst_n`` to ``hom_valid``)
Setup slack, func, TT / FF     +59.2 ps / +70.7 ps
Register-to-register, func, SS +117.1 ps
Setup slack, shift, SS         +814 ps
Hold slack, SS / TT / FF       +29.1 ps / +16.6 ps / +10.5 ps (scan paths)
Clock latency, core_clk, SS    287 ps (ahb_hclk 169 ps)
Clock skew / port skew         22.8 ps / 7.5 ps (limit 55.6 ps)
Clock slew, TT                 31.1 ps (limit 60 ps)
Placed cells                   59,432 (synthesis: 47,930)
Cell area / utilization        8,969 um2 / 54.0 %
Wire length / vias             464,793 um / 601,267
Static IR drop, VDD / VSS      0.215 % / 0.216 % (1.5 mV, at ``u_list0``)
Power, workload, TT            60.2 mW (macros 46.5 mW, clock 3.2 mW)
Router violations, DRC, LVS    0, 0 beyond the stock markers, clean
Line / branch coverage         99.7 % / 99.3 %
Mutants caught, all / control  30 of 30 / 20 of 20
Keypoint interval / latency    4.998 cycles / 17 cycles
============================== ================================================

Excerpt of the sign-off report (``report.json``, items of the timing,
clock, supply and layout checks)::

    slack  output_setup/func/SS  0.037967 ns (at least 0), core_rst_n to hom_valid
    slack  setup/func/SS         0.1171 ns (at least 0), core_rst_n to u_ingest.entry_q[30]/D
    slack  hold/func/FF          0.01046 ns (at least 0), u_scorer...w2[23]/QN to ...w_y1[15]/SI
    clocks port_skew/func/SS/core_clk  0.0075187 ns (at most 0.05555); 0 of 1975 port registers over
    clocks slew/func/TT          31.116 ps (at most 60); 0 of 9951 pins over
    ir     drop/VDD              0.21543 % (at most 3), 1.51 mV at u_match_list.u_list0.u_macro
    lvs    wells                 0 n-wells reach no tap (fill every row)
    lvs    opens                 0 of 65645 nets open
    routing rules                0 violations
    routing top_layer            0 nets above M7
    equiv  registers             9951 of 9951 registers' next states proved equal to the synthesised netlist

Own checks on the final layout
------------------------------

``make signoff`` runs these after the sign-off command; on this layout:

================================= =============================================
Check                             Result
================================= =============================================
Scan shift, final netlist         8 of 8 chains pass (7 x 1,334 to 1,335 flops
                                  on ``core_clk``, 609 on ``ahb_hclk``), no
                                  flop outside a chain
SLVT share, final layout          17.4 % of 59,432 cells (limit 25 %)
Layers of the GDS                 no shape above M7
Four-state reset check            no control output unknown after reset
Clock tree report                 SS, late, with derates and without
                                  parasitics: core_clk flops 395 to 468 ps,
                                  macros 378 to 420 ps; ahb_hclk 213 to 227 ps
================================= =============================================

The clock tree report reads the DEF without parasitics and counts the
5 % late derate, so its arrivals lie above sign-off's; sign-off's clock
figures are the ones that count.

RTL freeze
----------

The RTL has not changed since commit ``95cdb11``; the later commits changed
the testbench, the flow, the constraints and the documents only. None of
the sign-off findings of runs 3 and 4 called for an RTL change, so the RTL
is frozen at that state, and the outline is fixed in the Makefile at a core
area of 42,726 um2 (core 358.02 x 119.34 um, die 364.50 x 121.50 um,
49.5 % starting utilization from 7,142 um2 of synthesized cells).

What stays open
---------------

- Placed cells: 59,432 against the planned about 50,000 (19 % over). The
  excess is mostly hold cells (5,231 at the tree, 501 of them at macro
  pins) from the skew between gated and free clock branches and from scan
  inputs. The logic itself is 47,930 cells after synthesis.
- The flow's own timing after routing reads 60 to 80 ps more pessimistic
  than sign-off's on the reset-gated port paths to ``kp_tready`` and
  ``hom_valid`` (flow -41 ps, sign-off +38 ps), so the flow cannot be
  trusted alone for those ports; the margin at sign-off is 38 ps.
- The kit gives one set of extraction rules, so the slow and fast corners
  read the same wire parasitics (70.17 pF of wire capacitance at SS and
  FF); the corners differ only by their cells.
- The hand-off views (LEF, Liberty at SS and FF, each written in a session
  of its own corner, netlist, SPEF, SDC) are built by ``make views``, but
  no ``[[rebuilt]]`` entry checks them at sign-off in this run (run 5 adds
  the entries).
