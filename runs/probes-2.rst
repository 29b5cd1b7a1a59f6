The ECO's resistance factor
===========================

A read-only probe of the ECO's and the frozen top's final layouts from ``signoff-4`` (commit 7f3cb0d), run at
commit 73fe011 plus the two probe scripts named below. Nothing was rebuilt, and no design or flow file changed.

Why
---

The ECO repairs its new logic on wires estimated at 1.5 times the kit's resistance and 1.6 times its capacitance
per micron (``runs/eco-9.rst``). ``runs/probes-1.rst`` checked the capacitance factor against extraction; the
resistance factor was not checked.

Probe
-----

- ``estimated_spef.tcl`` writes, for each final database, the wire parasitics that placement estimates with the
  kit's wire values at SS, as SPEF.
- ``wire_rc_regions.py`` reads the nets and driver places of ``probes-1`` (every net that an ECO cell drives, and
  the nets of every eighth frozen cell), sums each net's resistors and capacitors in the estimated SPEF and in the
  level's extracted SS SPEF, and prints the extracted over the estimated totals by region.

The capacitance columns repeat the figures of ``probes-1`` to the second decimal, which were read another way
(the net report of OpenSTA), so both SPEFs are read as that probe read them.

.. code-block:: text

   ECO nets
   region (um)                       nets     R     C  > 2 fF     R     C  R p10  R p90
   east of 200 (register bus)         303  1.18  1.05     145  1.11  1.02   0.78   1.61
   masking unit, 60-80 x 60-100       842  1.35  1.42     428  1.28  1.45   0.89   1.70
   south channel and the rest         382  0.99  1.05     260  0.96  1.05   0.71   1.40
   west band north of 100               4  1.07  1.07       3  1.06  1.07   0.52   1.26
   nets without a reading: 0

   frozen nets, every eighth cell
   east of 200 (register bus)        2715  1.54  0.91     239  1.34  0.89   0.87   1.90
   masking unit, 60-80 x 60-100       294  1.44  0.83      25  1.21  0.78   1.02   1.71
   south channel and the rest         666  1.18  0.92      98  1.00  0.92   0.72   1.74
   west band north of 100             834  1.37  0.95     108  1.17  0.95   0.62   1.96
   nets without a reading: 0

Findings
--------

- Beside the masking unit, where the ECO's multiply sits, the new wires extract at 1.35 times the kit's estimated
  resistance (1.28 on nets above 2 fF). The ECO's factor of 1.5 lies above both, so its repair there erred towards
  setup. One net in ten of the longer ones reads above 1.70; the factor is a sum over nets, not a bound for each.
- Elsewhere the new wires extract at 0.99 to 1.18 times the estimate, and the factor is pessimistic by a quarter to a
  half.
- Frozen nets read a higher resistance ratio (1.18 to 1.54) than the new ones, most on short nets: the extraction
  counts each via's resistance, which the placement estimate leaves out, and a short net is mostly vias. On nets
  above 2 fF the ratio is 1.00 to 1.34.

The ECO's thin setup slack (+6.7 ps) is on a frozen path into ``mask_sum[17]``, which the ECO's repair does not
change. Its slack is sign-off's, on the extracted layout; this probe only says that the repair's estimate of the
new wires was not optimistic.

Commands
--------

.. code-block:: text

   LEVEL=murau_vqm_eco BUILD_DIR=<signoff-4>/murau_vqm_eco BLOCKS_DIR=<signoff-4> OUTPUT=eco_estimated.spef \
     openroad -no_init -exit -threads 2 runs/probes/estimated_spef.tcl
   LEVEL=murau_vqm BUILD_DIR=<signoff-4>/murau_vqm BLOCKS_DIR=<signoff-4> OUTPUT=frozen_estimated.spef \
     openroad -no_init -exit -threads 2 runs/probes/estimated_spef.tcl
   cd runs/probes
   python3 wire_rc_regions.py caps_eco.txt eco_estimated.spef <signoff-4>/murau_vqm_eco/murau_vqm_slow.spef
   python3 wire_rc_regions.py caps_frozen.txt frozen_estimated.spef <signoff-4>/murau_vqm/murau_vqm_slow.spef

``caps_eco.txt`` and ``caps_frozen.txt`` are the outputs of ``wire_caps.tcl`` in ``probes-1``, made on the
``signoff-3`` layouts, which are the same byte for byte as those of ``signoff-4``. The two writes took under a
minute each.
