Late change: the product flops on their leaves, repair on calibrated wires
==========================================================================

``make THREADS=6 eco-gds``, then ``make THREADS=5 signoff-eco check-eco-moves scan-shift-eco levels-eco
SIGNOFF_ARGS=--record``, in the folder that holds the signed-off frozen top of ``signoff-2``, with the sources of
commit eac2436.

Cause
-----

On ``eco-8`` the top's registers spread 75.6 ps at SS against the specification's 60 ps share. A probe of the clock
arrivals on its extracted wires (midway between early and late, as ``make clock-levels`` reads them) put the
product flops at 318.0 to 339.9 ps and every other register of the top at or below 322.5 ps. The delay buffers in
front of them added 20 to 32 ps on leaves that already arrive at 298 to 312 ps.

The delay was there because the multiply's repair ran on wires estimated with the kit's values. The same probe
read the multiply's nets on ``eco-8`` with 1.3 to 1.9 times the wire capacitance that the placement estimate
gives, and the worst multiply path at +19.2 ps against +125.9 ps estimated. Its first gates were ``x1`` cells on
nets of 6 to 12 fF, with slews of 74 to 116 ps. Repair had seen no reason to size them.

.. code-block:: text

   kit's resistance and capacitance      multiply +125.9 ps
   resistance x1.5, capacitance x1.5     multiply  +36.9 ps
   resistance x1.5, capacitance x1.6     multiply  +19.3 ps
   resistance x1.5, capacitance x1.7     multiply   -0.4 ps
   extracted (final.spef)                multiply  +19.2 ps

Fix
---

The product flops now take the nearest leaf of their domain, as the other new flops do, with no delay buffer. The
ECO stage estimates the new nets with 1.5 times the kit's signal resistance and 1.6 times its capacitance before
slew and setup repair, and the setup margin goes from 170 ps to 60 ps. The ``[frozen]`` exception for the delay
buffers is dropped from ``signoff/murau_vqm_eco.toml``.

.. code-block:: text

   ECO: new wires estimated at 1.5 times the kit's resistance and 1.6 times its capacitance
   ECO: multiply -175.1 ps at SS before setup repair
   ECO: multiply 29.1 ps at SS after setup repair round 1, 6.5 ps once legalized
   ECO: multiply 13.9 ps at SS after setup repair round 2, 10.3 ps once legalized
   ECO: 1510 cells added, 0 moved, 13 resized, 1640 nets to route again
   route_violations 0
   Before: setup 6.6 ps at SS, hold -3.8 ps
   After hold repair: setup 6.6 ps at SS, hold 5.0 ps

On the extracted layout the worst multiply path reads +16.4 ps in the flat session, against the +10.3 ps that the
calibrated estimate gave after legalization. Repair stops short of its 60 ps margin, where sizing gives out.

Result
------

.. code-block:: text

   SIGNOFF PASS murau_vqm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS cell moves: 0.04% of 43140 standard cells moved, turned or removed, at most 3%
   PASS scan_shift_murau_vqm
   PASS flat_timing setup_wns_ps 6.7 (func/slow), setup_tns_ps 0.0 (func/slow), hold_wns_ps 0.2 (func/fast)
   PASS clock_levels insertion_ps 320.4 (slow), skew_ps 55.1 (slow), lane_insertion_ps 223.1 (slow),
        lane_pin_ps 83.5 (slow), lane_skew_ps 38.2 (slow), top_skew_ps 55.1 (slow), level_offset_ps 9.5 (fast)
   PASS levels_figures utilization 50.0% of 311.0 x 193.6 um, SLVT 20.4%, drop 1.77%
   FAIL utilization: 50.0% of the core (cells 5803 + 1 lanes x 5336, macros 4916 + 1 x 14045 um2), target 52% +- 2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``eco-8``
     - ``eco-9``
   * - setup slack at SS, hold slack (sign-off)
     - +10.1 ps, +5.1 ps
     - +6.7 ps, +5.1 ps
   * - worst multiply path, flat session at SS
     - +19.2 ps
     - +16.4 ps
   * - latest register of the top, top's register spread (SS)
     - 339.9 ps, 75.6 ps
     - 320.4 ps, 55.1 ps
   * - cells added by the ECO stage, and by the last-violations stage
     - 1,352 and 24
     - 1,510 and 21
   * - frozen standard cells moved or removed
     - 0.04%
     - 0.04%
   * - static drop of the top, worse rail; power on the workload, TT
     - 1.33%, 95.7 mW
     - 1.33%, 95.7 mW

The worst setup path is now a frozen one, ``vertical_level[0]`` to ``mask_sum[17]`` (+6.7 ps, against +10.1 ps to
``mask_sum[16]`` on ``eco-8``, and +10.3 ps on ``eco-8`` for this same path). A probe of it on both layouts at SS
read the same cells, with the data 1.8 ps later at the flop (launch 2.3 ps earlier, then 4.1 ps more along the
path, where new wires now run beside frozen ones), the capture clock 1.4 ps earlier at the mask unit's leaf, which
carries new sinks, and 0.3 ps less reconvergence credit. The utilization miss is the frozen design's
(``signoff/pending``).

The calibration was taken on the layout that it was then judged against in the next run. It holds for wires among
the frozen ones near the band-row memories, and was not checked elsewhere.

Of the 1,531 cells that the ECO adds to the frozen placement, 838 sit at 60 to 80 um east and 60 to 100 um north,
beside the masking unit, 146 in and next to the free rows under the band-row memories, 266 near the register bus in
the south-east, and the rest along the south channel between them (count of the final DEF by 20 um squares). The
late change's routes show as a dense patch of M7 over the first group in ``doc/images/murau_vqm_eco_routed.png``.
