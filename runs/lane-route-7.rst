Lane: tree cells off the row ends, and the last-violations stage
================================================================

The lane's static drop of lane-route-6 (0.647% on VDD and 0.665% on VSS against its 0.6% share) sat on the tap
buffer ``clock_tap_2_1`` at the east end of a cell channel's row. The voltage map of that run showed the cause: its
worst nodes were all clock cells (tap buffers, gate copies) within 2 um of a row's end at a macro's halo, beyond the
last M5 strap of the row, so their current ran along the 18 nm M1 and M2 rails of a dead end. The tree placed each
cell at its group's middle, and when that middle lay over a macro, legalization put the cell at the nearest row
end: 465 of the 894 tree cells of lane-route-6 stood within 2.7 um (one strap pitch) of a row end.

Fix: each tree cell now goes into the nearest row segment at its height, at least 3 um from either end
(``clear_of_row_ends`` in ``flow/clock_tree.tcl``, ``clock_row_end_margin`` in the settings). The clock rule also
doubles spacing only, as the top needs, and the timing stage is now the last-violations stage (setup swaps, slew
and hold buffers, routed incrementally).

The run rebuilt the lane from its clock-tree stage on the placement of lane-route-5
(``make lane-gds lane-views -o build/flow/vqm_lane/8_detail_place.odb THREADS=8``). Only the static drop was signed
off here (``signoff run signoff/vqm_lane.toml --only ir``); the whole lane is signed off in the clean sign-off run.

.. code-block:: text

   Built tree: 190 groups, register means 192.5 to 239.8 ps, mean 214.1 ps
   Trimmed tree: 190 groups, register means 212.2 to 242.3 ps, mean 225.7 ps
   [INFO DRT-0199]   Number of violations = 0.
   Before: setup 23.4 ps at SS, hold 11.4 ps
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   ECO: 3 cells added, 0 moved, 0 resized, 5 nets to route again
   stage abstract
   core_clk slow registers 4572 arrival_ps min 182.7 mean 200.9 max 220.9 skew 38.2
   Percentage drop  : 0.37 %   (VDD)
   Percentage drop  : 0.45 %   (VSS)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-6
     - lane-route-7
   * - tree cells within 2.7 um of a row end
     - 465 of 894
     - 38 of 882
   * - registers after the pin at SS, without the port's driver: earliest, mean, latest (ps)
     - 172, 217, 240
     - 183, 201, 221
   * - registers' spread at SS (ps)
     - 67.6
     - 38.2
   * - hold buffers, clock-tree and global-route stages
     - 3,237
     - 3,816 (3,700 and 116)
   * - static drop, VDD and VSS (share 0.6%)
     - 0.647% and 0.665%
     - 0.37% and 0.45%
   * - detailed route
     - 16 min, 0 markers
     - 18 min, 0 markers
   * - last-violations stage
     - 8 SLVT swaps
     - 3 slew buffers on 2 nets, 5 nets routed again

The hold-buffer count rose by 18% while the registers' spread fell to 38 ps. The cause was not traced. Most of the
3,793 endpoints that the clock-tree stage repaired fall under its 20 ps hold margin rather than under the skew.

The final stage reads 0.2 ps of hold slack on one path (``u_vfilter/access_sums[22]`` to
``u_hfilter/row_class[0][2]``) with the flow's constraints, where the last-violations stage had read 11.4 ps before
its three buffers were routed. The path was not traced further here; the clean sign-off run judges the lane's hold.
