Four-state reset with one frame, on the frozen and the ECO's RTL
================================================================

The four-state reset check (``make xcheck``) held every input idle after the reset and looked only at the control
outputs, so it could not see a register that only traffic loads. It also never ran on the ECO's patched RTL,
although the late change must hold every target of the frozen design, four-state reset among them. This run
widens the check and adds the ECO.

What changed
------------

- The bench (``tests/xcheck/xcheck_tb.sv``) resets the top level from unknown registers as before, idles for
  2,000 ``clk`` cycles, then sends the first frame of the ``small`` case (4,096 pairs, a first frame, so no previous
  luma), takes every blurred sample and the score, and reads 37 registers over AHB: ``ID`` to ``LATENCY``, the four
  ``MASK`` words and all 24 ``TOTAL`` words. It fails on any unknown control output as before, on a frame that
  does not give exactly one score, on a read that does not end, and on any unknown blurred sample, score or read.
- ``make xcheck-eco`` runs the same bench on the patched RTL (``designs/murau_vqm_eco.json``); ``make signoff``
  runs it after ``scan-shift-eco``.
- ``make xcheck-test`` adds a second faulty input: the ECO's detail-loss unit without the reset of its masking
  coefficients (``tests/xcheck/drop_mask_reset.sh``), which must fail on exactly ``MASK[0]`` to ``MASK[3]`` and
  ``TOTAL[4]+0x0``.
- Continuous integration runs ``make xcheck xcheck-eco xcheck-test`` as a sixth group, ``test-xcheck``.

The kit's memory model
----------------------

The first run of the widened bench failed on the frozen RTL: 1,493 of the 2,048 blurred samples and the numerators
and denominators of features 0 to 4 were unknown. The kit's behavioural model of the ``fakeram`` memories writes
``mem[addr_in] <= (wd_in) | (mem[addr_in])``, an OR into the stored word, so a word whose start is unknown stays
unknown after every write. Probes inside the lane showed all five line-buffer banks reading unknown words at the
vertical filter's first access (a third row, whose taps come from the two rows above it) with every select known,
and the same access reading known words with a corrected model. The
sign-off command corrects the same model in its own simulations (its help on gate simulation says so); the bench
had never written a memory, so the check had not met it.

``scripts/icarus.py`` now copies each memory model with a plain write, ``mem[addr_in] <= wd_in``, and stops if the
OR line is not found exactly once, so a changed kit model cannot pass unnoticed. The scan-shift check uses the
same copy.

Results
-------

Each simulation took 11 s in Icarus, at the commit that adds this record.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - input
     - verdict
     - what the bench printed
   * - frozen RTL (``make xcheck``)
     - PASS
     - 4,096 pairs, 2,048 blurred samples, 1 score (``5a00000000``: tag 0x5A, score 0 with no model loaded), 37
       reads with none unknown, every control output known in every cycle
   * - ECO RTL (``make xcheck-eco``)
     - PASS
     - the same, with ``MASK[0]`` to ``MASK[3]`` reading 0x20, and ``TOTAL[4]`` the same as the frozen RTL's
       (numerator 0x15F1E, denominator 0x1A83E), as the coefficients' reset values promise
   * - frozen RTL without the reset of ``m_score_valid``
     - FAIL, as required
     - ``unknown after reset: m_score_valid``
   * - ECO RTL without the reset of the masking coefficients
     - FAIL, as required
     - ``unknown data: MASK[0] MASK[1] MASK[2] MASK[3] TOTAL[4]+0x0``
   * - frozen RTL with lane mutant 8 (``rst`` left out of the term stage's gate enable)
     - PASS
     - as the frozen RTL

With the corrected memory copy, the scan-shift check passed on the netlists of ``signoff-5`` (lane, top and ECO's
top), and ``make scan-shift-test`` passed.

Lane mutant 8
-------------

``runs/mutants-4.rst`` left lane mutant 8 to a four-state run with traffic. This run is that test, and the mutant
passes it. A probe counted the cycles in which the term stage's valid bits or its ``active`` output were unknown:
4, in the frozen RTL and in the mutant alike. In simulation the gated clock's first edge from an unknown gate is a
rising edge for the stage's flops, which then load their reset values. In silicon a valid bit that powers up set
opens the gate, and the reset clears it. The mutant stays a survivor with no test that can see it.

Not checked
-----------

The bench holds the previous-luma stream idle and sends a first frame only, so the motion path's read of
``s_axis_prev`` and the model window are not exercised in four-state. It checks that values are known, not that
they are right; the testbench checks values.
