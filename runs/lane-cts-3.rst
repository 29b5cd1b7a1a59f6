Lane repair without gate cloning
================================

The lane's clock-tree and global-route stages ran setup repair with gate cloning allowed; the top's clock-tree
stage turns it off. This run turned it off in the lane's two stages as well (``-skip_gate_cloning`` in
``flow/cts.tcl`` and ``flow/global_route.tcl``) and rebuilt the lane from its placed database of ``signoff-4`` to
its final database, to show that the signed-off layout does not change.

Run
---

A worktree of commit 1222a12 with the two options added, on a scratch folder whose earlier stages link to those of
``signoff-4``, ran the lane's stages from ``9_cts`` to ``final`` as ``make`` runs them, at 8 threads, from 12:50 to
13:32 UTC. The unchanged ``global_route`` stage was run once more beside it on ``signoff-4``'s ``9_cts.odb`` as a
control. Each output was compared byte for byte with that of ``signoff-4``.

The repair's own lines name the moves that it may make; gate cloning is gone from the list, and each table, count
and slack line of both stages' logs is the same as in ``signoff-4``:

.. code-block:: text

   signoff-4   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   this run    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove SplitLoadMove

   9_cts, setup repair (this run)
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       final |       0 |      61 |        8 |      0 |     4 |    +0.0% |   10.412 |        0.0 |        0.0 |      0 | u_terms/product_low\[30\]$_DFF_P_/D
   10_global_route, setup repair (this run)
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       final |       0 |     148 |       43 |      0 |    30 |    +0.0% |   10.040 |        0.0 |        0.0 |      0 | u_terms/product_low\[30\]$_DFF_P_/D

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - against ``signoff-4``
   * - ``9_cts.odb``
     - the same byte for byte
   * - ``10_global_route.odb``
     - differs in the database file, the same in its DEF; the control run of the unchanged stage gave the same
       bytes as ``signoff-4``, so the difference comes from the option, in data that DEF does not carry
   * - ``11_detail_route.odb``, ``12_timing_eco.odb``
     - the same byte for byte
   * - ``final.odb``, ``final.def``, ``final.v``
     - the same byte for byte

The lane's final layout, and with it its GDS, views and sign-off, are those of ``signoff-4``. The global-route
database differs in data that the next stage does not turn into a different route. Where in the file it differs
was not traced; a cloning move that was tried and taken back may leave freed slots in the database's tables.

The top is not affected: its clock-tree stage already skips gate cloning, and its global-route stage repairs no
setup (``route_repair`` is ``design`` alone).
