Sign-off from a clean checkout, with the late change
====================================================

Frozen design
-------------

A fresh clone of commit 12f8be3 with ``build`` linked to an empty folder ran ``make THREADS=10 lane-views
top-gds`` (22:22 to 23:59 UTC, 97 minutes): the lane from synthesis to its views, then the top from synthesis to
its GDS. Both levels came out byte for byte as in ``signoff-1`` (``final.v`` and ``final.def`` of each level
compared by checksum), so the frozen layouts of ``signoff-1`` and ``signoff-2`` are the same.

The clone was then brought to commit 0aa688f, which changes no source of the frozen levels (only the ECO's
script and sign-off file, the Makefile's list of sign-off steps and the records), and ``make THREADS=5 signoff
SIGNOFF_ARGS=--record`` ran from 01:49 UTC. It rebuilt nothing and passed every frozen step in 65 minutes:

.. code-block:: text

   SIGNOFF PASS vqm_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS murau_vqm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS scan_shift_vqm_lane
   PASS scan_shift_murau_vqm
   PASS xcheck
   PASS flat_timing setup_wns_ps 19.9 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast)
   PASS clock_levels insertion_ps 318.6 (slow), skew_ps 56.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.4 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 56.1 (slow), level_offset_ps 11.5 (fast)
   PASS levels_figures utilization 49.6% of 311.0 x 193.6 um, SLVT 19.4%, drop 1.77%
   FAIL utilization: 49.6% of the core (cells 5588 + 1 lanes x 5336, macros 4916 + 1 x 14045 um2), target 52% +- 2

``record`` is not applicable in a run with ``--record``, which renewed ``runs/signoff.csv``; the lane's row there
had still held an earlier lane's figures. ``lock`` is not applicable because the clone has no copy of the locked
limits beside it to compare; the limits that it reads are the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane
     - top
   * - setup slack, SS
     - +23.4 ps
     - +19.9 ps
   * - hold slack, FF
     - +0.2 ps
     - +5.4 ps
   * - power on the sustained workload, TT
     - 63.9 mW
     - 95.3 mW with the lane
   * - standard-cell area
     - 5,336 um2
     - 5,588 um2

``make THREADS=2 handoff-frozen`` then wrote the frozen design's views in the same folder.

The make run went on to the ECO's steps with the ``eco-7`` layout, which the clone had built by ``make THREADS=5
eco-gds`` beside the frozen steps. A sign-off of the same layout in another folder, stopped after its
first checks, had already failed ``frozen`` on four isolation buffers in the clock tree, and a probe of the clock
arrivals on its extracted wires read the product flops at up to 356 ps, over the 350 ps limit (``eco-7``). The run
was therefore stopped there, and the ECO's steps went to ``eco-8``.
