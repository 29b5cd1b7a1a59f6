Late change: repair kept to the change's own nets
=================================================

``make eco-layout THREADS=5`` ran again in the folder of the clean sign-off run (``signoff-1``) on the signed-off
top's ``final.odb``, with ``flow/murau_vqm_eco/eco.tcl`` changed as below and no other source changed since
12f8be3.

Cause
-----

``eco-1`` read -361 ps at SS once its routed layout was extracted, against -311 ps on placement estimates. The
extracted report showed two faults of the stage rather than of the logic:

- No net of the change had been repaired for slew or load. The coefficient registers by the register bus drive
  their copies under the band-row macros across some 225 um of bare wire (slew up to 1,118 ps against 320), and
  each ``mask_gain`` bit, a scan flop of the smallest drive, fed 18 pins at a slew of 308 ps.
- Setup repair ran on frozen and new cells alike, and 146 frozen cells that it had sized were then given back
  their size, so that much of its work was undone.

Fix
---

- Each frozen net that feeds the new logic gets one buffer next to its driver (``eco_isolation_*``), and the new
  loads hang below it, so that the frozen net gains one load.
- The new cells are legalized before repair, so that repair times them where they stay.
- Every frozen cell and every net with a frozen pin is marked ``dont_touch`` while ``repair_design`` and
  ``repair_timing`` run. The first try, with only the frozen cells marked, stopped with RSZ-3006 (a buffer before a
  frozen load of the unit's reset); the second, with nets through a scan pin left out of repair, stopped with
  ODB-0372 on the ``mask_gain`` nets, which also reach the next flop's SI.

Result
------

.. code-block:: text

   ECO: 83 frozen nets feed the new logic through a buffer at their driver
   ECO: repair may change the 977 nets between new cells, and no frozen net or cell
   ECO: setup -433.8 ps at SS before repair
   [INFO RSZ-0038] Inserted 196 buffers in 57 nets.
   [INFO RSZ-0051] Resized 44 instances: 36 up, 0 up match, 0 down, 8 VT
   ECO: setup -433.8 ps at SS after repair, 0 frozen cells given back their size
   ECO: 1349 cells added, 0 moved, 0 resized, 1480 nets to route again
   route_violations 0

The -433.8 ps that the stage prints is the worst of the whole top on placement estimates, which reads the routed
frozen nets as if unrouted (745 ps of slew on a frozen AHB clock pin); no repair could change it. Extracted, the
routed layout read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, SS
     - ``eco-1``
     - ``eco-2``
     - change
   * - setup WNS of the top
     - -361.0 ps
     - -84.9 ps
     - +276 ps
   * - setup TNS
     - -11.27 ns
     - -0.89 ns
     -
   * - new multiply's path on placement estimates
     - -170 ps
     - +15 ps
     -

Every failing endpoint is a ``scaled_threshold`` bit. The path from ``mask_gain`` through 17 gates of the multiply
and its limit took 774 ps extracted against 679 ps on placement estimates: the estimates read these short nets
about 100 ps optimistic over the path. The clock of the ``mask_gain`` flops arrived at 326 ps and that of the product
flops at 278 ps with the early derate, 16 ps apart after the common-path credit; the LVT scan flops of the
smallest drive took 80 ps from clock to output.

No frozen cell moved or changed size. This run was judged on extraction only and went no further than the
detailed route.
