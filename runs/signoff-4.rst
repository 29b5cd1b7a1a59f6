Sign-off from a clean checkout with the open-clock stop in every tree and route stage
=====================================================================================

Commit 7f3cb0d gave the flow one check, ``stop_on_open_clock_pins`` in ``flow/load.tcl``, which stops a stage on
any register, gate or memory clock pin without a net. The lane's clock-tree stage and both levels' global-route
stages now call it, and the top's clock-tree stage calls it in place of its own check of ``CLK`` pins. The same
commit corrected the top's comments on where the AHB clock-gate clone comes from. Neither change is meant to alter
a layout, so this run checks that the layouts stay the same byte for byte.

A fresh clone of commit 7f3cb0d with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 08:39 to 11:52 UTC (3 h 13 min). As in ``signoff-3``, ``make THREADS=8 eco-gds`` ran
in the same folder beside the top's sign-off (10:35 to 11:14 UTC), so that the ``signoff-eco`` step found the ECO's
layout built. The two together asked for 16 threads on 15 cores, which slowed the top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (UTC)
     - result
   * - lane, synthesis to GDS and views
     - 08:39 to 09:27
     - ``No clock pin left open`` after the clock tree and the global route
   * - ``signoff`` on the lane
     - 09:27 to 09:38
     - SIGNOFF PASS, 26 checks
   * - top, synthesis to GDS
     - 09:38 to 10:35
     - the AHB clone clocked from its original's net, then ``No clock pin left open`` twice
   * - ``signoff`` on the top
     - 10:35 to 11:08
     - SIGNOFF PASS, 28 checks
   * - scan shift, four-state reset, ``make levels``
     - 11:08 to 11:16
     - every check passes but the utilization
   * - ECO: layout (beside the top's sign-off), ``signoff``, its checks
     - 10:35 to 11:14, 11:16 to 11:52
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
   PASS flat_timing setup_wns_ps 19.9 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast)
   PASS clock_levels insertion_ps 318.6 (slow), skew_ps 56.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.4 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 56.1 (slow), level_offset_ps 11.5 (fast)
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
   PASS flat_timing setup_wns_ps 6.7 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast)
   PASS clock_levels insertion_ps 320.4 (slow), skew_ps 55.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.5 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 55.1 (slow), level_offset_ps 9.5 (fast)
   PASS levels_figures utilization 50.0% of 311.0 x 193.6 um, SLVT 20.4%, drop 1.77%
   FAIL utilization: 50.0% of the core (cells 5803 + 1 lanes x 5336, macros 4916 + 1 x 14045 um2), target 52% +- 2
   make signoff: failed: levels levels-eco

The only failure is the utilization of the locked outline, which ``signoff/pending`` lists. ``lock`` is not
applicable because the clone has no copy of the locked limits beside it; the limits that it reads are the
committed ones. ``--record`` wrote ``runs/signoff.csv`` again, with the same content as before.

Same layouts
------------

``cmp`` against the folder of ``signoff-3``:

.. list-table::
   :header-rows: 1

   * - level
     - the same byte for byte
     - differs
   * - lane
     - ``9_cts.odb``, ``10_global_route.odb``, ``final.v``, ``final.def``, ``vqm_lane.lef``, both corners' Liberty
     - ``final.gds`` (its header holds the time of writing); ``8_detail_place.odb``, which that folder rewrote in a
       later trial
   * - top
     - ``9_cts.odb``, ``10_global_route.odb``, ``11_detail_route.odb``, the last-violations stage's change list,
       ``final.v``, ``final.def``
     -
   * - ECO
     - ``final.v``, ``final.def``
     -

So the figures of ``signoff-3`` stand for this commit too. The sign-off figures, the same as there:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lane
     - top
     - ECO top
   * - setup slack, SS
     - +23.4 ps
     - +19.9 ps
     - +6.7 ps
   * - hold slack, FF
     - +0.2 ps
     - +5.4 ps
     - +5.1 ps
   * - power on the sustained workload, TT
     - 63.9 mW
     - 95.3 mW with the lane
     - 95.7 mW with the lane
   * - standard-cell area
     - 5,336 um2
     - 5,588 um2
     - 5,803 um2
   * - bench: pairs per 1,000 cycles, turnaround, score latency
     - 760, 1,236, 1,547
     - 760, 1,236, 1,547
     - 760, 1,236, 1,547
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The surviving mutants are the ten that ``runs/mutants-4.rst`` traces (lane 8, 10 and control 95, 107, 109; top 7,
17, 24, 31 and control 102; the ECO's 7, 18, 25 and control 102). This run is the first whole sign-off with the
bench of commit 3ed43a0, and its coverage, bench, gate-level and mutant checks pass on every level.

The open-clock stop
-------------------

The new check was run once on a bad input: the lane's final database of ``signoff-3`` with one register's clock pin
taken off its net.

.. code-block:: text

   -- as built
   No clock pin left open
   -- one register's clock pin taken off its net
   disconnect u_hfilter/bank_address\[0\]$_DFF_P_/CLK
   [ERROR FLW-0042] clock pins left open: u_hfilter/bank_address\[0\]$_DFF_P_/CLK

The lane's stages still allow gate cloning in setup repair; with the stop, a clone left without a clock would end
the stage instead of reaching sign-off.

Hand-off views
--------------

``make THREADS=6 handoff`` then wrote both designs' views in the same folder (11:55 to 12:10 UTC), 22 files for
each design. Against the views of ``signoff-3``, the netlists, LEFs, Liberty files and SDC files have the same
checksums. The GDS and SPEF files differ only in time stamps: the ``*DATE`` line of each SPEF, and the creation and
modification times of each GDS structure (``cmp -l`` finds only those six-byte fields).

Not done
--------

The lane and the ECO were not built with another thread count.
