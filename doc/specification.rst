.. =============================================================================
.. specification.rst        Shyok-FME block specification
.. =============================================================================

==========================================================
Shyok-FME feature matcher and homography estimator (fme)
==========================================================

1 Overview
==========

The block matches the keypoints of each camera frame against those of the
previous frame and estimates the homography H between the two frames. H maps
current-frame coordinates to previous-frame coordinates and is normalized so
that h33 is 1.0. The block sits between the feature detector (north) and the
warp engine (south) of one camera pipeline, and is implemented flat as one
level, ``fme``, on ASAP7 with a seven-layer stack (M1 to M7).

Every frame produces exactly one result on the homography port. A frame with
fewer than four match records, or with no hypothesis that scores an inlier,
gives the identity and an inlier count of zero.

The block contains the units listed below.

==================== ==================================================================
Unit                 Function
==================== ==================================================================
``fme_ingest``       skid buffer, frame parity, prediction, cell choice, occupancy, slots
``fme_hamming`` x4   query and candidate registers, distance, best and second best
``fme_match_select`` merge of the slices, ratio test, bin, position read, record
``fme_pos_store``    two 256x64 macros, positions of both frames
``fme_match_list``   two 256x64 macros, bins, counters and read ports
``fme_sampler``      top set, random draw of four distinct records
``fme_solver``       four-point homography on one FP32 FMA and one reciprocal
``fme_scorer``       ``SCORE_LANES`` lanes, inlier count, best hypothesis, stop test
``fme_output``       result register and handshake, prediction for the next frame
``fme_regs``         AHB-Lite slave, register file, interrupt
``fme_cdc``          configuration and status transfer between the clock domains
==================== ==================================================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``fme_sram_256x256``, ``fme_sram_256x64``, ``fme_clock_gate``,
``fme_sync``).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

============ ================== ================= ==========================================
Clock        Functional period  Scan shift period Logic
============ ================== ================= ==========================================
``core_clk`` 1.111 ns (900 MHz) 10 ns             everything but the configuration interface
``ahb_hclk`` 2.5 ns (400 MHz)   10 ns             AHB-Lite slave, register file, interrupt
============ ================== ================= ==========================================

``core_clk`` must run faster than ``ahb_hclk``. When a fabric reset is
sampled on the edge after a status snapshot load, the status acknowledge is
high for a single ``ahb_hclk`` period, and the core drops its request only
if a ``core_clk`` edge samples that pulse (section 2.3). A slower
``core_clk`` can miss it, and the fabric then loads the same snapshot again
after its reset and sets FRAME_DONE for it.

Setup uncertainty is 35 ps and hold uncertainty 10 ps on both clocks in both
modes. Timing is signed off with 5% OCV at SS (0.63 V, 100 C) for setup, and
at SS and FF for hold.

2.2 Resets
----------

Each domain has its own active-low reset, ``core_rst_n`` and
``ahb_hresetn``. Both are synchronous inputs of their own clock with no
internal synchronizer, because ASAP7 scan flops have no asynchronous reset
and because a synchronizer would delay the release past the first transfer.
The chip's reset controller releases ``core_rst_n`` on a ``core_clk`` edge,
and AHB-Lite releases HRESETn on an HCLK edge. Each reset must be held low for
at least four cycles of its clock. The fabric reset must also last at least
three ``core_clk`` cycles, which four ``ahb_hclk`` cycles always give
because ``core_clk`` runs faster (section 2.1), so that a request pulse cut
short by the reset has left the core's synchronizer before the fabric can
load the holding copy again.

``kp_tready`` and ``hom_valid`` are the AND of a register and the
``core_rst_n`` pin, so no transfer completes on an edge at which the core
reset is low.

2.3 Reset of one domain alone
-----------------------------

A reset of the core domain alone empties the keypoint pipeline, the match
list and the estimator, clears both frames' occupancy, drops any result that
has not been taken, sets the prediction to the identity and marks the core's
configuration as not loaded. Frame parity starts at 0. After the reset the
core requests the fabric side's holding copy (section 7.3), loads it, and
only then raises ``kp_tready``. The first frame after a core reset has no
previous frame, so it gives the identity and zero inliers. The fabric domain
keeps running, and its registers, LIST_DROP, DROP_IRQ_EN and ``irq``
included, are unchanged. The core's status holding copy is not cleared by the
reset, so a snapshot whose request the core raised before the reset
reaches the fabric whole, with its effect on FRAME_DONE and LIST_DROP, or
not at all.

A reset of the fabric domain alone returns the live registers to their
defaults (IRQ_EN and DROP_IRQ_EN to 0), clears FRAME_DONE and LIST_DROP,
drops ``irq`` and abandons any configuration transfer in progress. The core
keeps running on the configuration it last loaded. After a fabric reset the
holding copy is marked as default, so that a request by the core before the
next APPLY delivers the default configuration and never the contents of an
unloaded copy.

A status snapshot that the fabric loaded before its reset is not sent
again, because with the clocks of section 2.1 and the reset length of
section 2.2 the core has seen the acknowledge and dropped its request
before the reset ends. A status request that is still raised when the
reset ends is synchronized afresh, because the request synchronizer and
``stat_ack`` are reset with ``ahb_hresetn``.
Its snapshot is loaded on the third ``ahb_hclk`` edge at which
``ahb_hresetn`` is sampled high at the earliest, and exactly on that edge
when the request is already raised at the release. It sets FRAME_DONE, and
LIST_DROP when its dropped-record count is not zero or its mark is set
(section 7.4), although the frame it reports ended before the reset.

2.4 Modes
---------

There are two modes. ``func`` is the functional mode. ``shift`` is scan
shift, with ``scan_en`` and ``test_mode`` held at 1 and both clocks at
100 MHz. ``test_mode`` enables every register clock gate and holds the
macros' chip enables low, which also holds their clock gates closed.

3 Ports
=======

The ports are listed below by interface. The edge is the side of the outline
on which the pins are placed.

================= ====== ===== ========= ===================================================
Port              Dir    Width Edge      Description
================= ====== ===== ========= ===================================================
``core_clk``      in     1     north     core clock
``core_rst_n``    in     1     north     core reset, active low, synchronous
``kp_tvalid``     in     1     north     keypoint beat valid
``kp_tready``     out    1     north     keypoint beat accepted
``kp_tdata``      in     288   north     keypoint beat (section 3.1)
``kp_tlast``      in     1     north     last keypoint of the frame
``hom_valid``     out    1     south     result valid
``hom_ready``     in     1     south     result taken
``hom_coef``      out    288   south     nine FP32 coefficients, h11 in bits 31:0
``hom_inliers``   out    10    south     inlier count of the result
``ahb_hclk``      in     1     east      fabric clock
``ahb_hresetn``   in     1     east      fabric reset, active low, synchronous
``ahb_hsel``      in     1     east      AHB-Lite select
``ahb_haddr``     in     12    east      byte address
``ahb_htrans``    in     2     east      transfer type
``ahb_hwrite``    in     1     east      write
``ahb_hsize``     in     3     east      size (not decoded)
``ahb_hwdata``    in     32    east      write data
``ahb_hready``    in     1     east      previous transfer complete
``ahb_hreadyout`` out    1     east      always 1 (no wait states)
``ahb_hresp``     out    1     east      always 0 (OKAY)
``ahb_hrdata``    out    32    east      read data
``irq``           out    1     east      frame-done interrupt, level, fabric domain
``scan_en``       in     1     west      scan shift enable
``test_mode``     in     1     west      test mode
``scan_in``       in     8     west      scan chain inputs
``scan_out``      out    8     west      scan chain outputs
================= ====== ===== ========= ===================================================

3.1 Keypoint beat
-----------------

One keypoint is carried in one 288-bit beat, as given below. The coordinates
are unsigned 12.4 fixed point in pixels of the current frame.

============= ==============================================
Bits          Field
============= ==============================================
255:0         binary descriptor
271:256       x, u12.4
287:272       y, u12.4
============= ==============================================

A beat transfers on a rising edge of ``core_clk`` at which ``kp_tvalid``,
``kp_tready`` and ``core_rst_n`` are all high. ``kp_tlast`` marks the last
keypoint of a frame. A frame may hold any number of keypoints from one up.

3.2 Result
----------

``hom_coef`` carries h11, h12, h13, h21, h22, h23, h31, h32 and h33 as FP32
words in bits 31:0 up to 287:256, row by row. h33 is always 1.0
(``0x3F800000``), and no word is ever infinite or NaN. The identity is
``h11 = h22 = h33 = 1.0`` with the other words ``0x00000000``. A result
transfers on an edge at which ``hom_valid``, ``hom_ready`` and
``core_rst_n`` are high. ``hom_valid`` stays high and ``hom_coef`` and
``hom_inliers`` hold until the result transfers.

4 Matcher
=========

4.1 Grid and cells
------------------

The image is divided into a grid of 16 columns and 8 rows of cells, and each
cell holds up to four keypoints of each frame. Cell width and height are
configured as reciprocals ``RECIP_X = round(65536 / cell width)`` and
``RECIP_Y = round(65536 / cell height)``, in pixels, so any image up to
4096 x 4096 pixels maps onto the grid.

A keypoint's own cell is computed from its coordinates X and Y (the raw
u12.4 integers of the beat) as::

    col = min(floor(X * RECIP_X / 2^20), 15)
    row = min(floor(Y * RECIP_Y / 2^20), 7)

4.2 Prediction and search group
-------------------------------

The position of a keypoint in the previous frame is predicted with the affine
prediction (A, b) held by the block (section 6.3)::

    XP = floor((A11 * X + A12 * Y + 2^13) / 2^14) + B1
    YP = floor((A21 * X + A22 * Y + 2^13) / 2^14) + B2

A11, A12, A21 and A22 are signed 18-bit integers with 14 fractional bits
(s3.14). B1 and B2 are signed 20-bit integers in units of 1/16 pixel (s15.4).
XP and YP are signed integers in units of 1/16 pixel. After a core reset the
prediction is the identity (A11 = A22 = 16384, the others 0).

The search group is the 2x2 group of cells whose shared corner is nearest the
prediction. Its top-left cell is::

    gcol = clamp(floor((XP * RECIP_X + 2^19) / 2^20) - 1, 0, 14)
    grow = clamp(floor((YP * RECIP_Y + 2^19) / 2^20) - 1, 0, 6)

The group holds cells (gcol + dc, grow + dr) for dc and dr in 0 and 1.

4.3 Banks and addresses
-----------------------

Descriptors are held in four 256x256 banks. Cell (c, r) is in bank
``2 * (r mod 2) + (c mod 2)``, so a 2x2 group holds exactly one cell of each
bank. A bank address is ``{parity, r[2:1], c[3:1], slot}``, eight bits, where
parity is the frame parity (section 4.6) and slot is 0 to 3.

4.4 Five-slot sequence
----------------------

Each keypoint occupies five consecutive cycles of the banks, and a keypoint is
issued at most once every five cycles.

===== ===========================================================================
Slot  Bank access
===== ===========================================================================
1-4   slot s-1 of each group cell of the previous frame is read, in all banks at once
5     the descriptor is written into the next free slot of its own cell, current frame
===== ===========================================================================

The read of slot s-1 of a cell is skipped, and its distance masked, when the
previous frame's occupancy of the cell is s-1 or less. The write is skipped
when the own cell already holds four keypoints of the current frame (cell
overflow). The descriptor is then not stored, but the keypoint is still
matched. Reads go first, so the write never delays matching.

4.5 Distances and match
-----------------------

The distance of a candidate is the Hamming distance between its descriptor and
the query, 0 to 256, in nine bits. A masked candidate has distance 511.

Each bank's slice keeps the best and second-best distance of its four
candidates, taken in slot order 0 to 3: a distance d below best moves best to
second and becomes best (remembering its slot); otherwise a d below second
becomes second. Comparisons are strict, so of equal distances the first
stays best. Best and second best start at 511.

The four slices are then merged pairwise, slice 0 with 1 and slice 2 with 3,
then the two results. Merging A with B (A the lower slice)::

    if B.best < A.best:  best = B.best, index = B.index, second = min(A.best, B.second)
    else:                best = A.best, index = A.index, second = min(A.second, B.best)

The keypoint matches when ``best * 256 < RATIO * second`` and
``best <= MAX_DIST``, with RATIO from 0 to 255 in units of 1/256. A keypoint
with no candidate (best 511) never matches.

The ratio bin of a match is the smallest k in 0 to 7 for which
``best * 8 < (k + 1) * second``, or 7 when there is none.

4.6 Positions and records
-------------------------

Two 256x64 position macros hold the positions of the two frame parities.
Position index ``{r, c, slot}`` (nine bits) of a keypoint stored in cell
(c, r) selects word ``index[8:1]`` and half ``index[0]`` (bits 31:0 for 0,
63:32 for 1). A position is ``{Y, X}`` with X in the low 16 bits. A keypoint
whose descriptor is stored also stores its position in the current frame's
macro within its five slots. A keypoint stored in an odd slot reads the
word and writes it back with its own half. A keypoint stored in an even
slot writes the word without reading it and leaves the odd half undefined,
because the odd slot of that word holds no position of the current frame
until a later keypoint of the cell is stored there. The position of the best
candidate is read from the previous frame's macro for a keypoint that
matches (section 4.5), and for no other keypoint.

A match record is 64 bits, as given below.

===== ==================================
Bits  Field
===== ==================================
15:0  current X, u12.4
31:16 current Y, u12.4
47:32 previous X (best candidate), u12.4
63:48 previous Y (best candidate), u12.4
===== ==================================

Frame parity is 0 after a core reset and toggles when the estimator releases
the list at the end of a frame. The list is empty at the start of every
frame. Before the first keypoint of a frame is
issued, the occupancy of every cell of the new current parity is cleared.

4.7 Match list
--------------

The list holds up to 512 records in eight bins of 64 entries. Entry e of bin
b is held in list macro ``e mod 2`` at address ``b * 32 + floor(e / 2)``.
Entries of a bin are filled from 0 upward. A record goes into its ratio bin,
or when that bin is full into the next worse bin (higher k) that has room.
When no such bin has room the record is dropped and counted. The count of
dropped records saturates at 1023.

4.8 Latency
-----------

Every keypoint leaves the record stage at a fixed cycle, whether or not it
writes a record. The record of a keypoint accepted on edge E0, with no
keypoint ahead of it, is written on edge E0 + 17. The limit is 20 core
cycles. A keypoint that waited for the release of the list is issued in the
cycle after the release edge, as one accepted on that edge would be, or in
the cycle after the edge that loads a configuration waiting at that boundary
(section 7.3). The estimator starts in the cycle after the record stage of
the frame's tlast keypoint.

For a frame whose list holds fewer than four records, with the output
register empty, ``hom_valid`` rises on edge E_r + 2, where E_r is the record
edge of the tlast keypoint. A testbench measures the record latency of an
uncontended tlast keypoint from this as ``t(hom_valid) - 2 - t(accept)``.

4.9 Throughput and ownership of the list
----------------------------------------

With keypoints offered without gaps, one keypoint is accepted every five
cycles. The skid buffer holds two beats.

The match list has one owner at a time. From the issue of a tlast keypoint
until the estimator releases the list, the ingest issues no keypoint of the
next frame, and ``kp_tready`` falls once the skid buffer is full. The
estimator releases the list on the edge at which its result enters the output
register. The longest stall is given in section 5.7.

5 Estimator
===========

5.1 Sequence
------------

The estimator starts on the cycle after the tlast keypoint's record stage,
with N records in the list. When N is below 4 the result is the identity with
zero inliers at once, and the iteration count is 0. Otherwise hypotheses
i = 1, 2, ... are drawn, solved and scored until the stop rule holds. The
hardware computes hypothesis i + 1 while it scores hypothesis i. A
hypothesis computed past the stop is discarded and counts for nothing.

5.2 Top set and growth
----------------------

Let n(t) be the number of records in bins 0 to t. The first top set is bins 0
to t0, where t0 is the smallest t with n(t) >= 4. Hypothesis i draws from bins
0 to ``t(i) = min(t0 + floor((i - 1) / G), 7)``, where G is GROW_INTERVAL
(0 counts as 1). Every draw counts for G and for the iteration cap, whether
the hypothesis is scored or rejected.

5.3 Random draw
---------------

The generator is a 32-bit xorshift with state s, loaded at the start of each
frame's estimation with SEED, or with 1 when SEED is 0. One step is::

    s = s ^ (s << 13);  s = s ^ (s >> 17);  s = s ^ (s << 5)

(shifts are logical, on 32 bits). A draw takes one step and then
``j = floor(s[31:16] * n(t(i)) / 2^16)``, an index into the top set. Four
indices are drawn for each hypothesis, and an index equal to one already
drawn for that hypothesis is drawn again with further steps. Index j selects
the record of bin b and entry ``j - n(b - 1)``, where b is the bin with
``n(b - 1) <= j < n(b)`` and n(-1) = 0. The four records, in draw order, give
points 0 to 3.

5.4 Solver
----------

The solver computes H from the four records in FP32. Coordinates are
converted exactly: x = X / 16 and so on, for the current points (x, y) and
the previous points (u, v). Every operation is one fused multiply-add
``fma(a, b, c) = round(a * b + c)`` with a single rounding, or the
reciprocal. Subtraction, addition and multiplication are fused
multiply-adds with an exact operand: ``a - b = fma(b, -1.0, a)``,
``a + b = fma(a, 1.0, b)`` and ``a * b = fma(a, b, -0.0)``.

FP32 rules:

- Rounding is to nearest, ties to even.
- A subnormal operand is read as zero of its sign.
- A result whose magnitude, after rounding with an unbounded exponent, is
  below 2^-126 is returned as zero of its sign.
- A result too large for FP32 is infinity. Any operation with a NaN operand,
  and inf * 0 and inf - inf, give NaN.
- An exact zero sum of nonzero terms is +0.
- The reciprocal is correctly rounded. recip(0) is infinity.

The solver follows these steps, first for the current points (quad c, from
x and y), then for the previous points (quad p, from u and v, written x and y
below). The hardware may interleave the two quads and reorder independent
steps. It must not change any step.

==== ======= =========================== ====  ======= ===========================
Step Result  Operation                   Step  Result  Operation
==== ======= =========================== ====  ======= ===========================
1    s1      x0 - x1                     16    h       fma(dx1, sy, -m3)
2    s2      x2 - x3                     17    ax      x1 - x0
3    sx      s1 + s2                     18    m4      g * x1
4    s3      y0 - y1                     19    a       fma(ax, den, m4)
5    s4      y2 - y3                     20    bx      x3 - x0
6    sy      s3 + s4                     21    m5      h * x3
7    dx1     x1 - x2                     22    b       fma(bx, den, m5)
8    dx2     x3 - x2                     23    c       x0 * den
9    dy1     y1 - y2                     24    ay      y1 - y0
10   dy2     y3 - y2                     25    m6      g * y1
11   m1      dx2 * dy1                   26    d       fma(ay, den, m6)
12   den     fma(dx1, dy2, -m1)          27    by      y3 - y0
13   m2      dx2 * sy                    28    m7      h * y3
14   g       fma(sx, dy2, -m2)           29    e       fma(by, den, m7)
15   m3      sx * dy1                    30    f       y0 * den
==== ======= =========================== ====  ======= ===========================

Each quad gives ``M = [[a, b, c], [d, e, f], [g, h, den]]``, the map from the
unit square to the quad (corners (0,0), (1,0), (1,1), (0,1) to points 0 to
3), scaled by den. The adjugate ``Q`` of the current quad's map Mc
(entries a..f, g, h, i = den) is computed as::

    t = f * h;  Q11 = fma(e, i, -t)        t = d * i;  Q21 = fma(f, g, -t)
    t = b * i;  Q12 = fma(c, h, -t)        t = c * g;  Q22 = fma(a, i, -t)
    t = c * e;  Q13 = fma(b, f, -t)        t = a * f;  Q23 = fma(c, d, -t)
    t = e * g;  Q31 = fma(d, h, -t)
    t = a * h;  Q32 = fma(b, g, -t)
    t = b * d;  Q33 = fma(a, e, -t)

The product P = Mp Q is computed for each entry as::

    t = Mp[r][1] * Q[1][k];  t = fma(Mp[r][2], Q[2][k], t);  P[r][k] = fma(Mp[r][3], Q[3][k], t)

Finally ``rp = recip(P33)`` and ``hrk = P[r][k] * rp`` for the eight
coefficients other than h33, which is 1.0. The check values at the image
corners are ``w1 = fma(h31, W, 1.0)``, ``w2 = fma(h32, Hgt, 1.0)`` and
``w3 = fma(h32, Hgt, w1)``, with W and Hgt the image width and height of
IMAGE_SIZE converted to FP32.

A hypothesis is rejected when ``|den|`` of either quad is below DEN_MIN,
compared as the unsigned integers of bits 30:0 of both words (so the sign of
DEN_MIN is ignored), when any step's result, the reciprocal
included, is infinite or NaN, or when any of w1, w2 and w3 is below W_MIN by the ordered FP32 comparison
of exact values (W_MIN is not flushed, and -0 equals +0). NaN results are
``0x7FC00000``, and recip(+0) and recip(-0) are infinities of the zero's
sign. These occur only in rejected hypotheses, whose coefficients are never
used.
W at the image origin is 1.0. Four well-spread points can give an exact h33
of 0. In FP32, P33 then comes out small but not exactly zero, and the
hypothesis is rejected by the corner test or by saturation in the scorer's
conversion (section 5.5). When P33 is exactly zero, its reciprocal is
infinite and the non-finite rule rejects it.

5.5 Scorer formats
------------------

An accepted hypothesis is converted once into fixed point. Each coefficient
v is converted to ``floor(v * 2^F)`` with F fractional bits, and a value
outside the signed range of the format rejects the hypothesis. A coefficient
with a zero exponent field converts to 0.

============================ ====== ========== =============
Coefficients                 Bits   Fractional Name
============================ ====== ========== =============
h11, h12, h21, h22           24     20         HA
h13, h23                     32     16         HT
h31, h32                     24     32         HP
============================ ====== ========== =============

For a record with current (X, Y) and previous (UP, VP), all u12.4 integers,
each lane computes with exact integers::

    U = HA11 * X + HA12 * Y + HT13 * 2^8         (24 fractional bits of pixel)
    V = HA21 * X + HA22 * Y + HT23 * 2^8
    W = floor((HP31 * X + HP32 * Y) / 2^16) + 2^20   (20 fractional bits)
    EU = U - UP * W
    EV = V - VP * W
    T  = floor(TOLERANCE * W / 2^4)              (24 fractional bits)

The record is an inlier when ``W > 0``, ``|EU| <= T`` and ``|EV| <= T``.

5.6 Stop rule and result
------------------------

The inlier count I of a hypothesis is the number of inliers among all N
records. A hypothesis becomes the best when I is greater than the best count
so far. The best starts as the identity with count 0.

After hypothesis i, scored or rejected, the estimator stops when i reaches
MAX_ITER (0 counts as 1), or when::

    K * I(I-1)(I-2)(I-3) * 256 >= CONFIDENCE * N(N-1)(N-2)(N-3)

where I is the best count, CONFIDENCE is -ln(1 - confidence) in u4.8 (0
stops after the first hypothesis), and K
counts the hypotheses so far that were drawn from the whole list
(n(t(i)) = N). Draws from a smaller top set do not count in K, because they
are not independent draws from the list. With I below 4 the left side is 0.

The result is the best hypothesis and its count. The iteration count
reported in the status is the last i.

5.7 Duration
------------

The block is built with one scorer lane (``SCORE_LANES = 1``), chosen at the
first synthesis to come nearest the planned 50,000 placed cells (section
8.3). A scoring pass of N records takes ``ceil(N / SCORE_LANES)`` cycles
plus one cycle for each non-empty bin and the pipeline depth, and the
solver's schedule of 127 cycles is shorter than a pass of a full list. The
estimator takes at most ``MAX_ITER * 560 + 600`` cycles from its start to
the release of the list with one lane (``MAX_ITER * 300 + 600`` with two),
which is the longest stall of the keypoint stream.

6 Output
========

6.1 Result register
-------------------

The result enters the output register on the edge at which the estimator
releases the list, when the register is empty. ``hom_ready`` enters the next
state of ``hom_valid`` directly, so a sink that holds ``hom_ready`` high takes
each result exactly once. While a result waits in the register, the next
frame's estimator waits at its end, holding the list.

6.2 Status snapshot
-------------------

When a result enters the output register, the core loads a status snapshot
(section 7.4) and sends it to the fabric domain.

6.3 Prediction update
---------------------

When a result enters the output register and its inlier count is at least
MIN_INLIERS, the prediction for the next frame is its affine part, converted
with saturation to the prediction formats::

    A11 = sat18(floor(h11 * 2^14))   A12 = sat18(floor(h12 * 2^14))   B1 = sat20(floor(h13 * 2^4))
    A21 = sat18(floor(h21 * 2^14))   A22 = sat18(floor(h22 * 2^14))   B2 = sat20(floor(h23 * 2^4))

Otherwise the prediction returns to the identity, so that a wrong prediction
never outlives the frame that failed to confirm it.

7 Configuration
===============

7.1 AHB-Lite slave
------------------

The slave has zero wait states (``ahb_hreadyout`` is always 1) and always
answers OKAY. A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high on an edge with ``ahb_hresetn`` high. Every access is
a 32-bit access of the word at ``ahb_haddr[11:2]``, and ``ahb_hsize`` is not
decoded. Reads of unused addresses return 0, and writes to them are ignored.
Read data is registered, and a read in the cycle after a write returns the
value after the write, including its effect on APPLY_PENDING.

7.2 Registers
-------------

The registers are listed below. Reset values apply after ``ahb_hresetn``.

====== ============== ====== ============== ==================================================================================
Offset Name           Access Reset          Fields
====== ============== ====== ============== ==================================================================================
0x000  ID             RO     0x464D4503
0x004  CTRL           RW     0x00000000     [0] APPLY (write 1, reads 0), [1] IRQ_EN, [2] DROP_IRQ_EN
0x008  STATUS         mixed  0x00000000     [0] APPLY_PENDING (RO), [1] FRAME_DONE (write 1 to clear), [2] LIST_DROP (write 1 to clear)
0x010  CELL_RECIP     RW     0x01E50222     [15:0] RECIP_X (546), [31:16] RECIP_Y (485)
0x014  MATCH          RW     0x000050CD     [7:0] RATIO (205), [16:8] MAX_DIST (80)
0x018  IMAGE_SIZE     RW     0x04380780     [12:0] width (1920), [28:16] height (1080)
0x01C  TOLERANCE      RW     0x00000300     [11:0] TOLERANCE, u4.8 pixels (3.0)
0x020  ITER           RW     0x00080040     [9:0] MAX_ITER (64), [23:16] GROW_INTERVAL (8)
0x024  CONFIDENCE     RW     0x0014049B     [11:0] CONFIDENCE (1179), [25:16] MIN_INLIERS (20)
0x028  SEED           RW     0x12345678     [31:0] SEED
0x02C  DEN_MIN        RW     0x3F800000     [31:0] DEN_MIN, FP32 (1.0)
0x030  W_MIN          RW     0x3F000000     [31:0] W_MIN, FP32 (0.5)
0x034  CFG_TAG        RW     0x00000000     [15:0] TAG
0x040  STAT_FRAME     RO     0x00000000     [15:0] frame count, [31:16] TAG in use
0x044  STAT_LIST      RO     0x00000000     [9:0] records N, [25:16] dropped records
0x048  STAT_EST       RO     0x00000000     [9:0] inliers, [25:16] iterations
====== ============== ====== ============== ==================================================================================

Bits not listed read 0. ID[7:0] is the revision, which comes from the
revision cells of section 8.8. FRAME_DONE is set on the ``ahb_hclk`` edge at which
a status snapshot is loaded (section 7.4). LIST_DROP is set on the same
edge when the snapshot's dropped-record count (STAT_LIST[25:16]) is not
zero or its mark of replaced snapshots with dropped records is set
(section 7.4). Both stay set until they are written with 1, and a set on the edge of
the write wins over the clear. ``irq`` is ``(FRAME_DONE and IRQ_EN) or
(LIST_DROP and DROP_IRQ_EN)`` from a register. The register takes the next
state of these four bits, so ``irq`` changes on the same edge as they do
and never lags them by a cycle.

7.3 Configuration transfer
--------------------------

The live registers are always writable. Writing 1 to APPLY while the
handshake is idle copies the configuration registers (0x010 to 0x034) into a
holding copy on the next ``ahb_hclk`` edge and starts a transfer to the
core. APPLY_PENDING is 1 from the write until the fabric has received the
core's acknowledge. The transfer is a four-phase handshake of two levels,
each synchronized by two flops: the fabric raises its request one cycle after
the holding copy is loaded, the core loads the holding copy in one cycle and
raises its acknowledge, the fabric drops its request, and the core drops its
acknowledge. The core also sends a free level, which is high while the
request it receives and its acknowledge are both low, and low during a core
reset. The handshake is idle while the request is low, the synchronized
acknowledge is low and the synchronized free level is high. The holding copy
is loaded only then, so it is stable whenever the core can load it. A
transfer is pending from its copy load until the handshake is idle again.

The core loads a waiting configuration at a frame boundary only: before the
first keypoint of a frame is issued, when no frame is in flight and the
estimator is idle. An idle core loads it without waiting for a keypoint. A
frame therefore runs on one configuration.

An APPLY written while a transfer is pending, during a core reset, or before
the core's own request after a core reset has been answered is remembered,
and APPLY_PENDING is 1 from the write. When the handshake is idle again, the
live registers as they are then are copied into the holding copy and sent,
so a register written after the APPLY and before that copy goes with it. Two
or more APPLY writes in that time give one copy. A core reset reaches the
fabric through the free level's synchronizer two ``ahb_hclk`` edges after
its first ``core_clk`` edge, and an APPLY whose write completes before then
is copied at once. Registers meant for a later APPLY are written once
APPLY_PENDING reads 0, because a write before that can still go with the
remembered APPLY.

After a core reset the core asks for a configuration with a need level,
which is high from the reset until the core loads a copy. The fabric answers
once the handshake is idle: with the live registers when an APPLY is
remembered, else with the holding copy as it stands, or, when the holding
copy is marked as default (after a fabric reset, until the next APPLY),
after loading it with the reset values of the registers. So without an APPLY
the first frame after power-up runs on the documented defaults.

7.4 Status transfer
-------------------

The core keeps a status snapshot (frame count, TAG of the configuration in
use, records N, dropped records, inliers and iterations of the last frame).
A core reset clears the frame count, so the first frame that ends after it
reports 1. The count wraps at 2^16. A fabric reset clears STAT_FRAME,
STAT_LIST and STAT_EST to 0, and the core's count goes on.
When a frame ends, the snapshot is loaded in one core cycle into the core's
holding copy, and a four-phase handshake like the one in section 7.3 carries
it to the fabric, which loads STAT_FRAME, STAT_LIST and STAT_EST in one cycle
and sets FRAME_DONE. When a frame ends while a status transfer is open, the
newer snapshot is sent once the transfer completes. The frame count then
shows how many frames ended. A reset of either side drops that side's
levels, and the four-phase handshake recovers without a mixed or cleared
snapshot.

LIST_DROP (section 7.2) is set only by a snapshot that reaches the fabric.
When two or more frames end while one status transfer is open, only the
last of them is sent, and STAT_FRAME, STAT_LIST and STAT_EST give that last
frame's figures. A snapshot that is replaced is never sent, so the core
keeps a mark with the waiting snapshot: it is set when a frame end replaces
a waiting snapshot that dropped records or that carried the mark itself,
goes into the holding copy with the snapshot at the copy load, and is
cleared at every copy load. The fabric sets LIST_DROP on the edge at which
it loads a snapshot whose dropped count is not zero or whose mark is set.
A frame end on the same core edge as a copy load replaces nothing, because
that copy takes the older snapshot with its mark. A later snapshot without
dropped records does not clear LIST_DROP, so STAT_LIST can read a dropped
count of 0 while LIST_DROP is set.

The outcomes below cover the cases that the testbench makes. A is the frame
whose status transfer is open, and B and C end, in that order, before it
completes.

============================================== ==================================================
Frames                                         LIST_DROP when the last snapshot is loaded
============================================== ==================================================
B with dropped records, C without              set, STAT_LIST gives C's figures
B and C without dropped records                unchanged (clear if it was clear)
B, C and D replaced, one of them dropping      set
B ends on the core edge of A's copy load       B is sent after A, its own count decides
frame sent with drops, LIST_DROP cleared,      clear
then two frames without drops
============================================== ==================================================

A core reset clears the mark together with the waiting snapshot, so a
frame end after the reset starts without it. A mark already in the holding
copy goes with that snapshot, as its dropped count does (section 2.3). A
fabric reset clears LIST_DROP, and a snapshot loaded after the reset sets
it again by its own count or its mark. What a reset of one domain does to a
snapshot in flight is given in section 2.3.

8 Implementation
================

8.1 Memories
------------

The eight macros are the kit's, instantiated only inside the wrappers.

============================= ==================== ============ ===============================
Instance                      Macro                Size (um)    Content
============================= ==================== ============ ===============================
``u_bank0`` to ``u_bank3``    ``fakeram7_256x256`` 33.25 x 84.0 descriptors of one bank, both frames
``u_pos0``, ``u_pos1``        ``fakeram_256x64``   16.72 x 42.0 positions of one frame parity
``u_list0``, ``u_list1``      ``fakeram_256x64``   16.72 x 42.0 records, even and odd entries
============================= ==================== ============ ===============================

Their Liberty views are typical only, with a 218 ps clock-to-output, so every
timing figure that involves them is an estimate and carries a 10% derate.
Every macro output is registered before any logic. The kit's behavioural
models OR each write into the old word, so the project keeps its own models
for simulation.

8.2 Timing budgets
------------------

The port budgets below count from the mean clock arrival at the registers,
because both neighbours abut.

=============== ===== =========== ============ =====
Ports           Mode  Input delay Output delay Load
=============== ===== =========== ============ =====
``kp_*``        func  450 ps      450 ps       5 fF
``hom_*``       func  500 ps      500 ps       5 fF
``ahb_*, irq``  func  1.25 ns     1.1 ns       10 fF
other ports     func  450 ps      450 ps       5 fF
all ports       shift 3.0 ns      3.0 ns       5 fF
=============== ===== =========== ============ =====

Every input is driven by ``BUFx2_ASAP7_75t_R``, and minimum delays are zero.
Every output comes straight from a flop, except ``kp_tready`` and
``hom_valid``, which pass one gate with the ``core_rst_n`` pin. That path
has 1111 - 450 - 450 - 35 = 176 ps to ``kp_tready`` and 1111 - 450 - 500 -
35 = 126 ps to ``hom_valid``, before derates.

8.3 Size
--------

The scorer's lane count moves the area most. The first synthesis of the full
RTL at the slow corner gave the cell counts below (macros left out), from
which the placed count grows by about 8% through scan, taps, buffering and
repair before the clock tree.

=============== ================= =================
Unit            SCORE_LANES = 2   SCORE_LANES = 1
=============== ================= =================
Scorer          19,976            12,274
Ingest          12,149            12,258
Solver          7,186             7,148
Slices (4)      5,517             5,507
Other units     11,214            11,343
Total           56,042            48,530
Placed, no tree 60,284            about 52,500
=============== ================= =================

One lane comes nearest the estimate of about 50,000 placed cells once the
clock tree and hold repair are added, so the block is built with one lane.
The planned size is the placed count of the final layout (run 11 of the
run table, release 1.1), 52,861 cells, broken down below. The synthesized netlist holds
47,930 cells, of which repair rebuilds or removes a few hundred. Taps and
row-end cells are placed as well but are not counted as placed cells.

=================== ========
Origin              Cells
=================== ========
Synthesis           47,004
Scan                94
Clock tree          408
Repair              4,858
Hold cells          497
Placed cells        52,861
Taps and row ends   4,330
=================== ========

Repair holds the port buffers, the buffers and resized copies of timing and
slew repair, and rebuilt logic. About half of the hold cells sit on the
keypoint inputs, one delay cell behind each pin that needs one, because
those inputs have a minimum delay of zero (section 8.2). The
sign-off limits hold the placed count under a ceiling of 100,000 cells,
twice the estimate, because synthesis settings alone move the count by half.
``scripts/cell_breakdown.py`` gives the breakdown from the final layout.


8.4 Floorplan
-------------

The outline is a rectangle three times as wide as it is tall, sized for a
starting utilization of 50% of cells, taps and macros over the core. With
13,981 um2 of macros and 7,142 um2 of synthesized cells, the core is
358.02 x 119.34 um and the die 364.50 x 121.50 um, both exactly 3:1, and the
starting utilization is 49.5%. The outline is fixed from the cell area at
RTL freeze.

The macros stand in one row against the north edge and follow the data flow
from west to east. The table below gives their order and orientation, and the
width of the channels between them.

================================ =========== ====================================
Position, west to east           Orientation Channel after it
================================ =========== ====================================
``u_bank0``                      MY          26.85 um, slices 0 and 1
``u_bank1``                      R0          halo only
``u_pos0``                       MY          41.13 um, ingest and match select
``u_pos1``                       R0          halo only
``u_bank2``                      MY          26.85 um, slices 2 and 3
``u_bank3``                      R0          halo only
``u_list0`` above ``u_list1``    MY          68.02 um, estimator and registers
================================ =========== ====================================

Each bank's M4 pins face the slice that reads it. Signal pins use M3 and M5
on the long edges and M4 on the short ones, by the port groups of section
3. Every bus runs in index order from the west end of a long edge or the
south end of a short one, so that the detector and the warp engine, which
abut the long edges, can place their pins opposite in the same order. The
keypoint beat must fit between the west end of the centre gap and the
column of ``core_clk``, ``core_rst_n`` and ``kp_tready``, which leaves
(41.13 - 2 x 2.0) / 2 - 2.0 = 16.6 um. On M3 alone, at two tracks a pin,
its 288 bits would take 20.7 um, so they alternate between M3 and M5 at one
M5 track a bit and take 13.8 um. The result is centred in the 40 um east
of the ``hom_valid`` column, which keeps the output registers off the
reset path to ``hom_valid``.

Each of the 288 keypoint inputs gains a port buffer at global route and a
delay cell when hold is repaired on routed wires (section 8.2 gives the
inputs no hold budget), and both stand at the pins. Global placement
therefore holds the rows under the keypoint pins, 8 um deep and 4 um beyond
the field on either side, to 30% density, and the screen is removed before
legalization. Without it those rows were 98% full once the port buffers
stood, and the router left 1,676 violations beside the pins after the hold
repair (run 13, first layout).

8.5 Power grid
--------------

The grid has rails on M1 and M2 and strap pairs on M5, M6 and M7. The M7
straps are the block's VDD and VSS pins and run from the south to the north
die edge, and nothing is drawn above M7. M7 is the chip's top metal too, so
a chip strap meets a block strap only where it abuts it at the north or
south edge, and each strap is fed at its two ends alone. The straps are
listed below.

===== ========== =========== ================== ===========================
Layer Width (um) Pitch (um)  Tracks closed      Drop when it was chosen
===== ========== =========== ================== ===========================
M5    0.216      2.69        13 of 56           16 mV (2.5%) with all three
M6    0.288      5.38        12 of 84
M7    0.544      10.75       20 of 168
===== ========== =========== ================== ===========================

The straps were chosen by the static drop of the placed block at SS (0.63
V), fed over the whole length of every M7 strap, against the limit of 3%
(18.9 mV). That sizing rule toggles every net at a rate of 0.1 and takes
the macros by their Liberty, about 90 mW, six times the cells' power on the
workload. The cells' current climbs from the M1 and M2 rails through via
stacks to the M5 straps, and the macros draw theirs at their M4 pins under
the M5 straps.

Fed at the strap ends, each net's current also runs along the straps to
the die edges. A column of one M7 strap and four M5 straps of a net, 10.75
um wide, has 0.31 ohm per um along its length (0.40 and 0.46 ohm per square
on M7 and M5, the stack's layer resistances), so a column of 121.5 um fed
at both ends with a uniform current I sags by I x 4.7 ohm in its middle.
The average column carries 1.8 mA on the workload (8 mV) and 4.3 mA under
the sizing rule (20 mV), and the columns through the dense logic of the
east half carry several times the average.

The limit applies at the workload's power with the fixed macro power of
the sign-off limits, which the whole sign-off analyses with both ends of
every strap fed (``signoff/fme_sources.toml``, written from the layout by
``scripts/strap_ends.py``). Run 21 reads 1.63% of 0.70 V on VDD and on VSS
(11.4 mV), worst at the list macro ``u_list1``, against 0.17% and 0.22% fed
along the whole straps in run 20. ``make ir-drop`` feeds the same points
and reads 2.07% at 0.70 V and 2.56% at 0.63 V on the workload's power map.
This is the block's own share of the chip's budget of 3%. Under the sizing
rule the same feed gives 10.54% on VDD and 10.65% on VSS (66 mV at 88.8
mW), so the straps no longer meet the rule they were chosen by. With twice
the M5 straps, which would close 26 of the 56 M5 tracks over the read
buses, the column's resistance falls by a third, which by the estimate
above still leaves the sizing rule near 7%. The grid is kept as it is, and
the miss stands in ``signoff/pending``. Because the macros' power rests on
their typical-only Liberty, every drop figure is an estimate.

The choice leaves 86% of the M6 tracks and 88% of the M7 tracks to the read
buses and the query broadcast. Vias between M6 and M7 are drawn at a cut
pitch the kit's spacing rule accepts.

8.6 Clock plan
--------------

``core_clk`` enters at the centre of the north edge and is built as one tree
over the whole outline. ``ahb_hclk`` enters on the east edge.

From release 1.5 on, each macro is clocked through a clock gate of its own
(``u_clock_gate`` of its wrapper), enabled by exactly its access (``ce``
and not ``test_mode``, the term that also drives ``ce_in``). The macro
therefore sees the same access edges as with a free clock and no others,
and an idle macro draws no clock pin power (section 8.10). The gate's test
enable is tied low, because the macros are not scanned and stay idle in
test mode. The gate is the kit's four-strength ``ICGx4_ASAP7_75t_L``, whose
delay and slew into the macro clock pin (about 26 fF) match those of the
``BUFx4f_ASAP7_75t_L`` that clocked the macros up to release 1.4, listed
below for an input slew of 20 ps. The two-strength gate of the register
groups would arrive about 29 ps later at SS and 13 ps at FF.

================ ====================== ======================
Cell             SS delay / slew (ps)   FF delay / slew (ps)
================ ====================== ======================
``ICGx2``        83 / 154               40 / 71
``ICGx4``        56 / 80                29 / 38
``BUFx4f``       53 / 80                28 / 38
================ ====================== ======================

The gates stand beside their macros' clock pins and are hung on the
register tree, not on a separate macro tree, so the macros are clocked
ahead of the flops that drive their inputs. The macros' inputs need 50 ps
of hold at every corner with their typical-only Liberty, and the early
clock pays for it from the setup slack of those paths instead of some 1,360
hold buffers. The tree step leaves the gates out while it builds the tree,
then hangs each one on the tree net below the tree's third buffer level
that brings the worst hold slack of the macro's inputs at FF to 15 ps, and
among such nets on the one whose arrival at the macro pin lies nearest
50 ps before the mean of the macro's source flops. A net higher in the tree
is left out, because the gate's wire on a trunk slows every flop below it.
The tree step reports each macro's lead over its source flops and the hold
slack of its inputs at SS and FF before routing. In run 21 the leads are
27.1 to 67.5 ps at SS and 19.6 to 45.0 ps at FF, and no hold cell stands on
any of the 1,360 macro inputs (``make hold-census``), as in releases 1.3,
1.5 and 1.5.1. Each gate adds a clock-gating check on its
enable, whose clock arrives earlier than the macro's by the gate's delay,
and ``ce_in`` keeps its own setup and hold checks at the macro.

Clock gates also stand on the query registers and candidate registers of
the slices, the scorer's lanes and coefficient registers, the solver's
register file and sample latch, and the configuration registers, and from
release 1.5 on the two keypoint entries of the skid buffer, the result
register and the four sample slots. Each of the last three groups had a
flop enable as its only load control, which became its gate's enable.
``test_mode`` enables every register clock gate.

8.7 Scan
--------

Every flop is replaced by its scan twin after the floorplan and stitched by
location after a first global placement into eight chains: seven of
``core_clk`` flops (1,334 or 1,335 each) and one of ``ahb_hclk`` flops (609).
No chain crosses a domain or ends on a synchronizer's first stage. ASAP7's
scan flops have an inverted output only, so data inverts at every stage.
Release 1.2 inserts its two registers into the ``ahb_hclk`` chain behind
``u_regs.irq_en``, which then holds 611 flops. Release 1.4 inserts its two
spare flops into the chain of ``scan_in[2]`` between
``u_sampler.grow_count[2]`` and ``u_sampler.grow_count[4]``, which then
holds 1,336 flops with its parity kept. The number of inversions
grows by two, so the chain's parity is kept, and ``make scan-shift`` holds
every chain to its length. Release 1.5 is stitched anew: its two status
mark flops are ordinary RTL registers, and the chains hold 1,334, six times
1,335 and 611 flops. Release 1.5.1 is stitched anew with one more register,
and its chains hold seven times 1,335 and 611 flops.

8.8 ECO readiness
-----------------

Release 1.3 is a new base-layer build of release 1.2's function, made so
that the next fix after tape-out can change the metal masks only. Two things
serve that: islands of spare cells spread over every region that holds
standard cells, and a revision field of the ID that a metal change can
move.

Reach of an island. A patch takes a signal from the logic to a spare gate
and back, so it adds one gate and two wires of the distance d between the
logic and the island, measured along the routing axes. At SS, with the
stack's signal wire of 0.173 fF and 32 ohm per um, an x1 gate of the kit
(``NAND2x1_ASAP7_75t_R``) gains about 6.4 ps per fF of load, and its own
delay into a few fF is 30 to 70 ps. The patch then costs:

========= ========= ================ ============== ============ =======
d (um)    Wire (fF) Driver's extra   Spare gate     Wire RC and  Total
                    load (ps)        (ps)           slew (ps)    (ps)
========= ========= ================ ============== ============ =======
10        1.7       11               38             4            about 55
20        3.5       22               55             10           about 87
30        5.2       33               70             17           about 120
40        6.9       44               85             24           about 155
========= ========= ================ ============== ============ =======

In the whole sign-off of release 1.2 (run 12), 99.1% of the setup endpoints
at SS have at least 120 ps of slack and 98.9% at least 150 ps, against a
period of 1,111 ps. The reach is therefore set to 30 um along the axes from
the centre of an island: a patch through one spare gate within it fits the
slack of all but about 1% of the endpoints without new timing closure, and
the tightest ones take the island's x2 inverters and ``BUFx2`` for drive.
Beyond 30 um the cost passes a tenth of the period. A patch of two levels
costs about one more gate, 30 to 40 ps, since both gates sit in one island.

Islands, pitch and count. Along the axes a point lies within the reach of
an island when it lies in the diamond of that radius round it. The islands
are planned on the lattice of such diamonds with a radius of 27 um, which
leaves 3 um for the spread of an island's own cells: rows 27 um apart,
points 54 um apart in a row, every other row shifted by 27 um. After the
first global placement, each lattice point nearest to at least 50 logic
cells gets an island at the centroid of those cells, so that an island in a
channel between macros stands in the channel and not under a macro. Once
the logic is legal and the placement repairs have added their buffers, a
second pass adds an island for each logic cell still farther than 27 um
from every island, at the centroid of the unreached cells within 27 um of
the farthest one. Run 13 got 27 islands from the lattice and 17 from the
second pass, 44 in all. Of the second pass's islands, 10 stand within
15 um of an edge of the core, by the port buffers and the repair buffers
there, and 7 in gaps between lattice islands. The islands are placed before the scan stitch, so the legal
placement and everything after it take them into account.

Mix. Every island holds the same 35 spare cells, from cells that the flow
already uses in RVT:

====================================== ======= ============================================
Cell                                   Count   Use
====================================== ======= ============================================
``SDFHx1_ASAP7_75t_R``                 2       register (scan flop used as a plain flop)
``INVx1``, ``INVx2``                   2, 2    inversion, drive
``NAND2x1``, ``NOR2x1``                2, 2    any function in two levels
``AND2x2``, ``AND3x1``, ``AND4x1``     4, 2, 3 decode and enables
``OR2x2``, ``OR3x1``, ``OR4x1``        3, 2, 1 merges
``AO21x1``, ``OA21x2``                 2, 1    set and clear terms
``AO22x1``                             2       a multiplexer with one inverter, which the
                                               kit's 7.5-track libraries lack
``XOR2x1``                             1       compare and parity
``BUFx2``                              2       drive of a patched net
``HB1xp67``                            2       hold delay on a patched short path
====================================== ======= ============================================

In run 13, with one more ``INVx1`` in the mix (36 cells), the 44 islands
held 1,584 spare cells, 2.92% of the placed cells at placement and 2.86% at
the final layout (1% to 3% is the plan), and 264 tie cells. The change of release
1.2, rebuilt from spares alone, takes 2 flops and 40 gates of the mix, since
its 32 gates include cells that the mix lacks (``AND5x1`` as AND4 and AND2,
``AO31x2`` as AND3 and OR2, ``OA31x2`` as OR3 and AND2, ``OR5x1`` as OR4 and
OR2, ``NOR3x1`` as OR3 and INV): AND2 8, AND3 3, AND4 6, AO22 2, INV 6, NOR2
4, OR2 5, OR3 3, OR4 2, XOR2 1. Two islands hold that. The patch joins the
configuration registers and the fabric's status copy, so the islands within
the reach of the centroid of ``u_regs`` or of ``u_cdc.status_copy`` must
hold it together. In run 13 four islands lie within that reach (``i03``,
``i10``, ``i16`` and ``i37``), and they hold it twice over.

Ties. Each spare input is tied low by a ``TIELOx1_ASAP7_75t_R`` of its own
island, one tie cell for up to 16 inputs, placed among the spares that it
ties, so that each tie net is a few um long inside the island. A spare
flop's clock, scan enable, scan input and data input are all tied. Outputs
are open. Spare and tie cells carry the prefix ``SPARE_`` in their names
(``SPARE_<island>_<cell>_<n>``, ``SPARE_<island>_tie_<n>``), and no other
cell does. Spares are dont-touch and placed FIRM from the moment they are
made, so no repair sizes, moves or removes them. Spare flops are released
for the tree builder's run alone, which does not accept a dont-touch flop,
and are dont-touch again right after it.

Layers of a metal-only change. Every connection of a spare, to its tie or
to the logic, is routed wiring between the cells' M1 pins, and no spare
shares a net with the logic. A later ECO therefore cuts a spare's inputs off
their tie net, joins them and the output to the logic, and moves no cell,
which is a change of the routing layers (M1 to M7 and V1 to V6) alone, with
every device, contact and local interconnect layer of the base unchanged.
The tie nets run on M1 to M4 inside their islands (run 13), where a cut is
local, and the spare check fails on a tie net above M4. The new wires of a
patch are not bound to low layers: the router took release 1.2's patch of
34 nets, none longer than 23 um, up to M5, M6 and M7, and rerouted 11
untouched neighbours. An ECO that must leave some masks as they are holds
the other wiring fixed and routes the patch on the layers it allows. A used
spare flop joins the nearest leaf net of its clock, which runs on M4 to M7.

Revision cells. The ID's low byte (the revision) comes from
``fme_revision``: for each bit a ``TIEHIx1_ASAP7_75t_R`` and a
``TIELOx1_ASAP7_75t_R`` abutted in one row, the bit's net on the cell that
gives 0x02 and the other cell's output open. The 16 cells and the 8 nets
are dont-touch in synthesis and layout, so the constant is not folded into
the read logic and each net runs from its tie cell into the ID's read
multiplexer. The cells stand beside ``u_regs``. Moving a bit's net from one
cell to its neighbour moves the end of one routed wire by 0.16 um and
changes no cell, so it is a change of the routing layers alone: bit 0 moved
gives the ID 0x464D4503.

Release 1.5 keeps the plan on its new base, with the revision cells at 0x03
(bit 0 moved gives 0x464D4502). Run 19 got 27 islands from the lattice, 17
from the second pass and one more at global route, 45 in all: the route
step puts a buffer at an input pin whose loads lie far from it, and the
first layout of the new base left such buffers up to 36.7 um from an
island, so the route step adds islands for them as placement does. The 45
islands hold 1,620 spare cells, 2.99% of the 54,106 placed cells (of 54,242
in run 20), because
the clock gates of release 1.5 removed about 1,000 enable multiplexers. On
that layout two AND4 spares of island ``i16`` stood 6 um from the rest of
their tie net's loads, and the router took the net up to M5. After each
hold round's route, a tie net with wire above M4 is split by the groups of
its loads, each group beyond the first gets a tie cell of its own beside
it, and the nets are routed again on M2 to M4 (``flow/tie_nets.tcl``). Run
19 has 272 tie cells and run 20 has 270, with every tie net on M1 to M4.

The first layout with the estimator of release 1.5.2 had 53,709 placed
cells, and its 1,620 spares came to 3.02%, above the plan. Since a few
hundred hold cells either way decide the share at 36 cells an island, the
mix has one ``INVx1`` fewer from run 21 on. Run 21 has 44 islands (27 from
the lattice, 17 from the second pass), 1,540 spare cells, 2.84% of its
54,230 placed cells, and 264 tie cells. Islands ``i03``, ``i10``, ``i16``
and ``i31`` lie within reach of ``u_regs`` and ``u_cdc.status_copy`` and
hold release 1.2's change, its six inverters twice over.

8.9 Release 1.4 ECO
-------------------

This section describes the ECO of release 1.4, which release 1.5 folds
into its RTL. Release 1.4 makes the change of section 7.4 and the ID 0x464D4503 in the
metal layers of release 1.3 alone. No cell is added, removed, moved,
resized or renamed, fill included, and the wires and vias of M5, M6, M7,
V4, V5 and V6 stay as they are, so at most the masks of M1 to M4 and V1 to
V3 change. The RTL of release 1.3 stays as it is. The change is a patch
(``eco/rtl.patch``) that the build applies to a copy, and the ECO is a
scripted stage on release 1.3's final routed database.

The patch adds two registers, the mark of the waiting snapshot
(``u_cdc.snapshot_mark``) and its holding copy (``u_cdc.status_mark``),
both clocked by ``core_clk``. In the netlist of release 1.3 each
``snapshot`` and ``status_copy`` bit has an inverted output, the dropped
bits of the holding copy already meet in an AND5 whose output is high when
all of them are 0, and ``stat_copy_load`` and ``frame_release`` are present
in both polarities. The change therefore takes two spare flops and the 11
gates below, all from island ``i16`` (centre 277, 32 um), which lies 5 to
15 um from the ``snapshot`` and ``status_copy`` registers. The two nets of
``snapshot_new`` and ``stat_copy_load`` run near (294, 11 um), about 31 um
from the island, so their stubs are the longest of the patch. The copy's
mark feeds the fabric's LIST_DROP term 15 um away, on a path with more than
600 ps of slack.

========== ============ ======================================================
Cell       Output       Function
========== ============ ======================================================
AND4x1     ``a``        bits 0 to 3 of the snapshot's dropped count all 0
AND4x1     ``b``        bits 4 to 7 all 0
AND2x2     ``c``        bits 8 and 9 all 0
AND3x1     ``z``        the snapshot's dropped count is 0
NOR2x1     ``t``        ``frame_release`` and a count that is not 0
INVx1      ``m``        the mark, from the flop's inverted output
OA21x2     ``v``        (``m`` or ``t``) and ``snapshot_new``
AND2x2     mark D       ``v`` and not ``stat_copy_load``
INVx1      ``k``        the copy's mark, from the flop's inverted output
AO22x1     copy D       ``stat_copy_load`` ? ``m`` : ``k``
AND2x2     ``z'``       the copy's dropped count is 0 and its mark is clear,
                        in place of the AND5's output at the OAI21 that sets
                        LIST_DROP
========== ============ ======================================================

Each spare input is cut from its tie net and joined to the logic. Revision
bit 0 moves from ``u_rev_lo_0`` to ``u_rev_hi_0``. Each used spare flop
joins the nearest leaf net of ``core_clk`` as a new branch, and the nearest
``scan_en`` net. Both flops join the scan chain that passes nearest,
between two neighbouring flops of it, so that chain grows by two flops and
keeps its parity (section 8.7).

Only the changed nets get new wiring. A net that loses a pin (a tie net,
the AND5's output, the chain link that is cut) is routed again whole on M1
to M4, and has no wiring above M4 in release 1.3. Revision bit 0 runs on M5
between its cell and the read logic, so its wiring stays: only the V1 via
and the M2 piece that reach the tie-low cell's pin are cut, and a stub joins
the tie-high cell beside it to the M3 wire that remains.
A net that gains a pin keeps its wiring whole and gains a stub from the new
pin to an M1 to M3 point of its old wiring, because several of them (the
clock leaves and ``frame_release``) run on M5 and would lose those wires if
routed again. The routing is done in a separate session from the DEF, in
which every other net and the old wiring of the stubbed nets are held as
fixed special wiring, with M1 to M4 as the only routing layers. The new
wiring is then spliced into the DEF of release 1.3. Setup at SS, hold at FF
and scan shift are timed at the flow's margins, and a hold miss takes an
island's ``HB1xp67`` or ``BUFx2``.

On the ECO layout (run 14) the patch changed 39 nets: 13 new, 9 routed
again whole and 17 with a stub, the longest stubs about 31 um. The changed
nets gained 125 um of M3 and 218 um of M4 and lost 13 um of M2, and the
masks of M2, V1, V2, M3, V3 and M4 differ from release 1.3's while M1 and
every layer above M4 are unchanged. Both new flops arrive at 319.5 ps at
SS on a leaf whose other 35 sinks arrive at 317.8 to 319.7 ps. No hold
cell was needed: the worst setup slack into the new flops is 362 ps, the
block's functional setup and hold are those of release 1.3, and the setup
slack of scan shift fell from +734 to +645 ps on the path through the new
term of LIST_DROP.

8.10 Power
----------

Sign-off's power is that of the ``workload`` run (eight frames of a moving
scene, 101.7 us at 900 MHz) at TT on the final netlist with its
parasitics, plus a fixed 3.25 mW for each macro that the sign-off limits
add (26.0 mW in all). The macros' Liberty gives 1.345 pJ for each clock
edge at the clock pin and little else, so a macro clocked on every cycle
draws 2.42 mW at 900 MHz whether ``ce_in`` is high or not. From release 1.5
on each macro is clocked on its accesses alone, so its clock pin power
follows the number of its accesses. Each macro takes the accesses listed
below and no others. A list under four records takes no hypothesis.

=================== ============================== ============================== ==============================
Macros              Per keypoint                   Per hypothesis                 Per frame end
=================== ============================== ============================== ==============================
``u_bank0`` to      a read of each filled slot of  none                           none
``u_bank3``         the group cell in the bank
                    (0 to 4), and a write in the
                    own cell's bank when the
                    descriptor is stored
``u_pos0``,         current frame's macro: a write none                           none
``u_pos1``          when the descriptor is stored,
                    and a read before it for an
                    odd slot; previous frame's
                    macro: a read when the
                    keypoint matches
``u_list0``,        a write of the record, into    four reads of the drawn        after a stop at hypothesis i
``u_list1``         entry e mod 2 of its bin, when records; for a hypothesis      below MAX_ITER: the reads of
                    the keypoint matches and the   that is scored, a read of      up to min(4, MAX_ITER - i)
                    record is not dropped          every record, ceil(c / 2) in   further draws and of an
                                                   ``u_list0`` and floor(c / 2)   abandoned pass, at most
                                                   in ``u_list1`` for a bin of c  4 * min(4, MAX_ITER - i) + 26
                                                   records                        in each macro
=================== ============================== ============================== ==============================

The accesses at a frame end come from the overlap of section 5.1. The
estimator draws and solves ahead of the hypothesis that it scores, and it
starts the pass of hypothesis i + 1 while the stop rule of hypothesis i is
evaluated, so that the scorer never waits for the stop test. When the rule
stops at i, the hypotheses drawn ahead are discarded. At most four are
drawn ahead (one each in the reject slot, the solver and the sampler's
output, and one drawn while the stop test runs), and the abandoned pass
reads at most one record per cycle for the 26 cycles that the stop test
takes at most (four radix-4 products of up to ten bits in six cycles each,
and the comparison). After a stop at MAX_ITER nothing is drawn ahead.

The duty of each macro on the workload is listed below, from the run of
the access check (section 10) on release 1.5.1's RTL, in clock edges per
core cycle over the run's 101.7 us.

============================= ================ ================ =========================================
Macros                        Release 1.5      Release 1.5.1    Accesses on the workload, release 1.5.1
============================= ================ ================ =========================================
``u_bank0`` to ``u_bank3``    0.064-0.068      0.064-0.068      5,884 to 6,185 each
``u_pos0``, ``u_pos1``        0.034-0.037      0.026-0.029      2,394 and 2,670
``u_list0``, ``u_list1``      0.40             0.40             36,765 and 36,406, of which 61 and 53
                                                                at frame ends
============================= ================ ================ =========================================

Release 1.5 read the previous frame's position macro for every keypoint
whose best distance was within MAX_DIST, matched or not, and read the
current frame's word before every position write, so the position macros
took 6,435 accesses on the workload where 5,064 are needed. Release 1.5.1
reads them only as listed above, which saves about 0.02 mW of macro clock
pin power on the workload.

Power is then made up as listed below (runs 14, 19, 20 and 21, sign-off's
figures at TT on the workload). The clock network is the tree and the clock
gates.

=============================== ============= ============= ============= =============
Part (mW)                       Release 1.4   Release 1.5   Release 1.5.1 Release 1.5.2
=============================== ============= ============= ============= =============
Fixed macro power (limits)      26.0          26.0          26.0          26.0
Macros by their Liberty         20.5          3.8           3.8           3.8
Standard cells                  13.1          11.1          11.4          11.5
of which the clock network      3.1           2.3           2.6           2.5
Total                           59.6          40.9          41.2          41.3
=============================== ============= ============= ============= =============

Release 1.5.1's macros save 0.04 mW by their Liberty on the placed layout
(``make placed-power``, 3.765 against 3.80 mW). After routing its clock
network draws 0.3 mW more than release 1.5's, with a ``core_clk``
insertion delay at SS of 306 against 264 ps, so the total is 0.3 mW higher
and 6.8 mW under the goal. Release 1.5.2 changes no access, and its total
lies within 0.1 mW of release 1.5.1's.

The register groups of section 8.6 saved 1.1 mW in their flops and 0.8 mW
in the clock network. The flops that still run on the free clock draw about
1 uW each; the largest group, the cell counts of the ingest (768 flops,
0.80 mW), takes a load in about one cycle of five on the workload, but its
flops keep their own enables, so a gate there would save power alone and
stays out (design review, section 7).

9 Revision history
==================

The releases of the block are listed below with the layout that each one
hands off.

======= ============================ ========== ==================================================================
Release Layout                       ID         Change
======= ============================ ========== ==================================================================
1.0     run 7                        0x464D4501 first release
1.1     run 11                       0x464D4501 same RTL and netlist as 1.0, the stack's own extraction rules in the
                                                flow, sign-off and hand-off views, every bus in index order along its
                                                edge, hold cells of the keypoint inputs chosen on routed wires
1.2     ECO on the layout of run 11  0x464D4502 LIST_DROP, DROP_IRQ_EN and their term in ``irq``, new ID
1.3     run 13                       0x464D4502 release 1.2's function on a new base: ECO islands of spare cells,
                                                the ID's revision byte from metal-programmable revision cells
1.4     metal-only ECO on run 13     0x464D4503 LIST_DROP for replaced snapshots, from 13 spare cells of island ``i16``
                                                and revision bit 0 moved, in M1 to M4 and V1 to V3 alone
1.5     run 19                       0x464D4503 release 1.4's function on a new base: each SRAM macro clocked only on
                                                its accesses, three register groups clocked on their loads
1.5.1   run 20                       0x464D4503 release 1.5's function, the position macros read only where a stage
                                                uses the data
1.5.2   run 21                       0x464D4503 release 1.5.1's ports and registers; the estimator stops at MAX_ITER
                                                after a rejected hypothesis parked behind a scored one, and discards
                                                a solve that ends as it finishes (sections 5.1 and 5.6); 35 spares
                                                an island; the drop fed at the M7 strap ends
======= ============================ ========== ==================================================================

Release 1.2 adds STATUS[2] LIST_DROP and CTRL[2] DROP_IRQ_EN, adds
``LIST_DROP and DROP_IRQ_EN`` to ``irq`` and changes the ID from 0x464D4501
to 0x464D4502 (sections 7.2 and 7.4). While DROP_IRQ_EN is 0, ``irq``
behaves as in release 1.1, and only the ID and STATUS[2] read differently.
No port, no logic of the core domain and no configuration register
changed, and no crossing was added. The status holding copy gains three
receiving registers in the fabric domain (LIST_DROP, and bit 2 of the read
data and ``irq``, which read its next state), all qualified by the same
load enable as the STAT registers. The ``ahb_hclk`` scan chain grows from
609 to 611 flops (section 8.7), so the chip's test patterns of that chain
must be generated again. Software written for release 1.1 that writes 1 to
bits of CTRL that it does not know would now enable the interrupt of
LIST_DROP, which it never clears, so such software must write 0 to CTRL[2].

The change was made as an ECO on the routed layout of release 1.1. The RTL
of release 1.1 was kept as it was, and the change was a patch
(``eco/rtl.patch``, kept at commit ``822994fab81d``) that the build applied to a
copy. The ECO added 34
cells (two scan flops and 32 gates) beside the configuration registers and
moved none, so release 1.2 has 52,895 placed cells (run 12).

Release 1.3 is a new base-layer build with release 1.2's function, so that
the next fix after tape-out can be made by a change of the metal masks
alone (section 8.8). Software sees exactly release 1.2: the same registers,
the same ID 0x464D4502, and the same outline, ports, pins and pin order.
The RTL changes in exactly two ways against the frozen RTL of release 1.1:

- Release 1.2's patch (LIST_DROP, DROP_IRQ_EN, their term in ``irq`` and
  the ID 0x464D4502, sections 7.2 and 7.4) is folded into ``rtl/``,
  because the new base must carry release 1.2's function and its ECO
  starts from release 1.1's layout, which this base replaces.
- A wrapper, ``fme_revision``, gives the ID's low byte from one revision
  cell per bit, because on release 1.2 the ID is a constant that
  synthesis folds into the read logic and only new base layers could
  change it; with the revision cells a metal change alone can.

The RTL is frozen again with release 1.3. The layout is new from the
synthesized netlist on, so its Liberty views, netlist, parasitics, clock
latencies and the contents of every scan chain are new, while its abstract
(LEF) keeps release 1.2's pins and shapes.

Release 1.4 makes LIST_DROP report the dropped records of a frame whose
status snapshot was replaced before it was sent (section 7.4) and changes
the ID to 0x464D4503. Software that reads STATUS sees LIST_DROP set in
cases where release 1.3 left it clear, and nothing else reads differently.
No port, register field, configuration or crossing scheme changed. The
change was made as an ECO on the final routed layout of release 1.3, in
the metal layers alone (section 8.9): 2 spare flops and 11 spare gates of
island ``i16`` were joined to the logic and revision bit 0 moved to its
tie-high cell. No cell was added, removed, moved or resized, the wires of
M5 to M7 and V4 to V6 are unchanged, and the masks of M2, V1, V2, M3, V3
and M4 differ from release 1.3's. The chain of ``scan_in[2]`` takes the two
new flops and grows from 1,334 to 1,336 flops, so the chip's patterns of
that chain must be generated again. The RTL of release 1.3 stays as it
is, and the change is a patch (``eco/rtl.patch``) that the build applies
to a copy.

Release 1.5 is a new base-layer build with release 1.4's function and
register map, made to bring the workload's power at TT from 59.6 to at
most 48.0 mW (section 8.10; run 19 gives 40.9 mW). Software sees exactly
release 1.4, and the ID stays 0x464D4503, because the register map and the
behaviour at every port are release 1.4's. The outline, pins, pin order,
power grid, macro placement and abstract are release 1.4's. The RTL changes
against release 1.3's in three ways:

- Release 1.4's patch is folded into ``rtl/``: the status mark registers
  are ordinary scan flops, and the revision cells give 0x03.
- Each SRAM wrapper clocks its macro through a clock gate enabled by its
  access (section 8.6).
- The keypoint entries of the skid buffer, the result register and the
  sample slots are clocked through a clock gate enabled by their load
  condition, in place of a flop enable.

The layout is new from the synthesized netlist on, so the Liberty views,
netlist, parasitics, clock latencies and the contents of every scan chain
are new, while the abstract is unchanged. The ECO stage of release 1.4 is
not part of this base. Release 1.4 is rebuilt by ``make eco-layout`` at
commit ``6e9c2b83b5ce``.

Release 1.5.1 removes position macro accesses that no stage used (section
8.10). Release 1.5 read the previous frame's position for every keypoint
whose best distance was within MAX_DIST, although only a keypoint that
passes the ratio test writes a record, and read the current frame's word
before a position write into an even slot, whose other half holds nothing
of the current frame. The ratio test now runs on the merged result one
cycle earlier, and enables the read, and an even slot's word is written
without a read (section 4.6). Every port, register and result is release
1.5's, with the same cycle timing, and the ID stays 0x464D4503. The layout
is new from the synthesized netlist on, with release 1.5's outline, pins,
abstract, power grid and macro placement.

10 Verification
===============

The block is verified at its ports by one self-checking testbench
(``tb/fme_tb.sv``). Every result on the homography port and every status
snapshot read over AHB-Lite is compared bit for bit with the reference model
(``model/fme_model_pkg.sv``), which takes the frames in order with the
configuration that each ran on. Both handshakes, the register file, the
interrupt and the reset behaviour of sections 2.2, 2.3, 7.3 and 7.4 are
checked on every edge of their clocks. The record latency (section 4.8) and
the keypoint interval (section 4.9) are measured in every run.

Sign-off runs the testbench in twelve runs, because it takes twelve at most.
A run starts with one test and may chain further tests behind it
(``+then=name+name``). The runs and their tests are listed below.

====================================================== ==========================================================
Run                                                    Tests
====================================================== ==========================================================
``workload``                                           eight frames of a moving scene on the power-up defaults
``backpressure``                                       random gaps on both streams, a result held across a whole
                                                       estimation, one transfer per short frame
``core_reset``, then ``core_reset_hold``               a core reset at each slot of the sequence, during
                                                       estimation and with a result waiting; core resets of 9 to
                                                       64 cycles with beats waiting
``fabric_reset``                                       fabric resets in mid-traffic and idle, defaults after a
                                                       core reset, APPLY afterwards
``overflow``                                           a full list and dropped records, four slots per cell,
                                                       position writes on the read edge
``short_frames``, then ``reject_at_max_iter``,         one-keypoint frames, an unmatched tlast keypoint, the ratio
``finish_edge_solve``                                  test's tie, exactly four matches, coordinate limits; a
                                                       rejected hypothesis at MAX_ITER behind a scored one, and
                                                       a confidence stop whose next solve ends as the estimation
                                                       finishes, each swept over record counts
``degenerate``, then ``scorer_edges``,                 rejected draws, h33 = 0, h11 = -8, a sticky-bit tie;
``solver_edges``, ``cell_edges``, ``coef_edges``       scorer formats at their limits, a record behind the
                                                       horizon or exactly at the tolerance, bin 6 alone; FMA ties
                                                       and cancellations, sub-pixel points, a prediction with
                                                       h22 in [4, 8); keypoints on cell and search-group edges;
                                                       negative scorer coefficients on both sides of the
                                                       conversion's rounding edge
``registers``, then ``list_drop``                      every register, transfers that must not start, APPLY while
                                                       busy, FRAME_DONE and ``irq``; LIST_DROP and DROP_IRQ_EN
``stop_rule``, then ``long_stop``                      the stop rule's bound and its count K; a stop at
                                                       hypothesis 262
``recovery``                                           a failed frame returns the prediction to the identity
``cdc_sweep``                                          each reset across each transfer at six delays
``random_configs``                                     eight random configurations over three image sizes
====================================================== ==========================================================

The same runs pass on the synthesized and the final netlists, reach 90% of
the RTL's lines and branches, and catch at least 26 of 30 mutants drawn over
the RTL and 14 of 20 drawn in its control logic. From release 1.5 on the
testbench is release 1.4's, which chains ``list_drop_replaced`` (a status
snapshot replaced while a fabric reset holds a transfer open) behind
``cdc_sweep``.

The estimator's hypothesis flow has two edges that only a record count
finds. A rejected solve can end one edge before the scoring pass of the
hypothesis ahead of it, so that the same edge both evaluates that
hypothesis and would park the rejected one, and a solve can end on the edge
at which the estimation finishes. ``reject_at_max_iter`` sweeps 100 to 120
records (205 to 230 with two lanes) and sets MAX_ITER from the model so
that it lands on a hypothesis that the corner test rejects right after a
scored one, and fails when no result arrives within the bound of section
5.7. ``finish_edge_solve`` sweeps a confidence stop over 80 to 94 records
(166 to 182 with two lanes) and follows each with two frames of four
keypoints whose single hypothesis the model gives, so a hypothesis left
over from the stopped estimation shows in their result. The testbench
takes the lane count from ``FME_SCORE_LANES`` (one when it is not set),
and ``make estimator-sim`` runs both tests with one lane and with two.
Sign-off's mutant runs flatten the design into one module, where the lane
count cannot be set, so the two-lane runs are an own check and not an
extra bench of sign-off. Each hits its edge
at a single record count of its sweep for each lane count (109, 217 and
218 records, and 88, 175 and 176), so a change of the solver's or the
scorer's cycle timing can move the edge outside the sweep without a
failure.

The scorer converts a negative coefficient to the next fixed-point value
below it (section 5.5), so the bits below the unit of its format decide
whether it takes the truncated magnitude or one unit more. ``coef_edges``
builds two frames of five records with MAX_ITER 1, each from four records of
a vertical flip about the row at 768 pixels whose partners are moved by up
to a quarter pixel. The search picks the first set of moves whose
hypothesis, by the reference model, has a negative A term that is an odd
multiple of the unit in the first frame (it converts exactly) and an odd
multiple of half the unit in the second (it converts one unit further from
zero). A fifth record in bin 1 is then placed where its inlier test under
the converted hypothesis gives the other answer with that term one unit
lower in the first frame and one unit higher in the second, so a
conversion that is one unit off on either side changes ``hom_inliers``.
The frames check the term's FP32 word at the port and the inlier count.
The search does not depend on the run's seed, and finds h22 in both
frames (0xBF80D968, -1,055,533 units, and 0xBF7C3DF8, -1,033,184 units).
The sticky bit of the conversion set one place early or one place late is
a planted fault of sign-off, and each fails one of the two frames.

Sign-off's own draw and the draws with seeds 2 to 6 met both bars on
release 1.3's RTL and on release 1.4's patched copy (26 to 30 of 30 and 19
to 20 of 20), and run record 15 (``runs/14_bench_mutants.rst``) gives the
cause of each survivor. Run record 16 (``runs/15_release_1_5.rst``) gives
the draws on release 1.5's RTL.

Each macro is clocked only on its own accesses, which no port shows. A
checker bound into every macro model (``tb/fme_tb_gating.sv``) fails on a
macro clock edge while the macro's ``ce_in`` is low, from the end of the
first core reset on, and on any macro clock edge from the second
``core_clk`` edge of a core reset on. A second bench
(``tb/fme_tb_test_mode.sv``) sends 256 copies of one keypoint with
``test_mode`` high, in which no macro may see a clock edge. The beats are
all the same because test mode opens the register clock gates, so the skid
buffer's entries load the bus on every edge.
Sign-off's mutants and coverage checks take the checker with the
``workload`` and ``core_reset`` runs and with that bench, and
``tools/gating_sim.sh`` runs it with all twelve runs and that bench in the
simulator. A bind is not allowed in the testbench itself, so the netlist
runs do not carry the checker. Each macro gate's enable held high fails
the checker, and each register group gate's enable held high fails the
testbench at its ports, as planted faults of sign-off.

A third bench counts each macro's clock edges over a run and compares them
with the accesses that the reference model schedules for the frames it was
given (section 8.10), exactly for the banks and the position macros, and
within the frame-end allowance for the list macros
(``tb/fme_tb_access.sv``). The same bench counts the gated clock edges of
each skid buffer entry, the result register and each sample slot, and
compares them with the number of cycles in which the group's load
condition held (``tb/fme_tb_loads.sv``). The model holds no frame that a
core reset cuts, so the bench takes the ten runs other than
``core_reset`` and ``registers``. Sign-off's mutants and coverage checks
take this bench, and ``tools/access_sim.sh`` runs it in the simulator. A
position macro read on every cycle, the position reads of release 1.5 and
a sample slot clocked on every fetch fail it, as planted faults of
sign-off.

After every core reset the testbench fails when ``kp_tready`` rises before
the earliest edge that section 1 of the fme interface specification gives.
After the resets of ``core_reset_hold``, which meet no configuration
transfer, it also fails when ``kp_tready`` rises before the core's free
level can have reached the fabric and the fabric's request the core (section
7.3), and it reports when ``kp_tready`` rose.
