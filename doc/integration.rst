Murau-VQM integration notes
===========================

Murau-VQM is delivered as one hard block, ``murau_vqm``, in ASAP7 at 1.2 GHz. Its die is 313.20 x 195.75 um
(core 311.04 x 193.59 um, 1.08 um of margin on each side), and it holds the hardened statistics lane ``u_lane``
(module ``vqm_lane``) and 16 single-port memories. Signals use M1 to M7 and the block's power grid ends in M8 and
M9 straps, so every layer of the die is taken. Route the chip's signals around the block, never across it. The
block is delivered twice: the frozen design, and the ECO that makes the masking threshold a programmable
coefficient per level. Both have the same outline, pins and macro placement, and the lane is the same in both.

This guide gives what you need to place the block, connect it, time it and feed it. What is seen at the ports and
registers is in the interface guide, and the function, clocks and floorplan are derived in the specification.

Views
-----

``make handoff`` writes the views of both designs, one folder for each design and level, with a checksum list
(``MD5SUMS``) in each design's folder. ``make handoff-frozen`` and ``make handoff-eco`` write one design alone.
Every view comes from the level's routed database, and make stops if any of them is missing. The ECO's lane folder
is a copy of the frozen one.

.. code-block:: text

   build/handoff/frozen/murau_vqm/    build/handoff/eco/murau_vqm/
   build/handoff/frozen/vqm_lane/     build/handoff/eco/vqm_lane/

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - rests on
   * - layout
     - ``LEVEL.gds``
     - the final DEF merged with the kit's cell layouts, and at the top with the lane's GDS. The kit has no layout
       for its ``fakeram`` memories, so each stands as an empty cell of its master's name. You must replace them
       with the real memories' layout.
   * - physical abstract
     - ``LEVEL.lef``
     - the routed level, with every routing layer up to M7 blocked over the whole die. The supply pins are the top
       straps (M9 at the top, M7 in the lane).
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the routed level on its extracted wires, one corner per session, written from the flow's functional
       constraints without the ports' driving cell so that no arc carries it. The top's model takes the lane from
       the lane's own model.
   * - netlist
     - ``LEVEL.v``
     - the final database, with scan chains, clock trees, hold buffers and fill. The top instantiates
       ``vqm_lane`` as a cell, so read both netlists for a flat run.
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - OpenRCX on the routed wires with the kit's via resistances. The kit's extraction rules hold one RC corner,
       so the three files carry the same parasitics.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraint files as sign-off reads them, with each port budget's reference resolved to a
       register clock pin of the routed layout (``-reference_pin``) and the clocks propagated. Each file is read
       back in a fresh session and must give the same worst setup and hold slacks as its sources.

The hand-off SDC is written in ps and fF, the units of the kit's Liberty. It names its reference pins in the
netlist's flat instance names, so read it with the level's own netlist.

To simulate the RTL or a netlist, you need a model of each memory. The kit's behavioural model of the ``fakeram``
memories ORs a write into the stored word (``mem[addr_in] <= (wd_in) | (mem[addr_in])``), which gives wrong data
once a word is written twice and keeps a word unknown in a four-state simulation. The project's Icarus checks use
a copy with a plain write. Use such a copy, or your real memories' models, in your own simulations.

Placement and pins
------------------

Place the block in R0. Its pins sit on the die edges on M4 (west and east) and M5 (south), and the LEF gives every
pin's box. The north edge has no pins. The positions below are pin centres, measured from the die's lower left
corner, on the final layout of run ``top-route-4``. The pins have not moved since, as the locked outline and pin
order require.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 22 24

   * - ports
     - edge
     - layer
     - span (um)
     - clock
   * - ``clk``
     - west
     - M4
     - y = 4.09
     -
   * - ``s_axis_pix_*`` (51)
     - west
     - M4
     - y = 92.8 to 194.6
     - ``core_clk``
   * - ``s_axis_prev_*`` (19)
     - west
     - M4
     - y = 93.4 to 191.5
     - ``core_clk``
   * - ``m_axis_blur_*`` (19)
     - east
     - M4
     - y = 92.0 to 103.2
     - ``core_clk``
   * - ``m_score_*`` (42)
     - east
     - M4
     - y = 92.2 to 103.6
     - ``core_clk``
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x = 76.7 to 79.9
     - ``core_clk``, scan
   * - ``hclk`` and the AHB-Lite slave (89)
     - south
     - M5
     - x = 239.7 to 256.6
     - ``ahb_clk``
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 39 straps each, 8 um pitch
     -

The block has 239 signal pins. The five detail-loss memories stand in the west band flush with the north core
edge, the model memory in the east band, and the lane in the middle, flush with the north edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 14 38

   * - clock
     - port
     - period
     - mode
     - root
   * - ``core_clk``
     - ``clk``
     - 833 ps
     - ``func``
     - west edge, 3 um above the core's southwest corner, where the chip's clock spine must land
   * - ``ahb_clk``
     - ``hclk``
     - 2,000 ps, asynchronous to ``core_clk``
     - ``func``
     - south edge, x = 241.4 um, under the AHB slave
   * - ``shift_clk``, ``shift_hclk``
     - ``clk``, ``hclk``
     - 5,000 ps, one waveform on both ports
     - ``shift``
     -

In ``func`` each clock may run at its rated frequency or slower, in any ratio to the other, and ``hclk`` may stop
between transfers. Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Paths between ``core_clk`` and
``ahb_clk`` pass only through the register crossing, a four-phase handshake through two-flop synchronizers, and the
core reset's own synchronizer. They are bounded to one core period with no hold check. In ``shift`` both ports must
carry the same 200 MHz waveform, because the chains pass from the ``hclk`` tree to the ``clk`` tree.

The clock trees are inside the block. At the slow corner the top's registers see ``clk`` on average 276.3 ps after
the pin (``make clock-levels`` on ``signoff-10``). The targets are at most 350 ps of insertion and 80 ps of skew from
the ``clk`` pin to every register and memory clock pin of both levels, and the routed levels reach 308.2 ps and
51.1 ps. Account for the measured insertion when you balance the chip's tree to the block.

Port budgets
------------

A budget is the time that your side takes, counted from the clock edge as it arrives at the block's registers
(the mean arrival, which the hand-off SDC names as a reference pin). Outputs leave a register and inputs are taken
by a register at the pin, apart from the handshake inputs that the interface guide lists. Every input is
constrained as driven by ``BUFx2_ASAP7_75t_L`` and every output as loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - ports
     - edge
     - clock
     - budget each way
   * - ``s_axis_pix_*``
     - west
     - ``core_clk``
     - 380 ps
   * - ``s_axis_prev_*``
     - west
     - ``core_clk``
     - 440 ps
   * - ``m_axis_blur_*``
     - east
     - ``core_clk``
     - 430 ps
   * - ``m_score_*``
     - east
     - ``core_clk``
     - 440 ps
   * - AHB-Lite slave
     - south
     - ``ahb_clk``
     - 900 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``core_clk``
     - 334 ps (40% of the period)
   * - every port in ``shift``
     -
     - ``shift_clk``, ``shift_hclk``
     - 2,000 ps (40% of the period)
   * - ``rst_n``
     - south
     - asynchronous
     - one core period to the synchronizer, no hold check

The minimum input and output delay is 0 ps on every port. The block meets every port budget in both modes at SS and
FF in ``signoff-10``, with ``m_axis_blur_tready`` registered in the output stage.

Resets and modes
----------------

Both resets are active low and may be asserted alone, at any time, in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - reset
     - timing
     - minimum low
     - what you must provide
   * - ``rst_n``
     - asserted asynchronously, released through a two-flop synchronizer inside
     - 8 ns, and at least 5 ``clk`` cycles and 3 ``hclk`` cycles
     - none beyond the low time. No stream port accepts a transfer while the core is in reset, and the AHB slave
       answers ERROR.
   * - ``hresetn``
     - synchronous to ``hclk``, as AHB-Lite requires
     - 2 ``hclk`` cycles
     - release it on an ``hclk`` edge. The slave takes a transfer in the first cycle after it and answers it once
       any request that the pulse cut off has finished.

Hold ``scan_en`` low in functional operation. For scan shift, hold it high and clock both ``clk`` and ``hclk`` at
200 MHz. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, hold 1,335 to 1,337 flops each, end in the
core domain and invert, because the kit's scan flops have only an inverted output. One lockup latch joins the
``hclk`` part of chain 0 to its ``clk`` part.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS alternating 2 um apart at an 8 um pitch across the die.
Below them are M8 straps at 8 um, M5, M6 and M7 straps and M1 and M2 rails, and the lane is fed over all its M7
straps from the top's M8. M8 and M9 carry power only.

The static-drop analysis assumes the chip's flip-chip bumps on a 40 um grid, VDD and VSS alternating as on a
checkerboard, 7 columns by 4 rows on this die. The grid is centred on the die and moved to the nearest middle of a
VDD and VSS strap pair, so that each pad covers a strap of each net. Each bump is modelled as a 16 um square pad,
fed every 4 um along each M9 strap of its own net inside the pad. ``signoff/murau_vqm_bumps.toml`` holds these
feed points, written by ``make power-sources`` from the top's grid. Your bump plan must confirm this alignment.
If it differs, write the feed points from your bumps and run the drop analysis again.

The 3% drop limit per rail is shared as 2.4% for the top and 0.6% for the lane, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - static drop, top
     - 2.4%
     - 1.32% (VSS)
     - ``signoff-10``
   * - static drop, lane
     - 0.6%
     - 0.45% (VSS)
     - ``signoff-10``
   * - static drop, levels added
     - 3%
     - 1.77% (VSS)
     - ``make levels-figures`` (``signoff-10``)
   * - power of the block on the sustained workload at 1.2 GHz
     -
     - 94.7 mW at the typical corner, with the lane
     - ``signoff-10``
   * - power of the lane on the same workload
     -
     - 63.9 mW at the typical corner
     - ``signoff-10``

ECO figures
-----------

The ECO is built on the frozen top's routed database (``make eco-layout eco-gds``) and checked with
``signoff/murau_vqm_eco.toml`` in run ``signoff-10`` (records ``runs/eco-9.rst`` and ``runs/signoff-10.rst``). Its
outline, pins, macro placement and lane are the frozen design's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen top
     - ECO top
   * - standard cells
     - 36,535
     - 38,089 (1,554 added, 16 removed, 0 moved)
   * - setup slack at SS, hold slack at FF
     - +35.8 ps, +3.2 ps
     - +6.5 ps, +2.8 ps
   * - static drop of the top, worse rail
     - 1.32%
     - 1.33%
   * - power on the sustained workload, TT
     - 94.7 mW
     - 95.0 mW
   * - clock insertion and skew across levels, SS
     - 308.2 ps, 51.1 ps
     - 308.2 ps, 47.5 ps (``make levels-eco``)
   * - scan chains
     - 8 of 1,335 to 1,337 flops
     - 8 of 1,335 to 1,440 flops
   * - flat timing, setup at SS and hold at FF
     - +23.4 ps, +3.2 ps
     - +6.5 ps, +2.8 ps

The ECO's new flops join the existing clock leaves, so its clock insertion and spread stay close to the frozen
design's. Balance your chip's tree to the block's clock pin as for the frozen design.

``make check-eco-moves`` compares the ECO's database with the frozen one. It passes when at most 3% of the frozen
design's standard cells have moved, turned or been removed (filler and decap cells are not counted, since the ECO
takes them out where it places cells), no memory or the lane has moved or turned, and the die area and every pin's
name, layer and box are unchanged. ``make check-eco-moves-test`` runs it on the frozen design against itself, which
passes, and against a copy with one detail-loss memory moved by 2 um, which fails on the memories.

What was run and what rests on estimates
-----------------------------------------

Both levels and the ECO were built from an empty build folder in run ``signoff-9``, at commits whose RTL is today's, and
run ``signoff-10`` built on from its stages: the top's last-violations stage and the ECO's layout again, and the lane's
last-violations stage again with the same DEF. One ``make signoff`` then ran every step on these layouts. The lane's
whole sign-off ends in SIGNOFF PASS with 28 checks, the top's with 30 and the ECO's with 31. On the same layouts flat
timing across the levels, the clocks across levels (308.2 ps insertion and 51.1 ps skew at SS for the frozen design,
308.2 ps and 47.5 ps for the ECO), the scan shift simulation, the four-state reset check on the frozen and the ECO's
RTL, the ECO's cell-move check and the summed figures pass. The final floorplan check passes except its utilization,
49.5% of the locked core against 52% +- 2 (49.9% with the ECO), so the block is not signed off. Both sets of views come
from the build folder of ``signoff-10``. The release bars of ``signoff`` (run ``release-1``) were last run on the
layouts of release 1.6, not on these.

These figures rest on estimates:

- The ``fakeram`` memories have a typical-only Liberty, which is used at every corner. The constraints derate the
  memories' cell delays by 10% (0.90 early, 1.10 late) on top of the 5% on-chip derate of every cell and wire. Every
  slack on a memory path, and the block's slow and fast Liberty, are therefore estimates.
- The memories are abstract models, a LEF and a Liberty with no layout and no transistor netlist. Their pins and
  obstructions are as the kit draws them.
- Memory power is assumed, because the memory models carry no real power: 4 mW for each 256x128 and 2.5 mW for
  each 256x64 at full rate. Each 256x128 takes its Liberty figure (about 3.4 mW) plus 0.64 mW, and each 256x64
  its Liberty figure, which is above 2.5 mW. The power and static-drop figures above rest on these values and on
  the assumed bump grid.

What the sign-off checks leave out
----------------------------------

``signoff`` prints a note wherever a check leaves something out or estimates it. The notes of the release runs of
both designs (run ``release-1``) are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - what it leaves out
   * - DRC
     - The kit has no sign-off deck, so the flow's KLayout deck runs, and each run checks a fifth of the die's
       10 um windows, drawn by a seed (128 of the top's 640, 55 of the lane's 272). Markers in the rules that the
       kit's stock blocks break too (about 125,000 in 19 or 20 rules at the top) are counted and not judged. The
       memories are black boxes, checked by their LEF pins. Run ``release-1`` drew 15 such fifths of the lane, 9
       of the top and 7 of the ECO, with no marker judged in any. The draws can overlap, and the windows that none
       took are not known.
   * - LVS
     - No device is extracted, since the kit has no LVS deck. Each cell's layout is held to the library's, and the
       GDS's metal and vias are traced to every pin, supplies included. At the top the lane is traced to its pins
       only, and the lane's own run checks inside it.
   * - equivalence and RTL comparison
     - Compared with ``scan_en`` low, without the scan outputs. At the top and on the ECO, 18 of about 19,000
       compare points of the RTL comparison (the carry bits ``u_fusion.u_loop.product_carry``) rest on 20,000
       random cycles, not on a proof.
   * - crossings
     - Structure only. Gray coding, pulse widths and the stability of the data are left to the testbench, and the
       ``shift`` mode is not searched.
   * - timing
     - Memory paths rest on the typical-only Liberty. The top times the lane by its Liberty views, and the
       project's flat timing covers the paths across the boundary. One set of RC rules serves the slow and the
       fast corner. Neither Liberty nor the SDC limits fanout. ``rst_n`` is timed by its maximum delay alone.
   * - routing
     - Nets with a non-default rule are held to the LEF's spacing, not to their rule's.
   * - power and static drop
     - The activity comes from a simulation without cell delays, so glitch power is left out. The drop is static,
       with ideal supplies at the top's bump points and at the lane's supply pins.
