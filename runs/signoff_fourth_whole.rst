Fourth whole sign-off: Or-opt stitch, the L as density area, power over the BIST
================================================================================

Both levels were built from an empty build folder (``build`` linked to a new folder under
``/var/cache``) from the committed files of 9be9f56, with ``make carrier-final carrier-views
top-final`` on 4 threads. Against the third whole runs the build changed in:

- the scan stitch (Or-opt after two-opt, to convergence; ``runs/scan_wiring_block.rst``),
- the top's floorplan: the core stops one row short of the die's north edge, and rows that end
  on the die's west or east edge give up their outermost site, so that no shape lies outside the
  L (``make check-abstract`` passes),
- the fill stage's second plan (``runs/metal_fill.rst``): the top's L outline on prBoundary, no
  GatPoly fill at the top, 5 x 2 um metal strips,
- the power workload's window: sign-off's power is counted from ``mbist_start_ns`` to
  ``mbist_done_ns``, which the ``mbist`` test prints (6,818 to 537,338 ns of a 687,598 ns run).

The RTL is unchanged (frozen at 55d9dca). The pictures in ``runs/images`` show this build.

.. code-block:: text

   sha256 of the final files of this build
   dfr_carrier.def  fdef2cb08f3f8f4fe9d59a3065968e0dff74481d4dc65f4057b536e81b417383
   dfr_carrier.gds  34bee36ef1dd84ebf1d0b0c38f640d781ef0f71c21a1c2c64ccc2f6229805115
   dfr_top.def      cbfb893f4745c746c5bc2a412c7a402cd8961d4029969a87d84aa451f3a1149e
   dfr_top.gds      5f98f91746cdca17e8d5bdf6c1968c88acd613d5002e5d7684b10e807cb6bc3b

The partition's run started on 9be9f56 and the top's on aca89a9, side by side on 8 threads each;
the top's was killed for memory (below).
Between the two commits only the top's configuration (the partition's power stated as
``macro_mw``, so that the top did not read the partition's report while that run rewrote it),
``signoff/pending`` and records changed; no input of the partition's run changed.

Partition
---------

.. code-block:: text

   signoff run signoff/dfr_carrier.toml --record -j 8      (41 minutes, beside the top's run)
   PASS  lvs          10 of 10 items passed, 1320 s
   OPEN  drc          3 of 4 items passed, 2381 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
         at (844.56, 839.16) in dfr_carrier [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2471 s
   SIGNOFF OPEN dfr_carrier (not signed off): 28 passed; open: drc; not applicable: frozen,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third whole run (39f540b)
     - This run
   * - setup slack, slow, func and mbist
     - +0.779 ns
     - +0.889 ns
   * - hold slack, fast
     - +0.115 ns
     - +0.121 ns
   * - power at BIST
     - 52.31 mW (whole run)
     - 53.68 mW (BIST window); 39.84 mW in a whole run of 7785d87 before the window, when the
       run's traffic after the BIST diluted it
   * - IR drop VDD / VSS
     - 0.013% / 0.014%
     - 0.013% / 0.014%
   * - coverage, lines / branches
     - 99.4% / 98.5%
     - 99.44% / 98.51%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - the twelve bench runs
     - 40.3 s (with CI beside it)
     - 33.5 s (with the top's run and CI beside it)
   * - wire length
     - 1,462,690 um
     - 1,447,520 um

Every density rule but TM2.c passed, and so did the kit's main and extra DRC rules. The record
check had no earlier row for the new bench figures (``mbist_start_ns``, ``mbist_done_ns``) and
power, so ``runs/signoff.csv`` was written again with ``--record``.

Top
---

.. code-block:: text

   signoff run signoff/dfr_top.toml --record -j 8           (started 18:22)
   ...
   PASS  sdc          40 of 40 items passed, 2434 s
   Command terminated by signal 9
   Elapsed (wall clock) time (h:mm:ss or m:ss): 43:37.62
   Maximum resident set size (kbytes): 25394164

The system's out-of-memory killer ended the run after 43 minutes. By then it had passed lock,
rebuilt (the four generated doc tables equal the rebuilt ones), design, size, structure, equiv,
bench, crossings, antenna, placement, rtl, grid, coverage, parasitics, electrical, slack,
corners, power, macros, exceptions, constrained, clocks and sdc, and failed nothing. Sign-off's own
process held 25 GB while it prepared LVS, the DRC decks ran beside it, and CI had started on the
same machine a few minutes before. The DRC decks that it had started ran on without it: the
density deck to its end (below), the front-end deck until it held 35.7 GB alone, when it was
stopped. The top therefore has no verdict on this build, and its LVS and its main DRC decks have
no result with fill. Read from the run's own files (its timing tables and IR log):

.. list-table::
   :header-rows: 1

   * - Figure
     - Third whole run (39f540b)
     - This run (run files)
   * - setup slack, slow, func and mbist
     - +1.181 ns
     - +0.781 ns, ``rst_n`` to ``u_core_reset.sync_n`` (recovery)
   * - setup slack, slow, scan modes
     - -1.001 ns (``tap_tdo`` against 20 ns)
     - +0.743 ns
   * - hold slack, fast, every mode
     - +0.072 ns
     - +0.023 ns, scan-data input of ``u_xbar.g_port[1].u_fifo.g_entry[13].word[56]``
   * - IR drop VDD
     - 0.435%
     - 0.445% (5.34 mV)
   * - power at BIST
     - 213.8 mW
     - 219.2 mW: 4.50 mW of the top's own cells and 4 x 53.68 mW in the partitions

The setup loss is the reset path: ``rst_n``'s input budget counts from a clock pin deep in the
hub's tree, and the 24 repeaters from the west-edge pin to the core reset synchroniser got longer
with the synchroniser's new place. The hold figure is a scan-data input of the crossbar FIFO
whose neighbour the new stitch chains a few microns away; the flow's own hold repair read
+0.067 ns there at the fast corner. Both still cover the fill's effect measured on the first fill
plan (at most 0.351 ns of setup and 11 ps of hold at the top).

Top, the remaining checks but DRC
---------------------------------

A second run on 734c717 (same build, same inputs) took the checks that the killed run had not
reached, all but DRC, alone on the machine but for CI::

    signoff run signoff/dfr_top.toml --only lvs,ir,gatesim,mutants,routing,levels,goals,faults -j 8
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  routing      6 of 6 items passed, 1578 s
    OPEN  lvs          10 of 11 items passed, 1909 s
          error inside/dfr_carrier: nothing shows that this macro is clean ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1958 s
    PASS  mutants      2 of 2 items passed, 2111 s
    OPEN  levels       0 of 1 items passed (dfr_carrier's report says OPEN, listed at its level)
    ERROR goals        (the bench figures are not measured in a run without the bench)

The top's LVS on the filled GDS passed every item but the partition's inside, which is the
``tool:`` row (``make check-partition-run`` passes). IR at BIST power: VDD 0.45%, VSS 0.24% of
1.2 V, with each partition at 53.68 mW, so the whole block's worst rail, VDD, reads
(0.445% + 0.013%) x 1.25 = 0.573% against 2%. Mutants: 28 of 30 caught in all modules (the
survivors are the two resets named in the README), 17 of 20 in control. The goals errors come
from ``--only`` leaving the bench out and say nothing of the goals; the whole runs judge them.
The top's main DRC decks with fill have no result on this build.

Top density
-----------

The top's density deck (started by the top's run, which then ended) took 87 minutes (``KLayout DRC run for density table completed in
5248.49 seconds``) and used the L as chip area (``Using prBoundary (189/0) for chip area:
19873493.3376 um^2``). Every global rule passed. The windowed minimums flagged 75 windows of
800 um: AFil.g2 19, M1Fil.h 11, M2Fil.h 11, M3Fil.h 12, M4Fil.h 11, M5Fil.h 11. Every one is cut
by the notch (139,344 to 588,802 um2 of the window inside the L), and the deck's own text for each
marker gives a ratio over that part which meets the 25% minimum with a gap of 0, for example::

    M3Fil.h  window_bbox_um : (4000.000,2400.000) - (4800.000,3200.000)
             window_area_um2 : 139344.000   layer_area_um2 : 69713.117
             ratio_percent : 50.030   limit_percent : 25.000 (min)   gap_percent : 0.000

The lowest ratios are 27.5% (Activ) and 26.8% (Metal3). An own reading of the filled GDS over
the same cut windows agreed (Activ 27.7%, Metal3 50.0% in the window above). The deck's flag
disagrees with its own figures for the same window, only where the boundary cuts it, so the
markers are listed as ``tool:`` rows and ``make check-density-markers`` stands in for them.
The rows were written after the run had ended.

Project checks and simulations on this build
--------------------------------------------

``make project-checks`` passed every check but ``check-scan-wiring-block`` (4.01%, listed in
``signoff/pending``): hold buffers (partition 1.70%, top 0.85%), scan chains (4 and 16, ratio
1.001), scan wiring per level (partition 3.13%, top 5.78%), utilization 52.50%, channels
39.84 um, flat timing of both levels in every mode (top setup +0.971 ns func, +0.582 ns scan
modes, hold +0.067 ns), the abstract (every item, no shape outside the L), the view timing
(540 ports within 14.4 ps) and ``check-partition-run`` on the partition's run above.
``make netlist-sims`` passed: every chain of both final netlists shifts at its file length, the
reset check, and the TAP and BIST on the top's netlist (45,084 cycles from start to done).
