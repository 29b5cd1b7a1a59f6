Murau-VQM interface
===================

Murau-VQM scores the reconstructed luma of a video stream against its source, frame by frame. You feed it
source and reconstructed luma as pixel pairs in vertical stripes, you give it the previous frame's blurred luma
back from the frame buffer, and it returns the current frame's blurred luma and one score per frame. You load the
regression model and read status over AHB-Lite. This page gives everything that is seen at the ports and
registers. The arithmetic behind the score is in the specification.

Ports
-----

All stream and score ports belong to the core clock ``clk``. The AHB-Lite ports belong to ``hclk``, which is
asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.2 GHz or slower, in any ratio to ``hclk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released inside through a synchronizer
   * - ``s_axis_pix_tdata[31:0]``
     - in
     - ``clk``
     - source sample in bits 9:0, reconstructed sample in bits 25:16, other bits ignored
   * - ``s_axis_pix_tuser[15:0]``
     - in
     - ``clk``
     - pair flags, see `Pixel stream`_
   * - ``s_axis_pix_tlast``
     - in
     - ``clk``
     - last pair of a stripe row
   * - ``s_axis_pix_tvalid``, ``s_axis_pix_tready``
     - in, out
     - ``clk``
     - AXI4-Stream handshake
   * - ``s_axis_prev_tdata[15:0]``
     - in
     - ``clk``
     - previous frame's blurred source luma, unsigned 10.6 fixed point
   * - ``s_axis_prev_tlast``
     - in
     - ``clk``
     - ignored
   * - ``s_axis_prev_tvalid``, ``s_axis_prev_tready``
     - in, out
     - ``clk``
     - AXI4-Stream handshake
   * - ``m_axis_blur_tdata[15:0]``
     - out
     - ``clk``
     - current frame's blurred source luma, unsigned 10.6 fixed point
   * - ``m_axis_blur_tlast``
     - out
     - ``clk``
     - last interior sample of a stripe row
   * - ``m_axis_blur_tvalid``, ``m_axis_blur_tready``
     - out, in
     - ``clk``
     - AXI4-Stream handshake
   * - ``m_score_data[39:0]``
     - out
     - ``clk``
     - frame score in bits 31:0 (signed), stream tag in bits 39:32
   * - ``m_score_valid``, ``m_score_ready``
     - out, in
     - ``clk``
     - valid/ready handshake, same rules as AXI4-Stream
   * - ``hclk``
     - in
     -
     - AHB clock, 500 MHz or slower, in any ratio to ``clk``. It may stop between transfers.
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - ``clk``, ``hclk``
     - scan shift enable and chain inputs, held low in functional operation
   * - ``scan_out[7:0]``
     - out
     - ``clk``, ``hclk``
     - scan chain outputs

Data inputs are sampled by a register at their pins, and every output comes from a register. The pixel input's pin
register and four-entry skid buffer hold up to five pairs, so each rule of the pixel input below acts up to five pairs
after the port. Three handshake inputs also reach logic in the cycle they arrive: ``s_axis_pix_tvalid`` with ``tlast``
and the eos flag (so that the input stops at a stripe's end), and ``m_axis_blur_tready``, which reaches only the
registers of the blurred-luma output stage beside the pins (so that a sample can be sent every cycle).
``s_axis_pix_tready``, ``s_axis_prev_tready``, ``m_axis_blur_tvalid`` and ``m_score_valid`` are gated low by the core
reset after their registers, so they fall at the first ``clk`` edge of a reset. Apart from that gate, no combinational
path runs from an input to an output.

Pixel stream
------------

A frame is sent as a sequence of vertical stripes, left to right. Each stripe is sent row by row, top to bottom,
for the full height of the frame, with ``s_axis_pix_tlast`` on the last pair of every row. A stripe is ``W``
columns wide: 16 apron columns, ``W - 32`` interior columns, and 16 more apron columns. Stripe ``k`` of a frame
starts at frame column ``224 k - 16``, so the interior columns of the stripes tile the frame exactly once.
A 3840-column frame is 17 stripes of 256 columns and one of 64 columns. Apron columns that fall outside the
frame must carry the frame's pixels mirrored about its edge column (frame column ``-j`` carries column ``j``, and
column ``F - 1 + j`` carries column ``F - 1 - j`` for a frame of ``F`` columns).

Geometry rules:

- ``W`` is a multiple of 16 from 64 to 256. It is taken from the length of the stripe's first row, and every
  row of the stripe must have the same length.
- The frame height ``H`` is a multiple of 16 from 64 to 4096.
- A frame has at most 2\ :sup:`23` interior pixels.
- The stripes of one frame are sent back to back. Frames of different streams follow each other and never
  interleave.

``s_axis_pix_tuser`` marks the frame and stripe structure:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - name
     - meaning
   * - 7:0
     - tag
     - stream tag, read on the pair that starts a frame and returned with the frame's score
   * - 8
     - sos
     - first pair of a stripe
   * - 9
     - sof
     - first pair of a frame (set together with sos)
   * - 10
     - first
     - the frame has no previous frame (set together with sof)
   * - 11
     - eos
     - last pair of a stripe (set together with tlast)
   * - 12
     - eof
     - last pair of a frame (set together with eos)
   * - 15:13
     -
     - ignored

After a core reset the input discards pairs up to the next pair that has sof set. It does the same after a pair
with eof, so a frame whose first pair lacks sof sends no blurred luma and gets no score. Flags on any other pair than
the ones above are ignored, and a stream that breaks the geometry rules gives undefined features for that frame
but never stops the engine.

The input holds every stripe to the width ``W`` of its first row. A shorter row is padded by repeating its last pair,
and a longer row keeps its first ``W - 1`` pairs and its last pair, which keeps its flags. A first row is padded in the
same way to a multiple of 16 of at least 64 pairs, and cut in the same way to 256 pairs. A stripe of fewer than 16 rows
repeats its last pair for whole rows up to 16. Each repeated pair counts as a pair, so it gives blurred-luma samples and
reads previous-luma samples as any pair of its column does. A pair with sof on a stripe's first pair always starts a new
frame. If the frame before it is still open, because its last stripe ended without eof, that frame is closed first and
gets one score, of undefined value, with its own tag. Inside a frame, the input reads sof only on a stripe's first pair.

Inside a stripe the engine takes on average 256 pairs in every 340 cycles (0.753 pairs a cycle), and at least 750
pairs per 1,000 cycles on average over each stripe when you offer a pair in every cycle. The rest of the cycles go to
the coarser scales, which share the engine's statistics lane with the pairs. ``s_axis_pix_tready`` then falls for a
few cycles at a time, in bursts that follow the rows of the stripe. Counting the rows of a stripe ``W`` columns wide
from 0, row ``r`` brings:

- ``W/2`` coarse cycles when ``r`` is even and at least 2,
- ``W/4`` more when ``r`` is 2 mod 4 and at least 6,
- ``W/8`` more when ``r`` is 6 mod 8 and at least 14.

A row's coarse cycles may come later, in a following row or in the turnaround, but never before the row. From a
stripe's first pair (from its second row in a frame's first stripe), the cycles in which ``s_axis_pix_tvalid`` is high
and ``s_axis_pix_tready`` low never exceed the coarse cycles of the rows begun so far (a row counts from its first
pair) by more than 4, as long as ``s_axis_prev`` keeps its samples coming, ``m_axis_blur_tready`` stays high and none
of the conditions below holds.

Between the last pair of a stripe (eos) and the first pair of the next one, ``s_axis_pix_tready`` stays low for at
most 2,048 cycles, while the filters flush the stripe's bottom rows at all four scales. For a 256-column stripe,
with ``m_axis_blur_tready`` high, the turnaround is about 1,240 cycles. ``s_axis_pix_tready`` also falls while:

- the core is in reset,
- the blurred-luma output has no room (``m_axis_blur`` back-pressure reaches the input through credits),
- the frame is not a first frame and the previous-luma stream has not delivered the sample that a pair needs,
- a pair with sof waits for the frame totals of the previous frame to be handed to the fusion unit,
- a pair with eof waits while the model window is open or requested (see `Loading a model`_).

Previous blurred luma
---------------------

``s_axis_prev`` carries the previous frame's blurred source luma of the same stream, one sample for each interior
pixel, in the order in which ``m_axis_blur`` sent them (stripe by stripe, row by row, interior columns left to
right). The engine reads it only during a frame that does not have the first flag. It takes at most one sample for
each interior pixel that it has already received, and never more samples than the frame has interior pixels, so a
frame buffer that offers the next frame's samples early is never read ahead of time. The 32-entry prefetch FIFO
takes samples as soon as these rules allow. On a first frame no sample is read and the motion feature is zero.

The window of an interior pixel is complete when the pair two rows below it and two columns to its right arrives
(or a flush beat, for the stripe's last two rows). The input takes that pair only once the pixel's previous-luma
sample is in the prefetch FIFO, so a stream that falls behind stops the pixel input. At the engine's rate
inside a stripe the samples are needed at about 0.66 a cycle (224 of every 256 pairs at 0.753 pairs a cycle), and
a stream that offers one sample a cycle whenever ``s_axis_prev_tready`` is high never slows the pixel input.

Blurred luma out
----------------

``m_axis_blur`` carries one sample for each interior pixel of every frame, first frames included, in stripe, row
and column order. The sample is the 5 by 5 binomial window mean of the source at that pixel, in unsigned 10.6 fixed
point (see the specification, section "Statistics lane"). ``m_axis_blur_tlast`` is set on the last interior sample
of each stripe row. The samples come at the pace of the pairs, at most 0.66 a cycle on average inside a stripe,
and in bursts of up to one a cycle. While ``m_axis_blur_tready`` is low, samples wait in a 32-entry FIFO and a
two-entry output stage. The pixel input, behind the pins, keeps 32 credits and takes a pair that will produce a
sample only while it holds a credit. The samples of at most 32 such pairs are therefore on their way or waiting,
and they are all held however long ``m_axis_blur_tready`` stays low. A credit returns to the pixel input three
cycles after you take its sample. With ``m_axis_blur_tready`` held high, the credits never stop the pixel input.

Once a core reset has been released, ``m_axis_blur_tdata`` and ``m_axis_blur_tlast`` are 0 until the first sample.
At other times they are undefined while ``m_axis_blur_tvalid`` is low.

Score out
---------

One score is sent for every frame, in frame order, as ``m_score_data = {tag, score}``. For a frame whose totals did
not wait (see `Registers`_), ``m_score_valid`` rises at most 1,550 cycles after the last of the frame's six feature
totals settles. With ``m_score_ready`` high, totals never wait. With ``m_axis_blur_tready`` high, the last total of a
frame settles at most 2,100 cycles after its pair with eof is taken, as long as ``s_axis_prev`` keeps its samples
coming and the pair is not held for the model window. ``m_score_data`` holds while ``m_score_valid`` is high and
``m_score_ready`` is low. While a score waits, the next frame's evaluation waits, and the pixel input stops at the
start of the frame after that.

AHB-Lite slave
--------------

The slave serves 32-bit word accesses in an 8 KB window: registers below 0x1000 and the model from 0x1000.
``haddr[1:0]`` and ``hsize`` are ignored, so every access reads or writes a whole word. A transfer is taken when
``hsel``, ``htrans[1]`` and ``hready`` are high. Every transfer crosses into the core domain and back, so
``hreadyout`` stays low for several ``hclk`` cycles in its data phase. Burst transfers are served as single
transfers, one after another.

When both resets are high and neither has changed since the previous transfer was taken, a transfer's data phase
has at most the cycles below with ``hreadyout`` low. T\ :sub:`clk` and T\ :sub:`hclk` are the two clock periods,
and ``floor`` rounds down.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - transfer
     - ``hreadyout`` low, at most
     - at 1.2 GHz and 500 MHz
   * - register read or write, OKAY
     - 7 + floor(11 T\ :sub:`clk` / T\ :sub:`hclk`)
     - 11 cycles
   * - model window read, OKAY
     - 7 + floor(13 T\ :sub:`clk` / T\ :sub:`hclk`)
     - 12 cycles
   * - ERROR answer from the core domain
     - one cycle more than the same access with OKAY
     - 12 or 13 cycles

The bound holds for a transfer that follows the previous one at once, which waits for the previous acknowledge to
fall before its own request rises. A transfer next to a reset ends as the rules below and in `Resets`_ say.

The slave answers with an ERROR response (``hresp`` high for two cycles, ``hreadyout`` low in the first) when:

- the core domain is in reset when the transfer is taken,
- a core reset arrives while the transfer waits for the core domain (the transfer may or may not have been done),
- the transfer writes a register marked W below, or accesses the model window, while the model window is not open.

Every transfer carries its full address and data, and no register has a side effect on read, so you can repeat
any transfer that ended with ERROR or that an ``hresetn`` pulse cut off.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x5651_0100
     - identification
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - [0] ``WINDOW_OPEN``: the model window is open. [1] ``BUSY``: a frame is between its eof pair and its score.
   * - 0x008
     - ``WINDOW``
     - RW
     - 0
     - [0] ``REQUEST``: ask for the model window
   * - 0x00C
     - ``NUM_VECTORS``
     - RW, W
     - 0
     - [8:0] number of support vectors used, 0 to 256. The field reads back as written, and a value above 256 is used
       as 256.
   * - 0x010
     - ``BIAS``
     - RW, W
     - 0
     - [31:0] signed score bias
   * - 0x014
     - ``FRAME_COUNT``
     - R
     - 0
     - [31:0] scores sent since reset
   * - 0x018
     - ``LAST_SCORE``
     - R
     - 0
     - [31:0] the last score sent
   * - 0x01C
     - ``LAST_TAG``
     - R
     - 0
     - [7:0] the tag of the last score sent
   * - 0x020
     - ``LATENCY``
     - R
     - 0
     - [15:0] cycles from the last feature total settling to ``m_score_valid``, for the last score sent
   * - 0x040 + 4 i
     - ``SCALE[i]``
     - RW, W
     - 0
     - [15:0] signed log2 scale of feature ``i`` (i = 0 to 5), in units of 2\ :sup:`-11`
   * - 0x060 + 4 i
     - ``OFFSET[i]``
     - RW, W
     - 0
     - [15:0] signed offset of feature ``i``, Q3.12
   * - 0x080 + 4 i
     - ``MASK[i]``
     - RW
     - 0x20
     - [7:0] masking coefficient of detail-loss level i + 1 (i = 0 to 3), see `Masking coefficients`_. In the
       frozen design these addresses read as zero and ignore writes.
   * - 0x100 + 16 i
     - ``TOTAL[i]``
     - R
     - 0
     - +0x0 numerator [31:0], +0x4 numerator [39:32], +0x8 denominator [31:0], +0xC denominator [39:32] of
       feature ``i`` (i = 0 to 5), the last settled total of that feature
   * - 0x1000 + 16 j + 4 w
     - ``MODEL[j]``
     - RW, W
     -
     - word ``w`` (0 to 3) of support vector ``j`` (0 to 255)

Each ``TOTAL[i]`` holds the last frame's total of its feature from the cycle in which it settles until the same total
of the next frame settles, so read them after ``m_score_valid`` and before the next frame ends. A total that settles
while the previous frame's evaluation runs or its score waits moves to the fusion side, and appears in ``TOTAL[i]``,
once that score has been sent. It counts as settling then, and the frame's ``LATENCY`` is then at most 6 n + 17 cycles
for n support vectors used (1,553 for 256). Other addresses below 0x1000 read as zero and ignore writes. Unused upper
bits read as zero; ``SCALE`` and ``OFFSET`` read back sign-extended.

Features are numbered 0 to 3 for the information-fidelity ratio at scales 0 to 3, 4 for detail loss and 5 for
motion. A support vector is 128 bits: six signed 16-bit centres ``c[0]`` to ``c[5]`` (Q3.12) and a signed 32-bit
weight ``alpha``. Word 0 holds ``{c[1], c[0]}``, word 1 ``{c[3], c[2]}``, word 2 ``{c[5], c[4]}`` and word 3
``alpha``. Writes of words 0 to 2 go to a staging register, and a write of word 3 stores the whole vector, from
the staging register and the written word, in the model memory. A read returns the stored word, not the staging
register. The staging register is not reset, so after a core reset you can open the window again and repeat a cut
write of word 3 alone.

Loading a model
---------------

The model memory, ``NUM_VECTORS``, ``BIAS``, ``SCALE`` and ``OFFSET`` change only while the model window is open,
so every score comes from one complete model. To load a model:

1. Write ``WINDOW.REQUEST = 1``. From then on the pixel input holds back the next pair with eof. A pair with eof
   that the port takes after this write has ended is held behind the pins, and its frame is scored with the model
   loaded in the window. The window may open while such a pair waits.
2. Poll ``STATUS`` until ``WINDOW_OPEN`` is 1. It opens once every frame whose eof pair was taken has sent its
   score. ``WINDOW_OPEN`` rises 2 ``clk`` cycles after the last such score is sent, or 3 ``clk`` cycles after the
   write when no frame waits.
3. Write the support vectors (four words each, word 3 last), ``NUM_VECTORS``, ``BIAS``, ``SCALE`` and ``OFFSET``.
4. Write ``WINDOW.REQUEST = 0``. The window closes and the pixel input goes on.

Frames keep streaming while the window is open, up to the pair with eof of the frame in progress. Writes of
the W registers while the window is closed end with ERROR and change nothing.

Masking coefficients
--------------------

Each detail-loss level scales its contrast-masking threshold by its ``MASK`` coefficient, in 32nds of the fixed
threshold (specification, section "Late change: masking coefficients"). The reset value 32 gives exactly the
frozen design's scores, 0 masks nothing and 255 raises the threshold almost eightfold. The registers exist in the
ECO design only. The frozen design reads them as zero, so you can tell the two designs apart by reading
``MASK[0]`` after a reset.

You can write the coefficients at any time, with the model window open or closed. They are not W registers, so a write
ends with ERROR only when a core reset meets it. A read returns the value last written. The engine uses the values
that the registers hold when a frame's first pair reaches the detail-loss unit, for the whole frame, so a write during
a frame applies from the next frame. To change the coefficients of a frame, write them before you offer its pair with
sof. At the ports:

- A write that has ended before you offer the frame's pair with sof applies to that frame.
- A write that the slave takes after the frame's sixth pair has been accepted applies from the next frame, since
  the frame's first pair is inside by then.
- A write between these two points may apply to either frame.

A core reset (``rst_n``) returns every coefficient to 32, and a write that it cuts off is not performed after
the reset, so write the coefficients again after every core reset. An ``hresetn`` pulse leaves the coefficients and
the frames in progress as they are. A write that it cuts off may or may not have been performed, and if it was, it
applies as above. Read the register back to find out.

Resets
------

Both resets are active low, and either one can be asserted alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ns, and at least 5 ``clk`` cycles and 3 ``hclk`` cycles
     - Clears the whole core domain: frames in progress are dropped without a score, both stream FIFOs are
       emptied, totals are cleared and every register returns to its reset value. The model memory keeps its
       contents. ``s_axis_pix_tready``, ``s_axis_prev_tready``, ``m_axis_blur_tvalid`` and ``m_score_valid`` are
       low from the first ``clk`` edge after ``rst_n`` falls until the reset has been released. The AHB slave
       answers every transfer with ERROR while the core domain is in reset, and ends a transfer that waits for it
       with ERROR. A transfer taken up to 3 ``clk`` cycles and 3 ``hclk`` cycles after ``rst_n`` rises may still end
       with ERROR. After the reset the pixel input takes and discards pairs up to the next pair with sof. Reset the
       previous-luma source with ``rst_n``. A sample that it offers across the reset is taken as the first sample of
       the next frame that reads one.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - Clears the AHB half of the register crossing. The core domain and the streams go on undisturbed. A transfer
       cut off by ``hresetn`` may or may not have been done. The slave takes a transfer in the first cycle after
       ``hresetn`` rises, and holds it with ``hreadyout`` low until the core half has finished any earlier request.
       The transfer then gets its own answer, after a pulse of any length and at any ratio of the clocks.
