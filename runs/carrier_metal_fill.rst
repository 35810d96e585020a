Metal fill of the partition (trial)
===================================

Neither level has metal or Activ fill, so the sign-off runs leave the kit's density rules out. With
them turned on (a scratch copy of the partition's configuration with ``[decks] density = true``),
the routed partition of 55d9dca failed 9 of 12 DRC items, among them the global minimum of Metal1
and the 800 um window coverage of Metal5::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M5Fil.h: 16 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
         800.0 x 800.0 um2 chip area [%]: 25.00'

``flow/metal_fill.py`` adds rectangular tiles on the filler datatypes of Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2, in passes from large tiles to small ones, kept off drawn shapes by each
layer's spacing rule and off every cell outline on Activ. The four SRAMs cover 69% of the die, so
Metal5 and TopMetal2 can reach their minimum only with fill over the macros. The macros draw
nothing above Metal4 and the partition's Metal5 straps already cross them, so fill goes over them on
Metal5 and the top metals and stays 1 um off their outlines on every layer they draw. GatPoly is
left alone at 20.3% (minimum 15%). ``make carrier-fill-trial`` writes
``dfr_carrier_filled.gds`` beside the signed-off GDS in about two minutes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Rule
   * - Activ
     - 32.48%
     - 35.64%
     - 35 to 55%
   * - Metal1
     - 34.00%
     - 39.53%
     - 35 to 60%
   * - Metal2
     - 29.75%
     - 36.98%
     - 35 to 60%
   * - Metal3
     - 32.67%
     - 38.09%
     - 35 to 60%
   * - Metal4
     - 37.04%
     - 41.18%
     - 35 to 60%
   * - Metal5
     - 9.21%
     - 47.39%
     - 35 to 60%
   * - TopMetal1
     - 39.07%
     - 53.28%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 44.17%
     - 25 to 70%

With the filled GDS in the scratch configuration, ``signoff run --only drc,lvs`` passed both checks
(DRC 3 of 3 items with the density rules, in 21 minutes; LVS 10 of 10). The make target's output
has the same geometry as the GDS that was checked.

Not done yet: the filled GDS is not the one that the sign-off configuration, the top's merge and
the whole runs read, and the top's own area has no fill. It cannot go into the top as it is: the
top's TopMetal2 straps cross every partition, so the partition's TopMetal2 fill would sit under
them. At the top, TopMetal2 fill has to come from the top's own fill, around its straps. Activ is only 0.64 points over its
minimum, because Activ fill can go only outside cell and macro outlines. Timing does not see the
fill, since parasitics are extracted from the DEF, which matters most for Metal5 and TopMetal2.
