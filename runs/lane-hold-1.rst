Hold repaired after the slew fixes are routed
=============================================

Every clean sign-off run up to ``signoff-6`` signed off the lane with 0.2 ps of hold slack at FF, on the scan hop
from ``u_vfilter/access_sums[22]`` to ``u_hfilter/row_class[0][2]``. The last-violations stage had read 11.4 ps
on the same layout and added no hold buffer. This run traces the gap and moves the stage's hold repair to a
second pass.

Cause
-----

The stage's one pass fixed slew and then hold in the same session. Its slew repair found the net of
``u_vfilter/access_sums[22]`` too slow and split it with buffers, so that the scan hop's ``SI`` pin stayed alone
on the driver's part. The hold repair that followed still timed that part with the whole net's extracted wires,
since the repair's edits carry no parasitics of their own (``EST-0027``). Its worst hold stayed at 11.4 ps, so it
read the hop above its 5 ps margin.

.. code-block:: text

   Before: setup 23.4 ps at SS, hold 11.4 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   After slew repair: setup 23.4 ps at SS, hold 11.4 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   After hold repair: setup 23.4 ps at SS, hold 11.4 ps

The hop at FF, extracted from ``signoff-6``'s lane before and after the stage (scratch probe,
``report_checks -path_delay min -corner fast``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - on the hop
     - detailed route
     - after the slew buffers
   * - clock to ``QN`` of ``access_sums[22]`` (ps)
     - 61.7
     - 28.5
   * - wire to ``SI`` (ps)
     - 2.6
     - 0.2
   * - library hold time of ``row_class[0][2]`` (ps)
     - -0.3
     - 5.9
   * - slack (ps)
     - 42.1
     - 0.2

The lighter load made the flop's output faster and its edge sharper, and the sharper edge raised the capturing
flop's hold time.

Fix
---

The stage now runs in two passes, each on its own extraction (``flow/timing_eco.tcl``, ``PASS=setup`` and
``PASS=hold``). The first swaps late cells to SLVT and repairs slew and capacitance, and its edits are made and
routed on the routed database. The second extracts that layout again, repairs hold to 5 ps, and its edits are
made and routed in turn. The margins and the procedures are unchanged.

On the lane of ``signoff-6``, rebuilt from its detailed route at commit 4118ce5 (4 threads):

.. code-block:: text

   Before the setup fixes: setup 23.4 ps at SS, hold 11.4 ps
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   ECO: 3 cells added, 0 moved, 0 resized, 5 nets to route again
   Before the hold fixes: setup 23.4 ps at SS, hold 0.2 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   After hold repair: setup 23.4 ps at SS, hold 11.4 ps
   ECO: 1 cells added, 0 moved, 0 resized, 2 nets to route again

The lane's final stage reads 11.4 ps of hold with the flow's constraints, where it read 0.2 ps.

Results
-------

The clean sign-off run ``signoff-7`` built every level with the two passes at commit 4118ce5. The top's first
pass found nothing to fix, and its second made the same six hold buffers as the one pass had, so the top's
routed database is the same byte for byte as in ``signoff-6``. The ECO's first pass added the same four slew
buffers, and its second pass, on the extracted result, needed 16 hold cells where the one pass had made 17.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff-6``, one pass
     - ``signoff-7``, two passes
   * - lane: cells added by the stage
     - 3
     - 4 (3 slew, 1 hold)
   * - lane: hold slack at FF, sign-off
     - +0.2 ps
     - +12.1 ps
   * - lane: setup slack at SS, sign-off
     - +23.4 ps
     - +23.4 ps
   * - flat timing, hold at FF, frozen and ECO
     - +0.2 ps and +0.2 ps
     - +5.4 ps and +5.4 ps
   * - ECO: cells added by the stage
     - 21
     - 20 (4 slew, 16 hold)
   * - ECO: setup and hold slack, sign-off
     - +6.7 ps and +5.1 ps
     - +6.6 ps and +5.4 ps

The scan hop now has a hold buffer, and the lane's worst hold reads 11.4 ps in the flow and 12.1 ps in sign-off.
The ECO's setup slack fell by 0.1 ps, and the cause was not traced. A third pass, for edges that the hold
buffers might slow, was not added, since every level's sign-off met slew, setup and hold after the second.
