Placement of both levels
========================

Both levels were taken through synthesis, floorplan, power grid, scan flop swap, global placement, scan stitching,
repair and detailed placement, with the RTL of commit 50a93ae.

Lane
----

The first placement (``lane-place-1``) missed setup by 824 ps. Every one of the worst paths started at ``scan_en``,
which the flow's SDC times at the core clock so that the shift paths get repair. Repair had buffered the enable as one
long chain of 40 buffers across the lane:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_terms/product_high[11]$_DFF_P_
     14   17.7   21.1   32.3  515.2 v wire691/Y (BUFx12f_ASAP7_75t_L)
   ...
                             -824.1   slack (VIOLATED)

The flow now builds the ``scan_en`` tree itself, by levels on a grid, before repair, and the lane's RTL lost a
long path in the line-buffer read. ``lane-place-4`` reached -27 ps at the slow corner, inside the 42 ps (5% of the
period) allowed at this stage. Its worst paths are inside the statistics pipeline:

.. code-block:: text

   start module -> end module           endpoints   worst ps  levels  worst path
   u_moments/u_divider -> u_terms              15      -27.4      23  u_moments/u_divider/saturate[10] -> u_terms/product_high[28]
   u_hfilter -> u_hfilter                       2      -11.5      14  u_hfilter/product_scale[1] -> u_hfilter/g_quantity[3].window_sum_q[18]

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``lane-place-1``
     - ``lane-place-4``
   * - setup WNS / TNS
     - -824 ps / -1,813 ns
     - -27 ps / -0.24 ns
   * - hold WNS (fast corner, ideal clocks)
     - -13 ps
     - -14 ps
   * - cells / area
     - 39,965 / 5,422 um2
     - 32,116 / 4,638 um2
   * - utilization of the lane's core
     - 74.7%
     - 73.2%
   * - SLVT share
     - 13.6%
     - 18.1%

``lane-place-5``, with the flow-only ``scan_en`` multicycle of the top-level section below, ended at -32 ps
(19 endpoints from the divider's saturation flag into the term product, 25 levels), and wrote the lane's views.
Hold is left for the clock tree stage, where the real clock arrivals are known.

Top level
---------

The top places both lanes from the placed lane's abstract. Its first runs stopped early: ``top-place-1`` put
north-flush macros outside the core (positions are now rounded down to the M4 track), and ``top-place-2`` found 122
unconstrained endpoints behind three synthesized clock gates whose enable had become constant, which the scan stage
now removes. ``top-place-3`` lost 1,097 ps on one unbuffered ``scan_en`` wire of about 300 um. ``top-place-4`` reached -225 ps, and every path within
200 ps of the worst started at ``scan_en`` on the south edge and ended at a scan enable in the fusion unit or the
totals on the east side, about 300 um away. In the ``func`` mode of sign-off ``scan_en`` is held low, so these paths
are not timed there. They matter only in ``shift``, at 5 ns. The flow's own SDC additions now give paths from
``scan_en`` six core periods for setup (``scan_en`` changes only between shift and capture), repair splits wires
over 80 um, and the top's ``scan_en`` tree has a third level. ``top-place-5``, with that tree, still missed by 284 ps
at the lane's ``scan_en`` pin, where the top's and the lane's 334 ps budgets add up to more than a cycle, and
``top-place-6`` adds the multicycle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``top-place-4``
     - ``top-place-6``
   * - setup WNS / TNS
     - -225 ps / -360 ns
     - -34 ps / -2.5 ns
   * - hold WNS (fast corner, ideal clocks)
     - -15 ps
     - -14 ps
   * - cells / area
     - 35,855 / 5,320 um2
     - 35,886 / 5,320 um2
   * - utilization of the top's core (macros and lanes included)
     - 65.8%
     - 65.6%

In ``top-place-6`` the worst paths still start at ``scan_en`` and end at the AHB slave's registers beside it
(``scan_en -> u_ahb/hrdata[15]``, -34 ps, 10 levels), so the functional paths of the top are inside 34 ps.

What was not run
----------------

No clock tree, routing or extraction was run, so every slack above uses ideal clocks and placement wires, and hold
is not meaningful yet. The top's floorplan was sized from the synthesized areas and is not the frozen outline.
