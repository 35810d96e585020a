Top sign-off in parts: DRC with fill alone, the other checks beside it
=======================================================================

The fourth whole run of the top was killed for memory (``runs/signoff_fourth_whole.rst``). This
record takes the top's checks on the same build (top DEF ``cbfb893f``, GDS ``5f98f917``; partition
DEF ``fdef2cb0``, GDS ``34bee36e``) in runs that fit the machine's 47 GB, on b50acda. No layout,
constraint or RTL input changed after the build; only records, ``signoff/pending`` and the
project's scripts did.

Why the whole run does not fit
------------------------------

The top's DRC reads the merged GDS flat. A count of its shapes by cell and layer, with every
instance multiplied out, gives 357.6 million shapes. The sixteen SRAMs hold 316.8 million of them
(19.8 million each), the four partitions 18.0 million besides their SRAMs, and the
top's own cell 9.2 million. Fill is 2.2 million shapes in all (1.36 million in the top's cell,
0.21 million in each partition), under 1% of the whole. On a die over 1 mm2 sign-off splits the kit's main deck into a well
deck, a front-end deck and a back-end deck and runs them on up to four lanes beside the density
deck; a lane gives no memory estimate. In the fourth run the front-end deck grew past 35 GB and
the back-end deck past 16 GB while sign-off's own process held 25 GB for LVS, so that the decks
and LVS together need well over 47 GB, on any commit of this design with sixteen SRAMs inside
its partitions. With
``-j 2`` a deck that takes two cores waits until no other tool run holds a core, so the two tiled
decks run one after the other, and LVS is left out of that run.

DRC with fill and density
-------------------------

.. code-block:: text

   signoff run signoff/dfr_top.toml --only drc -j 2 --out build/so_top_drc   (4 h 47 min, 39.8 GB peak)
   FAIL  drc          3 of 10 items passed, 17202 s
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
              (All features are on a drawing grid of 5 nm)' at (1670.20, 3659.40) in dfr_top ...
         fail rule/AFil.g2: 19 ... [open: tool: ...]
         fail rule/M1Fil.h: 11, M2Fil.h: 11, M3Fil.h: 12, M4Fil.h: 11, M5Fil.h: 11 [open: tool: ...]
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL dfr_top (not signed off): 0 passed; failed: drc

   decks    wells 0 markers, front end 0 (106 minutes), back end 16,384, density 75
   memory   front-end deck 37.9 GB at its peak (GatPoly:filler in tiles), back-end deck 23.9 GB

The front-end and well decks found nothing, and every back-end rule but one passed. The density
deck gave the same 75 notch-cut windows, byte for byte, as in the fourth whole run, and ``make
check-density-markers DENSITY_MARKERS=build/so_top_drc/drc/density.lyrdb`` passes on them.

The 16,384 ``metal1_pin_Offgrid`` markers are the four vertices of 4,096 Metal1 pin polygons, all
in the kit SRAM's cell ``RM_IHPSG13_1P_BLDRV``, which draws them 1 nm off the 5 nm grid in the
kit's own layout, for example (0.001, 3.9; 0.601, 4.5) in that cell. The partition's DRC passed
this rule because sign-off takes the kit's macros as black boxes where they are placed: its
checked GDS of the partition has 50 cells and no SRAM inside. At the top the SRAMs sit inside the
partition's GDS, which sign-off reads whole as a macro of the project's own, so it checks the
SRAMs' layout there, and with it their 317 million shapes (the reason for the memory above). The
kit's files may not be changed, so the rule is a ``tool:`` row in ``signoff/pending``, and
``make check-offgrid-pins`` stands in: it passes only if every off-grid Metal1 pin of the merged
GDS lies in a kit SRAM cell (4,096 there, 0 elsewhere of 1,979,626), and it rejects a copy of the
partition's GDS with one pin box drawn 1 nm off the grid in the partition's own cell (``make
test-check-offgrid-pins``). The row was written after the run.

The run used ``-j 2``, so the well and density decks ran first, then the front-end deck alone,
then the back-end deck alone. When the front-end deck held 37 GB, 4 GB of memory was left, and a
24 GB swap file was added to the machine (not to the repository); no page of it was ever used.

Every other check
-----------------

.. code-block:: text

   signoff run signoff/dfr_top.toml --only lock,rebuilt,levels,goals,faults,function,logic,layout,timing \
       -j 8 --out build/so_top_rest2                                          (44 minutes, 5.2 GB)
   PASS  lock, rebuilt, size, design, structure, equiv, placement, rtl, antenna, crossings,
         coverage, grid, bench, macros, gatesim, parasitics, electrical, slack (96 of 96),
         corners, power, routing, constrained, clocks, exceptions, sdc, ir, mutants, goals, faults
   OPEN  levels       0 of 1 items passed
         fail dfr_carrier: build/signoff/dfr_carrier/report.json says OPEN [open: listed at the block's level]
   SIGNOFF PARTIAL dfr_top (not signed off): 29 passed; open: levels; not applicable: frozen;
   not run: drc, lvs, record

It ran beside the start of the DRC run above (its peak was 5.2 GB). The record check was left
out, because ``runs/signoff.csv`` still holds the top's figures of the third whole runs and a
record is written only by a whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup slack, slow, func and mbist
     - +0.781 ns, ``rst_n`` to ``u_core_reset.sync_n`` (recovery); +1.003 ns setup proper
   * - setup slack, slow, scan modes
     - +0.743 ns, ``u_car3/scan_out[0]`` to ``scan_out[12]``
   * - hold slack, fast, every mode
     - +0.023 ns, scan-data input of ``u_xbar.g_port[1].u_fifo.g_entry[13].word[56]``
   * - power at BIST
     - 219.2 mW (the top's own cells 4.50 mW, each partition 53.68 mW)
   * - IR drop at BIST power
     - VDD 0.445% (5.34 mV), VSS 0.244% (2.93 mV)
   * - mutants, all and control
     - 28 of 30 and 17 of 20
   * - coverage, lines and branches
     - 99.43% and 98.54%
   * - wire length, vias
     - 2,868,089 um, 212,974

The figures equal those read from the fourth whole run's files. The supply table of the
integration notes is generated from this run's report (``make doc-supply
SUPPLY_RUN=build/so_top_rest2``).

LVS
---

LVS was not run again: the run of 734c717 (``runs/signoff_fourth_whole.rst``) took it on the same
GDS file and passed every item but ``inside/dfr_carrier``, the ``tool:`` row for which ``make
check-partition-run`` stands in.
