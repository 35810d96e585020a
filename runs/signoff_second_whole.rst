Second whole sign-off runs
==========================

Both levels were run whole on the build of 55d9dca, the partition first with its default output
folder so that the top could find it, and both with ``--record``. The testbench of 8e7d9f7 was used.
The partition's picture, ``runs/images/carrier_routed.png``, is the flow's ``routed.png`` of that
build scaled down to 700 pixels, and the top's is ``top_routed.png`` as before.

Partition
---------

Verdict SIGNOFF PASS, 28 checks passed, in 31 minutes on 8 threads::

    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (27 of 30, control passes)
    PASS  ir           2 of 2 items passed
    figures: synth_cells=16192 die_area_um2=2.8349e+06 core_area_um2=1.7485e+06
             power_mw=52.31 setup_slack_ns=0.77937 hold_slack_ns=0.11522

The new testbench made the difference. Resets now fall at 0.5 ns, so the netlist runs from all ones
pass, and the new cases catch two more partition mutants. The three survivors (the shape gate's
enable in HEADER, the descrambler's ``y_b`` reset and bit 3 of the credit count) stay as listed.

Top
---

Verdict SIGNOFF OPEN, 29 checks passed, in 55 minutes on 8 threads, with only short simulations beside it::

    OPEN  slack        90 of 96 items passed
          output_setup/scan_shift/slow_1p08V_125C: -1.0014 ns, u_tap.tap_tdo$_DFF_NN0_/Q to tap_tdo
    OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
    PASS  lvs          black boxes, not checked inside: dfr_carrier (passed in .../dfr_carrier/report.json)
    PASS  drc          the kit's extra rules were not run: decks.extra_rules is false
    PASS  levels       1 of 1 items passed
    PASS  ir           0.435% (5.2 mV), each dfr_carrier with the 52.31 mW of its own run
    figures: power_mw=213.8 macro_power_mw=209.24 setup_slack_ns=-1.0014 hold_slack_ns=0.072032
             die_area_um2=2.6499e+07 core_area_um2=1.7802e+07 synth_cells=12888

With the partition's run in place, the top's LVS and level checks passed, and its power and IR drop
now count the four partitions. The drop went from 0.038% without them to 0.435%, against 0.8%. The
main DRC deck took 36 minutes and found nothing. Func and mbist
setup is +1.181 ns at the slow corner, and the worst hold is +0.072 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - This run
   * - Partition verdict
     - FAIL, 19 passed
     - PASS, 28 passed
   * - Top verdict
     - FAIL, 20 passed
     - OPEN, 29 passed
   * - Top DRC
     - killed for memory
     - pass
   * - Top IR drop
     - 0.038% (partitions counted at 0 mW)
     - 0.435%
   * - Mutants, partition and top
     - 25 and 23 of 30
     - 27 and 25 of 30

Still open: the ``tap_tdo`` limit conflict in the scan modes and the top's mutants, both in
``signoff/pending``. The kit's extra DRC rules were not run on the top, as its configuration says,
and density was not checked at either level. A trial of the partition's DRC with the density rules
(a scratch copy of its configuration with ``[decks] density = true``) failed 9 of 12 items::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M5Fil.h: 16 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
         800.0 x 800.0 um2 chip area [%]: 25.00'

along with AFil.g, M2.j, M3.j, TM2.c, M2Fil.h and M3Fil.h, since neither level has metal fill yet.
The record check had nothing to compare, since this run wrote ``runs/signoff.csv`` for the first
time.

Later checks on the same build
------------------------------

The testbench of d457870 adds a reset-release step. With it, the partition's bench, coverage,
gate-level runs and mutants pass again (27 of 30), and the top's bench and gate-level runs pass.
A clean clone of c729d83, built with ``.ci/run`` and then ``make carrier-final carrier-views
top-final`` from an empty build folder, gave DEF and netlist files identical to the ones signed
off here, and GDS files with the same geometry (compared with KLayout's layout diff; the files
differ only in their time stamps). ``.ci/run`` passed in 24.5 minutes on d638029.

The testbench of e26db30 adds a dummy header inside a long frame (codes) and a drain held past a
slot end (ports). The partition's mutants then catch 29 of 30 (96.7%), and the bench and gate-level
runs pass at both levels, with 35 s of simulation.
