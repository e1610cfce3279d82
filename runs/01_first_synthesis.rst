.. =============================================================================
.. 01_first_synthesis.rst   First synthesis and the scorer's lane count
.. =============================================================================

=====================================
Run 1: first synthesis and lane count
=====================================

The full RTL was synthesized at SS with two scorer lanes and placed on the
planned floorplan. The scorer's lane count moves the area most, and the plan
sets it from the placed count so that the block comes nearest 50,000 placed
cells once the clock tree and hold repair are added (review finding R9).

The synthesis report gave the counts below by unit (macros left out). The
same RTL with ``SCORE_LANES = 1`` was synthesized beside it.

=============== ============ ============
Unit            Two lanes    One lane
=============== ============ ============
Scorer          19,976       12,274
Ingest          12,149       12,258
Solver          7,186        7,148
Slices (4)      5,517        5,507
Other units     11,214       11,343
Total           56,042       48,530
Placed          61,076       51,644
=============== ============ ============

With two lanes the block placed at 61,076 cells before the tree, already
22% over the plan. One lane comes to 51,644, and the tree and hold repair
are expected to add 3,000 to 6,000. The block is therefore built with one
lane. Estimation takes about twice as long (a full list of 512 records is
scored in 520 cycles instead of 264), which the specification states as the
longest stall of the keypoint stream.

The ingest is 12,000 cells against the plan's 5,000: its skid buffer holds
578 flops and its occupancy table 768, and every flop on ASAP7 needs an
inverter because the flops give QN only. The slices came in at 1,400 cells
each against 3,000 planned. Hold repair on the macro inputs was not yet run,
so the lane count is to be confirmed at the clock tree.
