Release bars and more DRC windows
=================================

The released layouts had passed ``signoff`` in its normal runs, but never at its release bars (``--release``), and
every run had checked DRC on the same fifth of each die. This run checks both on the layouts of ``signoff-8``,
without building anything again.

A fresh clone of commit d35cdee, whose RTL, testbench, constraints, flow and sign-off files are those of 7a92bd5,
had ``build`` linked to the folder of ``signoff-8``. Each ``signoff run`` wrote to a folder of its own
(``--out``).

Release bars
------------

``signoff run signoff/NAME.toml --release`` ran on the lane and the top side by side (6 and 8 threads, 04:29 to
04:53 UTC), then on the ECO (12 threads, to 05:12 UTC).

.. code-block:: text

   SIGNOFF PASS vqm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS murau_vqm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS murau_vqm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each run passes one check more than in ``signoff-8``: ``record``, which now finds ``runs/signoff.csv`` and holds
the run's figures to it. Every figure of the three reports reads as in ``signoff-8`` but the bench's simulation time
(``rtl_simulation_s``), and the surviving mutants are the same. ``lock``
is not applicable because the clone has no copy of the locked limits beside it.

The notes that the runs print, on what a check leaves out or estimates, are listed for the chip team in the
integration guide's section on what the sign-off checks leave out. Two of them were not in the documents before:
each DRC run checks only a fifth of the die's windows, and 18 compare points of the top's RTL comparison rest on
random cycles.

DRC windows
-----------

The deck runs on a fifth of the die's 10 um windows, drawn by a seed. Every run without ``--seed`` draws the same
windows: the stock-rule marker counts of ``signoff-8`` and of this run are equal at each level (lane 30,541, top
124,795, ECO 126,292). ``signoff run signoff/NAME.toml --only drc --seed N --out ...`` drew others, two runs of 7
threads side by side for the top and the ECO (06:08 to 07:20 UTC for seeds 6 and up), then the lane's at 14
threads. Every draw passed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 14 28

   * - design
     - draws (seeds)
     - windows in each
     - markers judged
     - stock-rule markers in each
   * - ``vqm_lane``
     - 15 (default, 2 to 15)
     - 55 of 272
     - 0
     - 29,367 to 32,127 in 15 to 17 rules
   * - ``murau_vqm``
     - 9 (default, 2 to 9)
     - 128 of 640
     - 0
     - 122,655 to 125,948 in 19 or 20 rules
   * - ``murau_vqm_eco``
     - 7 (default, 2 to 7)
     - 128 of 640
     - 0
     - 123,566 to 126,292 in 19 or 20 rules

.. code-block:: text

   PASS  drc          3 of 3 items passed, 975 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 122655 markers lie in 19 rules that stock blocks break too, and are not judged

The draws of different seeds can overlap, and which windows each one took was not read, so the share of each die
that the draws cover together is not known. Windows that no draw took may still hold a marker.
