RTL freeze and outline
======================

The RTL was frozen at commit 34597cd. The last change before it came from the four-state reset check
(``make xcheck``), which found ``m_axis_blur_tlast`` unknown after reset: the stream FIFO's output data register
loaded only on a read. It now clears with the reset. The review table called for no other RTL change.

The outline was fixed from the areas after electrical repair (``7_repair_design`` of runs lane-place-5 and
top-place-6), as the flow's stage reports give them:

.. code-block:: text

   vqm_lane  7_repair_design  cell_area_um2 4674.9  macro_area_um2 7022.4
   murau_vqm 7_repair_design  cell_area_um2 5319.6  macro_area_um2 37387.8 (two lanes and six memories)

.. list-table::
   :header-rows: 1

   * - area after repair
     - um2
   * - top's own standard cells
     - 5,319.6
   * - standard cells of two lanes
     - 9,349.8
   * - 16 memories (10 in the lanes)
     - 18,960.8
   * - total
     - 33,630.2
   * - core at 52%
     - 64,673.5

On a 1.6:1 rectangle that is 321.67 x 201.05 um. Rounded up to whole rows and sites, the core is 745 rows of
0.27 um by 5,960 sites of 0.054 um, 321.84 x 201.15 um (51.95% filled), and the die, with 1.08 um on each side,
is 324.00 x 203.31 um. ``flow/murau_vqm/settings.tcl`` holds the row and site counts.

The top was placed again at this outline (top-place-7): setup -14 ps at placement, all of it on paths from
``scan_en``, which the flow leaves free, to the AHB slave; hold -17 ps; no overflow; 36,149 cells and 5,354 um2.
