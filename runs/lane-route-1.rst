Lane routing and first whole sign-off
=====================================

This run took the lane from its clock tree (runs/lane-cts-1.rst) through global and detailed routing, fill and
GDS, wrote its views for the top, and ran ``signoff run signoff/vqm_lane.toml`` whole. The layout comes from the
lane's netlist of the trial synthesis, which is older than the divider's last RTL change (see below).

Routing
-------

Global routing with a 0.25 adjustment on M2 to M7 left no overflow. Repair on global-route parasitics then missed
setup by 72 ps inside the horizontal filter, whose per-scale context selection is 21 levels deep.

.. code-block:: text

   Total          1616685        366420           22.66%             0 /  0 /  0
   stage 10_global_route
   setup_wns_ps -72.5   setup_tns_ps -1591.5   hold_worst_slack_ps -1.3   cells 37511

The first detailed route stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``, so the stage
now takes its layers from ``set_routing_layers`` alone. The second routed clean in 50 minutes at 8 threads.

.. code-block:: text

   Number of violations = 10772, 1933, 1561, 54, 0
   cpu time = 05:59:38, elapsed time = 00:50:36, peak = 12708.66 (MB)

Before routing, the stage drops 29 cells that drive nothing: the RTL's constant drivers of ``scan_out``, which
the scan stitching had left on the ports' old nets, and six idle cells of synthesis. A first version also removed
the tree builder's 22 dummy loads, which now stay.

The first sign-off run stopped at parasitics (``STA-1670 ... SS.spef line 33582, syntax error``). The clock-tree
stage had named the memories' delay buffers after the memories' escaped names, and SPEF refuses an escaped
underscore. The stage now drops the escapes, and the final stage renames such nets and cells (30 here).

Sign-off
--------

.. code-block:: text

   FAIL  slack        33 of 36 items passed
     fail setup/func/SS: -0.037873 ns, u_hfilter/product_scale[1]$_DFF_P_/QN to
          u_hfilter/g_quantity[2].window_carry_q[7]$_DFF_P_/D; 26 of 9635 endpoints miss
     fail hold/func/FF: -0.006462 ns, u_vfilter/window_sums[1]$_DFF_P_/QN to u_moments/square_x_carry[12]$_DFF_P_/SI
   FAIL  clocks       5 of 10 items passed
     fail port_skew/func/SS/core_clk: 0.076373 ns (at most 0.04165); 60 of 202 port registers over
     fail slew/func/TT: 64.549 ps (at most 60); 5 of 4558 pins over
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 1.0614 % (at most 0.6), 7.43 mV at clkbuf_2_1__f_hfilter_clk (52.92, 29.97)
   FAIL  rtl          4 of 6 items passed
     fail registers: 361 of 4792 registers' next states differ from the RTL
   PASS  equiv, lvs, drc, routing, gatesim, power, bench, coverage, mutants, electrical, crossings, sdc, ...
   SIGNOFF FAIL vqm_lane (not signed off): 23 passed; failed: rtl, ir, slack, clocks, record

.. list-table::
   :header-rows: 1

   * - figure
     - global route (flow)
     - final (sign-off)
   * - setup WNS (ps)
     - -72.5
     - -37.9
   * - hold WNS (ps)
     - -1.3
     - -6.5
   * - cells
     - 37,511
     - 37,482
   * - cell area (um2)
     - 5,205
     - 5,203
   * - router markers
     -
     - 0
   * - static drop VDD / VSS
     -
     - 1.06% / 0.97% (lane share 0.6%)
   * - power
     -
     - 38.98 mW

Causes of the misses
--------------------

- ``rtl``: the divider's RTL changed after the lane's netlist was synthesized (the saturation moved into the last
  stage, equal at the ports but not register by register), and the horizontal filter's carry-save window registers
  are paired with others by synthesis. The bench passes on the final netlist, and ``equiv`` proves the final
  netlist equal to the synthesized one. The lane must be synthesized again from the frozen RTL and routed again.
- ``clocks``: the lane's gated groups span the lane, so its registers arrive over 54 ps (slow corner). Port
  registers at the lane's west edge are early and those in the moments group late, 76 ps apart against the 42 ps
  that 5% of the period allows.
- ``ir``: the lane's grid (M5 and M6 at 5.4 um, M7 at 10.8 um) drops 1.06%, against its 0.6% share. Its worst
  point lies between M7 straps beside a clock buffer of the filter.
- ``slack``: 26 endpoints in the horizontal filter miss setup, and 6 scan-in paths miss hold by up to 6.5 ps.
  A timing ECO on the routed database, timed with sign-off's own SPEF files, read the same slack as sign-off
  (-37.9 and -6.5 ps) but stopped in its first repair pass, with and without rebuffering:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_moments/u_divider/saturate\[10\]$_DFF_P_/QN' and net 'u_moments/u_divider/_00835_' at grid
     (187245, 59565): found route to 1 pins, expected 3

  ``global_route -start_incremental`` ahead of the repair makes the resizer rebuild changed nets from the
  routed database's guides, which are incomplete after detailed routing. The ECO stage is therefore not part of
  the flow yet, and the misses stand.

The ``record`` item fails because ``runs/signoff.csv`` has no row until a run is recorded with ``--record``.
