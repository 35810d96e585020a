Metal fill at both levels
=========================

Fill is now a stage of the flow at both levels, and both sign-off configurations run the kit's
density rules (``[decks] density = true``). The GDS merge writes ``<level>_unfilled.gds``, and
``flow/metal_fill.py`` adds tiles on the filler datatypes (22) in the level's own top cell and
writes ``<level>.gds``, which sign-off and the top read. Fill lives in the GDS alone, so the DEF,
the netlist, the parasitics and the IR-drop check do not see it. The first plan below ran on the
build of 39f540b (partition DEF ``950a160a``, top DEF ``6123d23b``). The second plan, which the
flow now uses, and the final DRC and LVS results follow it.

How the tiles are placed
------------------------

Each layer has a room: the die outline less a margin, less every drawn shape grown by its spacing
rule, and less the outline of every block (the SRAMs in the partition, the partitions at the top)
on each layer that the block draws. Tiles are laid in passes from large to small, each pass on a
grid aligned to the room polygon. Activ and GatPoly fill also stay off every cell outline, so no
device layer lies over a cell or a partition. The result depends only on the input GDS: two runs on the partition gave the same file byte for
byte, since the writer leaves out timestamps. The GDS files checked below were written before that
option was set; the partition's equals the new output shape for shape (KLayout's layout diff).

The partition fills Activ, Metal1 to Metal5 and TopMetal1 with the tiles of the earlier trial
(``make carrier-fill-trial``, which is gone). It fills no TopMetal2, because the top's TopMetal2
straps cross every partition and the top owns that layer over them.

The top fills its own area on Activ, GatPoly and Metal1 to TopMetal1, and TopMetal2 over the whole
L, partitions included. Its die outline comes with the DEF on layer 189/4, so the notch gets no
fill. Large parts of the top are open (the strip north of the west arm, the strip east of it), and
an 800 um density window can lie in them whole. The tiles there stay below the windowed maxima:

.. list-table::
   :header-rows: 1

   * - Layer
     - Top tile (um) and gap
     - Share in open area
     - Windowed maximum
   * - Activ
     - 5 x 5, 3.0 between columns, 0.8 between rows
     - 54%
     - 65%
   * - GatPoly
     - 0.8 x 5 strip in each Activ column gap, 1.1 off both tiles
     - 9%
     - none
   * - Metal1 to Metal5
     - 5 x 5, 0.9, then 2 x 2, 0.8
     - 72%
     - 75%
   * - TopMetal1, TopMetal2
     - 6 x 6, 3.0
     - 44%
     - 70% (global)

The TopMetal2 straps are 12 um wide, VDD and VSS in turn every 20 um, so the 8 um gaps between them
hold no 5 um tile at 3 um spacing. TopMetal2 fill therefore goes only where the straps stop, and
adds 548 tiles. The straps alone give TopMetal2 60% of the L.

Density
-------

Density as the kit's deck takes it (drawn, filler and Activ mask shapes, less slits), from the
fill stage's log and, for the partition, the density deck's own report. The top's "before" is
the merged GDS with the filled partitions and no fill of its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition before
     - Partition after
     - Top before (bounding box)
     - Top after (bounding box)
     - Top after (L)
     - Rule
   * - Activ
     - 32.48%
     - 35.64%
     - 21.94%
     - 26.92%
     - 35.91%
     - 35 to 55%
   * - GatPoly
     - 20.31%
     - 20.31%
     - 16.36%
     - 17.15%
     - 22.87%
     - 15% or more
   * - Metal1
     - 34.00%
     - 39.53%
     - 21.11%
     - 31.75%
     - 42.34%
     - 35 to 60%
   * - Metal2
     - 29.75%
     - 36.98%
     - 16.76%
     - 30.58%
     - 40.78%
     - 35 to 60%
   * - Metal3
     - 32.67%
     - 38.09%
     - 17.26%
     - 30.55%
     - 40.74%
     - 35 to 60%
   * - Metal4
     - 37.04%
     - 41.18%
     - 18.74%
     - 32.31%
     - 43.09%
     - 35 to 60%
   * - Metal5
     - 9.21%
     - 47.39%
     - 22.23%
     - 34.48%
     - 45.98%
     - 35 to 60%
   * - TopMetal1
     - 39.07%
     - 53.28%
     - 38.37%
     - 40.86%
     - 54.49%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 44.75%
     - 44.82%
     - 59.78%
     - 25 to 70%

The bounding box of the top is 26,504,529 um2, the L 19,873,493 um2. The deck takes the chip
area from a prBoundary shape (189/0) where there is one, and from the layout's extent otherwise.
Sign-off's copy of the partition's GDS for the density run holds a prBoundary equal to the die
(``Using prBoundary (189/0) for chip area: 2834883.8784 um^2``).

At the top, sign-off's copy holds a prBoundary equal to the bounding box, not the L
(``Using prBoundary (189/0) for chip area: 26504529.0048 um^2``). The notch therefore counts as
chip area with no shapes in it. Every global minimum of Activ and Metal1 to Metal5 fails
(26.9% to 34.5% of the bounding box, against 35%), although each is met over the L (35.9% to
46.0%). Every windowed minimum that fails (AFil.g2 and M1Fil.h to M5Fil.h, 228 windows of 800 um)
reaches into the notch, and none lies wholly outside it. Reaching 35% of the bounding box would
take about 47% over the L, above what Activ can reach outside the cells under its 65% windowed
maximum. The notch stays empty, so these rules cannot pass as the deck measures them.

Second plan: the L as chip area and fewer top shapes
---------------------------------------------------

The kit's density deck takes the chip area from a prBoundary drawing shape (189/0) where there is
one. The fill stage now writes the top's die outline there, an L, so the notch no longer counts;
a density run on the filled top of this plan logged ``Using prBoundary (189/0) for chip area:
19873493.3376 um^2``. The partition gets no such shape: its die is its bounding box, which the
deck takes unaided, and a shape inside the partition would stand inside the top's.

With the L as chip area the top's GatPoly is 21.8% before fill, above its 15% minimum, so the top
gets no GatPoly fill. The metal tiles below 5 x 5 um are now 5 x 2 um strips (and 2 x 5 um on
Metal2 to Metal5) instead of 2 x 2 um squares: they fit between the Metal1 rails of the open rows
and carry two and a half times the area of a square. The partition's plan is unchanged. On the
final build (see the README):

.. list-table::
   :header-rows: 1

   * - Layer
     - Top tiles, first plan
     - Top tiles, second plan
     - Share of the L after fill
   * - Activ
     - 52,815
     - 52,815
     - 35.91%
   * - GatPoly
     - 52,336
     - none
     - 21.82%
   * - Metal1
     - 676,565
     - 357,339
     - 46.53%
   * - Metal2
     - 695,841
     - 239,314
     - 41.46%
   * - Metal3
     - 403,967
     - 233,469
     - 41.66%
   * - Metal4
     - 398,971
     - 236,349
     - 44.21%
   * - Metal5
     - 397,397
     - 226,873
     - 47.01%
   * - TopMetal1
     - 18,329
     - 18,440
     - 54.48%
   * - TopMetal2
     - 548
     - 548
     - 59.78%
   * - Total
     - 2,696,769
     - 1,365,147
     -

The partition's fill is as before (200,000 tiles in 3.5 minutes; Activ 35.66%, Metal1 to Metal5
37.1% to 47.4%, TopMetal1 53.3%). The top's fill stage took 16 minutes. The kit's windowed density
rules are the slow part of the top's density deck: in a trial on this plan each metal's windowed
minimum and maximum took 8 to 24 minutes, and the deck was stopped after about an hour to leave
the machine to the whole runs.

DRC and LVS
-----------

.. code-block:: text

   partition  signoff run signoff/dfr_carrier.toml --only drc,lvs -j 4 (20 minutes, 5.5 GB)
   PASS  lvs          10 of 10 items passed, 1008 s
   OPEN  drc          3 of 4 items passed, 1211 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. code-block:: text

   top  signoff run signoff/dfr_top.toml --only drc,lvs -j 4 (2 hours 35 minutes, 30 GB peak)
   ERROR lvs   10 of 11 items passed, 5252 s
         error inside/dfr_carrier: nothing shows that this macro is clean: give its SPICE as
         netlist, or give its gds and sign that off first
   ERROR drc   2 of 3 items passed, 9282 s
         error run: klayout exited with -9 (front-end deck, killed at 11:36 at 5.9 GB of its own)

   density markers: AFil.g2 44, M1Fil.h 39, M2Fil.h 36, M3Fil.h 37, M4Fil.h 36, M5Fil.h 36,
                    AFil.g, M1.j to M5.j one each

The top's LVS does not take the partition as clean, because the partition's own run is OPEN on
TM2.c. Its other ten items passed. The front-end deck of the top's DRC was killed by the system
(exit -9) with the machine's memory full: sign-off's own process held 30 GB while it prepared the
2.6 million fill shapes, and other work ran beside it. The back-end and well decks finished.

The partition's only density failure is TopMetal2, which it may not fill. A row in
``signoff/pending`` lists it with the reason, and the top's DRC checks TopMetal2 over the whole
L with the partitions in place. The partition's verdict is therefore OPEN, not PASS, until the
kit's deck can leave a layer of a hardened block to its parent.

Effect on timing
----------------

Timing and IR drop are extracted from the DEF, without fill. To measure the fill, each level's
final DEF was extracted twice with the same rules (the kit's OpenRCX patterns, one corner), once
as it is and once with every metal fill tile of the level's own top cell added as the wires of
one extra ground net. A grounded tile couples more than a floating one, so this is an upper
bound. The SPEF files were then timed in a timing session of our own, with the SDC that sign-off
applied in each mode and corner (``effective.sdc`` of the sign-off runs), at every register and
macro input. The absolute slacks differ from sign-off's by the via resistances that sign-off sets
and its copy of the SRAM Liberty, so only the difference is taken.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Worst path
     - Without fill
     - With fill
     - Change
     - Sign-off slack less the change
   * - Partition, setup (slow, func)
     - SRAM bank 3 to ``u_collar.read_data[62]``
     - +0.8410
     - +0.7977
     - -0.043
     - +0.736
   * - Partition, hold (fast, func)
     - ``cfg_seed_b[4]`` to ``u_descramble.x_a[0]``
     - +0.1222
     - +0.1218
     - -0.0004
     - +0.115
   * - Top, setup (slow, func and mbist)
     - ``rst_n`` to ``u_core_reset.sync_n`` (port budget)
     - +1.3874
     - +1.0360
     - -0.351
     - +0.830
   * - Top, hold (fast, every mode)
     - hub registers (``u_queue``, ``u_xbar``)
     - +0.0681
     - +0.0576
     - -0.0105
     - +0.061
   * - Flat hold
     - not timed; both levels' hold changes added
     -
     -
     - -0.011
     - +0.038

The grounded fill raises the total net capacitance by 6.4% in the partition (235.96 to 251.15 pF)
and by 9.2% at the top (451.73 to 493.17 pF). The top's worst setup path loses most, because
``rst_n``'s input budget counts from a clock pin 2.5 ns deep in the hub's tree. The fill adds
0.218 ns of latency at that pin, which the budget adds to the arrival, and 0.134 ns along the
twenty buffers of the reset chain. Hold moves by less than 11 ps, since fill slows the launch and
capture branches of the tree alike.

We keep a margin for fill of 0.1 ns of setup in the partition, 0.4 ns of setup at the top and
20 ps of hold at each level and flat. The sign-off slacks cover it. Not measured: the scan modes'
``tap_tdo`` output path (open already, our session does not reproduce sign-off's output budgets),
the partition's timing views with fill inside, and flat timing with both SPEF files.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Partition fill (200,000 tiles)
     - 3.5 minutes
     - 2.6 GB
   * - Top GDS merge
     - 37 s
     - 0.8 GB
   * - Top fill (2.6 million metal tiles, 105,000 Activ and GatPoly)
     - 15 minutes
     - 5.5 GB
   * - Partition sign-off DRC and LVS, -j 4
     - 20 minutes
     - 5.5 GB
   * - Top sign-off DRC and LVS, -j 4
     - 2 hours 35 minutes, DRC and LVS side by side (not passed)
     - 30 GB in sign-off's own process
   * - Extraction with fill, partition and top
     - 12 s and 5 minutes
     - 0.4 and 2.1 GB
