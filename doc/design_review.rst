.. =============================================================================
.. design_review.rst        Review findings and their coverage
.. =============================================================================

=========================
fme design review record
=========================

1 Scope
=======

The implementation plan was reviewed before any design work against the
requirements alone. Each finding below was shown with a concrete failing
case, fixed in the plan, and carried into the Shyok-FME specification. A
second reading of the plan against the requirements gave five further cases,
which are listed in section 3. Every row names the testbench run or flow run
that covers it. Runs are the ``+test=`` entries of the top-level testbench.

2 First review
==============

The findings of the first review are listed below.

==== ======== ======================================================= ========================================================== =========================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== =========================
R1   high     The first frame after reset writes no record, so an     Every keypoint leaves the record stage at a fixed cycle,   ``short_frames``,
              estimator started by the last record write never        the estimator starts on the tlast keypoint's exit, and a   ``core_reset``,
              starts and ``kp_tready`` stays low.                     frame with fewer than four records gives the identity      ``overflow``
                                                                      at once (specification 4.8, 5.1).
R2   medium   k·I^4 >= C·N^4 assumes draws with replacement and       Stop on k·I(I-1)(I-2)(I-3) >= C·N(N-1)(N-2)(N-3)           ``stop_rule``
              stopped at 180 hypotheses against 229 needed for        (specification 5.6).
              N = 40, I = 16.
R3   high     Rejected draws advanced neither k nor the growth, so    Every draw counts for the cap and the growth schedule      ``degenerate``
              four collinear records in the best bin loop for ever.   (specification 5.2).
R4   high     Four well-spread points give h33 = 0, and the           Reject on a non-finite step result (recip(0) is infinite), ``degenerate``, solver
              normalization divides by zero.                          on W below W_MIN at the image corners, and on saturation   unit test
                                                                      in the fixed-point conversion (specification 5.4, 5.5).
R5   high     A reset synchronizer let ``kp_tready`` and              Both resets are synchronous inputs without a synchronizer, ``core_reset`` with its
              ``hom_valid`` stay high for three edges after the       and both outputs are gated by the ``core_rst_n`` pin       handshake assertion,
              reset fell.                                             (specification 2.2).                                       setup report
R6   high     The first AHB transfer after ``ahb_hresetn`` rose was   The fabric logic takes ``ahb_hresetn`` directly            ``fabric_reset``
              lost but answered OKAY.                                 (specification 2.2).
R7   medium   A one-sided reset could hand the core a mixed or        Holding copies loaded in one cycle, four-phase handshakes  ``cdc_sweep``,
              default configuration, or clear a status snapshot.      of synchronized levels, the configuration tag in the       ``registers``
                                                                      status (specification 7.3, 7.4).
R8   high     A registered ``hom_ready`` made every result transfer   ``hom_ready`` enters the next state of ``hom_valid``       ``backpressure``,
              twice.                                                  directly (specification 6.1).                              setup report
R9   medium   The size was set from synthesized cells and left out    ``SCORE_LANES`` is chosen from the placed count, and the   placement run records
              hold repair on 1,360 macro inputs.                      macros are clocked about 50 ps early.                      1 and 3
==== ======== ======================================================= ========================================================== =========================

3 Second review
===============

The cases of the second review are listed below with their severity and
outcome. As in section 2, a case is rated high when it stops the block or
gives wrong results until a reset, and medium when it degrades a result or
the block recovers on its own.

==== ======== ======================================================= ========================================================== ==================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== ==================
S1   high     After a pan the prediction points 2.5 cells away. When  A frame with fewer than MIN_INLIERS inliers returns the    ``recovery``
              the camera stops, too few matches are found to replace  prediction to the identity (specification 6.3).
              it, and matching fails until reset.
S2   high     At power-up the core loads a holding copy that was      After a fabric reset the holding copy is marked as         ``registers``
              never written, and runs on random settings.             default and is loaded with the reset values before it
                                                                      answers the core (specification 7.3).
S3   medium   With four records in the best bin and slow growth, the  K counts only draws from the whole list                    ``stop_rule``
              stop rule counts repeated draws of one sample as        (specification 5.6).
              independent draws from the whole list.
S4   medium   A read right after a write returns the old value,       Read data is forwarded from the next state of the          ``registers``
              including a stale APPLY_PENDING.                        registers (specification 7.1).
S5   medium   The outcome of a second APPLY during a pending          The second APPLY is remembered and sent after the first    ``registers``,
              transfer was open.                                      transfer completes (specification 7.3).                    ``cdc_sweep``
==== ======== ======================================================= ========================================================== ==================

4 Release 1.2 review
====================

The change of release 1.2 (LIST_DROP, DROP_IRQ_EN, their term in ``irq`` and
the ID) and the plan of its ECO (netlist edits, placement, scan, clock,
timing, routing, frozen items and targets) were reviewed against the
requirements by a reviewer who had no part in either, with the RTL patch at
hand. The review worked the collisions, each reset alone, the netlist
correction terms (400,000 random cycles against the patched RTL), the
crossing, the scan insertion, the clock leaf and the free sites. The cases
below are its findings and those met while the specification was written.
Severities are rated as in section 3. The run ``list_drop`` follows
``registers`` in one testbench run. The ECO's configuration, stage and views
named in the rows (``signoff/fme_eco.toml``, ``eco/``, ``handoff/eco/``)
are kept at release 1.2's commit ``822994fab81d``, where those checks run.
Release 1.3 carries the change in ``rtl/`` and ``tb/``, and its own
configuration keeps the planted faults (section 5).

==== ======== ======================================================= ========================================================== ==========================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== ==========================
E1   medium   The dropped count of the status holding copy reaches    The status crossing of ``signoff/fme_eco.toml`` names      sign-off ``crossings`` of
              ``u_regs.hrdata[2]`` and ``u_regs.irq`` through the     LIST_DROP, bit 2 of the read data and ``irq`` as its       the ECO configuration
              next state of LIST_DROP, so the crossing check would    receivers, all under the same load enable, and the
              fail on two endpoints that the configuration did not    specification's revision section says so (section 9).
              list.
E2   medium   The first ECO configuration had no ``[frozen]`` table,  ``[frozen]`` keeps ports, pins, pin order, outline,        sign-off ``frozen``,
              no targets of its own and no committed views, so it     placement and clock tree (the two new sinks excepted),     ``goals``, ``rebuilt``
              would pass a layout that moved cells or the tree.       goals bound ``cells_added``, ``nets_rerouted``,
                                                                      ``cells_moved``, ``cells_resized`` and
                                                                      ``cells_removed``, and ``[[rebuilt]]`` holds
                                                                      ``handoff/eco/``.
E3   medium   LIST_DROP misses an overflowed frame whose snapshot is  None in the RTL, because the ECO changes no core logic.     none (stated limit)
              replaced before it is sent: frames B (with drops) and   The specification states it (section 7.4). A frame count
              C (without) end during the transfer of A, and only C    in STAT_FRAME that steps by more than one shows that
              reaches the fabric.                                     snapshots were replaced.
E4   low      The ``ahb_hclk`` chain grows from 609 to 611 flops,     Specification 8.7 and section 9 give the new length, and   ``make scan-shift`` with
              while the documents and the chip's test patterns kept   ``make scan-shift`` holds every chain to its length.       the ECO's lengths
              609.
E5   low      Software of release 1.1 that writes 1 to unknown CTRL   The revision section asks such software to write 0 to      ``list_drop`` (every
              bits enables the LIST_DROP interrupt and, clearing      CTRL[2] (specification section 9).                         combination of the four
              only FRAME_DONE, sees ``irq`` stay high.                                                                           bits behind ``irq``)
E6   low      A snapshot of a frame that ended before a fabric reset  Specified: a request still raised when the reset ends is   ``list_drop`` (fabric
              sets FRAME_DONE and LIST_DROP on the third edge after   loaded on the third edge, and a snapshot loaded before     reset with a snapshot in
              the reset, and one loaded just before the reset is not  the reset is not sent again (specification 2.3).           flight, swept over seven
              sent again.                                                                                                        delays)
E7   low      A core reset just after a frame ends can drop that      Specified: the snapshot arrives whole or not at all, and   ``list_drop`` (core reset
              frame's snapshot, and with it the frame's LIST_DROP.    LIST_DROP and DROP_IRQ_EN keep their values (section       with a snapshot in
                                                                      2.3).                                                      flight)
E8   low      The plan gave the clock leaf 17 pins, where it has 15   The leaf carries 17 sinks after the ECO, under the 21 of   sign-off ``clocks``,
              sinks and its driver.                                   the largest ``ahb_hclk`` leaf.                             ``make clock-tree``
==== ======== ======================================================= ========================================================== ==========================

5 Release 1.3 review
====================

The plan of release 1.3 (release 1.2's change folded into the RTL, ECO
islands of spare cells, revision cells in the ID) and specification section
8.8 were reviewed against the requirements by a reviewer who had no part in
either, with the first synthesis and global placement of the new base and
release 1.2's layout and sign-off at hand. The review worked release 1.2's
change rebuilt from spares, a status fix in the core domain, the islands'
effect on density, the tree and hold, the revision cells through synthesis
and equivalence, and a revision bit moved in metal. Severities are rated as
in section 3.

==== ======== ======================================================= ========================================================== ==========================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== ==========================
R1   high     The plan expected a metal-only change on M1 to M4.      Section 8.8 states the routing layers (M1 to M7, V1 to     ``check-spares`` (tie net
              Release 1.2's patch of 34 nets under 23 um went up to   V6) as what an ECO touches, with the base's device and     layers on the final
              M7, and 11 untouched nets were rerouted, so the claim   local layers unchanged, and names the fixed-wiring route   layout)
              did not hold for the flow's ECO method.                 for an ECO that must keep masks. The spare check fails
                                                                      on a tie net above M4.
R2   high     The floorplan check failed on the tied clock pin of     Only clock pins of ``SPARE_`` cells are exempt from the    ``check-floorplan`` and
              every spare flop (84 unclocked pins) and counted them   unclocked check, counted apart, and spare flops are left   its bad copy (a functional
              as scan flops outside every chain.                      out of the scan counts, with the reason in the script.     flop with a tied clock)
R3   high     The four-state reset check could not compile the RTL,   The check loads the kit's SIMPLE RVT models.               ``make xcheck``
              because the tie cells of ``fme_revision`` have no
              model among those it loaded.
R4   medium   The reach was measured in a straight line to the        Reach is measured along the axes from the centre of the    ``check-spares`` (reach
              island's target, while a patch's wires run along the    placed island, 30 um, and islands are planned at 27 um on  on the placed and final
              axes: 34.7 um was the worst cell along them, about      the lattice of diamonds of that radius.                    layout)
              145 ps by the cost table.
R5   medium   Repairs after the islands put buffers where no logic    A second pass after the placement repairs adds islands     ``check-spares`` on the
              stood at global placement, 38.8 um from any island.     for every logic cell beyond reach.                         placed layout
R6   medium   The plan's 43 spares an island over 35 islands gave     The mix is 36 cells, and a lattice point needs 50 logic    ``check-spares`` (share
              2.8% and islands for rectangles of 1 to 11 cells.       cells for an island of its own.                            and mix)
R7   medium   "Within reach of u_regs and u_cdc" took 17 islands,     The islands counted are those within reach of the          ``check-spares``
              because ``u_cdc`` spreads over 190 um, so the rebuild   centroid of ``u_regs`` or of ``u_cdc.status_copy``, the    (rebuild of release 1.2)
              criterion said little.                                  cells release 1.2's patch joins.
R8   medium   ``id_unchanged`` of release 1.2 would no longer fail:   The fault also rewires the revision cells to 0x01, and a   sign-off ``faults``
              the ID's low byte comes from the revision cells, so a   new fault moves bit 0 to its tie-high cell.
              changed constant alone is not read.
R9   low      A used spare flop joins a leaf net that the tree never  Section 8.7 keeps spares off chains and tree until used;    open: no ECO drill run
              balanced for it, and whether it joins a chain is left   the ECO that uses one judges the leaf's skew and FF hold
              to that ECO.                                            and decides on the chain.
R10  low      A fix of the replaced-snapshot limit (section 7.4)      The core-side islands near ``u_output`` and ``u_cdc`` hold open: no ECO drill run
              needs three flops and a new crossing receiver on a      six flops; the crossing configuration must then name the
              ``SPARE_`` cell.                                        new receiver.
R11  low      The equivalence of the placed netlist holds some 80     Run on the placed layout.                                  ``make equivalence``
              spare flops clocked by a tie and spares with open
              outputs, which the reference lacks.
R12  low      The open outputs of the eight unused revision cells     Run the whole sign-off.                                    sign-off ``routing``,
              are nets of one pin.                                                                                               ``lvs``
R13  low      The gate-level read shows the revision is not folded,   The metal change is argued in section 8.8 (a wire end      ``make revision-sim``
              not that the change is metal-only.                      moved by 0.16 um, no cell changed); a layout drill is      (read only)
                                                                      not run.
==== ======== ======================================================= ========================================================== ==========================

6 Release 1.4 review
====================

The change of release 1.4 (specification sections 7.4 and 8.9, and the RTL
patch) was reviewed against the requirements, with release 1.3's final
netlist and DEF and a first ECO layout at hand. The review worked frames ending back to back, a frame end on and
around the copy-load edge, three replaced snapshots, each reset alone with a
mark pending or in the holding copy, the crossing, the stub routing, scan
capture with the new flops, the clock leaf, the spare checks and the
revision read of release 1.3, and wrong fixes of the mark. Every gate of
the plan was checked against the nets it names. The mark logic held in
every case. Severities are rated as in section 3. The ECO's stage,
configuration and checks named in the rows (``eco/``,
``signoff/fme_eco.toml``, ``make eco-masks``) are kept at release 1.4's
commit ``6e9c2b83b5ce``.

==== ======== ======================================================= ========================================================== ==========================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== ==========================
E1   high     Revision bit 0 runs on M5 with two V4 vias in release   Bit 0 is a pin move: its wiring stays, the V1 via and M2   sign-off ``frozen``
              1.3, so routing it again whole on M1 to M4, as the      piece on the tie-low pin are cut, and a stub joins the     (layers), ``make
              plan had it, changes the M5 and V4 masks.               tie-high pin to the M3 wire that remains.                  eco-masks``
E2   high     The copy's mark is a spare flop whose name matches no   The qualified status crossing names                        sign-off ``crossings``
              source of the qualified status crossing, so the         ``SPARE_i16_SDFHx1_1``.
              crossing of the mark into LIST_DROP is unlisted.
E3   high     The spare check fails five items on the ECO layout      The check takes the used spares and the expected           ``make check-spares`` on
              (used spares not tied or open, a flop clocked,          revision of the release it judges, and the bad copies      both releases
              revision 0x03), counts used spares as free, and its     follow that revision.
              bad copy looks for revision 0x03, which the ECO already
              has.
E4   high     The revision read moves bit 0 on the ECO netlist and    The ID read as is and the ID after the move are set for    ``make revision-sim`` on
              expects 0x464D4503, which it then no longer reads.      each release, and both are checked.                        both releases
E5   high     The testbench expects ID 0x464D4502 and makes none of   ``eco/tb.patch`` changes the ID check and adds             sign-off ``bench``
              the cases of section 7.4.                               ``list_drop_replaced``.
E6   high     The ECO configuration had no ``[frozen]`` table, so no  ``[frozen]`` keeps ports, base layers, placement, pins,    sign-off ``frozen``,
              check showed a metal-only change.                       order, outline and clock tree, and holds M5 to M7 and V4   ``goals``
                                                                      to V6.
E7   medium   The new flops join chain 2, which grows from 1,334 to   The ECO's scan shift takes the new lengths. Left off the   ``make scan-shift`` on
              1,336 flops, while the scan shift check still expects   chains, the flops would capture X into LIST_DROP, bit 2    the ECO netlist
              1,334. Left off the chains, their X would reach         of the read data and ``irq``.
              LIST_DROP, ``hrdata[2]`` and ``irq`` in capture.
E8   medium   No planted fault breaks the mark, so a wrong fix of     Seven faults of the mark, its clear, its copy, its term    sign-off ``faults``
              the mark could pass the bench.                          in LIST_DROP and the revision each fail the bench.
E9   low      Section 8.9 put island ``i16`` 3 to 15 um from the      The text gives the stubs of ``snapshot_new`` and           ECO timing, sign-off
              logic, but ``snapshot_new`` and ``stat_copy_load`` run  ``stat_copy_load`` and the slack of the fabric path.       ``slack``
              31 um away (stubs of 30.6 and 32.4 um).
E10  low      The RTL comment said a core reset clears the mark       The comment says that such a copy is never sent, because   ``core_reset`` run,
              before any copy load can take it, but a copy load on    the reset clears ``stat_start``.                           ``list_drop_replaced``
              the reset's first edge can.
E11  low      Sections 2.3 and 7.2 still gave the old LIST_DROP rule  Both sections and the ID are updated, and section 9 has    specification
              and the ID 0x464D4502.                                  the row of release 1.4.
==== ======== ======================================================= ========================================================== ==========================

The testbench showed that at the specified clocks a snapshot is replaced
only while a fabric reset holds a transfer open: frames end at least 19
core cycles apart and a status transfer takes 21 to 24. The random runs
therefore never set the mark, and ``list_drop_replaced`` makes every case
with a fabric reset held while frames end.

7 Release 1.5 review
====================

The plan of release 1.5 (a new base with release 1.4's function folded in,
each SRAM macro clocked through a clock gate enabled by its access, and the
same outline, pins and abstract, for workload power of at most 48.0 mW at
TT against release 1.4's 59.6 mW) was reviewed against the requirements,
the locked testbench, the macro and cell Liberty views, and release 1.3's
RTL, flow and sign-off configuration. The review found the power
derivation sound (1.345 pJ an edge, 2.42 mW a free-running macro at
900 MHz, 26.0 mW of fixed macro power, about 44 mW expected), as it found
the setup of the gate enables, the four-state start, scan shift, the
unchanged ID, outline, abstract and spare reach. It also found that the
hand-off Liberty comes from the timing model, which writes no power tables,
and that ``ce_in`` keeps its own setup and hold arcs beside the gate's
check. Severities are rated as in section 3.

==== ======== ======================================================= ========================================================== ==========================
Item Severity Failing case                                            Fix                                                        Covered by
==== ======== ======================================================= ========================================================== ==========================
P1   high     A two-strength clock gate in the place of the macro     The wrapper takes the four-strength gate, whose delay and  ``4_cts_tree.txt`` (lead
              clock buffer arrives about 29 ps later at SS and 13 ps  slew into the pin match the buffer's (SS 56 against 53 ps, and input hold of each
              later at FF, the flow can't size it, and hold repair    FF 29 against 28 ps). The tree step chooses each gate's    macro at SS and FF); hold
              would return to the 256-bit write buses.                tree net by the hold of the macro's inputs at FF and by    cells on macro input nets:
                                                                      the arrival at the macro pin, below the tree's third       none, as in release 1.3
                                                                      level.                                                     (run 19)
P2   medium   The power judged at placement could not fail, because   The placed figure of the new base is compared with that of ``make placed-power`` on
              it has neither the fixed macro power nor the tree's, so release 1.3's placed database, same script and workload,   both placed databases:
              an ungated placement reads about 30 mW.                 and must fall by at least 11.6 mW.                         30.67 to 13.10 mW
P3   medium   Four planted faults of release 1.3 use lines that       The faults are made again on the folded lines, release     sign-off ``faults`` (20 of
              release 1.4's patch rewrote, release 1.4's seven faults 1.4's seven join ``signoff/fme.toml``, and the revision    20), ``make revision-sim``
              go with the ECO level, and the revision read expects    read expects 0x464D4503 as is and 0x464D4502 with bit 0
              0x464D4502.                                             moved.
P4   medium   A power goal kept only in the project's configuration   The goal ``power_mw`` at most 48.0 is in the locked        sign-off ``lock``,
              can be loosened without any check noticing.             limits.                                                    ``goals``
P5   medium   An enable added only for power has a stuck-at-1 mutant  A checker bound into every macro model fails on a macro    sign-off ``faults`` (gate
              that no port shows, and the locked testbench can't      clock edge while ``ce_in`` is low, and a test-mode bench   enables held high), ``make
              change.                                                 on any macro clock edge. Each register group gate's enable mutant-draws``
                                                                      is the group's whole load condition, so held high it shows
                                                                      at the ports.
==== ======== ======================================================= ========================================================== ==========================

The register groups were gated only where the gate's enable is the whole
load condition. A gate on the cell counts of the ingest (768 flops, 0.80
mW on the workload) would save power alone. The testbench may not reach
inside the design (sign-off's design check refuses a bind), so only an
extra bench, which a release does not count, could show its stuck-at-1
enable. Those counts stay on the free clock.
