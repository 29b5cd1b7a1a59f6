Top level: the current lane views, chains that end in the core domain, and a denser upper grid
==============================================================================================

This run built the top again from synthesis on the lane's final views (lane-route-5), with five changes that
each answer a miss of top-route-3:

.. list-table::
   :header-rows: 1

   * - miss in top-route-3
     - change
   * - RTL comparison: 551 registers differ
     - the detail-loss issue takes its level-1 slot from its counter's low bit (RTL change after freeze)
   * - crossings, shift hold at ``scan_out[7]``
     - AHB flops before the core flops on their chain, so every chain ends in the core domain
   * - drop 5.9%
     - M8 and M9 straps at 8 um instead of 20 um, bump feed points written again
   * - slew on 39 pins
     - ``repair_design`` after global routing (``route_repair {design}``)
   * - placed on the first lane build's views
     - built from synthesis on lane-route-5's views

The top was run in a folder of its own on a copy of the lane's views, while the lane was rebuilt
(``make top-gds BUILD=build/flow4 BLOCKS_DIR=build/views_eco THREADS=8``). The rebuilt lane's LEF, Liberty at
each corner and clock report were then compared with the copies byte for byte and were equal, so the top was
moved into ``build/flow``; its GDS was merged again with the lane's final GDS.

RTL comparison
--------------

Synthesis had merged the issue unit's level-1 slot register with the slot counter's low bit, which always
equals it. Sign-off's comparison then guessed the slot registers to be a recoded state machine, the guess failed,
and every register that reads the slot or sits behind the Haar split's clock gate differed, along with the
registers that lost their partners (``impaired_magnitude[2][*]`` against ``[0][13..16]``, names that synthesis
widens from small unpacked arrays). With the slot taken from the counter, the comparison passes (7 of 7 items).
The widened array names stand, and the comparison pairs them by behaviour.

Scan chains
-----------

.. code-block:: text

   Chain 0: u_lane, then 757 flops
   ...
   Chain 7: u_lane, then 757 flops
   Inserted 1 lockup latch

The AHB flops now follow the lane's segment on chain 0 and hand over to the core flops through the lockup latch,
so no chain ends on an AHB flop. This also let the tree's hold repair finish. In top-route-3 it had stopped after
56 buffers (RSZ-0064, -15.8 ps left on ``u_pix_in/px_y[5]/SI``, the first core flop after the lane's segment);
now it met every endpoint with 4,563 buffers (+0.9% area). The path it had stopped on is gone, since the lane's
segment now hands over to AHB flops, which the hclk tree clocks about 300 ps before the lane's registers.

Power grid
----------

The sign-off analysis puts the lane's whole current on the middle row of its supply pins, 17 um from the nearest
M8 strap at a 20 um pitch, and the north-west corner lies about 110 um from the nearest bump. The grid of the
top-route-3 layout was rebuilt with other strap pitches and analysed with the sign-off's own script:

.. list-table::
   :header-rows: 1

   * - M8 / M9 pitch
     - VDD
     - VSS
   * - 20 / 20 um (top-route-3)
     - 5.90%
     - 5.94%
   * - 8 / 10 um
     - 1.67%
     - 1.98%
   * - 8 / 8 um (taken)
     - 1.33%
     - 1.38%

With the lane's current spread over its pins by the lane's own via currents, the 8 um grid read 1.36% and
0.91%, so the result does not rest on the lumped node. M8 and M9 carry power only. The drop check of this run
passes at 1.38% (VSS, at the lane's node), and the levels add to 1.96% against 3%.

Clock tree, routing and timing stage
------------------------------------

.. code-block:: text

   Split clock gates into 106 more copies, each on its nearest scan_en leaf
   Lane insertion 322.9 ps, lane pin at 189.2 ps, target 512.1 ps
   Pass 3: 6 buffers added, groups at 503.5 to 520.8 ps, lane pin at 188.0 ps (0 buffers)
   [INFO RSZ-0032] Inserted 4563 hold buffers.
   Total          4486310        391138            8.72%             0 /  0 /  0
   [INFO RSZ-0034] Found 48 slew violations.
   [INFO RSZ-0038] Inserted 87 buffers in 48 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:22:44, elapsed time = 00:12:56
   Before: setup -57.6 ps at SS, hold -13.6 ps
   Swapped 39 cells to SLVT                              (setup -57.8 ps afterwards)

Every setup miss starts at ``m_axis_blur_tready``. Its 430 ps input budget leaves too little time for the logic
into the stream FIFO's clock-gate enables at the east edge and for the wire across the die to the temporal
unit's credit at the west edge. The SLVT swaps left the worst path as it was; why the stage swapped no cell on it
was not traced. Closing it needs a register slice behind the port (an RTL change), which this run did not make.

Whole sign-off
--------------

``signoff run signoff/murau_vqm.toml -j 10 --record``, with the misses below listed in signoff/pending. A first
run with the same layout ended in SIGNOFF FAIL on the port-skew item of ``clocks``, which was not yet listed.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst place1920/A 0.3352 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.029389 ns, m_axis_blur_tready to u_blur_fifo__3202__split_1/ENA; 64 of 12834
           fail hold/func/SS: -0.025944 ns, s_axis_pix_tuser[11] to u_pix_in/pin_pair[30]$_DFF_P_/D; 34 of 12753
           fail hold/func/FF: -0.013226 ns, s_axis_pix_tdata[2] to u_pix_in/pin_pair[2]$_DFF_P_/D; 49 of 12753
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.044926 ns (at most 0.04165), u_pix_in/pin_pair[31]$_DFF_P_/CLK at
           0.4735, mean 0.4286; 34 of 138 port registers over
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

The hold and port-skew misses have one cause: the pixel-input registers in ``u_pix_in`` sit behind a clock-gate
copy whose clock arrives up to 45 ps after the registers' mean, which the input budgets follow. Hold was met at
the tree with a 10 ps margin on estimated wires, and the routed clock wires took the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-4
   * - setup / hold slack, sign-off (ps)
     - -61.0 / -11.4 (FF)
     - -29.4 / -25.9 (SS), -13.2 (FF)
   * - shift-mode hold (ps)
     - -93.6 at ``scan_out[7]``
     - -25.9 (the same pixel inputs)
   * - slew misses
     - 39 pins
     - 3 pins
   * - static drop (VDD, VSS)
     - 5.90%, 5.94%
     - 1.33%, 1.38%
   * - RTL comparison, crossings
     - fail, fail
     - pass, pass
   * - hold buffers (tree stage)
     - 56 (stopped)
     - 4,563
   * - cells, cell area (um2)
     - 39,609, 5,910
     - 40,156, 5,968
   * - utilization of the core
     - 50.6%
     - 50.7%
   * - detailed route
     - 10 min, 0 markers
     - 13 min, 0 markers

The project's own checks on this layout: scan shift passes (eight chains of 1,327 or 1,328 flops shift
exactly), four-state reset passes, the final floorplan check passes (50.7% on 1.600:1), and the summed figures
pass (drop 1.96%, SLVT 16.0%). Flat timing and the clocks across levels fail, with the figures in
signoff/pending: insertion 479.3 ps against 350, and the lane's own 347 ps against 200 (runs/lane-route-5.rst).

``doc/images/murau_vqm_routed.png`` shows this GDS.
