Masking-coefficient ECO
=======================

The late change makes the contrast-masking threshold of the detail-loss unit programmable, with one 8-bit
coefficient for each level in the registers ``MASK[0]`` to ``MASK[3]`` (0x080 to 0x08C). The specification
(section "Late change: masking coefficients") and the interface guide (section "Masking coefficients") define it.
The frozen design's RTL and testbench stay as they are, so that ``make`` still rebuilds the frozen database, and
the change lives here as patches that are applied to copies.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``rtl.patch``
     - the change to ``rtl/vqm_dlm.sv`` (coefficient registers, read path, load at each frame's first pair) and
       ``rtl/vqm_dlm_mask.sv`` (the threshold multiply in a stage of its own). The file list is unchanged.
   * - ``tb.patch``
     - the testbench's change for the ECO design, applied to a copy of ``tb/``

Applying the patches
--------------------

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies ``rtl.patch`` with ``patch -p1``. A hunk that no
longer fits the frozen RTL stops the target with an error, and then you must bring the patch up to date.
``make eco-tb`` does the same for ``tb/`` and ``tb.patch`` into ``build/eco/tb``, and fails while ``tb.patch`` is
missing. ``designs/murau_vqm_eco.json`` is the frozen design's file with its RTL taken from ``build/eco/rtl`` and
its testbench from ``build/eco/tb``, so run both targets before sign-off reads it. Keep its file list equal to that
of ``designs/murau_vqm.json``.

To change the ECO's RTL, run ``make eco-rtl``, edit the files in ``build/eco/rtl`` and run ``make eco-patch``,
which writes ``rtl.patch`` again as a ``diff -ruN`` of ``rtl/`` against ``build/eco/rtl``. Set ``ECO_DIR`` to work
in another folder than ``build/eco``.

Test cases
----------

``model/gen_cases.py`` writes two cases for the ECO into ``tests/cases/``, from a seed of their own, so that the
frozen cases stay exactly as they were. Each is one stream of frames 32 columns wide and 64 rows high (one 64-column
stripe each) with 16 support vectors, in the usual case files, plus ``mask.hex``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - case
     - frames (tag)
     - coefficients, levels 1 to 4
   * - ``eco_levels``
     - L0 to L3 (0x4C)
     - (0, 255, 106, 32), (255, 150, 32, 0), (77, 32, 0, 255), (32, 0, 255, 179). Every level takes 0, 255, a middle
       value and 32 once, and the four levels of a frame differ.
   * - ``eco_write``
     - W0 to W2 (0x57)
     - (32, 32, 32, 32), then (32, 96, 32, 8) for W1 and W2. W0 runs at the reset values, and levels 2 and 4 are
       written between W0 and W1.

``mask.hex`` holds one 32-bit entry a frame, in frame order: the coefficients that apply to that frame, level 1
(``MASK[0]``) in bits 7:0 up to level 4 (``MASK[3]``) in bits 31:24. Write the four registers from it before you
offer the frame's pair with sof, or during the frame before, once that frame's sixth pair has been accepted. A
frame whose entry is all 0x20 needs no write after a core reset. The generator checks that each case can tell its
coefficients apart: a write applied one frame early or late, or two levels' coefficients exchanged, changes the
detail-loss numerator of the frame in ``frames.hex``.

Testbench
---------

``tb.patch`` adapts the frozen testbench to the ECO design and adds three tests. The register-map check of
``+test=regs`` expects ``MASK[0]`` to ``MASK[3]`` at 0x080 to 0x08C with the reset value 0x20. They take writes
with the model window closed or open, each keeps its own low byte, the upper bits read as zero, and 0x090 to 0x09C
read as zero. The check writes 32 back into all four before the small case streams, so every frozen run keeps its
expected scores.

The new tests read the coefficients of each frame from ``mask.hex`` and write them as the interface guide
describes. Every score, tag, blurred-luma sample and total is checked against the case as in the other runs, and
every write is read back. A case without ``mask.hex`` fails these tests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what the run does and checks
   * - ``+test=mask_levels +seed=1``
     - The ``eco_levels`` case twice. In the first pass each frame's coefficients are written while its sof pair
       is held back. In the second the coefficients of each frame are written during the frame before, at a
       random pair after its sixth, and the next sof pair waits only if the writes have not ended. Every level
       changes between any two frames, so a coefficient that applies a frame early or late changes a total.
   * - ``+test=mask_reset_core +seed=1``
     - The ``eco_write`` case, with W1's coefficients written during W0. ``rst_n`` at its minimum of 8 ns falls at
       a random pair of W1, and the pixel stream goes on with pairs that the engine must discard. A write of
       ``MASK[0]`` goes in the first ``hclk`` cycle after the reset. Every register must then read 32, except
       ``MASK[0]`` when that write ended OKAY. The case starts again at W0 without a write of levels 2 and 4, so
       W0 scores only if its first pair loads the reset values over W1's. Last, ``rst_n`` at 8 ns starts in every
       ``clk`` cycle of a coefficient write, and all four registers must read 32 afterwards.
   * - ``+test=mask_reset_ahb +seed=1``
     - The second pass of ``mask_levels``, with an ``hresetn`` pulse of 2 cycles at a random ``hclk`` cycle of
       every coefficient write. A write of the next level in the first cycle after the pulse must end OKAY. The
       cut-off write must read back as done or not done, and as done when it ended OKAY. A write that was not done
       is repeated, and every frame must score as if no pulse had come.

``designs/murau_vqm_eco.json`` runs these three in place of the frozen bench's second seeds (``stalls +seed=3``,
``reset_core +seed=2`` and ``reset_ahb +seed=2``), because a bench has at most twelve runs. The ECO's sign-off
configuration is ``signoff/murau_vqm_eco.toml``. It takes the top's limits and the top's modes, macros, allowed
items, crossings and coverage exclusion, and reads its layout from ``build/flow/murau_vqm_eco``. To check the bench
on the patched RTL:

.. code-block:: text

   make eco-rtl eco-tb
   signoff run signoff/murau_vqm_eco.toml --only lock,design,bench -j 3
   signoff run signoff/murau_vqm_eco.toml --only mutants,coverage -j 3

Layout
------

The ECO's layout is a script on the frozen top's routed database, so the frozen design keeps its own flow and
database. ``eco/vqm_dlm_eco.sv`` holds the added logic alone: the written and loaded coefficients, the frame-start
flag, the read register, the coefficient of each position's level (``mask_gain``), the 13 x 8 bit multiply with its
limit, and the registers of the new stage (``scaled_valid``, ``scaled_marker``, ``scaled_threshold``,
``scaled_centre``). Its ports are signals that the frozen netlist already has, by their RTL names. Because every
frozen register is a scan flop with only a QN output, the ports that read or replace a frozen register carry its
inverted value (for example ``mask_sum_n``).

.. code-block:: text

   make eco-synth                          ECO logic alone: eco_logic.v and eco_cells.txt
   make eco-layout                         ECO on the frozen database: 11_detail_route.odb
   make eco-gds                            shared timing and final stages, then final.gds
   make eco-synth-full                     the whole patched RTL, which sign-off compares the layout with
   make check-eco-moves                    cell moves, macros, die area and pins against the frozen top

Every output goes to ``build/flow/murau_vqm_eco``. ``ECO_FROZEN`` names the folder of the frozen ``final.odb``
(``build/flow/murau_vqm`` by default), and ``BLOCKS_DIR`` the lane's views, as for the frozen top.

``flow/murau_vqm_eco/synth.tcl`` maps the logic with yosys to the slow-corner SLVT cells and LVT flops, with the flow's
delay script for ABC and without the cells that the frozen flow may not use, and ``flow/murau_vqm_eco/delta_cells.py``
turns the netlist into a cell list in which each flop has its RTL register name. ``flow/murau_vqm_eco/eco.tcl`` then
makes the change and prints each step:

#. It removes the fill and the free rows' placement blockage, and locks every placed cell (``eco_begin``).
#. It finds the frozen nets by the names of their registers and unit ports, and moves to the new stage every load
   of ``mask_centre``, the mask sum and the stage valid and marker whose logic reaches only the subtraction stage
   (``masked``, ``masked_denominator``, ``masked_valid``, ``masked_marker``). A load whose logic also reaches
   another register stops the script. The top bit of the frozen 13-bit threshold reads a constant zero.
#. It takes the unit's busy term, which holds the masking clock gate open, through the new stage's valid and
   marker, and drives bits 64 to 71 of ``rb_rdata`` from the read register in place of the tie cells.
#. It creates the cells, each flop as a scan flop. The coefficient registers are placed at the spare cells by the
   register bus, the frame-start load in the free rows under the band-row macros, each new-stage flop at the middle
   of the frozen pins on its nets, and each gate with the flops that it drives. The multiply's result flops and
   ``mask_gain`` share one place, so that its gates stay together.
#. Each flop is clocked from the nearest leaf of its own domain, the masking unit's gated clock or the ungated core
   clock, with at most six added sinks on a leaf. The ``mask_gain`` flops, which launch the multiply, take the
   clock at the input of their leaf's buffer, one buffer earlier. The multiply's flops are SLVT, and ``mask_gain``
   has the strongest drive.
#. The flops west and east of the lane form one scan segment each, put at the end of the chain whose last flop is
   nearest. Two segments keep the chains within their 10% balance.
#. Each frozen net that feeds the new logic gets a buffer next to its driver, with the new loads below it, so that
   the frozen net gains only one load.
#. The new cells are legalized, and ``repair_design`` and ``repair_timing`` size and buffer them on estimated
   wires. Repair may change only the cells and nets of the change: every frozen cell and every net with a frozen
   pin is marked ``dont_touch`` while it runs.
#. ``eco_finish`` legalizes only the new cells, routes the changed nets again globally, and then routes every
   net in detail on its global-route guides, the frozen nets on the guides that they kept. Routing only the
   changed nets stopped with DRT-1231 on a frozen pin. The shared timing stage (``12_timing_eco``, setup and
   slew, then hold) and the final stage follow as for every level.

Sign-off reads ``signoff/murau_vqm_eco.toml``, whose ``[frozen]`` table holds the ports, pins, pin order,
outline, placement and clock tree of the frozen top. To check your own build:

.. code-block:: text

   make eco-rtl eco-tb
   signoff run signoff/murau_vqm_eco.toml --only equiv,rtl,frozen -j 3
