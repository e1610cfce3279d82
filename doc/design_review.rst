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
