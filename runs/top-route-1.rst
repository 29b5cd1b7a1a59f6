Top level: clock tree, routing and first sign-off
=================================================

This run took the top from its placement at the frozen outline (top-place-7) through its clock tree, global and
detailed routing, fill and GDS, on the routed lane's views (lane-route-1), and ran ``signoff`` on it.

Clock tree
----------

The clock-tree stage flattened 98 nested clock gates, built the registers' tree, and then fed the lanes and hung
the memories on the tree. The lanes' registers arrive 174.5 ps after their clock pin (the lane's abstract, from its
extracted layout), so their pins were aimed at the top registers' mean less that figure.

.. code-block:: text

   Lane insertion 174.5 ps
   Lane registers at 303.1 ps, the top's at 397.4 ps
   Clocked u_lane0 from net5587 with 10 buffers: 225.2 ps, target 222.9 ps
   Clocked u_lane1 from clknet_2_1_0_clk with 0 buffers: 217.6 ps, target 222.9 ps
   Clocked u_dlm/u_band_row2/u_macro from clknet_leaf_14_clk with 4 buffers: 381.8 ps, target 381.6 ps
   Clocked u_dlm/u_haar_row1/u_macro from clknet_2_1_0_clk with 0 buffers: 443.5 ps, target 381.6 ps
   Found 4232 endpoints with hold violations.
   Inserted 7383 hold buffers.

The top's own tree is the main miss of this pass. Its registers arrive from about 400 to 550 ps at the slow corner
(global-route estimates), so insertion exceeds the 350 ps limit before the lanes are counted, and the spread left
4,232 hold misses for repair. The tree builder's one tree from the southwest pin reaches about 150 gated groups
over a 324 x 203 um die. The planned trunk on M6 and M7, with taps for the bands and the channel, was not built in
this pass.

Three earlier attempts of this stage stopped on faults of the stage script, each fixed before the next: the lanes'
pins were timed before the clock arrival was updated (FLW-0042), a dummy load's open output was followed as a
net, and the first try tapped the memories on the lanes' feed net far from them (arrivals up to 1,867 ps). The
first complete try also used lane views written from the lane's global route, whose insertion (307 ps) was 130 ps
over the extracted one, and was run again on the final views.

Routing
-------

Repair after global routing was stopped after 85 minutes: its hold repair legalized the placement after every pair
of buffers. The top now skips repair after global routing, and global routing alone took 4 minutes with no overflow.

.. code-block:: text

   Total          4405798        423549            9.61%             0 /  0 /  0
   stage 10_global_route
   setup_wns_ps -346.7   setup_tns_ps -43889.3   hold_worst_slack_ps -42.0   cells 44999   slvt_pct 13.6

Most of that setup figure is on paths from ``scan_en``, which the flow's constraints leave free so that shift paths
get hold repair, into the AHB slave: the port is budgeted from the core clock's registers, which arrive 300 ps after
the AHB clock's. Sign-off holds ``scan_en`` constant in each mode. The real misses are in the design:

.. code-block:: text

   u_dlm/u_issue -> u_dlm/u_haar      54 endpoints  -132.2 ps  36 levels  slot_count[2] -> request_pixels[23]
   (top) -> u_temporal/u_prefetch      1 endpoint   -160.4 ps  15 levels  reset -> clock gate enable
   u_totals -> u_totals              267 endpoints   -53.4 ps  23 levels  lane1_valid -> acc_den[1][39]
   u_fusion/u_exp2 -> u_fusion/u_form  2 endpoints   -24.1 ps  14 levels

The detail-loss unit's slot decode (36 levels) and the totals' 40-bit accumulate are RTL changes for the next pass,
with this report as their reason.

Detailed routing at 14 threads took 37 minutes for its first pass and then converged to 3 markers, where it still
stood after 13 passes when the session that ran it ended. The stage now stops after 24 passes
(``route_passes``), and the second run, at 10 threads, ended in 91 minutes with the same 3 markers, each an M4
spacing between a memory's read-data pin wire and the memory itself:

.. code-block:: text

   Number of violations = 9821, 1040, 569, 12, 3, 3, ... (24 passes)
   violation type: Metal Spacing  srcs: net:u_dlm/haar0_read_data\[0\] inst:u_dlm/u_haar_row1/u_macro  on Layer M4
   violation type: Metal Spacing  srcs: net:u_dlm/row_read_data\[128\] inst:u_dlm/u_band_row1/u_macro on Layer M4
   violation type: Metal Spacing  srcs: net:u_dlm/row_read_data\[64\] inst:u_dlm/u_band_row2/u_macro  on Layer M4

The final stage then filled the rows and wrote the netlist and parasitics (flow figures, slow corner with
``scan_en`` free):

.. code-block:: text

   stage final
   setup_wns_ps -99.8   setup_tns_ps -4720.5   hold_worst_slack_ps -34.4   cells 44998   slvt_pct 13.6

First sign-off run
------------------

A first run of every layout check (``--only`` without the function checks) used the lane views of lane-route-1,
which the top was built on, while the lane was routed again. It found four faults of the project's own
configuration, each fixed before the whole run:

- ``crossings``: 84 crossings with no entry. The top's configuration now lists the request and acknowledge
  synchronizers, the two resets, the address, data and response words that they qualify, and the scan path into
  ``u_lane0``; the check then passed 8 of 8.
- ``structure``: 23 unread inputs, all of which the interface ignores (``haddr[1:0]``, ``hsize``, ``htrans[0]``, the
  unused bits of the pixel pair and of ``tuser``, ``s_axis_prev_tlast``, and ``tuser[8]``, since a stripe starts on
  the pair after an eos). They are listed, and the check passed 7 of 7.
- ``slack`` in shift mode: hold -196.7 ps on 45 register-bus D pins fed from the AHB domain, and removal -24.9 ps
  at the reset synchronizer from ``rst_n``. The shift constraints now bound ``rst_n`` as the functional ones do and
  drop hold on those 45 D pins, which ``scan_en`` deselects; the chains' SI paths between the trees keep theirs.
- ``equiv`` and ``rtl``: the lanes' ``scan_in`` pins differ from the RTL, which chains ``scan_in`` through
  ``u_lane0`` and ``u_lane1`` to ``scan_out``, while the stitching puts the lanes at the end of each chain. The
  ``[[inserted]]`` entry names ports only, so this stands until the stitching puts the lanes first, as the RTL
  does (next pass).

Whole sign-off run
------------------

``signoff run signoff/murau_vqm.toml -j 8 --record`` then ran on the same layout, with its GDS merged again with
the lane of lane-route-2 and that lane's views. The top was not built again on them, so its routing still follows
the older lane abstract.

.. code-block:: text

   FAIL  slack     setup/func/SS -112.1 ps (96 endpoints), hold/func/FF -40.3 ps (98 endpoints)
   FAIL  clocks    port_skew/func/SS 85.3 ps (at most 41.65); slew 143.5 ps at u_totals/moving CLK
   FAIL  electrical  slew 374 ps at clone_1_u_temporal/u_prefetch/_2884_/SE, 371 ps at clkbuf_leaf_14_clk/A
   FAIL  lvs       1 short: net5672 to the inside of u_lane0
   FAIL  macros    lef/vqm_lane: 11 differences from the LEF that the layout was made with (obstructions)
   FAIL  routing   3 router markers (M4 spacing at three memories' read-data pins)
   FAIL  equiv, rtl  8 lane scan_in pins; rtl also 240 totals registers unpaired
   FAIL  levels    vqm_lane: its own run does not pass
   PASS  ir (VDD 2.39%, share 2.4%), drc, gatesim, bench, coverage, crossings, structure, sdc, power, ...
   OPEN  mutants   25 of 30
   SIGNOFF FAIL murau_vqm (not signed off): 19 passed

The short and the obstruction differences have one cause: the top read the lane's abstract at its floorplan, from
the lane's global route, and the current lane's shapes reach 0.18 um further north. An M2 wire of the top at
y 86.355 um, inside the lane's die but outside the old obstruction, touches them. The next pass builds the top on
the current lane views, with an abstract whose obstructions cover the whole die.

The project's own checks on these two runs:

.. code-block:: text

   PASS levels_figures utilization 55.3% of 321.8 x 201.2 um, SLVT 15.2%, drop 2.82%
        Drop on VDD: top 2.39% + lane 0.437% = 2.82% (at most 3%)
   PASS scan_shift_murau_vqm  chains of 1922, 1925, 1923, 1925, 1924, 1923, 1925, 1925 flops shift exactly
   PASS xcheck
   FAIL check_floorplan_final utilization: 55.3% of the core, target 52% +- 2

The flat timing and cross-level clock scripts first stopped on 1,224 drivers without parasitics. All of them
drive nets with no load (the tree's dummy loads, unused memory bits, unread inputs), so the scripts now count those
apart and hold only the others to 1% of the cells.

.. code-block:: text

   FAIL flat_timing: func/slow setup slack -112.6 ps, hold slack -26.2 ps; func/fast hold slack -18.6 ps;
        shift/slow hold slack -31.7 ps; shift/fast hold slack -30.6 ps
   FAIL clock_levels: slow insertion_ps 528.8 over 350, skew_ps 228.0 over 80, top_skew_ps 193.6 over 20,
        lane_pin_ps 217.5 over 120, lane_insertion_ps 311.3 over 200, lane_skew_ps 71.1 over 20,
        level_offset_ps 91.9 over 15

A trial of the lane's gate splitting at the top's tree (40 um squares, clusters within 20 um, judged before repair
on the same placement) gave 87 more gates and registers at 281 to 530 ps (mean 467, spread 249 ps) against 225 to
606 ps (mean 451, spread 381 ps). It narrows the spread but not the insertion, so the top still needs its trunk.
