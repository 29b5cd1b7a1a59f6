Survivors of the released design
================================

The sign-off runs of the released design left four survivors of the top's main draw, three of the lane's and three
of the ECO's, and eight in the control draws. Each was traced to what it changes at the ports. Lane mutants 2 and
108 and control mutant 104 of the top and the ECO broke two rules of the specification that the testbench did not
check: the divider's quotient for gains of 32 to 63, and the clock gating's promise that a pipeline drains when its
input pauses. The testbench now checks both, and the other survivors change nothing that the ports show or that a
stated rule bounds. The RTL, the draws and the sign-off files are as they were.

Cause and fix
-------------

The lane's sign-off configuration ran only the ``workload`` run, whose source is always valid, so a beat never
stands alone in the lane and no window is left behind in a pipeline when the source pauses. No case gave the
divider a second quotient digit of 1 from a 12-bit remainder either.

- The testbench checks a drain rule in every run: once ``s_axis_pix_tvalid`` has been low for 100 cycles, with
  ``m_axis_blur_tready`` high and no pair short of its previous-luma sample, every blurred-luma sample of the pairs
  taken has been sent (assertion ``blur_drained``).
- A new run, ``+test=gain``, streams the new gain case (``tests/gen_gain_case.py``), two frames of binary noise
  whose reconstruction carries 34 to 110 times the source's contrast. Its fourth row in each frame comes as single
  pairs 30 cycles apart, with a pause of 150 cycles after every fourth pair when that pair completes a window, 16
  pauses in all. The lane's sign-off runs it beside ``workload``. The top's and the ECO's benches already have the
  twelve runs that a bench may have, so there the gain case runs at the end of ``+test=edge``.

The ``workload`` run is unchanged, so its figures and the power activity that sign-off takes from it stay as they
were. A bit-level copy of the divider, run over the gain case's windows, takes the changed path of lane mutant 2 in
2,281 of its 5,178 divisions, and in none of the other cases.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - mutant
     - change
     - what it breaks
     - test, or why none
   * - top 7, ECO 7
     - ``vqm_fusion.sv:337``, ``rb_addr[2]`` stuck at 1 in the word-3 decode of ``model_write``
     - A write of word 2 also raises the model memory's write pin. Its enable, decoded from word 3 on its own, stays
       low, so the memory neither writes nor reads. Nothing at the ports.
     - None possible. Only a pin of an idle memory changes, which the tool sets aside for kit memories, but its
       analysis did not end on this design. Survives.
   * - top 17, ECO 18
     - ``vqm_lane_vfilter.sv:162``, bit 5 of ``access_select[3]`` stuck at 0
     - Nothing. No row class takes tap 3 from the current row, so the bit is 0 from the first clock edge of the
       reset on.
     - None possible. The mutant is equivalent, and the tool's proof did not end within its minute. Survives.
   * - top 24, ECO 25
     - ``vqm_clock_gate.sv:10``, the Haar stage's gate enabled in every cycle
     - Power only. The idle stage loads values that every later stage reads under its valid bits, which stay 0,
       and the Haar memory's address and write pins move while its enable is low. The same change at the temporal
       unit's gate (top 14) was proved equivalent.
     - None possible. Survives.
   * - top 31
     - ``vqm_dlm.sv:101``, ``rb_done <= 1'b0`` inverted
     - The detail-loss unit answers throughout a core reset, so the register bus raises its acknowledge for one
       ``clk`` cycle after the reset ends, with no access. The AHB half can see it only at the ``hclk`` edge at
       which it sees the reset end, so a transfer that waits then starts one ``hclk`` cycle later. The interface
       guide gives the wait states as about 8 and sets no bound.
     - None without a stated bound. The transfer lengths measured with the same change (mutant 30 of
       ``runs/mutants-2.rst``) were the same as without it. Survives.
   * - top 102, ECO 102 (control)
     - ``vqm_lane_moments.sv:212``, ``delay_valid[1]`` left out of ``active``
     - A window that is alone at stage 1 of the divider's delay line waits there until the next window enters.
       Its term reaches the ports only in a frame total, and each scale's last windows come in consecutive flush
       beats, which carry a waiting term out before the total settles.
     - None possible. Survives.
   * - top 104, ECO 104 (control)
     - ``vqm_lane_hfilter.sv:372``, the first three stages of ``active`` inverted
     - A beat without beats in the three cycles before it waits in the horizontal filter until the next beat, so
       its blurred-luma sample does not come while the source pauses.
     - Drain rule with the sparse row of the gain case. Caught.
   * - lane 2
     - ``vqm_divider.sv:55``, ``partial[11]`` stuck at 0 in stage 1's first trial subtraction
     - When the second quotient digit is 1 and the partial remainder has bit 11 set (``g`` of 32 to 63 with ``vx``
       above 1,024), the digit becomes 0 or the remainder loses 2,048, so ``g``, ``p`` and the fidelity totals are
       wrong.
     - Gain case. Caught.
   * - lane 8
     - ``vqm_lane.sv:103``, ``rst`` left out of the term stage's gate enable
     - Nothing in two-state logic. Every flop that the reset clears is a valid stage of the enable, so a set flop
       opens the gate and the reset clears it. The pyramid's gate without its reset (top 105) was proved
       equivalent. From an unknown start the valid bits could stay unknown, but the project's four-state X check
       passes with this change (it sends no frame).
     - None in the two-state bench. Survives.
   * - lane 10
     - ``vqm_clock_gate.sv:10``, the test enable of the moments gate inverted
     - Power only. With ``scan_en`` low the gate passes every edge, as with its enable stuck at 1, which was proved
       equivalent at the top (top 30).
     - None possible. Survives.
   * - lane 95 (control)
     - ``vqm_lane_hfilter.sv:372``, ``item_valid`` stuck at 1 in ``active``
     - Power only. The horizontal filter's gate is open in every cycle.
     - None possible. Survives.
   * - lane 107 (control)
     - ``vqm_lane_terms.sv:208``, ``product_valid`` left out of ``active``
     - As top 102, for a gain alone at the product stage of the term stage.
     - None possible. Survives.
   * - lane 108 (control)
     - ``vqm_lane_vfilter.sv:226``, ``access_valid`` inverted in ``active``
     - An item without items in the two cycles before it waits at the line-buffer access stage, and when it moves
       on, the memory's read data is gone. Its sample is late and wrong.
     - Drain rule with the sparse row of the gain case. Caught.
   * - lane 109 (control)
     - ``vqm_lane_hfilter.sv:90``, the reset value of ``beat_valid`` set to 1
     - One phantom beat after each lane reset, from the lane's input registers. Every scale's row state starts at
       the first row, so the phantom at most writes a line-buffer word that the next stripe writes again before it
       reads it. No port effect was found in any of the twelve runs of the top with it, but it is not proved.
     - None found. Survives.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``murau_vqm``
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 19 of 20
   * - ``vqm_lane``
     - 27 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20
   * - ``murau_vqm_eco``
     - 27 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20

Each level ran at commit 3ed43a0 with its own output folder (``--out``), the ECO's after ``make eco-rtl eco-tb``,
with ``-D eco``, ``-D frozen`` and ``-D blocks`` naming the databases of ``signoff-3``. The lines that each run
printed, with the two mutant items of its report:

.. code-block:: text

   signoff run signoff/murau_vqm.toml --only bench,mutants -j 3
   PASS  bench        16 of 16 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 530 s
         all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

   signoff run signoff/vqm_lane.toml --only bench,mutants -j 3
   PASS  bench        5 of 5 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 208 s
         all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
         control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   signoff run signoff/murau_vqm_eco.toml --only bench,mutants -j 4 -D eco=... -D frozen=... -D blocks=...
   PASS  bench        16 of 16 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 451 s
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The notes of each run name the survivors of the table above. Its ``mutants.csv`` gives lane 2 and lane 108 as
caught by ``+test=gain``, and top 104 and ECO 104 as caught by ``+test=edge``, which now ends with the gain case.
The same tests, with the gain case at the end of ``workload`` instead, gave the same counts in an earlier trial.

Not checked
-----------

The testbench cannot see a clock-gate enable, since the sign-off command's benches reach no signal inside the
design and its mutants are simulated flattened. The gate rules that only move power therefore stay untested. The
interface guide sets no bound on an AHB transfer's wait states, so top 31 cannot fail a test. The four-state X check
resets the design and sends no frame, so it does not see a term stage whose valid bits stay unknown (lane 8).

Coverage and gate simulation on the new bench are in ``runs/signoff-3.rst``.
