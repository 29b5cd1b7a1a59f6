Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below comes with the case that fails, and the specification carries each fix. A second set of
cases (S1 to S5) came from a later reading of the plan and the requirements. When the first synthesis moved the
design to one statistics lane (see the synthesis record), the changed parts of the plan were reviewed again in the
same way, which gave L1 to L3. The last column names the testbench run
(see the testbench guide) or the flow run that covers the finding.

The late change (specification, section "Late change: masking coefficients") was reviewed in the same way, which gave
E1 to E3. Writes in the cycle of a frame's first pair and one cycle either side, writes during each reset alone and in
the first cycle after it, and the register map were worked through and held. The scaled threshold matches the
reference model for every mask sum and coefficient, the reset value gives the frozen threshold exactly, and the frozen
testbench's runs other than ``regs`` pass on the patched RTL with unchanged figures. A trial synthesis of the
detail-loss unit gives the plan's 780 cells and 145 flip-flops, and the free rows of the closed layout hold only 2 um2
of buffers. The new stage's multiply takes 732 ps of logic at the slow corner before wiring, against 803 ps after
uncertainty, so its cells must stand close to the mask-sum registers.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset between a toggled request and its capture lets the AHB side complete a write with OKAY that the
       core never performs, and a core reset with nothing pending makes the core repeat the last transfer.
     - high
     - Four-phase handshake whose halves return to idle under their own resets. ERROR while the core domain is in
       reset or when its reset cuts a waiting transfer. Full address and data in every transfer. ``hresetn`` is the
       AHB logic's synchronous reset directly.
     - runs ``reset_core`` and ``reset_ahb`` (each reset in every cycle of a register write and a model commit, and an
       access in the first cycle after it)
   * - R2
     - A clock gate that opens only on its group's valid gives the group's flops no edge during reset, so they keep
       their power-up state, and a frame's last samples freeze when the stream pauses.
     - high
     - Each gate's enable is any valid stage of its group or the domain's reset. The minimum reset length covers the
       synchronizer, the reset registers and one more edge.
     - gate simulation from random and all-ones starts (sign-off), run ``reset_both``, run ``pause``
   * - R3
     - Scale-3 windows reach 30 columns past their centre, beyond the 16-column apron, so a whole-frame model disagrees
       along every seam.
     - medium
     - The specification defines each scale's interior range and the mirror at stripe edges. The model computes
       stripe by stripe, and the specification states the difference from a whole-frame computation.
     - run ``workload`` (a frame whose content changes across the seam, checked against the model)
   * - R4
     - On a stream's first frame there is no previous frame, ``s_axis_prev_tvalid`` stays low and the input stalls for
       good.
     - high
     - A first-frame flag in ``s_axis_pix_tuser`` skips ``s_axis_prev`` and sets motion to zero. 32-entry FIFOs on
       ``s_axis_prev`` and ``m_axis_blur``.
     - run ``stalls`` (a first frame whose previous luma is never valid, long starvation and back-pressure)
   * - R5
     - 18 full stripes of 256 by 2,160 plus 18 turnarounds of 2,048 cycles take 9,990,144 of the 10,000,000 cycles a
       frame gets, and level-2 detail-loss positions stall about 64 cycles a row on the band-row memories.
     - high
     - A narrower last stripe (64 columns for 3840). One access per band-row memory per position in a fixed slot
       schedule. The frame-cycle goal ``frame_cycles_4k``.
     - run ``workload`` (figures ``pairs_per_kcycle`` and ``turnaround_cycles``) and the goal ``frame_cycles_4k``
   * - R6
     - Per-feature scales cannot be folded into the stored centres, and scaling the features first made the score
       latency exactly 1,550 cycles. A model commit during the loop mixes old and new vectors in one score.
     - high
     - One formation pipeline (log2, scale as an add, exp2, offset), features taken in settling order with scale 3
       last, 1,548 cycles in all. Registers copied at evaluation start, and model changes only inside the model
       window (see S2).
     - run ``workload`` (figure ``score_latency`` with 256 vectors, scores checked), run ``regs``
   * - R7
     - A lane that serves several scales receives them interleaved beat by beat, so with one set of horizontal taps a
       scale-2 pixel lands in a scale-1 sum.
     - medium
     - Horizontal taps and row-edge state for each scale (four contexts), with each pixel's four reads and its write
       in one cycle.
     - run ``workload`` (fidelity totals of scales 1 to 3 checked against the model)
   * - R8
     - At the slow corner a 120 ps lane tree cannot reach registers 250 um from the clock pin, and a trunk with many
       gates gave 84 ps of skew on this kit.
     - medium
     - Lane 200 ps, top to each lane pin at most 120 ps, top registers balanced near 320 ps, and every gated net
       listed for the tree builder. The skew split is revised by S5.
     - ``make clock-levels`` on every routed run (built, not yet run on both routed levels; the lane alone reads
       175 ps mean and 211 ps latest at the slow corner in lane-route-1)
   * - R9
     - The memories' Liberty already carries about 3.4 mW at full rate, so adding 4 mW counts them twice, and the top
       holds most of the drop on a 40 um bump grid.
     - medium
     - 0.64 mW added to each 256x128 memory, the 256x64's Liberty figure as it stands, bumps modelled over their pads,
       and the drop split 2.4% top and 0.6% lane.
     - ``ir`` at each level (lane 1.06% in lane-route-1, open) and ``make levels-figures``, which adds the levels'
       drops (built, not yet run on both levels)
   * - R10
     - Twelve parallel log2 converters would take 7,000 to 11,000 cells, and each memory input needs about five hold
       buffers, which the outline estimate left out.
     - medium
     - The serial formation pipeline of R6, the early memory clock, and hold buffers counted in the area that sets
       the outline.
     - cell counts at first synthesis and after repair, per level, in the run records
   * - S1
     - While a model commit waits in the core domain, an ``hresetn`` pulse idles the AHB half. A transfer in the first
       cycle after it raises a new request, the old commit's acknowledge completes it, and the new write is lost.
     - high
     - A request stays high until its acknowledge, whatever ``hresetn`` does, and a new request rises only while the
       old request and its acknowledge are low, so every acknowledge answers the last request raised. Waiting for a
       low acknowledge alone did not hold off a new request while the core half had not yet seen the old one fall.
       No core-domain access waits for an evaluation, because the model changes only inside the model window.
     - run ``reset_ahb`` (hresetn in every cycle of a register read, a register write and a model commit, then an
       access in the first cycle after it, at the rated clocks and with ``clk`` at 2,500 ps) and the crossing test
       with a synchronizer that resolves one edge late (``tests/crossing``)
   * - S2
     - A model load of 1,024 writes spans several frames, so a frame can be scored with 100 new and 156 old vectors, or
       with new scales and an old model.
     - high
     - The model window: software requests it, it opens once no frame is between its eof pair and its score, and the
       input holds back eof pairs while it is requested. Model and fusion registers can be written only while it is
       open, else ERROR.
     - run ``regs`` (a model write during an evaluation, the window held off until the frame in flight has scored)
   * - S3
     - The prefetch FIFO takes 32 previous-luma samples meant for the next frame, that frame has the first flag and
       does not read them, and every later frame compares against samples 32 positions early.
     - high
     - ``s_axis_prev_tready`` is high only during a frame without the first flag, and only while fewer samples have
       been taken than interior pairs at the input, so no sample is taken ahead of its frame.
     - run ``stalls`` (the previous-luma stream offers the next frame's samples early)
   * - S4
     - Apron columns outside the frame have undefined contents, yet they enter the windows of the edge columns. A flat
       frame with zeros outside reads a false edge at column 0.
     - medium
     - The interface guide requires apron columns outside the frame to carry the frame mirrored about its edge
       column, and the case generator builds its stripes from whole frames by that rule.
     - every run (all cases are built by the rule)
   * - S5
     - The memories' early clock is not in the 80 ps skew budget. Lane registers at 270 to 300 ps and top registers at
       320 to 350 ps meet every share, yet a memory clocked 30 ps before the earliest lane register gives 110 ps.
     - medium
     - Skew shared again with the memory offset included: 20 ps lane registers, 20 ps top registers, 15 ps between
       levels, 25 ps memory offset.
     - ``make clock-levels`` (built, not yet run on both routed levels)
   * - L1
     - The core was sized from areas at placement, which leave out the clock tree and hold repair (5,343 hold buffers
       in the trial lane, 7,383 at the top). Sized the same way, the two-lane trial read 55.3% on its final layout,
       and one lane gives 54.3 to 55.5% of a 56,000 um2 core, outside 52% +- 2.
     - high
     - The core is sized from final areas, with clock and hold cells, and fixed at the RTL freeze from this pass's
       own final figures.
     - the outline record ``freeze-2`` and the floorplan check on the final layout (``make check-floorplan-final``)
   * - L2
     - A lane of 150 x 170 um fed from the west end of its south edge reaches its far registers about 300 um of tree
       away, so 190 ps and 20 ps of spread cannot both hold. An SRAM clock lead of 30 ps against a 25 ps share makes
       85 ps of skew.
     - medium
     - The lane's clock pin is at the middle of its south edge (at most about 245 um of tree). Lane budget 200 ps,
       top to lane pin 120 ps, SRAM lead at most 25 ps.
     - ``make clock-levels`` on the routed levels
   * - L3
     - The trial top read 2.39% of static drop against its 2.4% share. One lane has the power density of the trial's
       lanes and the top's grid and bumps are unchanged, so the top stays near 2.3 to 2.7%.
     - medium
     - The split stays 2.4% top and 0.6% lane, and the top's grid gets denser M5 and M6 straps, judged by a drop run
       before routing.
     - ``ir`` at each level and ``make levels-figures``, which adds the levels' drops
   * - CT1
     - The clock rule is never built. ``M5:*2 M7:*2`` is read as a layer range from M5 to a layer named ``*2`` with
       the value ``M7:*2``, so every layer gets ODB-1009, ODB-1002 and ODB-1003 warnings in the lane's clock-tree log
       and the trunk nets keep default width and spacing. The top's ``M6 M7`` fails the same way.
     - medium
     - The rule is now built as one range and one factor (``M5:M7 *2``). A short session on the kit's technology
       gave M5 to M7 their own width and warned only for the other layers. The stage does not yet stop on a
       missing layer.
     - next clock-tree stage of both levels (not yet run)
   * - CT2
     - The lane's registers arrive 186.0 to 242.9 ps after its pin at the slow corner (57.0 ps), and the group means
       after trimming still span 211.5 to 241.1 ps, because the trims balance group means and not the leaves inside a
       group. This is against a lane share of 20 ps, and leaves 23 ps of the 80 ps for the top, the offset between
       levels and the memories.
     - medium
     - Divide the shares again from this tree in the specification and in the limits of ``make clock-levels``, and
       balance the leaves within each gate group so that the top keeps a share it can meet.
     - ``make clock-levels`` (fails on ``lane_skew_ps`` with the tree as built)
   * - CT3
     - The memories arrive 198.5 to 242.7 ps after the lane's pin against a register mean of 224.1 ps. Bank 3 b is
       18.6 ps late instead of up to 25 ps early, and the two memories of bank 4 are 41.4 ps apart. A cell that
       clocks only a memory has no register mean, so it is never trimmed, and a late memory adds its lateness to the
       50 ps input hold of the memory.
     - medium
     - Trim each memory's cell toward the register target less the planned lead, and move a memory that still
       arrives late one tap stage up.
     - open (``make clock-levels`` counts a memory only when it falls outside the registers' range)
   * - CT4
     - The top can only delay. A band whose median group is later than the lane's registers gets no trim, and the
       lane's feed has none. From the stage table, an east-band register behind root, hub (about 200 um of wire to
       its branch), branch, two tap stages, gate and leaf arrives near 293 ps, while the lane's registers arrive near
       271 ps (root, feed and the lane's insertion without the port driver), so about 22 ps of offset stays.
     - medium
     - Put a delay cell ahead of the lane's feed for the amount by which the bands' median is late, chosen from the
       same trim cells.
     - open (the top's new tree has not run)
   * - CT5
     - The trims use LVT hold buffers inside an SLVT tree. At 1 fF the HB4 cell takes 63.3 ps at SS and 36.8 ps at FF
       (1.72 times) and a BUFx16f in SLVT takes 22.4 and 14.8 ps (1.51 times). A group balanced at SS with a 70 ps
       trim therefore arrives about 6 ps early at FF, and up to about 16 ps early where the delay it replaces is
       wire.
     - low
     - Hold repair covers both corners, so only skew is at stake. Check the trimmed tree's spread at the fast corner
       in the stage, and trim with SLVT or LVT buffers where they reach the delay.
     - ``make clock-levels`` (fast session)
   * - E1
     - The ECO has no testbench of its own. ``make eco-tb`` stops because the ECO's testbench patch is missing. The
       frozen testbench on the patched RTL fails run ``regs`` with 16 errors, because ``MASK[0]`` to ``MASK[3]`` read
       0x20 after reset where it expects zero, and its writes of 0xFF to those words, which it takes as reserved,
       change the detail-loss totals and scores of the frames that follow. No run of the ECO streams ``eco_levels``
       or ``eco_write``, so no run writes a coefficient at a frame start.
     - high
     - A testbench patch that expects the registers of the interface guide and writes each case's coefficients at
       the frame boundaries that it gives. The bench already has the twelve runs that sign-off allows, so the two
       cases must run inside existing runs, for example ``regs`` and ``reset_core``. Done in ``eco/tb.patch``:
       ``regs`` expects the MASK registers, and runs ``mask_levels``, ``mask_reset_core`` and ``mask_reset_ahb``
       replace three second seeds.
     - ``signoff run signoff/murau_vqm_eco.toml --only bench`` (16 of 16), mutants 27 of 30 and 18 of 20
   * - E2
     - The plan does not say how the 145 new flip-flops join the scan chains. Every chain holds 1,327 or 1,328 flops
       (570 or 571 in the lane and 757 at the top), so 145 more on one chain make 1,472, above the 1,459 that a 10%
       balance allows. Left off the chains, as the spare flip-flops are, they leave the design short of full scan.
     - medium
     - The new flip-flops are scan flops, and the ECO stitches them into at least two chains, at most 131 on any
       chain.
     - the ECO stage stitches 105 new scan flops at the end of chain 1 and 40 at the end of chain 6; the scan
       shift check passed on the ECO netlist of an earlier frozen top (chains of 1,334 to 1,439 flops), not yet on
       ``eco-1``, whose layout is not closed
   * - E3
     - No case reaches the 12-bit limit of the scaled threshold. The largest threshold in ``eco_levels`` and
       ``eco_write`` is 286 (``m`` at most 52), while the limit acts from ``m`` = 515 at ``c`` = 255, where
       ``(m * c) >> 5`` is 4,103. A threshold that wrapped there to 7 instead of holding at 4,095 would count almost
       every band of such a position in full and still pass every run.
     - low
     - A frame of strong added texture whose mask sums reach ``m`` of 515 or more at a level with coefficient 255,
       beside positions with nonzero ``|r|``.
     - open
