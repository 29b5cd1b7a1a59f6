Heights that are not a multiple of 16
=====================================

The detail-loss issue clears each level's row parity at the end of a stripe (``vqm_dlm_issue.sv``, the
``stripe_end`` branch of the row tracking). A copy of the RTL without that clear passed every run of the bench at
commit aa676b2. The design is unchanged. The bench now streams heights that leave an odd number of rows at one
scale, and the fault fails it.

Cause
-----

With ``H`` a multiple of 16, every scale of a stripe has an even number of rows, so each level's parity is already
0 when the stripe ends and the clear changes nothing. The input pads a stripe of fewer than 16 rows to 16, so the
short stripes of geometry pass 6 end even too. Only a height that breaks the interface guide's geometry rules leaves
a parity of 1, and the guide promises that such a frame never stops the engine. Its own features are undefined,
but the frames after it must score as if it had not come. No pass streamed such a height.

What changed
------------

- Testbench: geometry pass 8 sends four broken frames of one 64-column stripe, 65, 66, 68 and 72 rows high, each
  followed by frame S0 of the small case. The heights leave 65 rows at scale 0, 33 at scale 1, 17 at scale 2 and
  9 at scale 3. Each S0 frame must come out exact in its samples, score, tag and totals. The plan of a pass now
  takes broken variants of two digits.
- ``eco/tb.patch`` written again against the new bench, with the same content, so that it applies without offsets.

Results
-------

The fault is a copy of ``vqm_dlm_issue.sv`` with ``row_odd[n] <= 1'b0;`` in the ``stripe_end`` branch replaced by
an empty statement, made in a scratch folder and not committed. Each bench was built with Verilator from the
design file's list, with the copy in place of the file, and run with each of the top's twelve plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bench and RTL
     - verdicts
     - first error
   * - aa676b2's bench, the fault
     - 12 of 12 runs BENCH PASS
     -
   * - this bench, the fault
     - 11 of 12 pass; ``+test=edge`` BENCH FAIL, 12 errors
     - ``score mismatch, frame 1: got tag 5a score ff714541, expected tag 5a score ff70f5e3``, in pass 8, the S0
       frame after the 65-row frame, then ``TOTAL[4]`` numerator and denominator
   * - this bench, the ECO's RTL with the fault
     - ``+test=edge`` BENCH FAIL
     - ``score mismatch, frame 1: got tag 5a score ff71207f, expected tag 5a score ff70f5e3``
   * - this bench, the RTL as committed
     - ``+test=geometry`` BENCH PASS
     -

Every one of the four S0 frames of pass 8 fails with the fault, one for each scale whose parity is left at 1. A
probe of the committed RTL (a ``$display`` at the stripe end in a scratch copy) read a parity of 1 at exactly one
scale at the end of each of the four broken frames, and 0 at every other stripe end of the geometry passes.

Sign-off's function checks at the commit that adds this record, each in its own output folder:

.. code-block:: text

   signoff run signoff/murau_vqm.toml --only lock,design,bench,mutants,coverage -j 5
   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     4 of 4 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 703 s
   signoff run signoff/murau_vqm_eco.toml --only lock,design,bench,mutants,coverage -j 5
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     4 of 4 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 667 s
   signoff run signoff/vqm_lane.toml --only lock,design,bench,coverage -j 4
   PASS  bench        5 of 5 items passed, 54 s
   PASS  coverage     4 of 4 items passed, 56 s

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - lines and branches covered
     - mutants caught, all
     - mutants caught, control
   * - top
     - 1,640 of 1,640, 593 of 593
     - 26 of 30
     - 19 of 20
   * - ECO's RTL
     - 1,663 of 1,663, 606 of 606
     - 27 of 30
     - 19 of 20
   * - lane
     - 416 of 416, 105 of 105
     - not run
     - not run

The draws are sign-off's own, and none of their mutants is the fault above. Their survivors are those of run
``signoff-10`` (``runs/mutants-4.rst`` traces them). The lane's bench does not run ``+test=edge``, and its mutants
were not drawn again.

Not checked
-----------

- Heights other than these four, and frames of more than one stripe with such a height, were not streamed.
- The layouts and their sign-off are those of run ``signoff-10``. The RTL did not change, so they were not run
  again.
