Late change: the ECO stage on the signed-off top
================================================

``make eco-rtl eco-layout THREADS=12`` ran in the folder of the clean sign-off run (``signoff-1``), starting from
the signed-off top's ``final.odb``, with the sources of commit 29a327e. The stage synthesizes the added logic alone
(``eco/vqm_dlm_eco.sv``, 1,049 cells, 145 of them flops), removes the fill, locks every frozen cell, splices the new
cells in at the frozen nets that it finds by query, places them in the free rows beside the detail-loss memories,
repairs setup on the new logic, and routes only the touched nets.

.. code-block:: text

   ECO: moved 184 frozen loads onto the new stage
   ECO: busy term from u_dlm/u_mask/_3323_ now passes the new stage
   ECO: 105 flops west of the lane stitched at the end of chain 1
   ECO: 40 flops east of the lane stitched at the end of chain 6
   ECO: setup -427.8 ps at SS before repair
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: setup -310.7 ps at SS after repair, 146 frozen cells given back their size
   ECO: 1161 cells added, 0 moved, 5 resized, 1387 nets to route again

No frozen standard cell moved, and no macro or pin, so the 3% goal on moved cells holds by a wide margin. Setup is
missed by 311 ps at SS on placement estimates. Every failing endpoint lies on the new threshold multiply, from
``mask_gain`` and ``mask_sum`` to ``scaled_threshold``: a 13 by 8 multiply with its limit, 17 levels of logic in one
cycle, whose cells sit in the free rows beside the memories while its inputs come from the masking logic. An
earlier run of the same stage on a copy of ``top-route-5`` read -290 ps on the extracted routed wires. The stage then runs the
shared last-violations stage, whose detailed route stopped there with DRT-1231 on a frozen pin
(``u_blur_fifo/storage[9][13]``) that the ECO did not touch.

Not done
--------

The ECO has no final layout, GDS, whole sign-off or hand-off views. Closing it needs either a second register stage
in the multiply (a change to the specified latency of the masking step) or a placement that keeps the multiply next
to its inputs, and the router's workaround for DRT-1231 in the shared ECO procedures (destroy the wires of the nets
that it names and route again). Equivalence of an earlier ECO netlist with the patched RTL and the ``[frozen]``
table passed (``signoff --only equiv,frozen``), and the patched RTL passes its bench, mutants and coverage.
