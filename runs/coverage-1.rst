Coverage of both levels
=======================

``signoff run signoff/murau_vqm.toml --only coverage`` and the same for ``signoff/vqm_lane.toml`` measure line and
branch coverage over the twelve testbench runs. The lane is measured where it stands, through ``u_lane0`` and
``u_lane1`` of the top's bench, and its two instances count as one. Both levels already passed the 90% bars on the
first run, so the work went into the few points that were left.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 64 s
   lines     99.626 % (at least 90), 1597 of 1603 covered
   branches  99.139 % (at least 90), 576 of 581 covered
   rtl/vqm_fusion.sv:260        vqm_fusion        cond_then  assign vectors = (num_vectors > 9'(MAX_VECTORS)) ? ...
   rtl/vqm_fusion_loop.sv:329   vqm_fusion_loop   if         end else if (acc[ACC_BITS-1]) begin
   rtl/vqm_fusion_loop.sv:329   vqm_fusion_loop   else       end else if (acc[ACC_BITS-1]) begin
   rtl/vqm_lane_product.sv:85   vqm_lane_product  cond_else  assign carry = (rows_after(LEVELS) > 1) ? ...
   rtl/vqm_pyramid.sv:159       vqm_pyramid       if         if (arrival_valid[s] && remaining != 2'd0) begin

Uncovered points
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - place
     - what it is
     - how it was reached, or why it is excluded
   * - ``vqm_fusion.sv:260``
     - a ``NUM_VECTORS`` above 256, which the interface guide says is used as 256
     - The ``workload`` run now writes 511 after its model load. It must read back as written, and the four frames
       must score as with 256 vectors.
   * - ``vqm_fusion_loop.sv:329`` to ``332``
     - the clamp of the score to 32 signed bits, in both directions
     - The known-kernel part of the ``regs`` run now scores frame 1 with ``BIAS`` = 0x7FFF_F800, which must give
       0x7FFF_FFFF, and frame 2 with negative alphas and ``BIAS`` = 0x8000_0100, which must give 0x8000_0000.
   * - ``vqm_lane_product.sv:85``
     - the zero carry for a product that has one row left
     - Excluded at both levels. Every instance has more than one row, so the 3:2 levels always end on two rows
       and the condition is a constant.
   * - ``vqm_pyramid.sv:159``
     - the second entry of a scale's queue
     - Left uncovered. A scale's pixels should arrive further apart than their longest wait behind the scales ahead
       of them, since each comes from every second window of one lane and scale 1 is issued in the cycle after its
       arrival. That argument was reasoned through, not proved, so the point is not excluded.

The one exclusion stands in a ``[[coverage.exclude]]`` table of both sign-off configurations with the same reason.
Nothing in the design was changed.

Result
------

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 60 s
   note: 2 of 819 points left out, in vqm_lane_product: every instance has more than one row, ...
   lines_percent     99.875
   branches_percent  99.827

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``murau_vqm``
     - 99.63% (1597 of 1603)
     - 99.88%
     - 99.14% (576 of 581)
     - 99.83%
   * - ``vqm_lane``
     - 100% (413 of 413)
     - 100% (412 of 412)
     - 99.03% (102 of 103)
     - 100% (101 of 101)

Every run still ends with ``BENCH PASS`` at both levels. The twelve runs simulate 532 us together and take about
11 s of simulation time in the bench check. Coverage now runs in continuous integration with the other function
checks of each level.

Mutants
-------

``signoff run signoff/murau_vqm.toml --only mutants`` on the new testbench draws the same 30 mutants and catches the
same 25, so the check stays open in ``signoff/pending``. The control draw catches 20 of 20 (one more proved
equivalent).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 912 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - mutant
     - before
     - after
     - why no port test reaches it
   * - 4
     - survives
     - survives
     - Under this mutant, a lone fidelity term of lane 1 stops in the log2 stage until the next term enters the
       group. The last terms of every scale come from flush beats one a cycle, so no term is left behind when its
       scale settles. Only the cycle in which a term is added changes, and no register shows a total before it
       settles.
   * - 8
     - survives
     - survives
     - The write strobe of a word-2 write comes with the memory's enable low, so the memory is not written.
   * - 17
     - survives
     - survives
     - The previous-luma quota is at most 448, two stripe rows of 224 interior pairs, because the input needs a
       sample for every blurred-luma beat from the third row on and for every flush beat. Bit 9 is never set by an
       input that keeps the geometry rules.
   * - 24
     - survives
     - survives
     - The extra clock edges of the Haar stage load data and cleared valid bits that no later stage reads.
   * - 29
     - survives
     - survives
     - The detail-loss unit's answer during a core reset raises the acknowledge for the first ``clk`` cycle after
       the reset. That pulse is shorter than an ``hclk`` period, so the AHB half can only catch it at the edge at
       which it first sees the reset low. The synchronized acknowledge then rises as the synchronized reset falls and
       drops one ``hclk`` cycle later, before any request can rise, so a waiting transfer starts one cycle later. The
       interface guide leaves the number of wait states free.
