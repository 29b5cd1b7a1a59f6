Defects at the ports after release 1.6
======================================

Four defects were seen at the ports of release 1.6 (commit b395ddd's RTL), in both the frozen design and the ECO.
A probe of the pixel input with malformed streams found a fifth, and the reading of the Totals section against the
RTL a sixth. Each is mended at its cause in the frozen RTL (commit 456e5f0), the ECO's patch follows, and each has a
testbench check that fails on b395ddd and passes after the mend (commits a2da1a1 and 3d02338). The specification's
RTL freeze table lists the changes.

Causes and fixes
----------------

- ``hresetn`` and the register crossing. The AHB half dropped its request at an ``hresetn`` pulse and raised the
  next one as soon as its synchronized acknowledge was low. When the core half had not yet seen the request fall,
  it finished the old access, raised the acknowledge, and the new transfer took that answer (wrong read data, a
  lost write). The request now stays high until its acknowledge, whatever ``hresetn`` does, and a new request
  rises only while the old request and its acknowledge are both low. ``hresetn`` clears only the bus side and the
  transfer's claim on the answer, so no minimum pulse longer than 2 ``hclk`` cycles is needed at any clock ratio.
  A first version raised a request in the edge of an ``hresetn`` pulse, which held the next transfer one cycle
  over the wait bound, so the request is now raised only with ``hresetn`` high.
- Row lengths. The pixel input took blurred-luma credits by the width of the stripe's first row, and the lane
  returned them by each row's own length, so a row of another length moved the count for good. The pixel input
  now holds every row to the first row's width: a short row repeats its last pair, a long row loses its pairs
  beyond the width except its last.
- Stripes wider than 256 columns. The 8-bit column counts wrapped. The first row is now cut to 256 pairs, and
  padded to a multiple of 16 of at least 64, so no later unit sees a width that the geometry rules exclude.
- A frame without eof. The pixel input read sof only after a stripe that ended with eof, so the next frame joined
  the open one. A pair with sof on a stripe's first pair now closes the open frame (a score with its own tag, of
  undefined value) and starts a new one. The close counts as an eof for the model window, settles the detail-loss
  and motion totals at once and each fidelity scale by the pyramid's count. The ECO's coefficients now load on the
  pixel input's ``frame_start`` instead of on the pair after an eof.
- Short stripes (found by the probe). Two consecutive frames of one stripe of 1 to 8 rows stopped the engine for
  good on b395ddd: the coarse scales of the second did not all reach a last window, and its totals never settled.
  The pixel input now repeats the last pair of a stripe of fewer than 16 rows for whole rows up to 16.
- Settling of the fidelity totals (found by reading). The Totals section says that a total settles one cycle
  after its last term, but the pyramid's settle pulse came a fixed 22 cycles after a scale's last window, 7 cycles
  after the last scale-3 term (6 to 20 at the other scales), so counted from that term a score came 1,553 cycles
  later with 256 vectors, over the 1,550 allowed. Fidelity terms come only from interior windows, so the last term
  of scale ``s`` leaves the lane ``(16 >> s) + 2`` beats before the scale's last window, and the pulse now comes in
  the cycle after it. ``LATENCY`` still reads 1,547, and the score comes 6 cycles sooner after the pair with eof.

Checks
------

The probe was a throwaway bench (not committed) that streamed frames of random data at full rate with the first
flag and counted scores. The committed checks are the testbench's:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - check
     - on b395ddd
     - after the mend
   * - ``reset_ahb``, the ``hresetn`` sweeps with ``clk`` at 2.5 ns
     - FAIL, 8 errors: a read of ``SCALE[2]`` in the first cycle after a pulse ended OKAY with ff7a1b14, expected
       ffffcac5; after a commit a read returned 00000010, the commit's answer
     - PASS
   * - ``tests/crossing``, the sweeps at the rated clocks with a synchronizer one edge late at random
     - FAIL on 4 of 12 seeds, e.g. a read of ``SCALE[4]`` ended OKAY with 00000010, expected ffff9dc5
     - PASS, 12 of 12
   * - ``edge`` pass 1, rows 16 and 32 pairs short
     - FAIL: later frames' samples misaligned, then ``s_axis_pix_tready`` low for good at row 7, pair 22
     - PASS
   * - ``edge`` pass 2, a long row, then blurred-luma back-pressure
     - FAIL: a sample of the first good frame wrong, 3 extra samples
     - PASS
   * - ``edge`` pass 3, three rows 16 pairs long
     - FAIL: the next frame misaligned, 42 extra samples
     - PASS
   * - ``edge`` pass 4, a 272-column stripe
     - FAIL: the engine stopped after the frame's eof pair
     - PASS
   * - ``edge`` pass 5, a frame without eof
     - FAIL: no score with tag 02, frame 2's sums in frame 1's score
     - PASS
   * - ``edge`` pass 6, two frames of 2 rows and two of 8 rows
     - FAIL: the engine stopped for good at the second short frame
     - PASS
   * - ``edge`` pass 7, sof and other ignored flags on pairs that start no stripe
     - PASS (the flags were ignored before too)
     - PASS, and it catches the mutant of ``stripe_start`` below
   * - ECO ``mask_levels``, a frame after a frame without eof
     - FAIL: score mismatch, the frame joined the one before
     - PASS

With the settle pulse moved, every scale's pulse comes one cycle after its last term in the probe's frames of 64,
160 and 256 columns, with and without blurred-luma back-pressure, and the bench's totals stay exact. The workload
figures did not change: 760 pairs per 1,000 cycles, a turnaround of 1,236 cycles and a ``LATENCY`` of 1,547.

On the mended RTL the bench's twelve runs take about 16 s of simulation together. Mutants of the top: 26 of 30 and
19 of 20 (survivors 7, 17, 24, 31 and 105, traced in ``runs/mutants-4.rst``). Before pass 7 the control draw
kept a new survivor, ``column == 8'd0`` stuck at 1 in the pixel input's ``stripe_start``.

Not checked
-----------

- The late synchronizer exists only in ``tests/crossing``. Sign-off's bench cannot model it, because the RTL may
  hold no simulation-only code and the bench may not reach inside the design.
- Widths and heights outside the probe's set (widths 16 to 520, heights 1 to 65, one stripe a frame) and several
  broken stripes in one frame were not streamed.
