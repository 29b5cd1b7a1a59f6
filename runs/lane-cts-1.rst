Lane clock tree, first builds
=============================

The lane's first tree came from ``clock_tree_synthesis`` on the placed lane (lane-place-5) with a BUFx12f root,
BUFx4f to BUFx12f buffers, clusters of 20 sinks within 50 um, M5 wire estimates and ``-balance_levels``. Its
registers arrived far past the 200 ps that the specification budgets for the lane.

.. code-block:: text

   core_clk slow registers 4558 arrival_ps min 396.5 mean 422.2 max 492.0 skew 95.5

Diagnosis
---------

The expanded clock path of the latest register showed three causes.

.. code-block:: text

   47.1   47.1 ^ clk (in)
   25.7   72.8 ^ wire4912/Y (BUFx12f_ASAP7_75t_SL)
   32.3  105.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   23.3  128.3 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
   20.6  148.9 ^ u_vfilter_gate/delaybuf_10_core_clk/Y (BUFx16f_ASAP7_75t_L)
   ...                (six delay buffers in all)
   22.2  265.8 ^ u_vfilter_gate/u_gate/GCLK (ICGx2_ASAP7_75t_L)

1. The clock gates that synthesis infers inside a gated group sit on that group's gated clock, so their
   registers are two gates and two subtrees below the root. The tree builder balanced every other register to
   those by chains of six delay buffers (about 120 ps).
2. The root buffer stood at the middle of its loads, so the port's own driver (BUFx2, as the specification sets
   it) drove a long wire to it.
3. M5 wire estimates and small clusters added stages.

Fix
---

The clock-tree stage (``flow/cts.tcl``) now moves each nested gate onto its group's own clock, with the group's
enable ANDed into its own (12 gates in the lane). Both latches open in the same phase of the same clock, so each
gated clock keeps exactly its pulses, and every register sits one gate below the root. The root buffer is moved to
the clock pin after the tree is built. Clock wires are estimated on M6 and routed on M5 to M7, with BUFx8 to
BUFx16f buffers and clusters of 10 sinks within 30 um. Trials on the same placement, judged at the tree:

.. list-table::
   :header-rows: 1

   * - build
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - first tree, as above
     - 422.2
     - 492.0
     - 95.5
   * - BUFx16f, M6 estimate
     - 411.5
     - 460.1
     - 72.8
   * - nested gates flattened
     - 356.6
     - 402.8
     - 67.5
   * - and root buffer at the pin, M6, clusters of 10 within 30 um
     - 293.3
     - 343.3
     - 78.8

Result
------

The stage then hangs each line-buffer macro's clock pin on the ungated tree through a few BUFx4f, aiming at the
registers' mean arrival less the planned 25 ps, and repairs setup and hold (3,209 hold buffers, most of them on
the macros' inputs).

.. code-block:: text

   core_clk slow registers 4563 arrival_ps min 244.9 mean 295.8 max 343.4 skew 98.4
   core_clk fast registers 4563 arrival_ps min 153.6 mean 193.0 max 232.7 skew 79.1
   macro u_linebuffer/g_bank[0].u_sram/u_macro clock_arrival_ps 298.7
   macro u_linebuffer/g_bank[4].u_sram/u_macro clock_arrival_ps 262.8
   setup_wns_ps -24.9   hold_worst_slack_ps -4.1   cells 36197   slvt_pct 17.0

The lane's insertion (mean 296 ps, latest 343 ps at the slow corner, on placement estimates) is still about
100 ps over its 200 ps budget, and its skew of 98 ps is over its 20 ps share. The groups span the whole lane, so a
register 250 um of wire from the pin is about seven buffer stages away. These figures are open, and the
cross-level check reports them on the routed levels.
