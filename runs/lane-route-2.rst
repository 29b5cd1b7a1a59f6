Lane from the frozen RTL, second full pass
==========================================

This run took the lane from a new synthesis of the frozen RTL through every flow stage to GDS and its views, and ran
``signoff run signoff/vqm_lane.toml`` whole (``--record``). It follows lane-route-1, whose misses gave the changes
below.

Changes
-------

- Synthesis from the frozen RTL, since the layout of lane-route-1 predated the divider's last change (its
  ``rtl`` check found 361 registers that differ).
- The outline is fixed at 3,504 sites by 312 rows, so that the new netlist keeps the view that the top is built on.
  The floorplan otherwise sizes the core from the synthesized area, which moved from 4,105 to 4,221 um2.
- Clock gates split by 40 um squares before the tree is built (``split_clock_gates`` in ``flow/cts.tcl``): each gate
  is copied so that every copy clocks the registers of one square and stands at their middle. The copies share the
  gate's clock and enable.
- Leaf clusters within 20 um instead of 30 um, for the 64.5 ps leaf slew.
- M5 straps at 2.7 um instead of 5.4 um. A grid trial on the routed lane of lane-route-1 (the grid rebuilt by
  ``pdngen`` at other pitches and solved by ``analyze_power_grid`` with the flow's default activity) compared the
  drop at sign-off's worst point:

  .. list-table::
     :header-rows: 1

     * - grid (M5, M6, M7 pitch, um)
       - drop at the old worst point
       - 99th percentile
     * - 5.4, 5.4, 10.8 (lane-route-1)
       - 1.00
       - 1.00
     * - 5.4, 5.4, 5.4
       - 0.60
       - 0.84
     * - 5.4 with 0.216 um straps, 5.4, 5.4
       - 0.46
       - 0.59
     * - 2.7, 5.4, 10.8
       - 0.21
       - 0.50
     * - 2.7, 5.4, 5.4
       - 0.16
       - 0.40

  Most of the drop lay in the M5 straps and their via stacks down to the rails, so M5 at 2.7 um was taken, which
  keeps M7 free for signals.
- A setup margin of 10 ps and a hold margin of 20 ps in the lane's repairs, and setup repair without a pass limit.

Flow
----

.. code-block:: text

   Cells 4221 um2, macros 7022 um2: core 189.216 x 84.240 um
   Flattened 12 nested clock gates
   Split clock gates into 53 more copies
   core_clk slow registers 4562 arrival_ps min 231.8 mean 262.7 max 303.3 skew 71.5     (tree, estimates)
   Inserted 5343 hold buffers.
   stage 9_cts       setup_wns_ps -2.5   hold_worst_slack_ps 16.7   cells 38060   slvt_pct 15.9
   Total          1576057        363959           23.09%             0 /  0 /  0
   stage 10_global_route  setup_wns_ps -3.9   hold_worst_slack_ps 19.4   cells 38357   slvt_pct 16.1
   Number of violations = 11583, 2191, 1804, 76, 15, 15, 0
   cpu time = 09:40:06, elapsed time = 01:48:22, peak = 17506.64 (MB)       (6 threads)
   core_clk slow registers 4562 arrival_ps min 142.1 mean 175.1 max 212.1 skew 70.0     (final, extracted)
   core_clk slow registers 4562 arrival_ps min 131.4 mean 164.4 max 201.5 skew 70.0     (abstract, slow view)

With the gates split, the tree's registers arrive 33 ps earlier on average and spread over 72 ps instead of 98 ps,
judged at the tree on the same estimates. The hold margin added about 2,100 hold buffers over lane-route-1, and
detailed routing took twice as long.

The flow's own final report reads hold -28.8 ps at the fast corner into a line-buffer memory's write enable, with all
corners loaded in one session. Memories 1 and 2 are clocked 21 ps after the registers' mean on the extracted
layout, since their delay chains were aimed on placement estimates. Sign-off, one corner at a time, passes hold.

Sign-off
--------

``signoff run signoff/vqm_lane.toml -j 7 --record`` passed 22 checks. Setup, hold, clocks, drop and the RTL
comparison, each a miss in lane-route-1, now pass, and their rows in ``signoff/pending`` are removed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 3 pins over; worst u_hfilter_gate_u_gate_split_3/SE 0.3331 ns (at most 0.32)
   PASS  rtl, equiv, lvs, drc, routing, gatesim, power, bench, coverage, mutants, crossings, sdc, ...
   SIGNOFF FAIL vqm_lane (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical
   (rtl, ir, slack and clocks fail only on their stale pending rows: "nothing fails under the pending row")

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1
     - lane-route-2
   * - setup WNS, SS (ps)
     - -37.9
     - +14.1
   * - hold WNS, FF (ps)
     - -6.5
     - +7.0
   * - port-register skew, SS (ps, limit 41.65)
     - 76.4
     - within
   * - static drop VDD (share 0.6%)
     - 1.06%
     - 0.437% (from the summed figures)
   * - registers differing from the RTL
     - 361
     - 0
   * - cell area (um2)
     - 5,203
     - 5,298
   * - power (mW)
     - 38.98
     - 39.43

The one miss left is the slew at the test enables of three clock-gate copies. The copies keep the first gate's leaf
of the scan-enable tree, which can stand the lane's width away. A routed ECO stage that moves each gate's test
enable to its nearest leaf was tried on this database: it moved 12 pins onto 12 leaves, but the detailed router
then worked over the whole lane (586 and 420 markers after its first two passes, about an hour) and was stopped
at the session's landing point. The stage is not in the flow. The better fix is to connect each copy to its
nearest leaf where the gates are split, before the tree is built.
