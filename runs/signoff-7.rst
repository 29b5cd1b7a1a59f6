Sign-off from a clean checkout with hold repaired in a second pass
==================================================================

Commit 4118ce5 split the last-violations stage into a setup and slew pass and a hold pass on a fresh extraction
(``runs/lane-hold-1.rst``). This run rebuilds every level with it from an empty folder and signs each off.

A fresh clone of commit 4118ce5 with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 21:13 to 00:09 UTC (2 h 56 min). Beside it ran the lane's rebuild of
``lane-hold-1`` at 4 threads, and, in the same folder, ``make THREADS=4 handoff-frozen`` (23:22 to 23:29 UTC)
and ``make THREADS=4 handoff-eco`` (ending 00:13 UTC).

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
   == scan-shift
   PASS scan_shift_vqm_lane
   PASS scan_shift_murau_vqm
   == xcheck
   xcheck: xcheck_tb: 4096 pairs of one frame taken by 6157.219 ns
   xcheck: xcheck_tb: 2048 blurred samples and 1 score taken, score 5a00000000
   xcheck: xcheck_tb: 37 registers read over AHB, 0 of them unknown
   PASS xcheck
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
   PASS macros: all 7 in place
   PASS die area: frozen 0.000 0.000 313.200 195.750, ECO 0.000 0.000 313.200 195.750 um
   PASS pins: all 241 unchanged
   == scan-shift-eco
   PASS scan_shift_murau_vqm
   == xcheck-eco
   xcheck: xcheck_tb: 4096 pairs of one frame taken by 6157.219 ns
   xcheck: xcheck_tb: 2048 blurred samples and 1 score taken, score 5a00000000
   xcheck: xcheck_tb: 37 registers read over AHB, 0 of them unknown
   PASS xcheck
   == levels-eco
   PASS flat_timing setup_wns_ps 6.6 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 5.4 (func/fast),
        hold_tns_ps 0.0 (func/slow)
   PASS clock_levels insertion_ps 320.4 (slow), skew_ps 54.9 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.5 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 54.9 (slow), level_offset_ps 9.4 (fast),
        memory_share_ps 0.0 (slow)
   PASS levels_figures utilization 50.0% of 311.0 x 193.6 um, SLVT 20.4%, drop 1.77%
   FAIL utilization: 50.0% of the core (cells 5803 + 1 lanes x 5337, macros 4916 + 1 x 14045 um2), target 52% +- 2
   make signoff: failed: levels levels-eco

The only failure is the utilization of the locked outline, which ``signoff/pending`` lists. ``lock`` is not
applicable because the clone has no copy of the locked limits beside it; the limits that it reads are the
committed ones. The mutant items read as in ``signoff-6``, with the same survivors (``runs/mutants-4.rst``): lane
28 of 30 and 17 of 20, top 26 of 30 and 19 of 20, ECO 27 of 30 and 19 of 20. Coverage passed at every level. The
bench figures are 760 pairs per 1,000 cycles, a turnaround of 1,236 cycles and a score latency of 1,547 cycles.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff-6``
     - ``signoff-7``
   * - lane: setup and hold slack
     - +23.4 ps and +0.2 ps
     - +23.4 ps and +12.1 ps
   * - top: setup and hold slack
     - +19.9 ps and +5.4 ps
     - +19.9 ps and +5.4 ps
   * - flat timing, frozen: setup and hold
     - +19.9 ps and +0.2 ps
     - +19.9 ps and +5.4 ps
   * - ECO: setup and hold slack
     - +6.7 ps and +5.1 ps
     - +6.6 ps and +5.4 ps
   * - ECO: flat timing, setup and hold
     - +6.7 ps and +0.2 ps
     - +6.6 ps and +5.4 ps
   * - ECO: clock insertion and skew across levels
     - 320.4 ps and 55.1 ps
     - 320.4 ps and 54.9 ps
   * - ECO: standard cells, added by the change
     - 38,824, 1,531
     - 38,823, 1,530
   * - lane: standard cells
     - 39,122
     - 39,123

``runs/signoff.csv`` was written again by ``--record``: the three hold and setup slacks above, and the power,
cell area and wire length within 0.1%.

``cmp`` against the folder of ``signoff-6``: the lane is the same up to ``11_detail_route.odb`` and its LEF; its
last-violations stage, final databases and Liberty differ. The top is the same byte for byte through
``final.odb``, ``final.v`` and ``final.def``, and its change list is the same. Its GDS differs through the lane's,
and its Liberty through the lane's timing. The ECO is the same through ``11_detail_route.odb`` and differs from
its last-violations stage on.

Hand-off views
--------------

``make handoff-frozen`` and ``make handoff-eco`` wrote both designs' views, 73 files with the logs, as many as in
``signoff-6``. The pictures in ``doc/images/`` of each level's routed GDS were drawn again from this run (``make
routed-pictures``).
