First synthesis and the number of lanes
=======================================

The first synthesis of the whole design at full size (ORFS with the project's settings, SS corner, LVT and SLVT,
every flop mapped to a QN flop and an inverter so that the scan swap finds its twin) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - cells
     - area (um2)
     - note
   * - ``vqm_lane``
     - 31,572
     - 11,127
     - 7,022 um2 of it the five line-buffer memories
   * - ``murau_vqm`` own logic
     - 33,939
     - 9,561
     - 4,914 um2 of it the six memories, lanes as black boxes
   * - design with ``LANES = 2``
     - 97,083
     -
     - two lanes and the top
   * - design with ``LANES = 1``
     - about 65,500
     -
     - estimate: one lane and the top, not synthesized

The rule of the plan takes the count nearer 50,000 cells, which would be one lane. One lane serves all four scales
at 0.75 pairs a cycle, so the design could not reach the specification's throughput of at least 995 pairs per
1,000 cycles. ``LANES`` therefore stays 2, and the one-lane build is neither written nor synthesized.

The counts are about twice the plan's estimates (17,000 a lane, 20,000 at the top) at both levels, but inside the
specification's planned sizes (34,000 and 40,000) with the 1.5 margin that synthesis may take. About 4,300 of a
lane's cells are the inverters beside QN-only flops. The horizontal filter's four scale contexts (8,700 cells) and
the divider (5,600) are the largest parts of the lane, and the fusion unit (10,800) and the totals (4,800) of the
top.
