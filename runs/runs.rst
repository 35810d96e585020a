Runs
====

Every run that decided something, in order. WNS is setup at the slow corner and hold is at the fast
corner. Flow figures come from the layout tool's own timing of the stage, sign-off figures from
``signoff run --only slack,electrical`` on the final DEF. Overflow is the global route's, DRC the
router's violation count. Runs marked scratch were made on a build of the work tree between
commits; their scripts landed in the next commit. The sign-off figures of the top rest on the
partition's timing views.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placed partition
     - dfr_carrier
     - a81a236
     - detailed placement
     - +1.118 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - 434,322
     - none
   * - first placed top, dispatch fenced
     - dfr_top
     - scratch
     - detailed placement
     - about 1 ns below the unfenced run (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none (fence dropped)
   * - first placed top
     - dfr_top
     - scratch
     - detailed placement, trial global route
     - +1.375 (flow)
     - 0
     - +0.326 (flow)
     - 967 (trial)
     - n/a
     - 450,000
     - top_power_grid_estimate.rst
   * - chains through the partitions, pins spread
     - dfr_top
     - 48a61a6
     - detailed placement, trial global route
     - +0.950 (flow)
     - 0
     - n/a
     - 227 (trial)
     - n/a
     - n/a
     - none
   * - partition with the stock route adjustments
     - dfr_carrier
     - scratch
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 1,208
     - 0 (trial)
     - n/a
     - carrier_global_route_spine.rst
   * - first routed partition
     - dfr_carrier
     - scratch
     - fill, GDS
     - +0.873 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - not measured
     - carrier_routed_hold.rst, carrier_port_buffers.rst
   * - port buffers, hold repair after routing
     - dfr_carrier
     - scratch
     - fill, GDS
     - +0.834 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 451,909
     - carrier_port_buffers.rst
   * - one tie cell a load
     - dfr_carrier
     - scratch
     - fill, GDS
     - +0.661 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0
     - 452,430
     - carrier_tie_net.rst
   * - pins spread, no route adjustments
     - dfr_carrier
     - scratch
     - fill, GDS
     - +0.698 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0
     - 454,268
     - carrier_global_route_spine.rst
   * - routed hold margin 0.15 ns
     - dfr_carrier
     - scratch
     - fill, GDS
     - +0.698 (sign-off)
     - 0
     - +0.140 (sign-off)
     - 0
     - 0
     - 466,713
     - carrier_routed_hold.rst
   * - routed hold margin 0.1 ns, 260 pins
     - dfr_carrier
     - 48a61a6
     - fill, GDS, views
     - +0.755 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 456,635
     - none
   * - first route of the top
     - dfr_top
     - scratch
     - detailed route, stopped by its check
     - +2.003 (flow)
     - 0
     - +0.062 (flow)
     - 0
     - 363 (ports on the notch)
     - n/a
     - top_notch_markers.rst
   * - notch markers counted apart, GDS merge mended
     - dfr_top
     - be9db25
     - fill, GDS
     - +1.290 func, -0.985 scan modes (sign-off)
     - -0.985 (scan modes)
     - +0.047 (sign-off)
     - 0
     - 0
     - 492,600
     - top_clock_tree.rst, top_gds_merge.rst, top_partition_diodes.rst
   * - first whole sign-off, partition
     - dfr_carrier
     - d91ea0c
     - GDS, whole sign-off
     - +1.020 (sign-off)
     - 0
     - +0.118 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 456,500
     - signoff_first_whole.rst
   * - first whole sign-off, top
     - dfr_top
     - 55d9dca
     - GDS, whole sign-off
     - -1.001 (tap_tdo, scan modes); +1.400 func
     - -1.001
     - +0.072 (sign-off)
     - 0
     - not complete (killed for memory)
     - 491,020
     - signoff_first_whole.rst
   * - second whole sign-off, partition
     - dfr_carrier
     - 55d9dca
     - GDS, whole sign-off, PASS
     - +0.779 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 455,774
     - signoff_second_whole.rst
   * - second whole sign-off, top
     - dfr_top
     - 55d9dca
     - GDS, whole sign-off, OPEN
     - -1.001 (tap_tdo, scan modes); +1.181 func
     - -1.001
     - +0.072 (sign-off)
     - 0
     - 0 (sign-off drc, main deck)
     - 491,024
     - signoff_second_whole.rst
   * - third whole sign-off, partition (new machine, stuck SRAM cells in the testbench)
     - dfr_carrier
     - 39f540b, 735a34f
     - GDS, whole sign-off, PASS both
     - +0.779 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 455,774
     - signoff_third_whole.rst
   * - third whole sign-off, top (new machine, stuck SRAM cells in the testbench)
     - dfr_top
     - 39f540b, 735a34f
     - GDS, whole sign-off, OPEN (tap_tdo only at 735a34f)
     - -1.001 (tap_tdo, scan modes); +1.181 func
     - -1.001
     - +0.072 (sign-off)
     - 0
     - 0 (sign-off drc, main deck)
     - 491,024
     - signoff_third_whole.rst
   * - metal fill of the partition, trial
     - dfr_carrier
     - 55d9dca
     - filled GDS, sign-off drc with density, lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off drc with density)
     - 455,774
     - metal_fill.rst
   * - scan stitch by insertion and two-opt, partition
     - dfr_carrier
     - scratch
     - fill
     - +0.983 (flow)
     - 0
     - +0.123 (flow)
     - n/a
     - n/a
     - n/a
     - scan_wiring_block.rst
   * - scan stitch by insertion and two-opt, top
     - dfr_top
     - scratch
     - fill
     - -1.018 (tap_tdo, scan modes); +1.685 func (flow)
     - -1.018
     - +0.061 (flow)
     - n/a
     - n/a
     - n/a
     - scan_wiring_block.rst
   * - metal fill in the flow, partition
     - dfr_carrier
     - scratch on 667dd8c
     - filled GDS, sign-off drc with density, lvs
     - -0.043 from fill, grounded (own extraction)
     - n/a
     - -0.0004 from fill
     - n/a
     - TM2.c only (pending, the top owns TopMetal2)
     - 455,774
     - metal_fill.rst
   * - metal fill in the flow, top
     - dfr_top
     - scratch on 667dd8c
     - filled GDS, sign-off drc with density, lvs
     - -0.351 from fill, grounded (own extraction)
     - n/a
     - -0.0105 from fill
     - n/a
     - density fails on the notch; front-end deck killed (memory); lvs waits on the partition
     - 491,024
     - metal_fill.rst
   * - Or-opt stitch, both levels rebuilt
     - both
     - scratch on 655c878 (first build of the session)
     - filled GDS
     - partition +1.138, top +1.150 (flow)
     - 0
     - +0.129, +0.067 (flow)
     - 0
     - 0
     - n/a
     - scan_wiring_block.rst (4.01%, 12 neighbours, 30 passes)
   * - final build, partition
     - dfr_carrier
     - 9be9f56, empty build folder
     - whole sign-off
     - +0.889 (sign-off)
     - 0
     - +0.121 (sign-off)
     - 0
     - TM2.c only (pending, the top owns TopMetal2)
     - 455,897
     - signoff_fourth_whole.rst
   * - final build, top
     - dfr_top
     - 9be9f56 build, run on aca89a9
     - whole sign-off, killed for memory after 43 minutes (23 checks passed)
     - +0.781 (sign-off run files)
     - 0
     - +0.023 (sign-off run files)
     - 0
     - density: 75 notch-cut windows (tool:); main decks not finished
     - n/a
     - signoff_fourth_whole.rst
   * - final build, top, in parts
     - dfr_top
     - b50acda (734c717 for LVS)
     - every check, in runs with --only: DRC alone on -j 2, the rest on -j 8
     - +0.781 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - metal1_pin_Offgrid on the kit SRAM's own pins (tool:), 75 notch-cut windows (tool:)
     - 492,209
     - signoff_top_parts.rst
   * - final top, scan ports of chains 12 to 15 in the east channel, in parts
     - dfr_top
     - a80a033, top placed and routed again on the final partition
     - every check, in runs with --only: DRC alone on -j 2, LVS on -j 4 beside its back-end deck, the rest on -j 8
     - +0.938 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - metal1_pin_Offgrid on the kit SRAM's own pins (tool:), 76 notch-cut windows (tool:); LVS open only on the partition's inside (tool:)
     - 491,802
     - signoff_top_east_scan.rst, scan_wiring_block.rst (3.89%)
   * - power estimate, functional workload
     - both
     - c0865a8
     - workload and mbist runs on the final netlists, activity over 50 us
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_estimate.rst (76.3 mW workload, 219.9 mW BIST)
   * - final top: strict antenna check, the partition's inside in LVS, the record
     - both
     - 681c393, 95f1503, 3648a99 (final build of a80a033)
     - strict antenna deck on the merged GDS; top LVS on -j 4 three times with the partition's SPICE netlist; top's checks but DRC and LVS with --record on -j 8; partition DRC alone
     - +0.938 (sign-off)
     - 0
     - +0.063 (sign-off)
     - n/a
     - antenna: 0 markers in 31 rules; LVS: inside/dfr_carrier open (tool:), the last run stopped after 93 minutes in the flat extraction; partition TM2.c open (tool:)
     - 491,802
     - top_antenna_lvs_inside.rst
   * - release 1.0: both levels from an empty build folder, density judged at the top
     - both
     - 41526c2, 16d7465, c600337 (release build; the same final files as a80a033)
     - partition whole with --record and --release; top in two parts (every check but DRC on -j 8, DRC of a80a033 on the same merged GDS); make signoff; fill timing and density windows
     - partition +0.889, top +0.938 (sign-off)
     - 0
     - partition +0.121, top +0.063 (sign-off)
     - n/a
     - partition SIGNOFF PASS; top LVS clean with the partition's inside, DRC open only on the notch-cut density windows and the kit SRAM's off-grid pins (tool:)
     - 491,802
     - release_1_0.rst
   * - MBIST_STATUS across a core reset and the A_DOUT limit, top rebuilt, antenna ECO
     - both
     - 044a204 (partition), ac95d40 (top after the ECO)
     - partition whole; top's checks but DRC and LVS before and after the ECO; top DRC on the GDS before the ECO; top LVS before the ECO
     - partition +0.889, top +0.919 (sign-off)
     - 0
     - partition +0.121, top +0.060 (sign-off)
     - n/a
     - antenna: 2 nets over the limit before the ECO, none after; partition SIGNOFF PASS; top before the ECO: DRC open only on the three tool: rows, LVS 10 of 11 (inside: partition not yet passed); top after the ECO: every check but DRC and LVS passed
     - 486,990
     - mbist_status_eco.rst
   * - top sign-off whole, the passed partition as a black box
     - both
     - 98a2519 (top DRC and LVS), a7ab134 (partition and top whole)
     - top DRC and LVS on the final GDS; partition whole; top whole; fill timing
     - partition +0.889, top +0.919 (sign-off)
     - 0
     - partition +0.121, top +0.060 (sign-off)
     - n/a
     - partition SIGNOFF PASS; top SIGNOFF OPEN, only on the notch-cut density windows (tool:); LVS clean; metal1_pin_Offgrid no longer read
     - 486,994
     - top_whole_signoff.rst

Run times of the routed top on 4 threads: synthesis about 7 s, floorplan to detailed placement
10 s, clock tree 96 s, global route 44 s, partition diodes 2 s, antenna 15 s, detailed route 87 s,
fill 8 s, GDS merge 25 s, metal fill 16 minutes (3.5 minutes in the partition). The partition takes about 1.5 minutes from synthesis to its views.

The whole sign-off runs of both levels are recorded in signoff_first_whole.rst,
signoff_second_whole.rst, signoff_third_whole.rst and signoff_fourth_whole.rst; the top's runs in
parts on the final build in signoff_top_parts.rst, and on the top rebuilt with east scan ports
in signoff_top_east_scan.rst; the release build and its sign-off in release_1_0.rst; the top rebuilt after it, with its antenna
ECO, in mbist_status_eco.rst, and its first whole run since the fourth in top_whole_signoff.rst.
