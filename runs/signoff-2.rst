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

The late change
---------------

``eco-8`` was built at commit decda54 by ``make eco-layout eco-gds THREADS=8`` in the folder of ``signoff-1``, on
that run's signed-off top, which is byte for byte the top of this run. Its sign-off ran there at the same commit
(``signoff run signoff/murau_vqm_eco.toml -j 9 --record``, 03:17 to 03:43 UTC):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 149 changes
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed      27 of 30 and 18 of 20 caught
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed      frozen_cells_moved_pct=0.042885
   SIGNOFF PASS murau_vqm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``make check-eco-moves`` passed (no standard cell or macro moved, die area and all 241 pins unchanged), and ``make
scan-shift-eco`` shifted all eight chains exactly (1,334 to 1,439 flops). ``make THREADS=4 handoff-eco`` wrote the
ECO's views at dc539a4, which adds the rules for them; its first try, which named the final database as old on
make's command line, ran the ECO's final stage again during the sign-off, whose own copy of the database had been
taken a minute before. The rerun's DEF equals the signed-off one but for the escaping of names.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen top
     - ECO top
   * - setup slack, SS
     - +19.9 ps
     - +10.1 ps
   * - hold slack, FF
     - +5.4 ps
     - +5.1 ps
   * - static drop of the top, worse rail
     - 1.33%
     - 1.33%
   * - power, TT
     - 95.3 mW
     - 95.7 mW
   * - standard cells
     - 37,309
     - 38,669
   * - frozen cells moved or removed
     -
     - 16 removed (0.04%), 0 moved

Not done
--------

No single ``make signoff`` ran at one commit from an empty folder through the ECO. The frozen levels were built
from an empty folder at 12f8be3 and signed off by ``make signoff`` at 0aa688f; the ECO was built and signed off at
decda54 in the folder of ``signoff-1``. No frozen source changed between these commits, and the frozen layouts of
both folders are the same byte for byte.

After the run, only a comment of ``flow/murau_vqm_eco/eco.tcl`` changed (the delay's measured size), which makes
``make`` build the ECO again from the frozen top in a folder that holds the ``eco-8`` layout.

``make levels-eco`` on ``eco-8``: flat timing passes (setup +10.1 ps at SS, hold +0.2 ps at FF in function, and
both shift corners), and ``make clock-levels`` fails on the specification's share of the top's register spread:

.. code-block:: text

   func/slow: top: register skew 75.6 ps, mean 285.6 ps
   func/slow: all: insertion 339.9 ps, skew 75.6 ps, of which the memories add 0.0 ps
   FAIL clock_levels: slow top_skew_ps 75.6 over 60

The product flops' delay buffers add about 40 ps, where about 20 ps was planned, so those flops are clocked after
every other register of the top. Insertion and skew across levels meet the requirements' 350 ps and 80 ps. The
summed figures pass (SLVT 20.4% over both levels, drop 1.77%), and the floorplan check fails only its utilization
(49.9%), as in the frozen design.
