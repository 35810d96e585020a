Top sign-off in parts on the build with east scan ports
=======================================================

The scan ports of chains 12 to 15 moved to the east channel in a80a033 (``runs/scan_wiring_block.rst``,
attempt 4). Only the top changed: it was placed and routed again from its floorplan on a copy of
the final build, whose partition (DEF ``fdef2cb0``, GDS ``34bee36e``, netlist and views) is
unchanged, as is the partition's whole run of 9be9f56. The new top has DEF ``fbe73797``, netlist
``4007c184`` and merged GDS ``4989084c``. It took 20 minutes on 4 threads, 16 of them the top's
metal fill. The RTL, the constraints and the synthesized netlist are unchanged.

The top's checks ran in parts, as in ``runs/signoff_top_parts.rst``, because its whole run does
not fit the machine's 47 GB: DRC alone on ``-j 2``, and every other check but LVS and the record
beside it on ``-j 8``. A swap file of 24 GB was added to the machine (not to the repository) for
the DRC run, as before.

.. image:: images/top_routed.png
   :width: 450
   :alt: routed top with scan wires up both channels

Every check but DRC, LVS and the record
---------------------------------------

.. code-block:: text

   signoff run signoff/dfr_top.toml --only lock,rebuilt,levels,goals,faults,function,logic,layout,timing \
       -j 8 --out build/so_top_rest3                                          (55 minutes)
   PASS  lock, rebuilt, size, design, structure, equiv, crossings, rtl, placement, antenna, bench,
         coverage, parasitics, electrical, slack (96 of 96), corners, constrained, exceptions, clocks,
         grid, sdc, power, macros, gatesim, routing, ir, mutants, goals, faults
   OPEN  levels       0 of 1 items passed
         fail dfr_carrier: build/signoff/dfr_carrier/report.json says OPEN [open: listed at the block's level]
   SIGNOFF PARTIAL dfr_top (not signed off): 29 passed; open: levels; not applicable: frozen;
   not run: drc, lvs, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b50acda, all scan ports west)
     - This run (a80a033)
   * - setup slack, slow, func and mbist
     - +0.781 ns
     - +0.938 ns, ``rst_n`` to ``u_core_reset.sync_n`` (recovery)
   * - setup slack, slow, scan modes
     - +0.743 ns
     - +0.994 ns, ``u_car0`` to ``scan_out[0]``
   * - hold slack, fast, every mode
     - +0.023 ns
     - +0.063 ns, ``u_tap.u_status_sync`` (``tck``)
   * - power at BIST
     - 219.2 mW
     - 219.4 mW (the top's own cells 4.65 mW, each partition 53.68 mW)
   * - IR drop at BIST power
     - VDD 0.445%, VSS 0.244%
     - VDD 0.446% (5.35 mV), VSS 0.244% (2.93 mV)
   * - mutants, all and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20, the same survivors
   * - wire length, vias
     - 2,868,089 um, 212,974
     - 2,893,343 um, 214,388

The supply table of the integration notes is generated from this run (``make doc-supply
SUPPLY_RUN=build/so_top_rest3``): the whole block's worst rail is VDD at 0.574% at 1.25 times
BIST power.

The project's checks and netlist simulations
--------------------------------------------

``make project-checks netlist-sims`` passed on the new top. Flat timing across the levels: setup
+0.971 ns in func and mbist (a partition path, unchanged) and +0.765 ns in the scan modes (from
+0.582), hold +0.065 ns in every mode (from +0.067). Hold buffers 1.20% of the top's cell area
(from 0.85%). The top's Liberty agrees with flat timing of its 540 port paths within -9.9 to
+4.4 ps. Scan shift passes through all sixteen chains at their file lengths, with the SRAM
enables low; the reset check and the TAP and BIST run pass (45,084 cycles). The whole block's
scan wire is 3.89%.

DRC
---

.. code-block:: text

   signoff run signoff/dfr_top.toml --only drc -j 2 --out build/so_top_drc   (4 h 31 min, on a80a033)
   OPEN  drc          3 of 10 items passed, 16252 s
         fail rule/AFil.g2: 20 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2
              chip area [%]: 25.00.' at (4400.00, 2800.00) in dfr_top ... [open: tool: ...]
         fail rule/M1Fil.h: 11, M2Fil.h: 11, M3Fil.h: 12, M4Fil.h: 11, M5Fil.h: 11 [open: tool: ...]
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (1670.20, 3659.40)
              in dfr_top ... [open: tool: ...]
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PARTIAL dfr_top (not signed off): 0 passed; open: drc

   decks    wells 0 markers, front end 0, back end 16,384, density 76

The well and front-end decks found nothing, and every back-end rule but ``metal1_pin_Offgrid``
passed; its 16,384 markers are the same kit SRAM pins as before, and ``make check-offgrid-pins``
passes on this GDS. The density deck flags the same metal windows as on the layout before and
one Activ window more, (2000, 2400) to (2800, 3200), which the notch also cuts; ``make
check-density-markers DENSITY_MARKERS=build/so_top_drc/drc/density.lyrdb`` passes on all 76
(lowest Activ 27.5%, Metal3 26.9%). Every failure is a ``tool:`` row of ``signoff/pending``, so
the verdict is OPEN, not FAIL; the Activ row was brought to 20 windows while the run went on
(9893a8f).

LVS
---

LVS ran alone once the DRC run had passed its front-end deck, beside the back-end deck (about 24
GB); memory use stayed under 37 GB and no page of swap was used.

.. code-block:: text

   signoff run signoff/dfr_top.toml --only lvs -j 4 --out build/so_top_lvs   (28 minutes, on 1d1da71)
   OPEN  lvs          10 of 11 items passed, 1708 s
         error inside/dfr_carrier: nothing shows that this macro is clean: give its SPICE as netlist,
              or give its gds and sign that off first [open: tool: ...]

Every item passed but the partition's inside, the ``tool:`` row for which ``make
check-partition-run`` stands in; it passes on this build (the partition's GDS ``34bee36e`` is
the one that its own run judged).

The partition's TM2.c, tried again
----------------------------------

.. code-block:: text

   signoff run signoff/dfr_carrier.toml --only drc -j 4 --out build/so_carrier_drc   (18 minutes, on b1121cb)
   OPEN  drc          3 of 4 items passed, 1102 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (844.56, 839.16)
              in dfr_carrier [open: tool: ...]
         note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)

The partition's GDS is unchanged, and signoff is still 1.6d: the row stays, with this run named
in its reason.
