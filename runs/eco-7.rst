Late change: a clock delay for the product flops
================================================

``make eco-layout eco-gds THREADS=5`` in the folder of the clean sign-off run ``signoff-1``, on the signed-off top,
with the sources of commit 0aa688f. The clean sign-off run ``signoff-2`` builds the same ECO again from the same
frozen top.

Trials (``eco-6``)
------------------

``eco-5`` signed off at -1.2 ps of setup (``signoff-2``'s first pass). Two trials of the ECO stage, each stopped
after its repair step, printed the multiply's own slack on placement estimates:

.. code-block:: text

   ECO: multiply -16.3 ps at SS before setup repair
   ECO: multiply 120.2 ps at SS after setup repair round 1, 111.9 ps once legalized    (margin 120)
   ECO: multiply 110.5 ps at SS after setup repair round 2, 110.3 ps once legalized
   ECO: multiply 119.7 ps at SS after setup repair round 1, 107.3 ps once legalized    (margin 170)
   ECO: multiply 118.4 ps at SS after setup repair round 2, 115.4 ps once legalized

Legalization costs 8 to 12 ps, and repair stops near +120 ps whatever its margin: sizing is used up. Since the
estimates read this path some 120 ps optimistic, only the clocks could give the last picoseconds.

Change
------

The top's registers are clocked from 262.5 ps to 318.6 ps at SS (midway between early and late arrival, on the
signed-off top's extracted wires), and the masking unit's from 280.5 ps to 300.1 ps. The product flops' outputs
have about 190 ps of setup slack into the subtraction. Each leaf that clocks product flops therefore gets one
``BUFx2_ASAP7_75t_SL`` in front of them (``eco_clock_delay_*``, four of them), which moves neither the top's
insertion nor its register spread. ``signoff/murau_vqm_eco.toml`` lists the delay buffers under ``[frozen]``
``except``. Setup repair runs two legalized rounds to a margin of 170 ps.

Result
------

.. code-block:: text

   ECO: the product flops take their clock through 4 delay buffers
   ECO: multiply -1.4 ps at SS before setup repair
   ECO: multiply 132.6 ps at SS after setup repair round 1, 119.0 ps once legalized
   ECO: multiply 128.6 ps at SS after setup repair round 2, 125.1 ps once legalized
   ECO: 1383 cells added, 0 moved, 13 resized, 1513 nets to route again
   Before: setup 6.7 ps at SS, hold -36.9 ps
   After hold repair: setup 6.7 ps at SS, hold 5.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, SS, extracted after the ECO's route
     - ``eco-5``
     - ``eco-7``
     - change
   * - setup WNS
     - -6.2 ps
     - +6.7 ps
     - +12.9 ps
   * - hold WNS, before the last-violations stage
     - -5.2 ps
     - -36.9 ps
     - the delay's cost at the product flops
   * - hold WNS, after the last-violations stage
     - +5.0 ps
     - +5.0 ps
     -

The whole sign-off of this ECO is part of ``signoff-2``.

Follow-up: ``eco-8``
--------------------

A partial sign-off of this layout failed ``frozen`` on the clock tree:

.. code-block:: text

   fail clock_tree: 4 changes: eco_isolation_83 (added), eco_isolation_84 (added), eco_isolation_85 (added),
   eco_isolation_86 (added)

The isolation step, which runs after the clock delay buffers are made, took each delay buffer's leaf net for a
frozen net that feeds the change, and put a ``BUFx8`` or ``BUFx4`` between the leaf and the delay buffer. A probe of
the clock arrivals on this layout's extracted wires (midway between early and late, as ``make clock-levels``
measures) then read the product flops at 337 to 356 ps, over the 350 ps insertion limit, where the top's registers
end at 318.6 ps. The worst setup path had moved to a frozen path into ``mask_sum[16]`` (+6.6 ps).

``eco-8`` (commit decda54) leaves the delay buffers out of the isolation step, and ran ``make eco-layout eco-gds
THREADS=8`` in the same folder:

.. code-block:: text

   ECO: the product flops take their clock through 4 delay buffers
   ECO: multiply 9.4 ps at SS before setup repair
   ECO: multiply 139.1 ps at SS after setup repair round 1, 128.9 ps once legalized
   ECO: multiply 132.3 ps at SS after setup repair round 2, 132.2 ps once legalized
   ECO: 1352 cells added, 0 moved, 13 resized, 1482 nets to route again
   route_violations 0
   Before: setup 10.4 ps at SS, hold -16.2 ps
   After hold repair: setup 10.4 ps at SS, hold 5.1 ps
   ECO: 24 cells added, 0 moved, 0 resized, 44 nets to route again

Its final stage read setup met, hold +5.0 ps, 38,669 cells, 21.3% of them SLVT at the top alone. Its whole
sign-off and the project's checks on it are in ``signoff-2``.
