Murau-VQM specification
=======================

Murau-VQM is the video-quality metric engine of a cloud transcoder. Each engine scores two 4K60 streams frame by
frame for closed-loop rate control. It compares the reconstructed luma of a frame with its source and reduces six
features of the pair (information fidelity at four scales, detail loss and motion) to one score with a
radial-basis support-vector regressor. It runs at 1.2 GHz in ASAP7, and one statistics lane serves all four
scales, so it takes on average 256 pixel pairs in every 340 cycles (0.753 pairs a cycle) inside a stripe.

The ports, registers and the rules that you see at them are in the interface guide. This document gives the
function to the bit, the units and their pipelines, the memories, clocks, resets and modes, the levels of the
physical design, and the derivation of the main sizes and margins. The reference model in ``model/`` computes
exactly what is written here, and the testbench checks the RTL against it.

Data flow
---------

Pixel pairs enter at the west edge and results leave at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - unit
     - function
     - rate
   * - ``vqm_pix_in``
     - AXI4-Stream slave, stripe geometry, row and column positions, flow control, scale-0 beats for the lane
     - 0.753 pair/cycle
   * - ``vqm_lane`` (one, ``u_lane``)
     - 5-tap binomial window on x, y, x², y² and xy in both directions, means, variances and covariance, the gain
       ``g`` by a pipelined divider, three log2 conversions, per-pixel fidelity terms, four scale contexts
     - 1 beat/cycle
   * - ``vqm_pyramid``
     - decimates the lane's window means of scales 0 to 2 by 2:1 in both directions into scales 1 to 3, and
       schedules the lane's input: coarse pixels and flush beats ahead of scale-0 beats
     - scales 1, 2, 3 at 1/4, 1/16, 1/64 of scale 0
   * - ``vqm_dlm``
     - four levels of 2x2 Haar split, restoration, 3x3 cross-band contrast masking, per-position detail-loss terms
     - at most 1/2 position/cycle at level 1
   * - ``vqm_temporal``
     - blurred-luma output and previous-luma input, absolute differences for the motion feature
     - 224/256 samples/cycle
   * - ``vqm_totals``
     - frame totals of the six features' numerators and denominators, double buffered by frame
     -
   * - ``vqm_fusion``
     - feature formation, support-vector loop, score output, model memory and the fusion registers
     - 1 feature/cycle
   * - ``vqm_ahb``, ``vqm_regbus``
     - AHB-Lite slave in the ``hclk`` domain, one handshake crossing, register bus in the core domain
     -

The lane takes one beat a cycle, of any scale. The window means of a scale, taken at even rows and even columns,
are the pixels of the next scale, so the pyramid needs no line memory. The lane keeps the horizontal taps, row
state and line-buffer words of each scale apart, so beats of different scales may follow each other in any order,
as long as the beats of each scale come in row and column order. The lane's source mean at scale 0 is also the
blurred luma that the temporal unit sends out and compares with the previous frame. The temporal unit takes the
window means with ``mu_scale = 0``, and the totals unit takes each fidelity term by its ``vif_scale``.

Rates
^^^^^

For each scale-0 row of a stripe ``W`` columns wide, the lane takes on average ``W`` scale-0 beats, ``W/4``
scale-1, ``W/16`` scale-2 and ``W/64`` scale-3 beats, 340 for ``W = 256``. The input therefore takes 256/340 =
0.753 pairs a cycle inside a stripe, against a limit of 750 pairs per 1,000 cycles. The
testbench's workload run measures 760, because its stripes are short and the last coarse beats of each stripe fall
into the turnaround.

The coarse beats come in bursts that follow the rows. Scale ``s + 1`` takes the windows of scale ``s`` at even rows
and columns, and the windows of row ``i`` of scale ``s`` leave the lane while row ``i + 2`` of that scale goes in.
Counting scale-0 rows ``r`` of a stripe from 0, row ``r`` therefore brings:

- ``W/2`` scale-1 beats when ``r`` is even and at least 2,
- ``W/4`` scale-2 beats when ``r`` is 2 mod 4 and at least 6,
- ``W/8`` scale-3 beats when ``r`` is 6 mod 8 and at least 14.

A beat that a row brings can come late, in a later row or in the turnaround, but never earlier.

With the source always valid and the sinks always ready, the lane takes every beat of a stripe, one a cycle, from the
stripe's first pair to the next stripe's first pair, and idles for 40 cycles. It idles 9 cycles after the last flush
beat of each of scales 0 to 2 (`Stripe turnaround`_), until that scale's last window mean has left the lane and the
next scale's flush starts, and 13 cycles after the last flush beat of scale 3, until the next stripe's first pair
reaches the lane. For a frame of 2,160 rows the cycles of a stripe are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - cycles of a stripe
     - ``W = 256``
     - ``W = 64``
   * - pairs and coarse pixels, ``H (W + W/4 + W/16 + W/64)``
     - 734,400
     - 183,600
   * - flush beats, ``2 + 2 W_s`` at each scale
     - 968
     - 248
   * - idle lane cycles
     - 40
     - 40
   * - total
     - 735,408
     - 183,888

A 3840 x 2160 frame (17 stripes of 256 columns and one of 64) therefore takes 17 x 735,408 + 183,888 = 12,685,824
cycles from its first pair to the next frame's first pair, within the frame budget of 13,333,333 cycles. A frame
that follows another takes 17 cycles more, because its pair with sof waits for the previous frame's last total to
settle and move. With the turnaround of 1,236 cycles that the workload run measures, a full-height 256-column stripe
takes its 552,960 pairs in 735,408 - 1,236 + 1 = 734,173 cycles from its first pair to its last, 753 pairs per
1,000 cycles.

Lane schedule
^^^^^^^^^^^^^

The pyramid owns the lane's input register, so every lane input comes straight from a register. In each cycle
the slot goes, in this order, to:

1. a coarse pixel (scales 1 to 3), which arrived from the lane's window means in the cycle before,
2. a flush beat of a coarse scale, during a stripe's turnaround,
3. the beat of the pixel input (a pair, or a scale-0 flush beat).

The lane sends at most one window mean a cycle, and each gives at most one coarse pixel, so a coarse pixel never
waits. It takes the slot of the cycle after it arrives, and its queue is one register deep. The pyramid decides one
cycle ahead whether it needs the next slot, from the lane's window-mean outputs and its flush state, and registers
that decision as ``coarse_slot``. In a cycle with ``coarse_slot`` high, the pixel input takes no pair and no flush
beat. Its pair waits in the four-entry skid buffer behind the pins, and the detail-loss unit, which the pixel input
feeds, sees the same stall. The lane therefore never idles while a coarse beat is pending, and inside a stripe it
idles only when the pixel input has no pair that it may take. With the source always valid this happens only in
the first two cycles of a stripe, while its first pair moves from the pins to the skid buffer.

The RTL asserts these rules, and a failed assertion fails a testbench run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - rule
   * - ``u_pyramid.coarse_pixel_taken``
     - a coarse pixel always has the slot of the cycle after its arrival, so its one-entry queue never overflows
   * - ``u_pyramid.flush_beat_taken``
     - while coarse flush beats remain, every slot goes to the pyramid, so the lane never idles in a turnaround
       while a beat is pending
   * - ``u_pyramid.claim_has_beat``
     - a claimed slot always carries a coarse pixel or a flush beat
   * - ``u_pyramid.slot_not_shared``
     - the pixel input never offers a beat in a claimed slot
   * - ``u_pix_in.skid_room``
     - a pair in the pin register always finds room in the skid buffer

Stripes and scales
------------------

A stripe is ``W`` columns wide and ``H`` rows high (the frame's height), with the interior columns
``16 <= c < W - 16``. Scale ``s`` (0 to 3) of a stripe has ``W_s = W >> s`` columns and ``H_s = H >> s`` rows.
Its interior columns are ``16 >> s <= c < (W - 16) >> s``. Detail-loss level ``k`` (1 to 4) has ``W >> k``
positions a row and ``H >> k`` rows, and its interior positions are ``16 >> k <= j < (W - 16) >> k``. Only interior
columns and positions count in the features. Every row counts.

Every filter extends a stripe by mirroring about its edge sample, in each scale and level separately:

.. code-block:: text

   mirror(j, N) = -j           for j < 0
                = 2N - 2 - j   for j >= N
                = j            otherwise

Horizontally ``N`` is the width of the scale or level in the stripe, vertically its height. Each stripe is
computed on its own, exactly as the hardware does it.

Difference from a whole-frame computation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A statistic at scales 0 to 3 reaches 2, 6, 14 and 30 scale-0 columns from its centre, and a detail-loss mask at
levels 1 to 4 reaches 4, 8, 16 and 32. The 16-column apron covers scales 0 to 2 and levels 1 to 3. At scale 3 the
interior positions 2, 3 and 29 of a 256-column stripe (2, 3 and 5 of a 64-column stripe) read mirrored samples
where a whole-frame computation would read the neighbouring stripe, and so do the interior level-4 positions next
to each stripe edge. The features therefore differ slightly from a whole-frame computation along every seam. The
reference model computes stripe by stripe and matches the hardware exactly.

Statistics lane
---------------

Each sample is a 10-bit unsigned integer: the source ``x`` and reconstructed ``y`` at scale 0, and the rounded
window means at scales 1 to 3. All arithmetic is on integers and every step below is exact unless it says
otherwise.

Horizontal filter
^^^^^^^^^^^^^^^^^

For each of the five quantities ``q`` in ``x``, ``y``, ``x*x``, ``y*y`` and ``x*y`` of a sample, and weights
``w = [1, 4, 6, 4, 1]``:

.. code-block:: text

   Hq(r, c) = sum over k = -2..2 of w[k+2] * q(r, mirror(c + k, W_s))

``Hx`` and ``Hy`` fit in 14 bits, ``Hxx``, ``Hyy`` and ``Hxy`` in 24 bits. The five values of one pixel form a
100-bit line-buffer word.

Vertical filter
^^^^^^^^^^^^^^^

.. code-block:: text

   Sq(r, c) = sum over k = -2..2 of w[k+2] * Hq(mirror(r + k, H_s), c)

``Sx`` and ``Sy`` fit in 18 bits, ``Sxx``, ``Syy`` and ``Sxy`` in 28 bits. The window means are
``Sx / 256`` and ``Sy / 256``.

Pyramid and blurred luma
^^^^^^^^^^^^^^^^^^^^^^^^

The pixel of scale ``s + 1`` at row ``i`` and column ``j`` is

.. code-block:: text

   x(s+1, i, j) = (Sx(s, 2i, 2j) + 128) >> 8
   y(s+1, i, j) = (Sy(s, 2i, 2j) + 128) >> 8

The blurred luma sample of an interior scale-0 pixel is ``blur = (Sx(0, r, c) + 2) >> 2``, unsigned 10.6 fixed
point, at most 65,472.

Moments and gain
^^^^^^^^^^^^^^^^

.. code-block:: text

   vx = (256 * Sxx - Sx * Sx) >> 12          unsigned, < 2^23
   vy = (256 * Syy - Sy * Sy) >> 12          unsigned, < 2^23
   cv = (256 * Sxy - Sx * Sy) >>> 12         signed (arithmetic shift, rounds toward minus infinity)

These are 16 times the window variances and covariance in squared 10-bit units. The constants are the noise
variance ``N = 512`` (2 in squared 8-bit units) and the flatness threshold ``T = 16`` (a variance of 1).

.. code-block:: text

   if vx < T:        vx0 = 0,  g = 0
   elif cv <= 0:     vx0 = vx, g = 0
   else:             vx0 = vx, g = min((cv << 11) / vx, 2^20 - 1)
   p = (g * cv) >> 11                        0 when g = 0
   sv = vy - p                               signed
   if vy < T:        p = 0,  sv = 0
   sv = max(sv, T)

The division rounds toward zero, so ``g`` is unsigned 9.11 fixed point.

Fidelity terms
^^^^^^^^^^^^^^

With ``A = p + sv + N``, ``B = sv + N`` and ``C = vx0 + N``, and the log2 converter ``L`` below:

.. code-block:: text

   num = L(A) - L(B)          unsigned, 17 bits
   den = L(C) - 18432         unsigned, 17 bits (18432 = L(512))

``num`` and ``den`` are in units of 2\ :sup:`-11`. The totals add them over the interior columns of every row at
each scale.

Log2 and exp2 converters
------------------------

One log2 converter ``vqm_log2`` serves the lane and the fusion unit. For an unsigned input ``v``:

.. code-block:: text

   u = max(v, 1)
   e = floor(log2(u))                         position of the leading one
   f = ((u << 8) >> e) - 256                  the 8 bits below the leading one, zero-filled
   L(v) = 2048 * e + LOG2_TABLE[f]
   LOG2_TABLE[i] = round(2048 * log2(1 + i / 256))      i = 0..255, values 0..2042

``round`` rounds halves up. ``L`` is in units of 2\ :sup:`-11` and is below 2\ :sup:`17` for inputs below
2\ :sup:`40`.

The exp2 function takes a signed input ``v`` in units of 2\ :sup:`-11` and a number of fraction bits ``q`` of its
result:

.. code-block:: text

   M = EXP2_TABLE[(v & 2047) >> 3]
   EXP2_TABLE[i] = round(4096 * 2^(i / 256))             i = 0..255, values 4096..8170
   t = (v >> 11) + q - 12                                arithmetic shift
   E(v, q) = M << t      for t >= 0
           = M >> (-t)   for t < 0                       (0 once -t >= 13)

Detail loss
-----------

Haar split
^^^^^^^^^^

Level 1 splits the source and the reconstructed pixels of the stripe, level ``k + 1`` splits the LL band of level
``k``. For the 2x2 block ``a b / c d`` of rows ``2i, 2i + 1`` and columns ``2j, 2j + 1`` of its input:

.. code-block:: text

   LL = (a + b + c + d + 2) >> 2      10 bits, the next level's input
   BH = a + b - c - d                 signed, 13 bits
   BV = a - b + c - d
   BD = a - b - c + d

Source coefficients are ``o``, reconstructed ones ``t``. The three bands of one block form one position.

Restoration
^^^^^^^^^^^

For each band:

.. code-block:: text

   r = sign(o) * min(|o|, |t|)   when o and t are both positive or both negative
     = 0                         otherwise
   a = t - r

Each position keeps ``|r|`` of the three bands (12 bits each) and ``A = |a_H| + |a_V| + |a_D|`` (14 bits).

Contrast masking
^^^^^^^^^^^^^^^^

The mask of position ``(i, j)`` of level ``k`` sums ``A`` over its 3x3 neighbourhood, mirrored at the edges of
the level, and scales it by 1/32:

.. code-block:: text

   S = sum over di, dj = -1..1 of A(mirror(i + di, H >> k), mirror(j + dj, W >> k))
   m = S >> 5
   num = max(|r_H| - m, 0) + max(|r_V| - m, 0) + max(|r_D| - m, 0)
   den = |o_H| + |o_V| + |o_D|

The same threshold scale (1/32) applies at every level. The totals add ``num`` and ``den`` over the interior
positions of all four levels into one numerator and one denominator.

Motion
------

For each interior scale-0 pixel the temporal unit sends ``blur`` out and takes the previous frame's sample
``prev`` in. The motion numerator adds ``|blur - prev|`` over the frame's interior pixels, or 0 for each pixel of a
first frame. The motion denominator is the number of interior pixels.

Totals
------

The totals unit keeps one numerator and one denominator, 40 bits each, for each feature:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - feature
     - name
     - numerator / denominator
   * - 0 to 3
     - fidelity, scale ``s``
     - sum of ``num`` / sum of ``den`` over the interior columns of scale ``s``
   * - 4
     - detail loss
     - sum of ``num`` / sum of ``den`` over the interior positions of levels 1 to 4
   * - 5
     - motion
     - sum of ``|blur - prev|`` / number of interior pixels

Each 40-bit total is kept as a 20-bit low half, which takes the terms, and a 20-bit high half, which takes the low
half's carry one cycle later. The unit registers every term and every settle pulse at its inputs, and each source sends
its settle pulse in the cycle after its last term of the frame. A total settles one cycle after the unit has registered
that term, once its carry is in the high half. Each total moves to the fusion unit's side of the double buffer as it
settles, and its accumulating side is cleared for the next frame. While the fusion side still holds the previous frame
(its evaluation runs or its score waits), the totals that settle stay on the accumulating side, and they move together
in the cycle after that score has been sent. They count as settling in the cycle in which the score is sent, and a total
that settles later moves as it settles. No term can reach a waiting total, because the next frame's pair with sof waits
until every total has moved (`Flow control`_). No overflow occurs for frames of up to 2\ :sup:`23` interior pixels.

Fusion
------

Feature formation
^^^^^^^^^^^^^^^^^

For each feature ``i``, with the numerator ``n`` and denominator ``d`` of its totals, the fusion unit forms

.. code-block:: text

   lf = L(n) - L(d) + SCALE[i]                 signed, units of 2^-11
   y = min(E(lf, 12), 32767)
   x[i] = clamp(y + OFFSET[i], -32768, 32767)

``x[i]`` is signed Q3.12. ``SCALE`` carries the feature's slope and the square root of the kernel's ``gamma``
(times the square root of log2(e)), and ``OFFSET`` its intercept, so a model trained on features
``x = slope * ratio + intercept`` with kernel ``exp(-gamma * |x - c|^2)`` is loaded with
``SCALE = 2048 * log2(slope * sqrt(gamma * log2(e)))`` and ``OFFSET`` and centres scaled by the same square root.

Support-vector loop
^^^^^^^^^^^^^^^^^^^

For each support vector ``j`` below ``NUM_VECTORS``:

.. code-block:: text

   dist = sum over i of (x[i] - c[j][i])^2          Q6.24, < 2^35
   dd = dist >> 13                                  units of 2^-11
   k = 0                when dd >= 2^15
     = E(-dd, 15)       otherwise                   Q1.15, 0..32768
   acc = acc + alpha[j] * k                         signed, 56 bits, starts at 0

   score = clamp((acc >>> 15) + BIAS, -2^31, 2^31 - 1)

The loop reads one support vector every six cycles and takes one feature a cycle, in the order 5, 4, 0, 1, 2, 3
(motion, detail loss, then the fidelity scales), which is the order in which the totals settle. With
``NUM_VECTORS = 0`` the score is ``BIAS``.

Timing
^^^^^^

The formation pipeline takes each feature as its total settles. The loop starts as soon as every feature will be
formed by the cycle that first needs it, so at most 2 cycles pass between the last total settling and the loop's
first cycle. The loop takes ``6 * NUM_VECTORS`` cycles (1,536 for 256 vectors). Its tail (the last square and
sum, exp2, the weight product and sum, the bias and the output register) takes at most 10 cycles, so
``m_score_valid`` rises at most 1,548 cycles after the last total settles, against the 1,550 allowed. The model
word for a vector is read from the model memory ahead of its first cycle, so the loop never waits for the memory.

Totals that waited on the accumulating side (`Totals`_) reach the fusion side together, and the formation pipeline
takes them in six consecutive cycles, so 7 cycles pass between their settling and the loop's first cycle.
``m_score_valid`` then rises at most ``6 * NUM_VECTORS + 17`` cycles after they settle (1,553 for 256 vectors). With
``m_score_ready`` high, totals never wait. A score is then sent at most 1,548 cycles after its frame's last total
settles, and the next frame's first total settles more than 4,096 cycles after that, because the next frame's pair
with sof waits until that total has moved, and a frame has at least 64 x 64 pairs, taken at most one a cycle.

The fusion unit copies ``NUM_VECTORS``, ``BIAS``, ``SCALE`` and ``OFFSET`` at the start of each evaluation. Since
these and the model memory change only while the model window is open, and the window opens only when no frame is
between its eof pair and its score, every score uses one complete model.

Flow control
------------

The statistics lane and the detail-loss unit have no stall. Every unit between the pixel input and the totals
is a fixed-latency pipeline that moves only when a beat enters it, so the pixel input and the lane schedule decide
all back-pressure. The pixel input takes a pair or a flush beat only in a slot that the pyramid has not claimed
(see `Lane schedule`_), and only when these rules allow:

- Blurred luma: ``vqm_pix_in`` holds 32 credits, one for each entry of the 32-entry output FIFO. A beat that will
  produce a blurred-luma sample takes a credit when the pixel input takes it, and a credit returns when
  ``m_axis_blur`` sends a sample (see `Blurred-luma output`_).
- Previous luma: on a frame that is not a first frame, the pixel input takes a beat that will produce a
  blurred-luma sample only when a previous-luma sample for it is in the prefetch FIFO and not yet promised to an
  earlier beat. ``s_axis_prev_tready`` is high only while the frame is not a first frame, the FIFO has room, and
  fewer samples have been taken for the frame than interior pairs have been taken at the input.
- Frame start: a pair with sof waits until the totals of the previous frame have moved to the fusion side.
- Model window: a pair with eof waits while ``WINDOW.REQUEST`` is set, from the cycle after it is written, because
  the pixel input registers the fusion unit's hold beside it.
- Stripe turnaround: after the pair with eos, the input stops until it has sent its scale-0 flush beats, the lane
  has finished scales 1 to 3, and the detail-loss unit has finished the stripe's last rows at every level.

The pixel input also holds every stripe to the geometry that its first row sets. The lane ends each row at its own
length and returns a blurred-luma credit for each window that it completes, so a row of another length would move
the credit count, and the previous-luma count with it, for good. The first row is padded to a multiple of 16 of at
least 64 pairs by repeating its last pair, and a first row longer than 256 pairs keeps its first 255 pairs and its
last. Every later row of the stripe is padded or cut to the first row's width in the same way. A stripe
of fewer than 16 rows repeats its last pair for whole rows up to 16, because the coarse scales of a shorter stripe do
not all reach a last window. A repeated pair counts as a pair in every rule above. The pair with ``tlast`` keeps its
flags, so every row, stripe and frame still ends with its own last pair.

A pair with sof on a stripe's first pair always starts a frame. When the frame before it is still open, because its
last stripe ended without eof, the pixel input closes that frame before it takes the pair. The close waits while
``WINDOW.REQUEST`` is set and counts as an eof for the model window. The totals unit then settles the frame's
detail-loss and motion totals, and the pyramid settles each fidelity scale after its own count, as for a last
window (`Stripe turnaround`_). The closed frame is scored with its own tag and undefined features. Inside a frame,
the pixel input reads sof only on a stripe's first pair.

``s_axis_pix_tready`` is registered. It is high when the skid buffer will still have room for the pair in the pin
register and for one more, so a stall of the lane slot reaches the pins two cycles later, and the skid buffer
takes the pairs that are already on their way.

Blurred-luma output
^^^^^^^^^^^^^^^^^^^

The FIFO ``u_blur_fifo`` feeds a two-entry register stage, ``u_blur_skid`` (``vqm_skid``), at the east edge, and
that stage drives the ``m_axis_blur`` pins. ``m_axis_blur_tready`` reaches only the stage's own registers: the
select into its output register, its valid and room flags, its read pointer and its record of the beat sent. The
FIFO's ``out_ready`` is the stage's room register, and the stage's clock gate opens on the FIFO's output valid, the
stage's valid, the beat record and the reset, so no clock-gate enable and no FIFO logic sees the port. The stage
writes its two entries in turn and loads its output register in every cycle from the entry, or the incoming
sample, that will be at its head. The output register never takes its own value, because synthesis would turn
that hold into an inferred clock gate whose enable carries ``m_axis_blur_tready``. The stage's registers take
``blur_fifo_reset``, like the FIFO, and ``m_axis_blur_tvalid`` is gated by the same register.

The record of the beat sent is a register in the stage, at the east edge, and it drives the temporal unit's credit
register at the west edge, so the credit has a whole cycle to cross the die. With ``m_axis_blur_tready`` high, the
credit of a pair taken in cycle ``t`` moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - ``t``
     - the pixel input takes the pair that completes the window, and the credit count falls at the edge
   * - ``t + 8``
     - the lane's window mean (``mu_valid``)
   * - ``t + 9``
     - the temporal unit's blurred-luma register, written into the FIFO at the edge
   * - ``t + 11``
     - the FIFO's output register
   * - ``t + 12``
     - the stage's output register, the sample is sent
   * - ``t + 13``
     - the stage's record of the beat sent
   * - ``t + 14``
     - the temporal unit's credit register, which the count takes at the edge
   * - ``t + 15``
     - the credit can be taken again

The stage adds one cycle to the blurred-luma path and two cycles to the credit loop, which took 13 cycles when
``m_axis_blur_tready`` reached the FIFO directly. A credit is held from the edge after its pair is taken until the
edge after its sample's record reaches the temporal unit, so at most 32 samples, counted from their pairs, are ever
between the pixel input and the pins. The FIFO's 32 entries and output register and the stage's two entries hold 35,
so the FIFO, whose ``in_ready`` is not used, never overflows. At one sample a cycle, at most 15 credits are in use
at once, so with ``m_axis_blur_tready`` held high the credits never stop the pixel input, which takes at most one
beat a cycle.

Stripe turnaround
^^^^^^^^^^^^^^^^^

The vertical filter needs two rows below the last one, which the mirror supplies from the line buffer. After the
pair with eos, the pixel input sends 2 beats to finish the last row's horizontal filter and ``2 W`` flush beats
for the last two rows of scale 0. The pyramid then flushes scales 1, 2 and 3 in turn (``2 + 2 W_s`` beats each),
each starting when the last window of the scale above has left the lane. The coarse pixels that the flush rows
produce take the slot ahead of the flush beats. For ``W = 256`` the lane takes about 1,190 beats after the pair
with eos (514 scale-0 flush beats, 454 coarse flush beats and about 224 coarse pixels), and each of the four
scales adds the lane's latency to its last window mean. The turnaround, from the pair with eos to the first pair
of the next stripe, is therefore about 1,240 cycles. The testbench's workload run measures 1,236, within the
2,048 cycles that the frame budget allows.

The next stripe starts when the lane's last scale-3 window has left it and the detail-loss unit has sent the stripe's
last term. The fidelity terms of the last windows are still in the lane's pipeline then. Fidelity terms come only from
interior windows, so the last term of scale ``s`` comes from a window mean that left the lane ``(16 >> s) + 2`` beats
ahead of the scale's last one (the last row's right apron and the two beats that finish the row). For a frame's last
stripe the pyramid sends each scale's settle pulse in the cycle after that term arrives at the totals unit's inputs,
``LANE_VIF_LATENCY - LANE_MU_LATENCY - (16 >> s) - 2`` cycles after its count starts (2, 10, 14 and 16 cycles for scales
0 to 3), and the total settles one cycle after the pulse. When the flush waits between those beats, the term comes
earlier and the pulse still follows it. For scale 3 the pulse comes 18 cycles after the pyramid registered the scale's
last window mean. The pixel input ends the turnaround 2 cycles after that register, or later if the detail-loss unit
finishes last, and the pins can take the next stripe's first pair one cycle later. The scale-3 total, the last of a
frame, therefore settles at most 16 cycles after the turnaround has ended at the pins. Since the turnaround takes at
most 2,048 cycles, a frame's last total settles at most 2,048 + 16 = 2,064 cycles after the pins take its pair with eof,
within the 2,100 cycles that the interface guide gives. This holds while ``m_axis_blur_tready`` is high, the
previous-luma samples keep coming, the pair with eof is not held for the model window and the totals do not wait. With
the workload run's turnaround (1,236 cycles) and ``LATENCY`` (1,547 cycles with 256 vectors), the score of a frame that
ends in a 256-column stripe is computed to come 1,236 + 16 + 1,547 = 2,799 cycles after its pair with eof.

Unit boundaries
---------------

Pixel beats
^^^^^^^^^^^

``vqm_pix_in`` sends every pair that it takes to ``vqm_dlm`` and, as a scale-0 beat, to the lane's input
register in ``vqm_pyramid``. The pixel bus to the detail-loss unit is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``px_valid``
     - a pair is taken this cycle
   * - ``px_x[9:0]``, ``px_y[9:0]``
     - source and reconstructed sample
   * - ``px_col[7:0]``
     - column in the stripe
   * - ``px_first_row``
     - the pair is in the stripe's first row
   * - ``px_last_col``
     - last pair of its row, at the width of the stripe's first row (`Flow control`_)
   * - ``px_eos``, ``px_eof``
     - last pair of the stripe, of the frame

The pixel input also sends ``frame_start`` with a frame's first pair, to the totals unit and the temporal unit, and
``frame_close``, a one-cycle pulse, when it closes a frame whose last stripe had no eof, to the totals unit and the
pyramid. The detail-loss unit answers with ``dlm_flush_done``, a one-cycle pulse after the last term of a stripe has
been sent, and ``dlm_frame_done`` in the same cycle when that stripe ended a frame.

Lane beats
^^^^^^^^^^

The pixel input offers its beat to the pyramid in the cycle in which it takes it (``beat_valid``, ``beat_x``,
``beat_y``, ``beat_column``, ``beat_first_row``, ``beat_flush``), and the pyramid answers with ``coarse_slot``,
its registered claim of the slot. The lane's input comes from the pyramid's registers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``in_valid``
     - a beat this cycle
   * - ``in_scale[1:0]``
     - its scale
   * - ``in_x[9:0]``, ``in_y[9:0]``
     - source and reconstructed sample of the scale (don't care on a flush beat)
   * - ``in_column[7:0]``
     - column in the scale's row, or in the flush row
   * - ``in_first_row``
     - the beat is in the scale's first row of the stripe
   * - ``in_flush``
     - a flush beat, one of the ``2 + 2 W_s`` that end the scale's stripe

The lane's window means (``mu_*`` with ``mu_scale``) go to registers in the pyramid and the temporal unit, and its
fidelity terms (``vif_*`` with ``vif_scale``) to registers in the totals unit.

Feature terms
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``vif_valid``, ``vif_scale[1:0]``, ``vif_num[16:0]``, ``vif_den[16:0]``
     - one interior fidelity term from the lane
   * - ``dlm_valid``, ``dlm_num[15:0]``, ``dlm_den[15:0]``
     - one interior detail-loss position
   * - ``motion_valid``, ``motion_diff[15:0]``
     - one interior motion term (0 on a first frame)
   * - ``settle[5:0]``
     - one-cycle pulses: the last term of the frame for each feature has been sent (for motion and detail loss
       from their units, for the fidelity scales from the pyramid's record of the lane's last window of each
       scale)

Register bus
^^^^^^^^^^^^

``vqm_regbus`` performs one access at a time in the core domain. It sends ``rb_valid`` for one cycle with
``rb_write``, ``rb_addr[12:2]`` and ``rb_wdata[31:0]``, and a one-hot select for the unit that owns the address.
That unit answers with ``rb_done`` for one cycle, ``rb_rdata[31:0]`` and ``rb_error``, at most 4 cycles later.
Addresses that no unit owns are answered by ``vqm_regbus`` with zero. The detail-loss unit owns 0x080 to 0x09F
and answers zero in this release.

Memories
--------

All 16 memories are the kit's single-port ``fakeram_256x128`` and ``fakeram_256x64``, each behind a wrapper
(``vqm_sram_256x128``, ``vqm_sram_256x64``). No memory is read and written in the same cycle, and read data is
used only in the cycle after the read. Their Liberty is typical-only, so every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - memory
     - where
     - word layout
   * - 10 x 256x128
     - lane line buffer, banks 0 to 4, a pair of memories each
     - one pixel a word: ``Hx`` [13:0], ``Hy`` [27:14], ``Hxx`` [51:28], ``Hyy`` [75:52], ``Hxy`` [99:76].
       Row ``r`` of a scale goes to bank ``r mod 5``. In each bank memory A (``u_sram_a``) holds scale 0 in
       words 0 to 255, and memory B (``u_sram_b``) holds scales 1, 2 and 3 in words 0 to 127, 128 to 191 and
       192 to 223. For each beat the vertical filter reads four banks while the current row is written to the
       fifth, all in the beat's memory of each pair.
   * - 2 x 256x64
     - detail loss, Haar rows
     - the even input row of each level, for the 2x2 blocks of the odd row. Level 1 in one memory, levels 2 to 4
       in the other.
   * - 3 x 256x64
     - detail loss, band rows
     - one position a word: ``|r_H|`` [11:0], ``|r_V|`` [23:12], ``|r_D|`` [35:24], ``A`` [49:36]. Each level has its
       own address range, and its rows rotate through the three memories: for each position two are read (rows
       ``i - 1`` and ``i - 2``) and the new row is written into the third.
   * - 1 x 256x128
     - fusion
     - the model, one support vector a word, laid out as in the interface guide

Four scales need 480 words a bank, so each bank is a pair of memories chosen by the beat's scale. A beat enables
only the memory of its group in each pair it uses, so five memories are accessed in a cycle and five are idle. The
2:1 select of a pair's read data sits beside the pair, so five 100-bit read buses, not ten, reach the vertical
filter. The select (``read_coarse``) is a register of its own for each pair, loaded from the beat's scale in the
cycle of the read and used in the next cycle, when the read data arrives. Beats of different scales can therefore
follow each other in consecutive cycles.

The detail-loss levels share the band-row memories in a fixed slot schedule by cycle: level 1 on odd cycles,
level 2 on cycles 0 mod 4, level 3 on cycles 2 mod 8 and level 4 on cycles 6 mod 16. The busiest row uses 15/16
of a memory.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - clock
     - port
     - period
     - mode
   * - ``core_clk``
     - ``clk``
     - 0.833 ns
     - ``func``
   * - ``ahb_clk``
     - ``hclk``
     - 2.0 ns, asynchronous
     - ``func``
   * - ``shift_clk``, ``shift_hclk``
     - ``clk``, ``hclk``
     - 5.0 ns, timed together
     - ``shift``

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. ``scan_en`` is low in ``func`` and high in
``shift``.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in the core domain, whose
flops are the only ones with an asynchronous reset. The synchronizer drives a chain of reset registers, and every
other flop has a synchronous reset from one of them or no reset (data registers):

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - register
     - loaded from
     - resets
   * - ``u_reset_sync`` (two flops)
     - ``rst_n``
     - the reset register ``reset`` and the units' reset registers
   * - ``reset``
     - ``u_reset_sync``
     - the AHB half's view of the core reset
   * - ``pix_in_reset``, ``pyramid_reset``, ``temporal_reset``, ``blur_fifo_reset``, ``dlm_reset``,
       ``totals_reset``, ``fusion_reset``, ``regbus_reset``
     - ``u_reset_sync``
     - each its own unit, its registers, clock-gate enables and stream handshake gate: equal copies of
       ``reset``, kept apart in synthesis so that no reset net spans the die
   * - ``lane_reset``
     - ``reset``
     - the lane ``u_lane``, which takes it at its ``rst`` port
   * - ``u_temporal.prefetch_reset``
     - ``temporal_reset``
     - the previous-luma prefetch FIFO, beside its clock gate

``hresetn`` is already synchronous to ``hclk`` and is the AHB logic's synchronous reset directly.

The minimum low time of ``rst_n`` is 8 ns, and at least 5 ``clk`` cycles and 3 ``hclk`` cycles when a clock runs
slower than its rated frequency. It covers the synchronizer, the two reset registers and one more ``clk`` edge
(5 cycles, 4.2 ns at 1.2 GHz), and it lets the AHB half see the core reset through its own two-flop synchronizer
with one ``hclk`` edge to spare (3 cycles, 6 ns at 500 MHz). The minimum low time of ``hresetn`` is 2 ``hclk``
cycles, one edge to clear the AHB half and one to spare.

Clock gating is architectural: one ``vqm_clock_gate`` for each unit and pipeline group, whose enable is the OR of
every valid stage of the group and the domain's reset, so a synchronous reset reaches every flop and a pipeline
drains when its input pauses. Synthesis adds gates on enable registers of 8 bits or more. Every gate's test enable
is ``scan_en``.

Register crossing
^^^^^^^^^^^^^^^^^

The AHB half takes a transfer, holds its address and write data in registers that have no reset, and raises a
request through a four-phase handshake (request and acknowledge, each through a two-flop ``vqm_sync``). A request
stays high until its acknowledge is seen, whatever ``hresetn`` does, and a new request rises only while the old
request and the synchronized acknowledge are both low. An ``hresetn`` pulse clears only the bus side and the
transfer's claim on the answer. The core half therefore sees every request fall after its access, and each
acknowledge answers the last request raised. After an ``hresetn`` pulse of any length, at any ratio of the two
clocks, the first transfer waits with ``hreadyout`` low until the earlier request has finished, and then gets its
own answer. The core half performs the access on the register bus when it sees the request, raises the
acknowledge with the read data and error flag, and lowers it when the request falls. Only the core reset ends a
request early, while the core half is itself in reset, and after that reset the core half acts only on a request
that it has seen low. A synchronized copy of the core reset makes the AHB half answer ERROR while the
core domain is in reset, and end a waiting transfer with ERROR. No access in the core domain waits for an
evaluation, so the core half always finishes within a few cycles.

The interface guide's bound on the wait states adds up the worst case of every step below. A synchronizer is
counted as three edges of its receiving clock, two for its flops and one more when the first flop meets its input
changing. The count starts at the ``hclk`` edge that takes the transfer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - at most
   * - request rises: at the next edge, or, right after an earlier transfer, once its acknowledge has fallen (the
       old request falls at least one ``hclk`` cycle before the new transfer is taken, is seen low in 3 ``clk``
       cycles, the acknowledge falls 1 ``clk`` cycle later, is seen low in 3 ``hclk`` cycles, and the request rises
       at the next edge)
     - 3 T\ :sub:`hclk` + 4 T\ :sub:`clk`
   * - request seen in the core domain
     - 3 T\ :sub:`clk`
   * - access taken, decoded, issued and answered by its unit, acknowledge raised
     - 4 T\ :sub:`clk`, 6 for a model read, whose memory read takes two cycles more
   * - acknowledge seen in the AHB half, ``hreadyout`` raised at the next edge
     - 4 T\ :sub:`hclk`

The edge that raises ``hreadyout`` is therefore at most 7 T\ :sub:`hclk` + 11 T\ :sub:`clk` after the edge that
took the transfer, and ``hreadyout`` is low at every edge up to and including it, which gives
7 + floor(11 T\ :sub:`clk` / T\ :sub:`hclk`) cycles. An ERROR answer raises ``hresp`` at that edge and ``hreadyout``
one edge later. An address that no unit owns is answered one ``clk`` cycle sooner. The testbench holds every
transfer that the bound covers to it (assertion ``ahb_wait_bound_met``) and sees at most 8 cycles, since a
simulated synchronizer always takes two edges (``runs/ahb-wait-1.rst``).

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - level
     - module
     - contents
     - planned cells
   * - top
     - ``murau_vqm``
     - input, pyramid and lane schedule, detail loss, temporal, totals, fusion, AHB and register bus, output
       FIFOs, 6 memories
     - 34,000
   * - partition
     - ``vqm_lane``
     - the statistics lane with its 10 memories, placed once as ``u_lane``
     - 32,000

The lane is hardened once, with no parameter override, and placed as ``u_lane``. Its RTL stands in the top's file
list, and the top's testbench tests it where it stands, so its power comes from the activity of ``dut.u_lane``.
The lane has eight scan segments (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``) declared in its RTL. Every
input of the lane comes from a register of the top, and every output goes to one, since each has a budget of
300 ps at the lane's pins.

Floorplan
---------

Data flows west to east. The one lane, ``u_lane``, stands in the middle band, with a channel south of it for the
top's own west-east wires, since the lane's abstract blocks M1 to M7. The west band holds the pixel input, the
pyramid (at the lane's west edge, where the lane's window means leave and its beats enter), the temporal unit and
the detail-loss unit with its five memories. The east band holds
the totals, the fusion unit with the model memory, and the output FIFO with its output stage. The AHB slave sits
at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - ports
     - edge
     - note
   * - ``clk``
     - west, at the southwest corner
     - where the chip's clock spine lands
   * - ``s_axis_pix_*``, ``s_axis_prev_*``
     - west
     -
   * - ``m_axis_blur_*``, ``m_score_*``
     - east
     -
   * - ``rst_n``, AHB, scan
     - south
     -

Inside the lane the ten line-buffer memories stand in two rows, one flush with each long edge of the core, in
five columns between the west part and the east part:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - column
     - south row
     - north row
     - orientation
     - rows to its west
   * - 1
     - bank 0, macro A
     - bank 2, macro A
     - MY (pins east)
     - west part
   * - 2
     - bank 0, macro B
     - bank 2, macro B
     - R0 (pins west)
     - channel, 16.2 um
   * - 3
     - bank 1, macro A
     - bank 3, macro A
     - MY
     -
   * - 4
     - bank 1, macro B
     - bank 3, macro B
     - R0
     - channel, 16.2 um
   * - 5
     - bank 4, macro A
     - bank 4, macro B
     - MY
     -

The two memories of banks 0 to 3 face one pin channel from both sides, so the 2:1 read select of every bit sits
between two pins at the same height. Bank 4's memories both face the east part, where its select sits. The
vertical filter stands in the middle channel, where the five read buses meet, the horizontal filter in the west
part, and the moments, divider and log2 pipeline in the east part. The lane's inputs, reset and window means are on
its west edge, its fidelity terms on its east edge, and its clock and scan pins on its south edge, the clock pin at
the middle. Memories lie flush with a core edge or leave at least 14 um of rows, since shorter rows get no tap.

The top's outline is sized so that the standard cells of both levels and all macros fill 52% of its core on the
final layout, on a 1.6:1 rectangle. It was fixed when the one-lane RTL landed, from the areas that the final layouts
will hold with their clock trees and hold buffers (runs/freeze-2.rst). The top's synthesized area is grown by the
trial's growth from synthesis to its final layout, and the lane's area after repair by the trial lane's growth from
repair to its final layout, plus the hold buffers of its five added memories. The free rows and spare cells for the
masking-coefficient change are counted too.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - final area
     - um2
   * - top's own standard cells (4,548 synthesized, x 1.317)
     - 5,989
   * - lane's standard cells (4,760 after repair, x 1.133, + 380)
     - 5,775
   * - 16 memories
     - 18,961
   * - free rows and spare cells
     - 400
   * - total
     - 31,123

At 52% that is 59,853 um2 of core. The core is 717 rows of 0.27 um by 5,760 sites of 0.054 um, 311.04 x 193.59 um
(51.7% filled with the free rows, 51.0% without), and the die adds 1.08 um on each side, 313.20 x 195.75 um.

The lane stands flush with the north core edge, 83.97 um from the west core edge, which leaves a channel of 24.3 um
of rows under it for the clock trunk and the top's west-east wires. The west band (82.9 um) holds the detail-loss
memories in two columns flush with the north edge, 14.04 um from the west edge: the two pixel-row memories facing
west and the three band-row memories facing east, toward the detail-loss logic. Memories stacked in a column stand
0.192 um apart, less than a row, because an abutting memory's M4 obstruction comes within 48 nm of the lowest
read-data pin of the one above, and wide metal needs 72 nm. The model memory stands in the east band (76.5 um),
16.2 um east of the lane and flush with the north edge, facing the fusion logic. Under the band-row memories a soft
blockage keeps 24.0 x 16.2 um of rows free for the masking-coefficient change, and spare cells (24 flops and 36
gates with tied inputs) stand beside it and at the register bus.

The lane's core is sized from its synthesized area: 623 rows hold the two memory rows, the west part takes the
horizontal filter at 60% after 30% growth, and the east part takes what the free rows still need for every cell
after that growth at 50%. It is fixed at 623 rows by 2,788 sites, 150.552 x 168.21 um, and its die is
151.632 x 169.29 um (run lane-place-7).

Scan
----

The design has full scan in eight chains of scan flops (``SDFH``), balanced within 10% and stitched by location after
placement. The lane carries eight segments between ``scan_in[7:0]`` and ``scan_out[7:0]`` (569 or 570 flops each in the
two-lane trial's first placement). The top's RTL chains ``scan_in[i]`` through segment ``i`` of ``u_lane`` to
``scan_out[i]``, and the stitching keeps the lane first: each chain runs from ``scan_in[i]`` through the lane's segment,
then through the top's own flops of one clock tree after the other, to ``scan_out[i]``. The AHB clock's flops come first
and the core clock's last, so every chain ends in the core domain, where ``scan_out`` is timed. The one chain that holds
the AHB flops passes from the lane to them without a latch, since the ``hclk`` tree clocks them long before the lane's
registers, and from them to the core flops through a lockup latch clocked by ``hclk``. In the layout of run signoff-10
the chains hold 1,335 to 1,337 flops. No chain ends on the first stage of a synchronizer. Spare flops are not scan flops
and stand on no chain. The kit's scan flops have only an inverted output, so the chains invert. Scan shift runs at
200 MHz with ``scan_en`` high, and every clock gate's test enable is ``scan_en``.

Clock tree
----------

``clk`` enters at the southwest corner. Insertion delay from the pin to every register and memory clock pin,
across levels, is at most 350 ps, and skew at most 80 ps.

Stage delays
^^^^^^^^^^^^

The budget rests on measured stages. ``scripts/clock_stages.tcl`` times every clock buffer and gate of a routed
level at SS on its extracted SPEF and sums them up by cell and by the span (width plus height) of the net that it
drives. On the routed trees of runs lane-route-5 and top-route-4 (LVT cells, wires on M5 to M7):

.. list-table::
   :header-rows: 1

   * - cell
     - span of the driven net (um)
     - stages
     - cell delay (ps)
     - wire delay (ps)
     - stage (ps)
   * - BUFx16f
     - 0 to 10
     - 1,003
     - 25.4
     - 0.7
     - 26.1
   * - BUFx16f
     - 10 to 20
     - 493
     - 26.7
     - 1.7
     - 28.4
   * - BUFx16f
     - 20 to 40
     - 207
     - 29.4
     - 3.6
     - 33.0
   * - BUFx16f
     - 40 to 80
     - 67
     - 29.6
     - 6.8
     - 36.4
   * - BUFx16f
     - 80 to 160
     - 13
     - 29.7
     - 14.0
     - 43.7
   * - BUFx16f
     - 160 to 320
     - 2
     - 38.2
     - 25.6
     - 63.8
   * - BUFx4f (one load)
     - 0 to 10
     - 927
     - 20.5
     - 0.2
     - 20.7
   * - ICGx1 (one load)
     - 0 to 10
     - 268
     - 26.1
     - 0.3
     - 26.4
   * - ICGx2 (one load)
     - 0 to 10
     - 60
     - 21.5
     - 0.3
     - 21.8

The lane's routed tree of run lane-route-6 (SLVT cells, the tree below) gives:

.. list-table::
   :header-rows: 1

   * - cell (SLVT)
     - span of the driven net (um)
     - stages
     - stage (ps)
   * - BUFx16f (taps)
     - 20 to 40, 40 to 80, 80 to 160, 160 to 320
     - 12, 20, 2, 3
     - 26.7, 31.5, 44.2, 57.3
   * - BUFx8 (leaves, 8 to 10 registers)
     - 0 to 10, 10 to 20
     - 290, 243
     - 25.9, 28.3
   * - ICGx2, ICGx3, ICGx4, ICGx8DC (gate stage)
     - 0 to 40
     - 52, 38, 66, 22
     - 16.7, 21.3 to 25.9, 24.6 to 28.1, 23.2
   * - BUFx2, HB1xp67, HB2xp67, HB3xp67 (trims, LVT but the first)
     - 0 to 10
     - 71, 32, 17, 6
     - 24.7, 35.9, 48.0, 58.6

The port's own driver adds about 10 ps. The trees of lane-route-5 and top-route-4 placed the lane's registers 10 to 12
stages below its pin (347 ps), because the tree builder stacked a tree to the gates on a tree below each gate and
balanced the groups with chains of BUFx4f. A stage costs 26 to 37 ps wherever its net spans less than 80 um, so the
insertion is set by the number of stages and by the few nets that cross a level. SLVT clock cells take about 15% off
each stage (the lane's mean fell from 246 to 210 ps at the clock-tree stage, estimated wires).

Budget
^^^^^^

Every register sits the same number of stages below its level's root: tap stages, one gate stage and one leaf
buffer. In the lane that is six stages from its pin: the root, three tap stages, the gate stage and the leaf. At
about 35 ps a stage, the lane's registers arrive about 210 ps after its pin before balancing, and about 225 ps
after, with the latest at 245 ps. The top's root and one feed buffer across the 160 um of channel bring the
lane's pin to about 85 ps (one stage of 64 ps for the longest net, plus the port's driver), so the lane's latest
registers arrive near 330 ps. The top's bands are shallower and are delayed to the lane's registers.

.. list-table::
   :header-rows: 1

   * - segment
     - stages
     - budget (ps)
   * - clock pin to the lane's pin
     - port driver, root, feed
     - 85
   * - lane's pin to its registers, latest
     - root, three taps, gate, leaf, one trim
     - 245
   * - margin
     -
     - 20
   * - total
     -
     - 350

The 80 ps of skew are not shared out as separate budgets that add up. The top's registers are balanced into the
range of the lane's registers, so the skew across levels is the lane's own spread plus whatever the top adds at
either end. ``make clock-levels`` holds the whole tree to the requirements' 350 ps and 80 ps, and each share to
the split below, which was set from the measured stages and the routed runs rather than ahead of them. The
spreads were first split 70 ps to the lane and 40 ps to the top (lane-route-6, top-route-5). Once the lane's tree
cells were kept off the row ends, the lane's spread fell to 38 ps and the top's rose from 34 to 56 ps, so the
shares were moved to 45 and 60 ps. The top's rise has two parts (probes-1). The lane's faster tree lowered the
level that the top's groups are trimmed to by 14.5 ps, while trimming only delays early groups. And the west
band's wall of memories lengthens some branches: groups of the detail-loss issue stage hold registers on both
sides of it, so their gates stand west of the wall and some of their leaves east of it. The 17 registers that
arrive after 305 ps (up to 318.6 ps) all sit at the end of such long branches in the west band; the other 6,032
lie within 42.5 ps. The plan's earlier split (lane 200 ps from its pin, 20 ps a level, 15 ps between levels)
assumed a lane tree of four stages, which the measured stage delays do not allow.

.. list-table::
   :header-rows: 1

   * - share
     - limit (ps)
     - reason
   * - clock pin to the lane's pin
     - 90
     - port driver, root and one feed stage across 160 um (64 ps for the longest net)
   * - lane's pin to its latest register
     - 245
     - six stages of about 35 ps, and one trim
   * - spread of the lane's registers
     - 45
     - with its tree cells kept inside their rows, the lane's registers spread 38 ps (lane-route-7)
   * - spread of the top's registers
     - 60
     - two bands 250 um apart, each group trimmed to the lane's mean in steps of about 12 ps; 56 ps in the clean
       sign-off run, of which 14 ps come from long branches round the west band's memories
   * - offset between the levels' means
     - 20
     - one trim step either way, at every corner
   * - memories outside the registers' range
     - 25
     - each memory has a gate-stage cell of its own and no leaf

The memories' clock pins arrive within the registers' range.

Construction
^^^^^^^^^^^^

Both levels build their trees with the procedures of ``flow/clock_tree.tcl``, from the gate stage up, and leave only
the AHB clock's small tree to the tree builder:

1. A clock gate that synthesis infers inside a gated group is moved onto the group's own clock, and the group's
   enable is ANDed into its own. Both latches open in the same phase of the same clock, so the gated clock keeps
   exactly its pulses, and every register sits one gate below the root.
2. Gate stage. Each gate's registers are split by halving at the median into groups of at most 64 registers within
   50 um (width plus height), and each group gets a copy of the gate at its middle, on the same clock and enable
   and on the nearest leaf of the ``scan_en`` tree. The ungated registers are grouped the same way behind one
   buffer each. Each memory's clock pin gets a gate-stage cell of its own. At the top, gates are first copied per
   band (west of the lane, the channel under it, east of it).
3. Leaf stage. Each gate-stage cell's registers are split into groups of at most 16 within 20 um, each behind one
   BUFx8, and the cell is sized for its leaves (ICGx2 to ICGx8DC, or BUFx4f to BUFx12f).
4. Tap stages. The gate-stage cells are grouped into groups of at most 8 within 50 um, each behind a BUFx16f at
   its middle, and those again within 120 um, until the root drives at most 8. The tap nets route on the clock
   layers with double spacing. Width stays at the minimum, because the kit's M6.W.3 and M7.W.3 rules forbid a
   width of an even multiple of it.
5. Trim. Each group whose registers arrive early gets one delay cell ahead of its gate-stage cell, chosen from
   BUFx2 and HB1xp67 to HB4xp67 (17 to 70 ps, measured on estimated wires) for what it lacks, and swapped once for
   what it then measures. No group gets more than one.

All clock cells are SLVT, and each is placed at least 3 um (one M5 strap pitch and a little more) from the ends of its
row. A row that ends at a macro's halo is fed from its last M5 strap only, so a clock cell beyond that strap draws its
current along a dead-end rail, where the lane's worst static drop sat in run lane-route-6. The lane's root stands
beside its pin at the middle of its south edge. The top's root stands beside the clock pin and drives a feed buffer
for the lane's pin and a hub, both in the channel under that pin. The hub drives a branch buffer at the middle of each
band's sinks, and below each branch the band's tree follows steps 2 to 5. Each band's branch is delayed by one cell
for what its median group lacks against the lane's registers, and each group then by one trim cell.

At the clock-tree stage of the lane (wires estimated on M6, run lane-cts-2) this gave 200 gate-stage cells, 535
leaves and 63 tap buffers. Before trimming the groups' means spread from 168 to 239 ps; after, from 211 to 241 ps,
and the registers from 186 to 243 ps (mean 224 ps). Routed and extracted (run lane-route-6), the lane's registers
arrive 190 to 258 ps after its pin at SS (mean 235 ps, 67.5 ps of spread), so the lane takes 13 ps more than its
245 ps budget and most of the skew. The top's tree on these views has not been built.

Last fixes on the routed layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage between the detailed route and the final stage (``make lane-timing-eco``, ``make top-timing-eco``)
fixes what remains on the extracted wires, in this order:

1. Setup. Cells on paths with less than 5 ps of setup slack at SS are swapped to their SLVT twins, which have the
   same outline and pins, unless their output has less than 15 ps of hold slack. Clock gates, macros and cells on
   the dont-use list are left alone.
2. Slew and capacitance. Drivers are sized or buffered to 10% inside their limits, since the detailed route
   lengthens some nets beyond what repair saw on global routes.
3. Hold. The early paths that remain get delay buffers, to 5 ps of hold slack, as long as setup keeps 5 ps.
4. Inputs, at the top. After each hold repair, cells on paths from the inputs with less than 15 ps of setup slack
   are swapped to their SLVT twins under the same hold rule as in step 1. Flat timing counts the port budgets
   from the mean clock arrival over the lane's registers too, which arrive after the top's, and read an input
   path 7.5 ps worse than the top's own sign-off (run signoff-9), so the inputs keep 10 ps more.

Setup and slew are fixed in a first pass and hold in a second, each on its own extraction. A slew buffer splits
a net and speeds up the paths behind it, while the repair still times the driver's part with the whole net's
extracted wires. In one pass the lane's hold read 11 ps where the routed layout had 0.2 ps (run lane-hold-1).
A third pass repeats the hold repair on a new extraction, because the second pass times its own buffers' nets
without wires: on the mended top their routed wires left hold at -2.8 ps on one memory input (run signoff-9).
A level whose hold already meets the 5 ps margin gets no change from it.

Each pass lists its edits as netlist changes and makes them again on the routed database, which no extraction
has touched. Every existing cell is locked, the new and resized cells are legalized around them, the nets of
added, moved or resized cells lose their wires, and only those nets are routed again, first globally and then in
detail. The late change runs on the same procedures (``flow/eco.tcl``), but routes every net again on its kept
global-route guides: in an incremental route the router finds pin access only for the cells on touched nets, and
a frozen net that a repair pass ripped up beside the new wires stopped it (DRT-1231, run signoff-9).

Power
-----

The static drop limit of 3% per rail is shared as 2.4% for the top and 0.6% for the lane, since their drops add.
Memory power is each 256x128 macro's Liberty figure (about 3.4 mW at full rate) plus 0.64 mW, to reach its 4 mW
estimate, and each 256x64 macro's Liberty figure as it stands, which is above its 2.5 mW estimate.

Both levels have M1 and M2 rails and M5, M6 and M7 straps, at pitches of 2.7, 2.7 and 10.8 um at the top and
2.7, 5.4 and 10.8 um in the lane. The top's M5 and M6 are twice as dense as in the two-lane trial, which dropped
2.39% against the top's 2.4% share, since the one lane draws as much power on less area. The lane's supply pins
are its M7 straps, and the lane is fed over all of them. The top adds M8 and M9 straps at an 8 um pitch, and its M8
straps join the lane's M7 pins from above. At a 20 um pitch the routed top dropped 5.9%, mostly because the drop
analysis puts the lane's whole current on the middle row of its pins, 17 um from the next M8 strap, and 3.5% in the
north-west corner, far from the nearest bump.

The top is fed at the chip's flip-chip bumps, which stand on a 40 um grid, VDD and VSS alternating as on a
checkerboard (7 columns by 4 rows on this die). The grid is centred on the die and then moved across the M9 straps
to the nearest middle of a VDD and VSS pair, so that every pad covers a strap of each net. This alignment is an
assumption of the drop analysis that the chip's bump plan must confirm. Each bump is modelled as
a 16 um square pad. Every M9 strap of the bump's own net that crosses the pad gets a feed point every 4 um along it,
inside the pad. ``make power-sources`` writes these points into ``signoff/murau_vqm_bumps.toml`` from the top's
grid.

RTL freeze
----------

The one-lane RTL is frozen at commit 597783d, together with the outline in the Floorplan section (a core of
311.04 x 193.59 um and a die of 313.20 x 195.75 um, derived in runs/freeze-2.rst). The change to one lane was
required by the first synthesis (runs/synthesis-1.rst), whose cell counts put one lane nearest the planned size.
The two-lane RTL was frozen earlier at commit 34597cd, and its layouts stay in the run table as the trial.

After freeze, an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it
names that reason. Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - one reset register for each unit of the top, equal copies of ``reset`` (Resets above), which also gate
       the unit's stream handshake
     - runs/top-route-2.rst: the one reset register drove every unit's clock-gate enables across the die, and its
       paths missed setup by up to 261 ps at the top's clock tree; at the next placement its paths to the
       handshake gates on the west and east edges still missed by 141 ps (runs/top-route-3.rst)
   * - the gain divider carries the numerator's low bits whole from stage to stage and picks each stage's two
       bits from them, instead of shifting a register that fills with constant zeros
     - runs/lane-route-4.rst: sign-off's RTL comparison failed on 113 registers of the divider, because
       synthesis dropped the constant low bits of the shifted register and the remaining bits kept the
       dropped bits' names, one or more places off
   * - the detail-loss issue takes its level-1 slot from the slot counter's low bit instead of a register of its
       own
     - runs/top-route-3.rst: sign-off's RTL comparison of the top failed on 551 registers of the detail-loss unit and
       the pyramid, because synthesis merged the level-1 slot register with the counter's equal low bit and the
       comparison could no longer pair the slot registers, so every register behind the Haar split's clock gate
       differed
   * - a two-entry register stage (``vqm_skid``) between the blurred-luma FIFO and the ``m_axis_blur`` pins, whose
       registered record of each beat sent returns the credit, adding one cycle to the blurred-luma path and two
       to the credit loop (`Blurred-luma output`_)
     - runs/top-route-4.rst: setup missed by 29.4 ps on paths from ``m_axis_blur_tready``, through its 430 ps input
       budget, to the FIFO's clock-gate enables at the east edge and across the die to the temporal unit's credit
       register
   * - the AHB half holds a request until its acknowledge, whatever ``hresetn`` does, and raises a new one only
       while the old request and its acknowledge are low (`Register crossing`_)
     - runs ``reset_ahb`` (clk at 2.5 ns: a read in the first cycle after an ``hresetn`` pulse ended OKAY with the
       cut commit's answer) and ``tests/crossing`` (rated clocks, a synchronizer one edge late: 4 of 12 seeds
       failed) on commit b395ddd
   * - the pixel input holds every row to the first row's width, the first row to a multiple of 16 from 64 to 256
       (`Flow control`_)
     - run ``edge``, geometry passes 1 to 4 on commit b395ddd: a row 16 or 32 pairs short stopped the input for
       good, a long row overran the blurred-luma FIFO in a later frame, and a 272-column stripe stopped the engine
       after its eof pair
   * - the pixel input holds a stripe of fewer than 16 rows to 16 rows
     - run ``edge``, geometry pass 6 on commit b395ddd: two consecutive frames of one stripe of 8 rows or fewer
       stopped the engine for good
   * - a pair with sof on a stripe's first pair closes a frame still open and starts a new one; the pixel input
       sends ``frame_close`` to the totals unit and the pyramid (`Pixel beats`_)
     - run ``edge``, geometry pass 5 on commit b395ddd: after a frame without eof, the next frame got no score of
       its own and its sums went to the frame before
   * - each fidelity scale settles in the cycle after its last term reaches the totals unit, 6 to 20 cycles
       earlier than before (`Stripe turnaround`_)
     - the specification's Totals section says that a total settles one cycle after its last term, and the
       pyramid's settle pulse came 7 cycles after the last scale-3 term, so counted from that term the score came
       1,553 cycles later with 256 vectors
   * - the pixel input registers the fusion unit's ``hold_eof`` and the totals unit's ``totals_free`` beside it, and
       the fusion unit opens the model window one cycle later to count an eof pair taken under the old hold
     - run ``top-route-6``: at global route, setup missed by 25.3 ps on paths from ``hold_eof`` and from the totals'
       open flags, across the die, into the pixel input's take logic, which the row and frame rules had deepened


Late change: masking coefficients
---------------------------------

After the first signed-off run, the contrast-masking threshold of the detail-loss unit becomes programmable. Each
of the four levels gets an 8-bit coefficient, written over AHB, that scales the fixed threshold of
`Contrast masking`_. The change is made as an ECO on the closed layout. The frozen RTL stays as it is, and the
changed RTL is the frozen RTL with the patch in ``eco/`` applied (``make eco-rtl`` writes it to
``build/eco/rtl``). The rest of this specification holds for both designs. The registers and the rules that you
see at the ports are in the interface guide, section "Masking coefficients".

Threshold
^^^^^^^^^

With ``c[k]`` the coefficient of level ``k`` (register ``MASK[k - 1]``, 0 to 255), the masking step becomes:

.. code-block:: text

   S = sum over di, dj = -1..1 of A(mirror(i + di, H >> k), mirror(j + dj, W >> k))
   m = S >> 5                     13 bits, the frozen threshold
   t = (m * c[k]) >> 5            unsigned 13 x 8 bit product (21 bits), truncated to 16 bits
   num = max(|r_H| - t, 0) + max(|r_V| - t, 0) + max(|r_D| - t, 0)
   den = |o_H| + |o_V| + |o_D|

The coefficient counts in 32nds of the frozen threshold. At its reset value of 32, ``t = m`` for every ``S``, so a
design that never writes the registers gives exactly the frozen design's terms, totals and scores. A coefficient of
0 masks nothing (``num`` is the sum of the three ``|r|``), and 255 gives 7.97 times the frozen threshold. The
product is truncated rather than rounded, since truncation is already exact at the reset value and needs no
rounding adder. Every ``|r|`` is at most 2,046, so the unit holds ``t`` to 12 bits (4,095 when it is larger), which
changes no term.

Registers and frames
^^^^^^^^^^^^^^^^^^^^

The detail-loss unit keeps two copies of each coefficient. The written copy is the register that a write changes
and a read returns. The copy in use is the one that the masking step reads. It is loaded from the written copy when
a frame's first pair enters the unit, which the pixel input marks with ``frame_start`` in the cycle of that pair's
``px_valid``. Every position of the frame then uses the loaded values. No position of the previous frame is
still in the unit at that moment, because the pixel input stops at each stripe's end until the unit has sent the
stripe's last term (`Stripe turnaround`_). A write that the register bus performs in the same cycle as the load
changes only the written copy, so it applies from the next frame.

A core reset returns the written copies to 32. The copies in use have no reset, because the first pair after a
reset always loads them before any position reads them. A core reset also keeps a write that it cut off from being
performed afterwards, since the core half of the crossing acts only on a request that it has seen low after the
reset (`Register crossing`_). An ``hresetn`` pulse leaves both copies as they are.

Read data is registered in the unit from ``rb_valid``, so ``rb_rdata`` comes from a register beside the
coefficients, and the unit still answers with ``rb_done`` one cycle after ``rb_valid``. The unit now answers
0x080 to 0x08C from its registers, and 0x090 to 0x09C with zero.

Pipeline
^^^^^^^^

The scaled threshold takes a stage of its own between the mask sum and the subtraction, so the multiply never
shares a cycle with the subtract. The mask-sum stage also registers the coefficient of the position's level. The
unit's latency therefore grows by one cycle. ``dlm_valid``, ``dlm_flush_done`` and ``dlm_frame_done`` come one
cycle later than in the frozen design, and each stripe turnaround is at most one cycle longer. Nothing else in the
flow control changes.

Size and placement
^^^^^^^^^^^^^^^^^^

These figures come from a synthesis of the detail-loss unit alone with the kit's LVT cells at the slow corner,
with no clock gates inserted, against the frozen unit synthesized the same way. They are estimates. The flow's
clock gates on enable registers replace most of the 64 hold multiplexers of the coefficient registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - added logic
     - flip-flops
     - cells
   * - written copies, copies in use, write decode, frame-start flag and read register
     - 73
     - 304
   * - coefficient select, 13 x 8 multiply and limit, the added stage
     - 72
     - 476
   * - total (about 106 um2 with the large flip-flops of that mapping)
     - 145
     - 780

The free rows under the band-row memories (24.0 x 16.2 um, 389 um2) take this at about 27% utilization. The 24
spare flip-flops cannot hold 145, so the ECO places new cells in the free rows. The register-bus nets
``rb_write``, ``rb_addr[4:2]`` and ``rb_wdata[7:0]`` gain loads in the detail-loss region, and the unit's
``rb_rdata[7:0]`` gains drivers there. These are the long new routes, and each runs from a register to a register
in one cycle.

The reference model takes the four coefficients of each frame as an input, with the reset values as its default,
and reproduces every frozen case exactly with them.

Timing of the multiply
^^^^^^^^^^^^^^^^^^^^^^

The multiply and its limit take 17 levels of logic from ``mask_gain`` and the mask sum to ``scaled_threshold``,
the longest path of the change. On the routed layout it meets the period only with three measures, which the ECO
stage makes (runs ``eco-2`` to ``eco-9``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - measure
     - reason
   * - ``mask_gain`` flops in SLVT at drive 4, clocked at the input of their leaf's buffer
     - each bit drives a row of partial products, and the earlier clock gains about 20 ps at SS
   * - the 13 frozen mask-sum flops swapped to their SLVT twins
     - same outline and pins, so no wire changes; about 15 ps faster from clock to output
   * - setup repair of the new cells with their wires estimated at 1.5 times the kit's resistance and 1.6 times its
       capacitance per micron
     - the new nets run between frozen wires on the lower layers. With the kit's values the estimate read the
       multiply about 106 ps above extraction on the ``eco-8`` layout (+125.9 against +19.2 ps), so repair left
       small gates on long nets. These factors read +19.3 ps on that layout.

The ``scaled_threshold`` flops take their leaf's clock as the other new flops do. In ``eco-7`` and ``eco-8`` a
``BUFx2`` clock delay in front of them gave the multiply about 30 ps more, but clocked them at up to 340 ps, and
the top's register spread grew to 75.6 ps against its 60 ps share in `Budget`_.
