Late change: both launch sides of the multiply made faster
==========================================================

Cause
-----

``eco-3``'s whole sign-off (``signoff run signoff/murau_vqm_eco.toml``, on its final layout) passed every check but
two: ``slack`` and ``record``.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 226 s
           fail setup/func/SS: -0.010372 ns (at least 0), u_dlm/u_mask/mask_sum[11]$_DFF_P_/QN to
           u_dlm/u_mask/scaled_threshold[9]$_SDFF_PP1_/D; 7 of 13231 endpoints miss, by 0.02863 ns in all
   PASS  frozen       7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  bench        16 of 16 items passed, 666 s
   error run: runs/signoff.csv has no row for murau_vqm_eco: run once with --record, and commit it
   SIGNOFF FAIL murau_vqm_eco (not signed off): 28 passed; failed: slack, record

The worst path starts at a frozen mask-sum flop, not at ``mask_gain``: 320 ps of clock, 73 ps from clock to output
in an LVT scan flop, 47 ps in the isolation buffer, and the multiply. The ``frozen`` check passed with the SLVT
swaps of frozen cells that the last-violations stage had made, so a frozen cell may change its threshold voltage.

``eco-4`` (``mask_gain`` clocked one buffer earlier) was stopped in its detailed route once this was read, and its
change went into this run.

Changes
-------

- ``mask_gain`` flops take their clock at the input of their leaf's buffer, one buffer earlier (299 ps in place
  of 321 ps at SS).
- The 13 frozen mask-sum flops take their SLVT twins, which have the same outline and pins.
- An isolation buffer with four or more new loads is ``BUFx8`` in place of ``BUFx4``.

Result
------

``make eco-gds THREADS=5`` in the folder of the clean sign-off run ``signoff-2``, at commit 498fe34:

.. code-block:: text

   ECO: clocked 145 flops from 25 clock nets, 8 of them ahead of a leaf buffer
   ECO: 13 mask-sum flops swapped to their SLVT twins
   ECO: 1351 cells added, 0 moved, 13 resized, 1481 nets to route again
   route_violations 0
   Before: setup -6.2 ps at SS, hold -5.2 ps
   After hold repair: setup -3.2 ps at SS, hold 5.0 ps
   ECO: 20 cells added, 0 moved, 3 resized, 37 nets to route again

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, SS, final stage
     - ``eco-3``
     - ``eco-5``
     - change
   * - setup WNS
     - -10.4 ps
     - -1.2 ps
     - +9.2 ps
   * - setup TNS
     - -28.6 ps
     - -2.8 ps
     -
   * - hold
     - +5.0 ps
     - +5.0 ps
     -
   * - cells of the top
     - 38,662
     - 38,664
     -

The worst path now starts at ``mask_gain[3]``. Its first two gates are a ``NOR2x1`` (96 ps) and a ``NAND2x1``
(77 ps) that repair left at their smallest size. The stage printed only the top's worst slack, which a frozen net
read as unrouted holds at -433.8 ps. A rerun of the same stage that also prints the multiply's own slack (the first
trials of ``eco-6``) shows why: on placement estimates the multiply read +120 ps after repair, against -6 ps once
this run was routed and extracted, so repair reached its 120 ps margin and stopped short of what the routed layout
needs. Legalizing between rounds of repair cost only 8 ps of that, so the gap lies in the estimates, not in the
legalization.
