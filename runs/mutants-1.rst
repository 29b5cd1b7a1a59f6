Mutants of the top level
========================

``signoff run signoff/murau_vqm.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic. The
first run on the full testbench caught 22 of 30 and 19 of 20. The testbench then gained four checks, and the second
run caught 25 of 30 (26 needed) and 19 of 19 control mutants (one proved equivalent).

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - outcome
   * - 9
     - accumulator bit 7 of the score loop inverted
     - caught: the ``regs`` run scores a model whose result the testbench works out itself, with weights that set bit
       7 of every product
   * - 18
     - a remainder bit of divider stage 3 in lane 1
     - caught: the ``edge`` run adds the ``contrast`` case, whose gains of 4 to 6 reach this divider path
   * - 28
     - first stage of the reset synchronizer never reset
     - caught: every run checks that no handshake happens before the fourth ``clk`` edge after ``rst_n`` rises
   * - 97 (control)
     - a product-valid flop of lane 0 resets to 1
     - caught: ``reset_both`` ends with a reset during which a sof pair is already offered
   * - 4
     - the clock-gate enable of lane 1's term stage inverted for one valid stage
     - survives: a frozen term is always freed by the following flush beats before its scale settles, so only the
       timing of internal terms changes
   * - 8
     - the model commit also strobed by a write of word 2
     - survives: the strobe comes while the model memory's enable is low, so nothing is written
   * - 17
     - bit 9 of the previous-luma quota stuck at 0
     - survives: the quota never exceeds 448 (two rows of 224 interior pairs), because the input needs a sample for
       every pair from a stripe's third row on
   * - 24
     - clock-gate enable of the detail-loss Haar stage stuck at 1
     - survives: the extra edges load zeros into valid bits and data that no stage reads
   * - 29
     - the detail-loss unit's register answer set during reset
     - survives: the pulse can at most add one ``hclk`` wait state to the first transfer after a core reset, which the
       interface leaves free

The check stays open in ``signoff/pending`` with 25 of 30. None of the survivors was removed by changing the design or
the draw.
