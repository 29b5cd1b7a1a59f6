Sign-off of every level and the ECO from a clean checkout
=========================================================

A fresh clone of commit eac2436 with ``build`` linked to an empty folder ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` from 04:26 to 07:06 UTC (2 h 39 min). It built the lane and the top from their sources to
GDS, signed both off, ran the project's checks on them, then built the ECO on the signed-off top, signed it off and
ran its checks. To use idle cores, ``make THREADS=8 eco-gds`` ran in the same folder from 06:06 to 06:37, while the
top's sign-off ran, so that the ``signoff-eco`` step found the ECO's layout built. It is the layout that the
``signoff-eco`` step would have built with the same thread count.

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

The only failure is the utilization of the locked outline, which ``signoff/pending`` lists. ``record`` is not
applicable in a run with ``--record``, which renewed ``runs/signoff.csv``. ``lock`` is not applicable because the
clone has no copy of the locked limits beside it; the limits that it reads are the committed ones.

The lane's and the top's ``final.v`` and ``final.def`` are the same byte for byte as in ``signoff-2``, and the ECO's
as in the ``eco-9`` trial, which was built with 6 threads.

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
   * - static drop, worse rail
     - 0.45%
     - 1.33%
     - 1.33%
   * - standard-cell area
     - 5,336 um2
     - 5,588 um2
     - 5,803 um2
   * - clocks across levels, SS
     -
     - 318.6 ps, 56.1 ps
     - 320.4 ps, 55.1 ps

Hand-off views
--------------

``make THREADS=3 handoff-frozen`` (06:39 to 06:46 UTC) and ``make THREADS=4 handoff-eco`` (07:07 to 07:12 UTC)
then wrote both designs' views in the same folder, from the signed-off databases.

The bench after the run
-----------------------

Commit 3ed43a0 added the drain rule and the gain case to the bench (``runs/mutants-4.rst``) and changed nothing
else that a level is built from. The folder was brought to that commit, and the checks that read the bench ran
again on the signed-off databases, each with its own output folder:

.. code-block:: text

   signoff run signoff/vqm_lane.toml --only coverage,gatesim -j 2
   PASS  coverage     4 of 4 items passed        lines 416 of 416, branches 105 of 105
   PASS  gatesim      4 of 4 items passed        synth and final netlists, workload and gain
   signoff run signoff/murau_vqm.toml --only coverage,gatesim -j 3
   PASS  coverage     4 of 4 items passed        lines 1609 of 1609, branches 577 of 577
   PASS  gatesim      24 of 24 items passed
   signoff run signoff/murau_vqm_eco.toml --only coverage,gatesim -j 3
   PASS  coverage     4 of 4 items passed        lines 1637 of 1637, branches 593 of 593
   PASS  gatesim      24 of 24 items passed

The bench and mutant checks of the three designs on the new bench are in ``runs/mutants-4.rst``. The power check
takes its activity from the ``workload`` run, which the change left as it was, and was not run again.

The AHB clock-gate clone
------------------------

``signoff-1`` found a copy of the AHB clock gate, ``clone_1_u_ahb/_215_``, with its clock pin open, and the step
that made it was not found then. A probe ran the top's clock-tree stage on the placed database of this layout with
a count of ``clone_*`` cells after each step:

.. code-block:: text

   PROBE after flatten: 0
   PROBE after remove_buffers: 0
   PROBE after repair_design 1: 0
   PROBE after cts: 1
   PROBE after repair_design 2: 1

The clone is made by the ``clock_tree_synthesis`` call for the AHB clock and the outputs of its clock gates, which
runs with ``-repair_clock_nets``. Setup repair in the same stage reports 0 cloned gates. The comment above that
repair in ``flow/murau_vqm/cts.tcl``, which turns gate cloning off for the clone's sake, therefore names the wrong
step. It was left as it is, since a change to that script would change the frozen top's stamps.

Not done
--------

The lane and the ECO were not built with another thread count in this run, and the views' checksums were not
compared with those of ``signoff-2``.
