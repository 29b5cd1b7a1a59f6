Bound on the AHB wait states
============================

The interface guide said that ``hreadyout`` stays low for about 8 ``hclk`` cycles in a data phase and set no
bound, so the bus that the block sits on could not be given a worst case, and the testbench could check only its
time-out of 1,000 cycles. The design is unchanged. The guide now gives a bound, the specification derives it from
the register crossing, and the testbench holds every transfer that the bound covers to it.

What changed
------------

- Interface guide, AHB-Lite slave: with both resets high and neither changed since the previous transfer was taken,
  at most 7 + floor(11 T\ :sub:`clk` / T\ :sub:`hclk`) cycles with ``hreadyout`` low for a register access,
  7 + floor(13 T\ :sub:`clk` / T\ :sub:`hclk`) for a model read, one more for an ERROR answer. At 1.2 GHz and
  500 MHz that is 11 and 12 cycles.
- Specification, register crossing: the steps that add up to the bound. Each synchronizer counts as three edges of
  its receiving clock, and a transfer that follows another at once waits for the old acknowledge to fall.
- Testbench: assertion ``ahb_wait_bound_met`` on every transfer that the bound covers. Each run prints how many
  transfers it held to the bound and the most cycles seen, and fails when it held none.
- ``eco/tb.patch`` written again against the new bench, with the same content, so that it applies without offsets.

Results
-------

Each run used its own output folder, at the commit that adds this record. The fault is a copy of the RTL with the
register bus's acknowledge raised 16 ``clk`` cycles late (``done`` through a 16-stage delay), made in a scratch
checkout and not committed.

.. code-block:: text

   signoff run signoff/murau_vqm.toml --only bench,mutants -j 7
   PASS  bench        16 of 16 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 362 s
   signoff run signoff/murau_vqm_eco.toml --only bench,mutants -j 7
   PASS  bench        16 of 16 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 332 s
   signoff run signoff/murau_vqm.toml --only bench -j 12        (acknowledge 16 clk cycles late)
   fail run/test=stalls,seed=3: BENCH FAIL: 220 errors in test stalls, after: ERROR [cycle 112, model load]
   AHB transfer to 0004 (write 0, OKAY) had 13 cycles with hreadyout low, bound 11
   SIGNOFF FAIL murau_vqm (not signed off): 0 passed; failed: bench

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top-level run
     - transfers held to the bound
     - most cycles low
     - with the late acknowledge
   * - ``workload``
     - 1,157
     - 7
     - FAIL
   * - ``stalls``, seeds 1, 2 (``workload`` case) and 3
     - 220, 1,264 and 220
     - 7
     - FAIL
   * - ``reset_core``, seeds 1 and 2
     - 976 and 977
     - 8
     - FAIL
   * - ``reset_ahb``, seeds 1 and 2
     - 457 and 451
     - 8
     - FAIL
   * - ``reset_both``
     - 198
     - 7
     - FAIL
   * - ``regs``
     - 582
     - 8
     - FAIL
   * - ``pause``
     - 164
     - 7
     - FAIL
   * - ``edge``
     - 583
     - 7
     - FAIL

The ECO's bench held 164 to 1,264 transfers in each of its twelve runs, 631 in ``regs`` with its coefficient
registers, and saw at most 8 cycles. Every error of the faulty runs was the bound's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mutants caught
     - before (``signoff-7``)
     - after
     - survivors
   * - ``murau_vqm``, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 7, 17, 24, 31 and control 102, as before
   * - ``murau_vqm_eco``, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 7, 18, 25 and control 102, as before

Top mutant 31 still survives. Its extra cycle comes only to a transfer that waits across the end of a core reset,
which the bound leaves out.

What was not checked
--------------------

The simulated synchronizers always take two edges, so the bench never sees the third edge that the bound allows
for each crossing. The bench also takes a new transfer one edge after the previous data phase ends, not in its last
cycle as a pipelined master can, so the tightest spacing that the bound covers is derived, not simulated. No bound
is given for a transfer next to a reset, which ends as the reset rules say.
