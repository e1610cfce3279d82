.. =============================================================================
.. 03_clock_tree_and_route.rst  Early macro clock, routing and sign-off
.. =============================================================================

=============================================
Run 3: clock tree, routing and first sign-off
=============================================

The placed one-lane block was taken through the clock tree, repair at both
corners, routing on M1 to M7, fill, the GDS merge and the views, and the
whole sign-off ran on the result.

Clock tree and the early macro clock
------------------------------------

The macros need 50 ps of hold at every corner with their typical-only
Liberty (review finding R9). Their clock pins were taken off the net while
the tree was built and hung afterwards on register-tree nets chosen by
arrival, so that each macro is clocked ahead of the flops that drive its
inputs. The same placement was run both ways, and the two lane counts were
run through the tree with the early macro clock.

================================= ==================== ===================== ==============
Run                               Hold misses at FF    Hold cells added at   Cells after the
                                  (at macro pins)      the tree (macro pins) tree and repair
================================= ==================== ===================== ==============
One lane, macros on the tree      2,760 (1,346)        10,975 (1,629)        --
One lane, macros clocked early    1,920 (334)          6,916 (589)           --
One lane, final script            --                   5,231 (501)           57,630
Two lanes, final script           --                   6,991 (784)           67,546
================================= ==================== ===================== ==============

The macros end up 25 to 56 ps ahead of their source flops. One lane stays
the nearer to the planned 50,000 cells, and the placed count settles at
about 59,500 after routing, which is 19% over the plan. Most of the excess
is hold cells from the skew between gated and free branches and from the
scan inputs.

Routing
-------

Global routing held back a quarter of every layer's tracks. Use peaked at
23% on M4 and M6, and detailed routing on eight threads took about one
minute. The first route left one M4 spacing marker between the two list
macros, which abutted, so that one macro's pin lay 48 nm from the other's
obstruction. The floorplan now keeps their halos apart, and the route has
no marker.

First whole sign-off
--------------------

The whole sign-off run on that layout gave 25 passing checks and four
failures, listed below with the fix that followed.

=========== ========================================================== ============================================
Check       Finding                                                    Fix
=========== ========================================================== ============================================
lvs         318 row n-wells in the channels reach no tap               the strips kept free before the macros' pin
                                                                       edges are filled once placement is done
electrical  19 scan enable pins at 368 ps against 320 at SS            routing lifts the case analysis on scan_en
                                                                       and test_mode for one repair
structure   six AHB inputs unread                                      listed with the reason (word access only)
record      no runs/signoff.csv yet                                    the next whole run records its figures
=========== ========================================================== ============================================

The same run passed slack (setup and hold in both modes at SS, TT and FF),
clocks, crossings, equivalence, the RTL check, gate-level simulation,
coverage, mutants, routing, the grid, static IR drop and DRC.
