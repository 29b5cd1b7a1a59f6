Probes of four open items on the signed-off layouts
===================================================

Four read-only probes on the databases and parasitics of ``signoff-3`` (commit eac2436), run at commit 3ed43a0
plus the probe scripts in ``runs/probes/``. Nothing was rebuilt, and no design or flow file changed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - open item
     - probe
     - finding
   * - the top's registers spread 56.1 ps, against 33.7 ps in ``top-route-5``
     - ``clock_arrivals.tcl`` (flat, SS, as ``make clock-levels`` reads it), then ``tree_cells.tcl`` on the top's
       final database
     - traced: clock groups of the detail-loss issue stage that straddle the west band's wall of memories, and a
       lower trim floor since the lane's tree got faster
   * - the ECO's wire factors (1.5 R, 1.6 C) were calibrated only beside the masking unit
     - ``added_cells.py``, ``wire_caps.tcl`` on every net that an ECO cell drives, and on every eighth cell of the
       frozen top; ``wire_cap_regions.py``
     - the factor holds beside the masking unit (1.42) and is pessimistic elsewhere (1.05)
   * - the lane has no open-clock check in its flow
     - ``open_clock_pins.tcl`` on each final database
     - the lane has no open clock pin and no cloned cell
   * - utilization 49.6% against 52% +- 2
     - ``free_rows.tcl`` on the top's floorplan and final databases (those of ``signoff-4``, the same layout)
     - the free rows reserved for the late change hold 9.9 um2 of cells in the frozen layout

The top's register spread
-------------------------

The top's 6,049 registers arrive from 262.5 to 318.6 ps at SS. All but 17 lie within 262.5 to 305 ps (42.5 ps);
the spread of 56.1 ps comes from those 17 in the west band.

.. code-block:: text

   top registers 6049, arrivals 262.5 to 318.6 ps
     260 to 265 ps:     8        290 to 295 ps:   412
     265 to 270 ps:    94        295 to 300 ps:   260
     270 to 275 ps:   649        300 to 305 ps:    51
     275 to 280 ps:  1650        305 to 310 ps:    12
     280 to 285 ps:  2037        310 to 315 ps:     3
     285 to 290 ps:   871        315 to 320 ps:     2

The west band holds a wall of five memories (the Haar rows at x 15.1 to 31.8 um, the band rows at 31.8 to 48.6 um)
from y 68 um to the top edge. The detail-loss issue stage has registers on both sides of it. The tree builder
groups registers by place, so several of the stage's groups hold registers from both sides. Their split gates stand
in the 15 um strip west of the wall (x 9.1 um, the nearest row segment to the group's middle), and each gate's
leaves stand beside their registers on either side. The clock then runs from the west branch (x 53.5 um) round the
wall to the strip, and back across it to a leaf at x 53.6 um: about 135 um more tree than the earliest registers
have.

.. code-block:: text

   arrival  tree length  register: tap > split gate > leaf (x, y um)
   318.6 ps  519.5 um  u_dlm/u_issue/pending_pixels[2][12]: clock_tap_west_0_29 (8.9, 133.4)
                        > u_dlm_u_issue__1856__split_3 (9.1, 133.9) > ..._split_3_leaf_2 (53.6, 132.6)
   317.7 ps  519.0 um  u_dlm/u_issue/half_pixel[3][11]: clock_tap_west_0_29 (8.9, 133.4)
                        > u_dlm_u_issue__1861__split_1 (9.1, 132.6) > ..._split_1_leaf_1 (53.6, 132.0)
   310.0 ps  475.8 um  u_dlm/u_issue/pending_pixels[2][7]: same gate > ..._split_3_leaf_0 (9.4, 135.8)
   305.9 ps  482.2 um  u_temporal/u_prefetch/storage[2][8]: clock_tap_west_0_12 (53.6, 69.1)
                        > u_temporal/u_prefetch/_2851_ (53.6, 65.9) > ..._leaf_0 (20.1, 64.8)
   266.4 ps  412.2 um  u_dlm/u_issue/half_pixel[2][13]: clock_tap_west_0_35 (56.6, 132.0)
                        > u_dlm_u_issue__1858__split_2 (55.3, 131.5) > ..._split_2_leaf_0 (54.6, 131.5)
   262.5 ps  385.3 um  u_fusion/model_address[4]: clock_tap_east_0_15 (273.6, 108.5)
                        > clock_east_gate_16 (262.7, 108.3) > clock_east_gate_16_leaf_0 (262.7, 108.0)

``half_pixel[2][12]`` arrives at 312.1 ps and ``half_pixel[2][13]``, on the same side of the wall, at 266.4 ps.
The four latest registers (312.0 to 318.6 ps) are the ones whose leaf stands east of the wall behind a gate west
of it. The eight prefetch registers of the temporal unit at 305 to 306 ps hang on one gate east of the wall whose
leaves reach 33 um west, just south of it.

The clock-tree stage's own lines show the second part. The builder delays each group towards the lane's registers
and never speeds a late group up, so the top's spread is the latest group less the trim floor:

.. list-table::
   :header-rows: 1

   * - clock-tree stage log
     - ``top-route-5``
     - ``signoff-3``
   * - built tree, group means
     - 212.5 to 331.9 ps
     - 216.0 to 343.0 ps
   * - lane's registers (the trim target)
     - 311.7 ps
     - 297.2 ps
   * - trimmed tree, group means
     - 303.3 to 331.3 ps
     - 288.3 to 342.4 ps

The lane's faster tree (cells kept off the row ends, ``lane-route-7``) lowered the target by 14.5 ps, and the
latest west group came out 11 ps later. The ``top-route-5`` database is gone, so its straddling groups could not be
compared one by one.

A fix would split every group by the side of a memory wall before its gate is placed. That changes the frozen
top's tree and, with it, the database that the ECO stands on, so it was not made. The spread meets the
specification's 60 ps share, and the whole tree meets 350 ps and 80 ps.

The ECO's wire factors
----------------------

``wire_caps.tcl`` read, for each net driven by one of the ECO's 1,531 cells, the wire capacitance that placement
estimates with the kit's wire values and the one in the ECO's SS parasitics. The same probe on every eighth cell
of the frozen top gives the kit's estimate against extraction where the ECO added nothing.

.. code-block:: text

   ECO nets
   region (um)                       nets  ratio  > 2 fF  ratio   p10   p90
   east of 200 (register bus)         303   1.05     145   1.02  0.82  1.29
   masking unit, 60-80 x 60-100       842   1.42     428   1.45  1.24  1.79
   south channel and the rest         382   1.05     260   1.05  0.78  1.36
   west band north of 100               4   1.07       3   1.07  0.81  1.51
   nets without a reading: 0

   frozen nets, every eighth cell
   east of 200 (register bus)        2703   0.91     239   0.89  0.73  1.10
   masking unit, 60-80 x 60-100       294   0.83      25   0.78  0.63  1.03
   south channel and the rest         665   0.92      98   0.92  0.70  1.14
   west band north of 100             834   0.95     108   0.95  0.73  1.19
   nets without a reading: 13

The frozen wires extract at 0.83 to 0.95 times the kit's estimate everywhere, the masking unit included. The ECO's
new wires beside the masking unit extract at 1.42 times the estimate, and elsewhere at 1.05. The excess is where
842 new nets were routed among the frozen ones. The cause was not traced further: detours of the incremental
route around the frozen wires would explain it, but no wire length was read. The ECO's factor of 1.6 on the
capacitance therefore is close beside the masking unit, where the multiply sits, and pessimistic by about half
elsewhere, which makes its repair err towards setup there. Its hold was judged on the extracted layout at sign-off
(+5.1 ps). The 13 frozen nets without a reading are output-port nets, whose bracketed names the net report did not
resolve.

Open clock pins
---------------

.. code-block:: text

   == vqm_lane
   clock pins 4758, open 0:
   cloned cells 0:
   == murau_vqm
   clock pins 6391, open 0:
   cloned cells 1: clone_1_u_ahb/_215_ (ICGx1_ASAP7_75t_L)
   == murau_vqm_eco
   clock pins 6536, open 0:
   cloned cells 1: clone_1_u_ahb/_215_ (ICGx1_ASAP7_75t_L)

The lane's stages allow gate cloning in setup repair, but no clone was made, and no clock pin is open. The top's
one clone is the AHB gate that its clock-tree stage reconnects (``signoff-3.rst``). The lane's flow then had no
stop on an open clock pin. Commit 7f3cb0d added one to every clock-tree and global-route stage, and ``signoff-4``
rebuilt the lane with it to the same layout.

The free rows
-------------

The outline was sized (``runs/freeze-2.rst``) with the free rows under the band-row memories counted as filled:
51.7% of the core with them and 51.0% without. ``make check-floorplan-final`` counts placed cells only.

.. code-block:: text

   2_floorplan.odb: blockage 24560 50056 48560 66256, soft 1
   frozen final.odb: box of 388.8 um2: 38 cells, 9.9 um2
   ECO final.odb:    box of 388.8 um2: 154 cells, 29.9 um2

Counted as the sizing counted it, the frozen layout holds 29,884.7 um2 of cells and memories plus 378.9 um2 of
empty free rows, 50.3% of the 60,214.2 um2 core, against the check's 49.6%. The check and its target stay as they
are, and the row in ``signoff/pending`` stays.

Commands
--------

From the repository, with ``SDC_HELPER`` set and ``F`` the build folder's ``flow`` of ``signoff-3``:

.. code-block:: text

   TOP_SIGNOFF=... LANE_SIGNOFF=... OUTPUT=tails.txt EARLY_PS=268 LATE_PS=305 \
     sta -no_splash -exit runs/probes/clock_arrivals.tcl
   DATABASE=$F/murau_vqm/final.odb PATHS=tails.txt openroad -no_init -exit runs/probes/tree_cells.tcl
   python3 runs/probes/added_cells.py $F/murau_vqm/final.def $F/murau_vqm_eco/final.def > added.txt
   LEVEL=murau_vqm_eco BUILD_DIR=$F/murau_vqm_eco BLOCKS_DIR=$F CELLS=added.txt OUTPUT=caps_eco.txt \
     openroad -no_init -exit -threads 4 runs/probes/wire_caps.tcl
   LEVEL=murau_vqm BUILD_DIR=$F/murau_vqm BLOCKS_DIR=$F CELLS=sample OUTPUT=caps_frozen.txt \
     openroad -no_init -exit -threads 4 runs/probes/wire_caps.tcl
   python3 runs/probes/wire_cap_regions.py caps_eco.txt
   DATABASE=$F/vqm_lane/final.odb openroad -no_init -exit runs/probes/open_clock_pins.tcl
   DATABASE=$F/murau_vqm/2_floorplan.odb openroad -no_init -exit runs/probes/free_rows.tcl
   DATABASE=$F/murau_vqm/final.odb BOX="24560 50056 48560 66256" openroad -no_init -exit runs/probes/free_rows.tcl
