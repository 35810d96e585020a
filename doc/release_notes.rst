Release notes: release 1.0
==========================

Release 1.0 of the deframer delivers ``dfr_top``, the four-carrier deframer and frame buffer in IHP
SG13G2 at 85 MHz, as one hard block with four copies of the hardened partition ``dfr_carrier``. The
RTL is frozen at commit 55d9dca. This is a draft: release 1.0 is not made, since
``signoff run --release`` needs nothing open and both levels still have open items. The layouts
are the final build (partition whole run on 9be9f56, top rebuilt on a80a033 and run in parts from
there).

Views
-----

``make handoff`` builds the views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``dfr_top.gds``, with the partitions and SRAMs merged in
   * - abstracts
     - ``dfr_top.lef`` and ``dfr_carrier.lef``
   * - timing
     - ``dfr_top_{slow,typ,fast}.lib`` and ``dfr_carrier_{slow,typ,fast}.lib``
   * - netlists
     - ``dfr_top.v`` and ``dfr_carrier.v``, final, with scan chains and clock trees
   * - parasitics
     - ``dfr_top_{slow,typ,fast}.spef`` and ``dfr_carrier_{slow,typ,fast}.spef``
   * - constraints
     - the func, scan_shift, scan_capture and mbist constraints of both levels
   * - scan
     - ``scan_chains.txt``, ``scan_chains_dfr_carrier.txt`` and the Scan-chain definition
   * - documents
     - the integration notes with their generated tables, and the Scan-chain definition

State
-----

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Level
     - Sign-off
     - Remarks
   * - ``dfr_carrier``
     - OPEN
     - 28 checks passed; DRC is open on TM2.c alone, TopMetal2 density, which the top owns over the
       partition (a ``tool:`` row)
   * - ``dfr_top``
     - no whole run
     - its whole run does not fit in 47 GB (DRC decks and LVS side by side), so every check ran in
       parts on the same build: all passed but ``levels`` (the partition is OPEN), DRC's
       ``metal1_pin_Offgrid`` on the kit SRAM's own pins and the notch-cut density windows (both
       ``tool:`` rows with project checks in their place), and LVS's item for the partition's
       inside (a ``tool:`` row)

Main figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.0
   * - setup slack at the slow corner, func and mbist
     - >= 0
     - partition +0.889 ns, top +0.938 ns
   * - hold slack, every mode
     - >= 0
     - partition +0.121 ns, top +0.063 ns
   * - power at BIST
     - reported
     - 219.4 mW, of which 53.68 mW in each partition
   * - worst rail's IR drop at 1.25 x BIST power
     - < 2%
     - 0.574% (VDD, top and partition added)
   * - BIST run, start to done
     - <= 48,000 cycles
     - 45,084
   * - grant to first word
     - <= 8 cycles
     - 8
   * - drain of a normal QPSK frame
     - <= 6,500 cycles
     - 6,480
   * - scan chains
     - 16, within 5% of each other
     - 1,513 to 1,514 flops
   * - scan wire, whole block
     - < 4% of signal wire
     - 3.89%
   * - flops behind a clock gate, whole block
     - reported
     - 65.3%
   * - antenna markers in the merged GDS, the kit's deck made strict
     - none
     - 0 (project check)

Known limitations
-----------------

- Neither level is signed off. The partition is open on TopMetal2 density (TM2.c), a layer that
  it may not fill because the top owns it, and the top's LVS cannot take the partition as clean
  while that stays open. Both are listed with ``tool:`` reasons, and a project check stands in for
  the second. Sign-off's other way to judge the partition's inside, its SPICE netlist, flattens
  each partition with its SRAMs into a 5 GB layout for extraction, which did not end in an hour,
  so it is not used.
- ATPG patterns are not delivered. The project has no ATPG tool, so the chip owner runs ATPG on the
  final netlists with the Scan-chain definition, and no fault coverage is given.
- Power is signed off at the BIST workload only, over the BIST's own window. The functional
  figure (76.3 mW) is an estimate of the project's own from 50 us of the testbench's workload run
  on the final netlists; the same method gives 220.1 mW at BIST against sign-off's 219.4 mW.
- The top's DRC runs without the kit's extra rules, which ran out of memory on the whole top.
- The top's DRC flags 4,096 Metal1 pins that the kit's SRAM draws 1 nm off the 5 nm grid
  (``metal1_pin_Offgrid``), which sign-off reads inside the partition's GDS at the top only.
- The top has no whole sign-off run: it needs more than the 47 GB of the machine it ran on.
- Fill lives in the GDS only. Its effect on timing was measured on the first fill plan as a
  grounded net (at most 0.351 ns of setup and 11 ps of hold at the top), not on the second.
- The top's mutants caught 28 of 30 in the third whole runs and the partition's 29 of 30. The
  three survivors remove the reset of a register that is reloaded before it is read (the BIST
  invert register, a partition's input-valid register and the descrambler's ``y_b``), which no
  testbench run can observe.
- Sign-off's simulations use the testbench's own SRAM model, which was compared with the kit's
  functional model in simulation over 200,000 random cycles, not proven equivalent.
