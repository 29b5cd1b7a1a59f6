Sign-off of the mended design
=============================

The RTL of commit 456e5f0 mends the defects of ``runs/ports-1.rst``, and commit bb99198 registers the model-window
hold and the totals' free flag beside the pixel input (``runs/top-route-6.rst``). This run laid the design out
again in an empty folder on a new machine, at 8 threads: the lane from its unchanged RTL, then the top, then the
ECO on the new top. The flow is that of release 1.6 with one more step, a second hold pass in the last-violations
stage (commit ea40a12).

The steps of ``make signoff`` ran one by one, not as one ``make signoff``: the lane with ``make signoff-lane``,
the top's layout with ``make top-gds``, and then ``signoff run`` on the top beside the ECO's layout. A second
``make`` beside the first raced on the content stamps, so from then on only one ``make`` ran at a time.

Lane
----

The lane came back as in ``signoff-8``: setup +23.4 ps and hold +12.1 ps at sign-off, and the same figures in
``runs/signoff.csv`` but for its power (63.881 mW against 63.877 mW, from the new bench's activity). Its
``signoff`` run ended in SIGNOFF PASS with 27 checks (``lock`` included, since the locked limits stood beside the
checkout). The second hold pass, run on a copy of the lane's database, repaired nothing (hold 11.4 ps on the flow's
extraction, against its 5 ps margin), and the database that it wrote gives the same DEF as the lane's, so a
rebuild gives the same lane.

Top
---

.. code-block:: text

   stage            setup WNS (ps)   hold (ps)   cells
   9_cts            0.0              +0.3        36,498
   10_global_route  -0.9             -1.2        36,517      (m_axis_blur_tready to the output stage)
   final            0.0              -2.8        36,534      (flow's extraction, after the first hold pass)

The first hold pass times its new buffers' nets without wires. After they were routed, the final extraction read
-2.8 ps, and ``signoff`` failed its slack check by 0.9 ps on one endpoint, ``u_dlm/u_haar/haar1_enable`` to the
haar row-1 memory's ``ce_in``. The second hold pass read the same -2.8 ps, added one buffer, and after it the
flow's final extraction reads -0.1 ps and sign-off's slack check passes.

ECO
---

The ECO's layout stage (``make eco-gds``) placed and repaired the late change on the new top and then stopped in
its detailed route:

.. code-block:: text

   ECO: found 82 frozen nets for the inputs
   ECO: placed 1049 cells, 851 of them west of the lane
   ECO: multiply 7.3 ps at SS after setup repair round 1, -23.5 ps once legalized
   ECO: multiply -10.9 ps at SS after setup repair round 2, -18.9 ps once legalized
   ECO: 1554 cells added, 0 moved, 13 resized, 1686 nets to route again
   [ERROR DRT-1231] Pin u_temporal/u_prefetch/storage\[28\]\[8\]$_DFFE_PP_/D does not have access point

The frozen flop stands at (60.7, 57.0) um, just east of the free rows that the ECO opens (24.6 to 48.6 um by 50.1
to 66.3 um), so a new cell legalized beside it most likely took its pin's access. The same error stopped the first
trial of the late change (``runs/eco-1.rst``) on another frozen pin. The multiply also ends short of its clock on
estimated wires, where release 1.6's layout left it +16.4 ps. The ECO was therefore not laid out, extracted or
signed off on the mended top, and ``make check-eco-moves``, ``scan-shift-eco`` and ``levels-eco`` were not run.
Its patched RTL and bench pass ``lock``, ``design``, ``bench``, ``mutants`` (27 of 30, 19 of 20) and ``coverage``
in continuous integration, and so does its four-state check (``make xcheck-eco``).

Sign-off and project checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``signoff`` on the lane, after the last RTL commit
     - SIGNOFF PASS, 27 checks
   * - ``signoff`` on the top
     - 28 checks passed, ``levels`` failed: the lane's report then predated commit bb99198 (``vqm_fusion.sv`` and
       ``vqm_pix_in.sv`` changed since). Setup +4.3 ps, hold +3.2 ps; mutants 26 of 30 and 19 of 20
   * - ``signoff --only levels`` on the top, after the lane's run
     - PASS
   * - ``make scan-shift``
     - PASS: the lane's 8 chains, and the top's of 1,335 to 1,337 flops, shift exactly
   * - ``make xcheck``
     - PASS
   * - ``make flat-timing``
     - FAIL: setup -3.2 ps at SS in ``func`` (TNS -5.2 ps); hold +3.2 ps, shift mode met
   * - ``make clock-levels``
     - PASS: insertion 308.2 ps, skew 51.1 ps, the top's registers 34.3 ps
   * - ``make levels-figures``
     - PASS: SLVT 21.2%, drop 1.77%
   * - ``make check-floorplan-final``
     - utilization 49.5% (FAIL, listed in ``signoff/pending``); every other check passes
   * - ``make handoff-frozen``
     - the frozen design's views written

The flat timing's worst path runs from ``m_axis_blur_tready`` through its 430 ps input budget to
``u_blur_skid/out_data[5]`` (-3.2 ps). The flat session starts the budget at the clock's propagated insertion
(303.9 ps), while that flop's clock arrives at 260.0 ps, and the first hold pass put a delay buffer (``hold6539``,
19.7 ps) on the input, so the path is 7.5 ps worse than in the top's own sign-off. Every path that crosses the
lane's edge keeps 44 ps or more. No repair was tried. The top's setup slack
fell from +19.9 ps in release 1.6 to +4.3 ps, after the pixel input's new logic and the hold passes' buffers.

Not run
-------

``signoff --release`` and the extra DRC draws of ``release-1``, the ECO's sign-off and checks, ``make
handoff-eco``, and ``make routed-pictures`` for the lane and the ECO (the top's pictures were made again). The
whole ``make signoff`` did not run as one command, as said above.
