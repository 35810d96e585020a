First whole sign-off runs
=========================

Both levels went through ``signoff run`` with every check, the partition on the build of d91ea0c
and the top on the build of 55d9dca (the same RTL but for two packed delay lines, see below). The
top's picture, ``runs/images/top_routed.png``, is of the build of 55d9dca; the partition's,
``runs/images/carrier_placed.png``, is of its earlier placed build, whose floorplan is unchanged.

Partition
---------

Verdict FAIL, 19 passed. Coverage, power, IR drop, DRC and LVS passed but failed on pending rows
that had nothing left to hold, and those rows were removed::

    PASS  equiv        6 of 6 items passed
    FAIL  lvs          10 of 11 items passed   (pending row only)
    FAIL  drc          3 of 4 items passed     (pending row only)
    OPEN  mutants      83.333 % (at least 85), 25 of 30 caught
    OPEN  gatesim      fails from ones: dfr_desc_queue.sv:337: Assertion failed ... pop_one_hot
    FAIL  rtl          328 of 4670 registers' next states differ from the RTL
    FAIL  crossings    2 crossings with no [[crossing]] entry: rst_n to u_reset_sync.sync_n
    figures: power_mw=52.346 setup_slack_ns=1.0196 hold_slack_ns=0.11825 die_area_um2=2.8349e+06

Crossings needed the reset synchronizer listed. The rtl misses all lay downstream of the
frame controller's 72-stage holdback: the sign-off reader numbers a flattened unpacked array from
its last element and synthesis from its first, so stage k was paired with stage 71-k. The two
one-bit delay lines became packed vectors (55d9dca), after which the rtl check passed on the new
build (15,311 of 15,394 points proved, the rest on random cycles), with setup +0.779 ns and hold
+0.115 ns. Gate-level runs from all ones fail because the bench's resets start low with no falling
edge; that is open.

Top
---

Verdict FAIL, 20 passed::

    FAIL  structure    14 unread inputs not listed: ahb_hwdata[18] ... [31]
    FAIL  equiv        16 of 300 macro inputs differ: u_car3/scan_in[0] ...
    FAIL  rtl          16 of 300 macro inputs differ from the RTL: u_car3/scan_in[0] ...
    OPEN  slack        u_tap.tap_tdo$_DFF_NN0_/Q to tap_tdo, -1.0014 ns (scan_shift, scan_capture)
    OPEN  lvs          inside/dfr_carrier: nothing shows that this macro is clean
    OPEN  drc          klayout exited with -9 (extra rules, tile 4)
    FAIL  levels       dfr_carrier: no run of its own has judged this GDS
    PASS  faults       1 of 1 items passed
    figures: power_mw=4.5542 setup_slack_ns=-1.0014 hold_slack_ns=0.072032 die_area_um2=2.6499e+07
             core_area_um2=1.7802e+07

Power, IR drop and gatesim passed but failed on stale pending rows. The unread write-data bits are
those above the widest register field and are now listed. The scan-input differences come from the
lockup latches that feed each partition's chains; with those pins held at 0 beside scan_en, equiv
and rtl pass (``--only equiv,rtl``). The kit's main DRC deck found no marker, but tile 4 of the
extra rules was killed at 24 GB. A rerun with ``[decks] extra_rules = false`` was killed for memory
as well while other runs shared the machine, so the top has no complete DRC result yet. The top's
IR drop of 0.038% counts 0 mW for the partitions (macro_power_mw = 0), so it is not yet the figure
the limit means.

Not run or not complete: the top's DRC, the top's LVS inside the partitions and the level check
(both wait for a whole partition run on the partition GDS of 55d9dca), and the record check
(``runs/signoff.csv`` is not written yet).
