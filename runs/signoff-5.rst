Sign-off from a clean checkout without gate cloning in the lane's repair
========================================================================

Commit 6dfb321 turned gate cloning off in the setup repair of the lane's clock-tree and global-route stages
(``runs/lane-cts-3.rst``), and the commits before it gave the scan-shift and X checks one Icarus runner
(``scripts/icarus.py``) and the floorplan and ECO-move checks one file of pass and fail lines
(``scripts/check_results.tcl``). None of them is meant to alter a layout or a verdict, so this run checks both from
an empty folder.

A fresh clone of commit 6dfb321 with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 13:43 to 16:32 UTC (2 h 49 min). As in ``signoff-4``, ``make THREADS=8 eco-gds`` ran
in the same folder beside the top's sign-off (15:23 to 16:00 UTC), and ``make THREADS=6 handoff`` beside the ECO's
sign-off (16:22 to 16:36 UTC).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane, synthesis to GDS and views
     - ``Repair move sequence`` without ``CloneMove`` in both stages; ``No clock pin left open``
   * - ``signoff`` on the lane
     - SIGNOFF PASS, 26 checks
   * - top, synthesis to GDS
     - the AHB clone clocked from its original's net, then ``No clock pin left open`` twice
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
committed ones. ``--record`` wrote ``runs/signoff.csv`` again, with the same content as before. The surviving
mutants are the ten of ``runs/mutants-4.rst``, by the notes of each level's run.

Same layouts
------------

``cmp`` against the folder of ``signoff-4``:

.. list-table::
   :header-rows: 1

   * - level
     - the same byte for byte
     - differs
   * - lane
     - ``2_floorplan.odb`` to ``9_cts.odb``, ``11_detail_route.odb``, ``12_timing_eco.odb``, ``final.odb``,
       ``final.v``, ``final.def``, ``vqm_lane.lef``, both corners' Liberty
     - ``1_synth.v`` (its source attributes name the clone's folder); ``10_global_route.odb``, as in
       ``lane-cts-3``, with the same DEF and the same next stage
   * - top
     - ``9_cts.odb``, ``10_global_route.odb``, ``11_detail_route.odb``, the last-violations stage's change list,
       ``final.v``, ``final.def``
     -
   * - ECO
     - ``final.v``, ``final.def``
     -

So the figures of ``signoff-4`` stand for this commit too; every sign-off line above repeats them.

Hand-off views
--------------

``make handoff`` wrote both designs' views. Against those of ``signoff-4``, 28 of its 46 files (logs left out)
have the same bytes. The others are the GDS and SPEF files and the two checksum lists: each SPEF differs only in
its ``*DATE`` line, and each GDS, read record by record, only in the time stamps of its library and structure
headers.

Not done
--------

The lane and the ECO were not built with another thread count.
