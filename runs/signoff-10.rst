Flat timing and the ECO on the mended top
=========================================

Run ``signoff-9`` left two items of the mended design open: flat timing missed setup by 3.2 ps on the
``m_axis_blur_tready`` input path, and the ECO's detailed route stopped with DRT-1231. This run changed the
shared last-violations stage and the ECO's route (commit 737d673), and laid out again what they touch, at 8
threads, in the build folder of ``signoff-9``. The RTL is that of ``signoff-9`` (commit bb99198).

Input paths at the top
----------------------

Flat timing counts the port budgets from the mean clock arrival over every register, the lane's included. At SS
the top's 6,057 registers arrive at 276.3 ps on average and the lane's 4,572 at 288.2 ps, so the mean of all
10,629 is 281.4 ps, and the input budget starts about 7.5 ps later on the late edge than in the top's own
sign-off, which counts the top's registers alone. The worst flat path, from ``m_axis_blur_tready`` to
``u_blur_skid/out_data[5]``, ran through three LVT cells (``_585_``, ``_586_``, ``place2032``) behind the first
hold pass's delay buffer on the input.

The last-violations stage now swaps cells on paths from the inputs with less than 15 ps of setup slack to their
SLVT twins, after each hold repair, under the same hold rule as its setup swaps (15 ps of hold slack at the
cell's output). The lane has no such margin. On the top the first hold pass swapped those three cells and the
second swapped none:

.. code-block:: text

   pass            before (setup / hold)   after hold repair      input swaps
   hold, first     +27.9 / -4.5 ps         +7.5 / +5.2 ps         3 cells under 15.0 ps
   hold, second    +38.5 / -2.8 ps         +38.5 / +5.2 ps        0

The stage's other edits are those of ``signoff-9``, so only the three cells' threshold changed, and their outlines and
pins are the same. The lane's stage ran again, swapped nothing, and wrote the same DEF and views; only its GDS file
differs in bytes, since it was streamed again, so its sign-off ran again for the top's ``levels`` check.

ECO route
---------

The ECO's place and repair steps were unchanged and gave the same cells and estimates as in ``signoff-9``
(multiply -18.9 ps at SS on estimated wires once legalized). The detailed route now clears every net's wires and
routes all of them on their global-route guides, which the frozen nets keep from the frozen layout:

.. code-block:: text

   ECO: 1554 cells added, 0 moved, 13 resized, 1686 nets to route again
   ECO: every net routed again, 36920 more nets cleared of their wires
   [INFO DRT-0199]   Number of violations = 11764.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   route_violations 0

A trial on the top of ``signoff-9`` gave the same counts and routed clean in 27 minutes. On the extracted layout the
ECO's worst setup read +6.5 ps at SS, where the multiply had read -18.9 ps on estimates, and its hold read -2.3 ps,
which the two hold passes took to +5.1 ps (flow's extraction; -0.5 ps in its final report).

Sign-off and project checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``signoff`` on the lane
     - SIGNOFF PASS, 28 checks; setup +23.4 ps, hold +12.1 ps, as in ``signoff-9``
   * - ``signoff`` on the top, first run
     - 29 checks passed, ``levels`` among them; ``record`` failed, since ``runs/signoff.csv`` held ``signoff-9``'s
       setup slack (+4.3 ps against +35.8 ps). Hold +3.2 ps; mutants 26 of 30 and 19 of 20
   * - ``signoff --record`` on the top
     - SIGNOFF PASS, 29 checks, ``levels`` among them; ``record`` wrote the figures to ``runs/signoff.csv``
       instead of comparing them. Setup +35.8 ps, hold +3.2 ps, DRC on 128 of 640 windows
   * - ``signoff --record`` on the ECO
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``levels`` among them; setup +6.5 ps, hold +2.8 ps; mutants 27 of
       30 and 19 of 20
   * - ``make scan-shift``
     - PASS: the lane's 8 chains, and the top's of 1,335 to 1,337 flops, shift exactly
   * - ``make xcheck``
     - PASS
   * - ``make flat-timing``
     - PASS: setup +23.4 ps at SS in ``func``, hold +3.2 ps at FF; shift mode met
   * - ``make clock-levels``
     - PASS: insertion 308.2 ps, skew 51.1 ps, the top's registers 34.3 ps
   * - ``make levels-figures``
     - PASS: SLVT 21.2%, drop 1.77%
   * - ``make check-floorplan-final``
     - utilization 49.5% (FAIL, listed in ``signoff/pending``); every other check passes
   * - ``make check-eco-moves``
     - PASS: 0.04% of 42,366 standard cells moved, turned or removed (at most 3%); macros, die and 241 pins
       unchanged
   * - ``make scan-shift-eco``, ``make xcheck-eco``
     - PASS: chains of 1,335 to 1,440 flops shift exactly (the ECO's flops join chains 3 and 4); no unknown
       output on the patched RTL
   * - ``make levels-eco``
     - flat timing PASS (setup +6.5 ps, hold +2.8 ps), clock PASS (skew 47.5 ps, the top's registers 36.2 ps),
       figures PASS (SLVT 22.3%, drop 1.77%); utilization 49.9% (FAIL, listed in ``signoff/pending``)

``make levels`` ran on the recorded run's output and gave the figures above; a first pass on the first run's
output gave the same.

``make handoff`` wrote the views of both designs from these layouts, and ``make routed-pictures`` drew the three
GDS again; the lane's picture came out the same.

One make signoff
----------------

After the runs above, one ``make signoff`` ran at commit 18f079e with the layouts in place, so it rebuilt nothing
and ran every step in 6,275 s. It failed only in ``levels`` and ``levels-eco``, on the utilization:

.. code-block:: text

   SIGNOFF PASS vqm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS murau_vqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS murau_vqm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL utilization: 49.5% of the core (cells 5513 + 1 lanes x 5337, macros 4916 + 1 x 14045 um2), target 52% +- 2
   FAIL utilization: 49.9% of the core (cells 5721 + 1 lanes x 5337, macros 4916 + 1 x 14045 um2), target 52% +- 2
   make signoff: failed: levels levels-eco

Here ``record`` compared each run's figures with ``runs/signoff.csv`` and passed, which is the one check more
than in the recorded runs. Every other step (scan shift, four-state reset, flat timing, clock across levels,
summed figures, the ECO's cell moves) passed with the figures above.

Not run
-------

``signoff --release`` and the extra DRC draws of ``release-1``; ``make clock-pictures``, since no clock wire of the
lane or the frozen top changed; a rebuild of the layouts from an empty folder.
