Release notes: release 1.0
==========================

Release 1.0 of the deframer delivers ``dfr_top``, the four-carrier deframer and frame buffer in IHP
SG13G2 at 85 MHz, as one hard block with four copies of the hardened partition ``dfr_carrier``. The
RTL is frozen at commit 55d9dca. The layouts are the build of 39f540b, and the figures below are
those of its whole sign-off runs with the testbench of 735a34f.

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
     - PASS
     - every check passed
   * - ``dfr_top``
     - OPEN
     - 30 checks passed. ``tap_tdo`` missed setup by 1.001 ns in scan shift and capture against the
       20 ns TAP output budget. The revised limits time ``tap_tdo`` in the scan modes against the
       scan ports' 16 ns, and the top has not been signed off against them yet.

Main figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.0
   * - setup slack at the slow corner, func and mbist
     - >= 0
     - partition +0.779 ns, top +1.181 ns
   * - hold slack, every mode
     - >= 0
     - partition +0.115 ns, top +0.072 ns
   * - power at BIST
     - reported
     - 213.8 mW, of which 52.31 mW in each partition
   * - worst rail's IR drop at 1.25 x BIST power
     - < 2%
     - 0.560% (VDD, top and partition added)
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
   * - flops behind a clock gate, whole block
     - reported
     - 65.3%

Known limitations
-----------------

- The top is not signed off. Its one open item is ``tap_tdo`` in the scan modes, where the TAP only
  holds SCAN_CFG and ``tap_tdo`` stays 0. Its slack against the revised 16 ns strobe is not yet
  measured.
- ATPG patterns are not delivered. The project has no ATPG tool, so the chip owner runs ATPG on the
  final netlists with the Scan-chain definition, and no fault coverage is given.
- Power is reported at the BIST workload only. No functional-workload figure has been measured or
  estimated.
- The top's DRC ran without the kit's extra rules, which ran out of memory on the whole top. Neither
  level has metal or Activ fill in the delivered GDS, and density was not checked. A fill trial of
  the partition passed DRC with the density rules and LVS, but its TopMetal2 fill would clash with
  the top's straps over the partitions.
- The top's mutants catch 28 of 30 and the partition's 29 of 30. The three survivors remove the
  reset of a register that is reloaded before it is read (the BIST invert register, a partition's
  input-valid register and the descrambler's ``y_b``), which no testbench run can observe.
- Sign-off's simulations use the testbench's own SRAM model, which was compared with the kit's
  functional model in simulation over 200,000 random cycles, not proven equivalent.
- The scan-wire figure (top 3.39% of signal wire) leaves out flop outputs that feed both logic and
  the next scan input.
