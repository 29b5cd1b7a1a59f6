Sign-off from a clean checkout with the widened four-state check
================================================================

Commit 4e7e8fc widened the four-state reset check to one frame and the register reads, ran it on the ECO's RTL as
a new step of ``make signoff`` (``xcheck-eco``), and gave the project's Icarus runs a memory model with a plain
write (``runs/xcheck-1.rst``). No flow file changed since ``signoff-5``, so this run checks that the layouts and
verdicts stand, and runs every step of the new ``make signoff`` once from an empty folder.

A fresh clone of commit 4e7e8fc with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 17:34 to 20:13 UTC (2 h 39 min). The ECO's layout was built by the ``signoff-eco``
step itself, not beside the top's sign-off as in ``signoff-5``. ``make THREADS=4 handoff-frozen`` ran in the same
folder beside the top's checks (19:13 to 19:20 UTC), and ``make THREADS=4 handoff-eco`` beside the ECO's sign-off
(19:47 to 19:51 UTC). The lane build of ``threads-1`` ran beside it at 4 threads from 18:23 to 19:13 UTC.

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
     - SIGNOFF PASS, 29 checks; every check passes but the utilization, the four-state check included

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
   PASS flat_timing setup_wns_ps 19.9 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast),
        hold_tns_ps 0.0 (func/slow)
   PASS clock_levels insertion_ps 318.6 (slow), skew_ps 56.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.4 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 56.1 (slow), level_offset_ps 11.5 (fast),
        memory_share_ps 0.0 (slow)
   PASS levels_figures utilization 49.6% of 311.0 x 193.6 um, SLVT 19.4%, drop 1.77%
   FAIL utilization: 49.6% of the core (cells 5588 + 1 lanes x 5336, macros 4916 + 1 x 14045 um2), target 52% +- 2
   == signoff-eco
   SIGNOFF PASS murau_vqm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   == check-eco-moves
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
   PASS flat_timing setup_wns_ps 6.7 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast),
        hold_tns_ps 0.0 (func/slow)
   PASS clock_levels insertion_ps 320.4 (slow), skew_ps 55.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.5 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 55.1 (slow), level_offset_ps 9.5 (fast),
        memory_share_ps 0.0 (slow)
   PASS levels_figures utilization 50.0% of 311.0 x 193.6 um, SLVT 20.4%, drop 1.77%
   FAIL utilization: 50.0% of the core (cells 5803 + 1 lanes x 5336, macros 4916 + 1 x 14045 um2), target 52% +- 2
   make signoff: failed: levels levels-eco

The only failure is the utilization of the locked outline, which ``signoff/pending`` lists. ``lock`` is not
applicable because the clone has no copy of the locked limits beside it; the limits that it reads are the
committed ones. ``--record`` wrote ``runs/signoff.csv`` again, with the same content as before. The mutant items
read as in ``signoff-5``: lane 28 of 30 and 17 of 20, top 26 of 30 and 19 of 20, ECO 27 of 30 and 19 of 20, and
the survivors named in each run's notes are the ten of ``runs/mutants-4.rst``. The bench figures are 760 pairs
per 1,000 cycles, a turnaround of 1,236 cycles and a score latency of 1,547 cycles.

Same layouts
------------

``cmp`` against the folder of ``signoff-5``; each GDS was read record by record:

.. list-table::
   :header-rows: 1

   * - level
     - the same byte for byte
     - differs
   * - lane
     - ``2_floorplan.odb`` to ``9_cts.odb``, ``11_detail_route.odb``, ``12_timing_eco.odb`` and its change list,
       ``final.odb``, ``final.v``, ``final.def``, ``vqm_lane.lef``, the Liberty of each corner
     - ``1_synth.v`` (its source attributes name the clone's folder); ``10_global_route.odb`` in bytes, as in
       ``lane-cts-3``, with the same next stage; ``final.gds`` only in the dates of its headers
   * - top
     - ``2_floorplan.odb`` to ``12_timing_eco.odb``, the change list, ``final.odb``, ``final.v``, ``final.def``
     - ``1_synth.v`` (source attributes); ``final.gds`` only in the dates of its headers
   * - ECO
     - ``11_detail_route.odb``, ``12_timing_eco.odb`` and its change list, ``final.odb``, ``final.v``,
       ``final.def``
     - ``final.gds`` only in the dates of its headers

So the figures of ``signoff-5`` stand for this commit too; every sign-off line above repeats them.

Hand-off views
--------------

``make handoff-frozen`` and ``make handoff-eco`` wrote both designs' views, the same 46 files as in ``signoff-5``
(logs left out). 28 have the same bytes. The others are the GDS and SPEF files and the two checksum lists: each
SPEF differs only in its ``*DATE`` line, and each GDS, read record by record, only in the dates of its library and
structure headers.
