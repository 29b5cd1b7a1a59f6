Late change: SLVT flops for the multiply and a margin for the estimates
=======================================================================

``make eco-layout eco-gds THREADS=5`` in the folder of the clean sign-off run, on the signed-off top, with the
sources of commit f995f3a.

Changes from ``eco-2``
----------------------

- ``mask_gain`` flops are ``SDFHx4_ASAP7_75t_SL`` and the product flops ``SDFHx1_ASAP7_75t_SL``, in place of LVT
  flops of the smallest drive.
- Setup repair keeps 120 ps of margin, to cover the estimates' optimism that ``eco-2`` measured on this path.

Result
------

.. code-block:: text

   [INFO RSZ-0045] Inserted 46 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 121 instances: 98 up, 0 up match, 0 down, 23 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: 1355 cells added, 0 moved, 0 resized, 1486 nets to route again
   route_violations 0

   Before: setup -13.7 ps at SS, hold 2.9 ps
   Swapped 12 cells to SLVT
   After hold repair: setup -10.0 ps at SS, hold 5.0 ps
   ECO: 14 cells added, 0 moved, 12 resized, 25 nets to route again

The last-violations stage routed its 25 nets without the router error of the earlier trial (DRT-1231), and the
final stage and GDS followed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, SS
     - ``eco-2``
     - ``eco-3``
     - change
   * - new multiply's path on placement estimates
     - +15 ps
     - +72 ps
     - +57 ps
   * - setup WNS, extracted after the detailed route
     - -84.9 ps
     - -13.7 ps
     - +71 ps
   * - setup WNS and TNS, final stage
     -
     - -10.4 ps, -0.03 ns
     -
   * - hold, final stage
     -
     - +5.0 ps
     -
   * - cells of the top
     - 37,309 frozen
     - 38,662
     - +1,353

Repair reached +72 ps on estimates and no further: the multiply's 17 levels are sized up along the whole path.
The estimates still read the path 86 ps optimistic. The ``mask_gain`` flops' clock arrives at 321 ps and the product
flops' at 271 ps with the early derate, 18 ps apart after the common-path credit, and the masking unit's leaves
are the latest of the top's tree. The product flops' outputs have 194 ps of setup slack into
the subtraction, but a later clock for them would raise the top's insertion (318.6 ps) toward its 350 ps limit, so
the next run takes the launch clock earlier instead (``eco-4``).
