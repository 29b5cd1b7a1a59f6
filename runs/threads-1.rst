The lane and the ECO at 4 threads
=================================

Every clean sign-off run built at 8 threads (``THREADS ?= 8`` in the Makefile), and the records said that the lane
and the ECO had never been built at another count. This run builds both at 4 threads and compares each database
with the 8-thread build of ``signoff-5``, whose layouts are the released ones.

What ran
--------

Both at commit 4e7e8fc, each in a fresh clone with its own build folder:

- ``make THREADS=4 lane-gds`` from an empty folder, 18:23 to 19:13 UTC (50 min), beside ``signoff-6``.
- ``make THREADS=4 eco-gds`` in a folder that held copies of the frozen lane and top of ``signoff-5`` with their
  stamps, 17:35 to 18:17 UTC (42 min). Only the ECO's stages ran.

Comparison
----------

``cmp`` against the folder of ``signoff-5``; the two DEF files of ``8_detail_place`` were written from the
databases for the comparison, and each GDS was read record by record.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - level
     - the same byte for byte
     - differs
   * - lane
     - ``2_floorplan.odb`` to ``7_repair_design.odb``, ``9_cts.odb``, ``11_detail_route.odb``,
       ``12_timing_eco.odb`` and its change list, ``final.odb``, ``final.def``, ``final.v``
     - ``1_synth.v`` (its source attributes name the clone's folder); ``8_detail_place.odb``, in the orientation
       of four divider cells (``u_moments/u_divider/_10072_`` and three ``divisor_triple[9]`` flops);
       ``10_global_route.odb`` in bytes, as in ``lane-cts-3``, with the same next stage; ``final.gds`` only in the
       dates of its library and structure headers
   * - ECO
     - ``11_detail_route.odb``, ``12_timing_eco.odb`` and its change list, ``final.odb``, ``final.def``,
       ``final.v``
     - ``final.gds`` only in the dates of its library and structure headers

So a build at 4 threads gives the released lane and ECO. The stage that differs at 4 threads, the placement's
mirroring, does not reach the layout, for the reason below.

Finding: the mirroring is lost
------------------------------

The placement stage ends with ``optimize_mirroring``, which flipped 8,086 of the lane's cells and 11,004 of the
top's (``8_detail_place``, cells placed FN or S). After the clock-tree stage no placed cell of either level is
flipped (``9_cts``: 0 of 39,101 in the lane, 0 of 37,485 at the top; the top's ``final`` also 0): every cell is
back in its row's orientation. The stage's legalizer does it: ``detailed_placement`` alone on the lane's
``8_detail_place.odb`` moved no cell (maximum displacement 0.0 um), left 0 cells flipped, and reported the
half-perimeter wire length growing from 217,821 um to 219,640 um (1%), which is what the mirroring had saved.
Mirroring again after the clock-tree stage would change both frozen layouts and the
ECO's base, so it was not done; it stays listed in the README.
