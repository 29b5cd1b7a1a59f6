Runs
====

Each row is one run of the flow or of a sign-off check that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with 30 ps of uncertainty and 5% derates, hold at the fast corner. Rows up to placement use
ideal clocks and the flow's own reports; clock-tree and global-route rows use propagated clocks and estimated
wires; sign-off rows come from ``signoff`` on the extracted layout. TNS is in ns. Area counts standard cells
only. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 11 9 9 9 11 11

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``synthesis-1`` lane
     - synthesis
     -
     -
     -
     -
     -
     - 31,572
     - 4,105
   * - ``synthesis-1`` top
     - synthesis
     -
     -
     -
     -
     -
     - 33,939
     - 4,647
   * - ``lane-place-1``
     - detailed placement
     - -824
     - -1,813
     - -13
     - 0
     - not routed
     - 39,965
     - 5,422
   * - ``lane-place-2``
     - detailed placement
     - -914
     - -1,828
     - 
     - 
     - not routed
     - 
     - 
   * - ``lane-place-3``
     - detailed placement
     - -445
     - -574
     - -12
     - 0
     - not routed
     - 35,952
     - 4,939
   * - ``lane-place-4``
     - detailed placement
     - -27
     - -0.24
     - -14
     - 0
     - not routed
     - 32,116
     - 4,638
   * - ``lane-place-5``
     - detailed placement, views
     - -32
     - -0.35
     - -14
     - 0
     - not routed
     - 32,341
     - 4,675
   * - ``top-place-1``
     - floorplan
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - ``top-place-2``
     - scan stitching
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - ``top-place-3``
     - detailed placement
     - -908
     - -3,362
     - 
     - 
     - not routed
     - 
     - 
   * - ``top-place-4``
     - detailed placement
     - -225
     - -360
     - -15
     - 0
     - not routed
     - 35,855
     - 5,320
   * - ``top-place-5``
     - detailed placement
     - -284
     - -55
     - 
     - 
     - not routed
     - 
     - 
   * - ``top-place-6``
     - detailed placement
     - -34
     - -2.5
     - -14
     - 0
     - not routed
     - 35,886
     - 5,320
   * - ``top-place-7``
     - detailed placement, outline fixed
     - -14
     - -1.1
     - -17
     - 0
     - not routed
     - 36,149
     - 5,354
   * - ``lane-cts-1``
     - clock tree
     - -25
     - -0.21
     - -4
     -
     - not routed
     - 36,197
     - 5,105
   * - ``lane-route-1`` global route
     - global route
     - -73
     - -1.6
     - -1
     - 0
     -
     - 37,511
     - 5,205
   * - ``lane-route-1`` sign-off
     - GDS, whole sign-off
     - -38
     - -0.43
     - -6.5
     - 0
     - 0
     - 37,482
     - 5,203
   * - ``top-route-1`` clock tree
     - clock tree
     - -383
     - -38
     - 5
     -
     - not routed
     - 44,999
     - 6,261
   * - ``top-route-1`` global route
     - global route, no repair
     - -347
     - -44
     - -42
     - 0
     -
     - 44,999
     - 6,261
   * - ``top-route-1`` detailed route
     - detailed route, not finished
     -
     -
     -
     -
     - 3 after 13 passes
     - 44,999
     - 6,261
   * - ``ci-lane``
     - scan stitching (global placement)
     - -24
     - -0.25
     - 
     - 
     - not routed
     - 
     - 
   * - ``lane-route-2``
     - sign-off, whole
     - +14.1
     - 0
     - +7.0
     - 0
     - 0 markers
     - 38,357
     - 5,298
   * - ``top-route-1`` final
     - sign-off, whole
     - -112.1
     - -4.87
     - -40.3
     - 0
     - 3 markers
     - 44,998
     - 6,261
   * - ``lane-place-6``
     - detailed placement, ten memories, first cut
     - -16.7
     - -0.03
     - -14.9
     - 0
     - not routed
     - 33,395
     - 4,785
   * - ``lane-place-7``
     - detailed placement, outline fixed
     - -5.5
     - -0.01
     - -15.2
     - 0
     - not routed
     - 33,190
     - 4,760
   * - ``lane-route-3`` clock tree
     - clock tree
     - 0
     - 0
     - +13.1
     -
     - not routed
     - 39,908
     - 5,460
   * - ``lane-route-3`` global route
     - global route
     - 0
     - 0
     - +14.8
     - 0
     -
     - 40,469
     - 5,504
   * - ``top-place-8``
     - detailed placement, one lane, outline fixed
     - -168
     - -22.1
     - -24
     - 0
     - not routed
     - 33,153
     - 5,086
   * - ``top-route-2`` clock tree
     - clock tree, designed trunk
     - -261
     - -60.4
     - -24
     -
     - not routed
     - 39,343
     - 5,876
   * - ``top-route-2`` global route
     - global route, stopped (overflow)
     -
     -
     -
     - not converged
     - not routed
     -
     -
   * - ``top-route-2`` second try
     - clock tree, repair buffers kept off the lane
     - -108
     - -9.4
     - -124
     -
     - not routed
     - 39,193
     - 5,852
   * - ``top-route-2`` third try
     - clock tree, second placement; global route stopped (overflow)
     - -249
     - -30.0
     - -55
     -
     - not routed
     - 38,967
     - 5,860
   * - ``lane-route-3`` sign-off
     - GDS, views and whole sign-off (SIGNOFF PASS)
     - +20.3
     - 0
     - +9.6
     - 0
     - 0
     - 40,469
     - 5,504

   * - ``lane-route-4`` sign-off
     - first layout, whole sign-off (RTL comparison failed)
     - +11.0
     - 0
     - +9.7
     - 0
     - 0
     - 40,449
     - 5,497
   * - ``lane-route-4b`` sign-off
     - divider changed, rebuilt; GDS, views, whole sign-off (open)
     - -2.5
     - -0.003
     - +9.7
     - 0
     - 0
     - 41,656
     - 5,622
   * - ``top-route-3`` clock tree
     - reset copies; tree on interim lane views, chains legalized
     - -33.9
     - -0.60
     - +8.2
     -
     - not routed
     - 39,731
     - 5,918
   * - ``top-route-3`` sign-off
     - whole sign-off, SIGNOFF OPEN (24 passed)
     - -61.0
     - -3.4
     - -11.4
     - 0
     - 0
     - 39,609
     - 5,910
   * - ``top-route-3`` final
     - tree on lane-route-4b views, routed, GDS (flow's extracted timing)
     - -75.7
     - -4.5
     - -6.5
     - 0
     - 0
     - 39,609
     - 5,910
   * - ``lane-route-5`` sign-off
     - rebuilt from floorplan, timing stage (7 SLVT swaps); whole sign-off, SIGNOFF PASS
     - +8.1
     - 0
     - +9.7
     - 0
     - 0
     - 41,656
     - 5,622
   * - ``top-route-4`` clock tree
     - new synthesis on lane-route-5 views; chains end in core domain; M8/M9 at 8 um
     - -31.6
     - -0.59
     - +9.9
     -
     - not routed
     - 40,069
     - 5,945
   * - ``top-route-4`` global route
     - repair_design after global route (87 buffers on 48 nets)
     - -81.7
     - -3.5
     - -12.8
     - 0
     -
     - 40,156
     - 5,968
   * - ``top-route-4`` sign-off
     - routed, timing stage (39 swaps), GDS; whole sign-off, SIGNOFF OPEN
     - -29.4
     - -1.2
     - -13.2
     - 0
     - 0
     - 40,156
     - 5,968
   * - ``lane-cts-2``
     - clock tree built by stages, SLVT
     - 0
     - 0
     - 18
     -
     - not routed
     - 38,963
     - 5,324
   * - ``lane-route-6`` sign-off
     - whole sign-off: FAIL on ir only (0.66%, share 0.6%)
     - +16.5
     - 0
     - +9.6
     - 0
     - 0
     - 39,141
     - 5,338
   * - ``top-route-5`` sign-off
     - whole sign-off: FAIL on drc, clocks (AHB slew), levels; electrical open
     - +11.4
     - 0
     - +4.3
     - 0
     - 204
     - 37,318
     - 5,581
   * - ``lane-route-7``
     - final, ir only signed off: PASS (0.37% and 0.45%)
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-1`` lane
     - whole sign-off from a clean checkout: PASS, 27 checks
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-1`` top
     - whole sign-off, top rebuilt from its clock-tree stage: PASS, 28 checks
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``eco-1``
     - late change spliced into the signed-off top, routing (setup on placement estimates)
     - -311
     -
     -
     -
     -
     - +1,161 added
     -
   * - ``eco-2``
     - late change, repair kept to its own nets, detailed route (extracted)
     - -84.9
     - -0.89
     -
     -
     - 0
     - +1,349 added
     -
   * - ``eco-3``
     - late change with SLVT multiply flops, final stage and GDS
     - -10.4
     - -0.03
     - +5.0
     -
     - 0
     - 38,662
     - 5,776
   * - ``eco-5``
     - late change with both launch sides faster, final stage, GDS and sign-off (slack only failed)
     - -1.2
     - -0.003
     - +5.0
     -
     - 0
     - 38,664
     - 5,776
   * - ``eco-7``
     - late change with a clock delay at the product flops, detailed route (extracted)
     - +6.7
     - 0
     - -36.9 before hold repair
     -
     - 0
     - +1,383 added
     -
   * - ``signoff-2`` lane
     - whole sign-off, built from an empty folder: PASS, 26 checks
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-2`` top
     - whole sign-off, built from an empty folder: PASS, 28 checks
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``eco-8``
     - late change, whole sign-off: PASS, 29 checks; top spread 75.6 ps over its share
     - +10.1
     - 0
     - +5.1
     - 0
     - 0
     - 38,669
     - 5,777
   * - ``eco-9``
     - late change without clock delay, repair on calibrated wires, whole sign-off: PASS, 29 checks; clocks across
       levels met
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 38,824
     - 5,803
   * - ``signoff-3`` lane
     - one ``make signoff`` from an empty folder: PASS, 26 checks
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-3`` top
     - the same run: PASS, 28 checks
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``signoff-3`` ECO
     - the same run: PASS, 29 checks; every project check but the utilization
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 38,824
     - 5,803
   * - ``signoff-4`` lane
     - ``make signoff`` from an empty folder with the open-clock stop: PASS, 26 checks; layout as ``signoff-3``
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-4`` top
     - the same run: PASS, 28 checks; layout as ``signoff-3``
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``signoff-4`` ECO
     - the same run: PASS, 29 checks; layout as ``signoff-3``; every project check but the utilization
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 38,824
     - 5,803
   * - ``lane-cts-3``
     - lane final stage with gate cloning off in setup repair, from ``signoff-4``'s placement: the same bytes as
       ``signoff-4``'s final database
     - 0.0
     - 0
     - +0.2
     - 0
     -
     - 39,122
     - 5,336
   * - ``signoff-5`` lane
     - ``make signoff`` from an empty folder without gate cloning in the lane's repair: PASS, 26 checks; layout as
       ``signoff-4``
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-5`` top
     - the same run: PASS, 28 checks; layout as ``signoff-4``
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``signoff-5`` ECO
     - the same run: PASS, 29 checks; layout as ``signoff-4``; every project check but the utilization
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 38,824
     - 5,803
   * - ``signoff-6`` lane
     - ``make signoff`` from an empty folder with the four-state check widened: PASS, 26 checks; layout as
       ``signoff-5``
     - +23.4
     - 0
     - +0.2
     - 0
     - 0
     - 39,122
     - 5,336
   * - ``signoff-6`` top
     - the same run: PASS, 28 checks; layout as ``signoff-5``
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``signoff-6`` ECO
     - the same run: PASS, 29 checks; layout as ``signoff-5``; every project check but the utilization
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 38,824
     - 5,803
   * - ``lane-hold-1`` lane
     - last-violations stage in two passes, from ``signoff-6``'s detailed route: one hold buffer on the scan hop
       that the slew buffers had taken from 42.1 ps to 0.2 ps; flow hold 11.4 ps
     - +23.4
     - 0
     - +11.4
     - 0
     - 0
     - 39,123
     - 5,337
   * - ``signoff-7`` lane
     - ``make signoff`` from an empty folder with the two-pass last-violations stage: PASS, 26 checks
     - +23.4
     - 0
     - +12.1
     - 0
     - 0
     - 39,123
     - 5,337
   * - ``signoff-7`` top
     - the same run: PASS, 28 checks; layout as ``signoff-6``; flat hold +5.4 ps
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``signoff-7`` ECO
     - the same run: PASS, 29 checks; every project check but the utilization
     - +6.6
     - 0
     - +5.4
     - 0
     - 0
     - 38,823
     - 5,803
   * - ``release-1`` lane
     - ``signoff --release`` on ``signoff-8``'s layout: PASS, 27 checks; DRC in 15 draws of windows
     - +23.4
     - 0
     - +12.1
     - 0
     - 0
     - 39,123
     - 5,337
   * - ``release-1`` top
     - the same on the top: PASS, 29 checks; DRC in 9 draws of windows
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 37,309
     - 5,588
   * - ``release-1`` ECO
     - the same on the ECO: PASS, 30 checks; DRC in 7 draws of windows
     - +6.6
     - 0
     - +5.4
     - 0
     - 0
     - 38,823
     - 5,803
   * - ``top-route-6``
     - mended top, global route; stopped in detailed route (cross-die paths into the pixel input)
     - -25.3
     - -0.1
     - +1.0
     - 0
     - not routed
     - 36,497
     - 5,506
   * - ``signoff-9`` lane
     - lane rebuilt from an empty folder: SIGNOFF PASS, 27 checks
     - +23.4
     - 0
     - +12.1
     - 0
     - 0
     -
     - 5,337
   * - ``signoff-9`` top
     - mended top with the second hold pass: every check passes but ``levels`` (the lane's report predated the RTL)
     - +4.3
     - 0
     - +3.2
     - 0
     - 0
     -
     - 5,513
   * - ``signoff-9`` ECO
     - ECO on the mended top: stopped in detailed route (DRT-1231 on a frozen pin)
     -
     -
     -
     -
     -
     -
     -
   * - ``signoff-10`` lane
     - lane's last-violations stage run again (no change): SIGNOFF PASS, 28 checks
     - +23.4
     - 0
     - +12.1
     - 0
     - 0
     -
     - 5,337
   * - ``signoff-10`` top
     - SLVT swaps on input paths after each hold pass: SIGNOFF PASS, 30 checks
     - +35.8
     - 0
     - +3.2
     - 0
     - 0
     - 36,535
     - 5,513
   * - ``signoff-10`` ECO
     - ECO on the mended top, every net routed again on its guides: SIGNOFF PASS, 31 checks
     - +6.5
     - 0
     - +2.8
     - 0
     - 0
     - 38,089
     - 5,721

Blank cells were not recorded for that run. Records:

- ``synthesis-1.rst``: first cell counts, and why ``LANES`` stays 2
- ``placement-1.rst``: the lane and the top through placement
- ``mutants-1.rst``: the top's mutants and the testbench checks that they called for
- ``mutants-2.rst``: the one-lane design's mutants at both levels, the log2 table case, and every survivor
- ``coverage-1.rst``: line and branch coverage of both levels, and the runs widened to reach the last points
- ``freeze-1.rst``: the RTL freeze and the outline that the areas after repair give
- ``lane-cts-1.rst``: the lane's clock tree, nested gates flattened and the root moved to the pin
- ``lane-route-1.rst``: the lane's routing, GDS and first whole sign-off
- ``top-route-1.rst``: the top's clock tree, routing, GDS and whole sign-off, with the project's own checks
- ``freeze-2.rst``: the one-lane top's outline, from the areas of the final layouts
- ``top-place-8.rst``: the one-lane top through placement, with the high-fanout nets rebuilt by location
- ``top-route-2.rst``: the one-lane top's designed clock tree, its hold repair, and a global route that did not converge
- ``lane-route-2.rst``: the lane from the frozen RTL, with split clock gates and denser M5, and its whole sign-off
- ``lane-place-6.rst``: the ten-memory lane's floorplan, sized by query, and its fixed outline
- ``lane-route-3.rst``: the ten-memory lane's clock tree, routing and whole sign-off, with the flow's pessimistic hold
  reading
- ``lane-route-4.rst``: the lane rebuilt, why the flow's clock figures read 100 ps below sign-off's, the divider's
  register names, and the rebuilt lane's whole sign-off
- ``top-route-3.rst``: the one-lane top with a reset register per unit, its balanced tree legalized, routed to GDS,
  and its whole sign-off
- ``lane-route-5.rst``: the timing stage on the routed layout, its three faults, the lane's first SIGNOFF PASS,
  and a probe of where the lane's clock insertion goes
- ``top-route-4.rst``: the top on the final lane views, with the RTL comparison, crossings and drop fixed, and its
  whole sign-off
- ``top-ports-1.rst``: the top's port paths at SS, their logic depth and reach, and why the timing stage swapped no
  cell on the worst one
- ``lane-cts-2.rst``: the lane's tree built by stages from measured stage delays, judged at the clock-tree stage
- ``mutants-3.rst``: the top's mutants and coverage with the blurred-luma output stage, and the bench checks it
  called for
- ``lane-route-6.rst``: the lane routed on its new tree, its whole sign-off, and the drop miss at a tap buffer
- ``top-route-5.rst``: the top with the output stage and the tree built by stages, clocks across levels and flat
  timing met, and the three misses that the new tree brought
- ``lane-route-7.rst``: tree cells kept off the row ends, which cured the lane's drop miss, and the last-violations
  stage
- ``signoff-1.rst``: ``make signoff`` from a clean checkout, the AHB clock-gate clone that it found, and both levels
  signed off
- ``eco-1.rst``: the late change spliced into the signed-off top with no frozen cell moved, and its setup miss on
  the new multiply
- ``eco-2.rst``: the late change's repair kept to its own nets, with a buffer between each frozen net and the new
  logic
- ``eco-3.rst``: SLVT flops for the multiply and a setup margin for the estimates' optimism
- ``eco-5.rst``: ``eco-3``'s sign-off, and both launch sides of the multiply made faster (``eco-4`` stopped)
- ``eco-7.rst``: the repair's ceiling (``eco-6`` trials), a clock delay at the product flops, and ``eco-8``
- ``signoff-2.rst``: both levels built from an empty folder and signed off, and the late change's sign-off and
  project checks
- ``eco-9.rst``: the product flops on their leaves, the ECO's repair on wires calibrated to extraction, and its
  sign-off with the top's register spread back within its share
- ``mutants-4.rst``: every survivor of the released design traced, and the drain rule and gain case that catch four
  of them
- ``signoff-3.rst``: one ``make signoff`` from a clean checkout through the ECO, the views of both designs, and
  where the AHB clock-gate clone comes from
- ``probes-1.rst``: read-only probes of the signed-off layouts: why the top's registers spread 56 ps, the ECO's wire
  factors against extraction in every region, the open clock pins of each level, and the free rows' share of the
  utilization
- ``signoff-4.rst``: ``make signoff`` from a clean checkout with the open-clock stop in every tree and route stage,
  the same layouts byte for byte
- ``probes-2.rst``: a read-only probe of the ECO's resistance factor against extraction in every region
- ``lane-cts-3.rst``: the lane's clock-tree and global-route stages with gate cloning off, which rebuild the
  signed-off lane byte for byte
- ``signoff-5.rst``: ``make signoff`` from a clean checkout with gate cloning off in the lane's repair and the
  shared check runners, the same layouts and verdicts
- ``xcheck-1.rst``: the four-state reset check widened to one frame and the register reads, run on the ECO's RTL
  too, and the kit memory model's OR write that it met
- ``threads-1.rst``: the lane and the ECO built at 4 threads, the same databases as at 8, and the placement's
  mirroring that the clock-tree stage undoes
- ``signoff-6.rst``: ``make signoff`` from a clean checkout with the four-state check widened to a frame and run on
  the ECO, the same layouts and verdicts
- ``lane-hold-1.rst``: the lane's hold read 11 ps too well after a slew buffer split a net, and the last-violations
  stage's second pass on a fresh extraction
- ``signoff-7.rst``: ``make signoff`` from a clean checkout with the two-pass stage: the lane's hold at +12.1 ps,
  the top's layout unchanged, the ECO rebuilt
- ``ahb-wait-1.rst``: the bound on the AHB wait states in the interface guide, its derivation, and the bench's
  check of it, which fails on an acknowledge 16 ``clk`` cycles late
- ``signoff-8.rst``: ``make signoff`` from a clean checkout with the wait-state check in the bench, the same layouts
  and verdicts
- ``release-1.rst``: the release bars of ``signoff`` on the layouts of ``signoff-8``, and DRC on more draws of each
  die's windows
- ``ports-1.rst``: four defects seen at the ports and two found beside them, their causes, fixes and the testbench
  checks that fail before the mend
- ``top-route-6.rst``: the mended top's first layout, stopped after global route on cross-die paths into the
  pixel input, and the registers that moved them
- ``signoff-9.rst``: the lane and the mended top laid out again from an empty folder, the second hold pass, and
  the ECO's layout that stopped in detailed route
- ``signoff-10.rst``: SLVT swaps on the top's input paths for flat timing, the ECO routed again whole on its
  guides, and the sign-off of all three layouts
- ``heights-1.rst``: geometry pass 8, heights that leave an odd number of rows at one scale, and the fault in the
  detail-loss issue's row parity that it catches
