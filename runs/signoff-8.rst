Sign-off from a clean checkout with the AHB wait-state check
============================================================

Commit 7a92bd5 adds the bound on the AHB wait states to the interface guide and its check to the testbench
(``runs/ahb-wait-1.rst``). The design and the flow are those of ``signoff-7``. This run rebuilds every level from an
empty folder, so that the sign-off of both designs runs the new bench, and shows that the layouts come back the
same.

A fresh clone of commit 7a92bd5 with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 01:01 to 04:01 UTC (3 h 00 min). In the same folder ``make THREADS=4 handoff-frozen``
ran from 03:20 to 03:27 UTC and ``make THREADS=4 handoff-eco`` ended at 03:54 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on the lane
     - SIGNOFF PASS, 26 checks
   * - ``signoff`` on the top
     - SIGNOFF PASS, 28 checks
   * - scan shift, four-state reset, ``make levels``
     - every check passes but the utilization
   * - ECO: layout, ``signoff``, its checks
     - SIGNOFF PASS, 29 checks; every check passes but the utilization

.. code-block:: text

   == signoff-lane
   SIGNOFF PASS vqm_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   == signoff-top
   SIGNOFF PASS murau_vqm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   == levels
   PASS flat_timing setup_wns_ps 19.9 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 5.4 (func/fast),
        hold_tns_ps 0.0 (func/slow)
   PASS clock_levels insertion_ps 318.6 (slow), skew_ps 56.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.4 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 56.1 (slow), level_offset_ps 11.5 (fast),
        memory_share_ps 0.0 (slow)
   PASS levels_figures utilization 49.6% of 311.0 x 193.6 um, SLVT 19.4%, drop 1.77%
   FAIL utilization: 49.6% of the core (cells 5588 + 1 lanes x 5337, macros 4916 + 1 x 14045 um2), target 52% +- 2
   == signoff-eco
   SIGNOFF PASS murau_vqm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   == check-eco-moves
   Standard cells: 43140 in the frozen design, 0 moved or turned, 16 removed, 13 resized in place, 1530 added
   PASS cell moves: 0.04% of 43140 standard cells moved, turned or removed, at most 3%
   == levels-eco
   PASS flat_timing setup_wns_ps 6.6 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 5.4 (func/fast),
        hold_tns_ps 0.0 (func/slow)
   PASS clock_levels insertion_ps 320.4 (slow), skew_ps 54.9 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.5 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 54.9 (slow), level_offset_ps 9.4 (fast),
        memory_share_ps 0.0 (slow)
   PASS levels_figures utilization 50.0% of 311.0 x 193.6 um, SLVT 20.4%, drop 1.77%
   FAIL utilization: 50.0% of the core (cells 5803 + 1 lanes x 5337, macros 4916 + 1 x 14045 um2), target 52% +- 2
   make signoff: failed: levels levels-eco

The scan shift of both levels and of the ECO, and the four-state reset on the frozen and the ECO's RTL, passed as
in ``signoff-7``. The only failure is the utilization of the locked outline, which ``signoff/pending`` lists.
``lock`` is not applicable because the clone has no copy of the locked limits beside it.

Against signoff-7
-----------------

Every figure of the three reports reads as in ``signoff-7``: slacks, drop, cell counts, coverage, the bench
figures (760 pairs per 1,000 cycles, a turnaround of 1,236 cycles, a score latency of 1,547 cycles) and the mutant
items with the same survivors (lane 28 of 30 and 17 of 20, top 26 of 30 and 19 of 20, ECO 27 of 30 and 19 of 20).
``--record`` wrote ``runs/signoff.csv`` with the same content.

``cmp`` against the folder of ``signoff-7``: the final databases and netlists of the lane, the top and the ECO are
the same byte for byte. The GDS files have the same size, and KLayout's layout comparison finds each pair equal;
about 1,300 bytes of each differ, which were not traced further. Of the hand-off views of both designs, the
Liberty, LEF, netlist and SDC files are the same, and the SPEF files differ only in their ``*DATE`` line. The
pictures in ``doc/images/`` were not drawn again, since the layouts are the same.
