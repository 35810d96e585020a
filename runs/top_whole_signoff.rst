Top sign-off whole, with the passed partition as a black box
============================================================

The top rebuilt after release 1.0 (``runs/mbist_status_eco.rst``) had no DRC or LVS on its final
merged GDS (``c8b70f1a``). Both ran first, on 98a2519, and the DRC came out far smaller than any
earlier one. Sign-off now finds the partition's passed whole run for the same GDS and RTL, and
takes the partition as a black box in the top's DRC and LVS, as it takes the kit's SRAM in the
partition's own run. The decks then read the top's own cells and the partition's abstract, not
the sixteen SRAMs' 317 million shapes. The DRC before the ECO had started before the partition's
passed run on the same inputs existed, so it read the partition whole. With the decks this small, the top's
whole run fits the machine, and it ran on a7ab134.

DRC and LVS of the final GDS
----------------------------

.. code-block:: text

   signoff run signoff/dfr_top.toml --only drc -j 2 --out build/signoff/dfr_top_drc   (98a2519)
   OPEN  drc          3 of 9 items passed, 4860 s
         fail rule/AFil.g2: 19 ... [open: tool: ...]
         fail rule/M1Fil.h: 11, M2Fil.h: 11, M3Fil.h: 12, M4Fil.h: 11, M5Fil.h: 11 [open: tool: ...]
         note: black boxes, not checked inside: dfr_carrier (passed in .../signoff/dfr_carrier/report.json)
         note: nothing fails under the pending row dfr_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

   signoff run signoff/dfr_top.toml --only lvs -j 4 --out build/signoff/dfr_top_lvs   (98a2519)
   PASS  lvs          10 of 10 items passed, 1744 s
         note: black boxes, not checked inside: dfr_carrier (passed in .../signoff/dfr_carrier/report.json)

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS before the ECO, partition read whole
     - Final GDS, partition as a black box
   * - checked GDS
     - 650 MB, 217 cells
     - 622 MB, 55 cells (the top's standard cells and itself)
   * - wells, front end, back end
     - 0, 0 and 16,384 markers; front end 114 minutes at up to 39.6 GB
     - 0, 0 and 0 markers; front end 5 minutes, back end 13 minutes
   * - density (reads the merged GDS whole)
     - 19 and 11 or 12 notch-cut windows
     - the same windows
   * - whole DRC run on ``-j 2``
     - 4 h 38 min, 43.4 GB
     - 81 min, 20.7 GB

The density deck still reads the merged GDS with every partition's fill inside, so the density
rows and their stand-ins are unchanged. The 16,384 ``metal1_pin_Offgrid`` markers were the kit
SRAM's own pins inside the partition, which the top's DRC no longer reads, so that row is removed
from ``signoff/pending``. The pins are still drawn 1 nm off the grid in the kit's layout, and a
flat DRC of the chip will flag them. ``make check-offgrid-pins`` still shows that no other Metal1
pin of the merged GDS is off the grid. LVS ran beside the DRC run and peaked at 18.9 GB.

The partition again
-------------------

The AHB slave's header comment was corrected to agree with the interface specification
(a7ab134). Both netlists synthesize byte for byte as before and no layout stage ran, but both
levels' sign-off records every RTL file's sum, so the partition ran whole again on a7ab134:
SIGNOFF PASS, 30 checks passed, 37 minutes on ``-j 8``, peak 11.5 GB, the record within 2%.
``.ci/run`` passed beside it in a clean clone of a7ab134 with an empty HOME, in 1,937 s.

The top's whole run
-------------------

The top's whole run followed the partition's on a7ab134, on the same build:

.. code-block:: text

   signoff run signoff/dfr_top.toml -j 8 --out build/signoff/dfr_top   (1 h 55 min, peak 36.8 GB)
   PASS  lvs          10 of 10 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 3374 s
   OPEN  drc          3 of 9 items passed, 5698 s
         fail rule/AFil.g2: 19, M1Fil.h: 11, M2Fil.h: 11, M3Fil.h: 12, M4Fil.h: 11, M5Fil.h: 11 [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1187 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN dfr_top (not signed off): 32 passed; open: drc; not applicable: frozen

This is the first whole run of the top since the fourth, which was killed for memory
(``runs/signoff_fourth_whole.rst``). The machine's memory in use peaked at 35.5 GB, while sign-off's
own process held about 21 GB for LVS beside the density deck. Every check but DRC passed, and DRC
is open only on the two density rows of ``signoff/pending``, whose stand-in ``make
check-density-markers`` passes on this run's markers. The figures equal those of the runs in
parts on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of a7ab134
   * - setup slack, slow corner
     - +0.919 ns (scan modes), +0.968 ns (func and mbist)
   * - hold slack, fast corner
     - +0.060 ns
   * - power at BIST
     - 219.33 mW, of which 214.72 mW in the partitions
   * - IR drop, worst rail
     - VDD 0.446%
   * - mutants caught
     - 28 of 30, 17 of 20 in control (survivors as in ``runs/mbist_status_eco.rst``)
   * - coverage
     - 99.43% of lines, 98.54% of branches
   * - port skew
     - 0.124 ns
   * - bench
     - 38.5 s of RTL simulation, without the note on 40 s that the partition's run gave (43 s)

``make density-windows`` on this run's density deck passed in 376 s: the 90 windows over the
four partitions meet every windowed limit on Activ and Metal1 to Metal5 (lowest Metal3 28.47%,
Activ 28.98%), and its grid gives exactly the deck's 75 markers, none over a partition. ``make
check-offgrid-pins`` found 4,096 off-grid Metal1 pin shapes, all in the kit's SRAM, of 1,976,012.

The supply table of the integration notes is now generated from this run
(``doc/integration_supply.rst``, same figures). ``make signoff`` now runs the top whole, after
the partition, and expects OPEN while the ``tool:`` rows stand.

Fill on timing
--------------

``make fill-timing`` ran on this build (95 s, 3.1 GB). The partition's figures equal those of
release 1.0, since its layout is the same. At the top, fill adds 10.16% of net capacitance
(445.34 to 490.58 pF, 1,310,988 tiles).

.. list-table::
   :header-rows: 1

   * - Level, check, modes
     - Change (ns)
     - Sign-off slack (ns)
     - Left with fill (ns)
   * - partition, setup, func and mbist
     - -0.0458
     - +0.889
     - +0.843
   * - partition, hold, every mode
     - -0.0013
     - +0.121
     - +0.120
   * - top, setup, func and mbist (``rst_n`` to ``u_core_reset.sync_n``)
     - -0.3317
     - +0.968
     - +0.636
   * - top, setup, scan_shift and scan_capture (to ``scan_out[0]``)
     - -0.0169
     - +0.919
     - +0.902
   * - top, hold, every mode (``u_xbar.g_desc[2].desc[24]``)
     - -0.0129
     - +0.060
     - +0.047

Not done
--------

- ``make signoff`` was not run end to end with its new top step. Its parts ran one by one on this
  build: the partition's and the top's whole runs above, ``make check-density-markers``, ``make
  check-offgrid-pins``, ``make density-windows`` and ``make check-docs`` on the whole run's folder,
  and the project's checks and netlist simulations on the final layout in
  ``runs/mbist_status_eco.rst``.
- The kit's extra DRC rules were not run, as before (``decks.extra_rules`` is false for a design
  of over 10,000 cells).
