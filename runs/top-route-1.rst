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
stood after 13 passes when this record was written. It had not finished, so the top has no final database, GDS or
sign-off run from this pass.

.. code-block:: text

   Number of violations = 9821, 1040, 569, 12, 3, 3, 3, 3, 3, 3, 3, 3, 3
