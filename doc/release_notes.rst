Release notes: release 1.0
==========================

Release 1.0 of the deframer delivers ``dfr_top``, the four-carrier deframer and frame buffer in IHP
SG13G2 at 85 MHz, as one hard block with four copies of the hardened partition ``dfr_carrier``. The
release is commit c600337. The RTL is frozen at commit 55d9dca. Both levels were built from an
empty build folder on 41526c2, whose flow inputs equal those of the release, and signed off on that
build (``runs/release_1_0.rst``).

Views
-----

``make handoff`` collects the views into ``build/handoff`` with a MANIFEST of each file's generating
script and sha256. Built from an empty build folder, it gave the same MANIFEST, file for file, as
the build of a80a033. ``make check-abstract`` (the abstract against the DEF and GDS) and ``make
check-view-timing`` (the top's Liberty against flat timing of the same port paths, within 20 ps)
pass on it in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - sha256 (first 8)
   * - layout
     - ``dfr_top.gds``, with the partitions and SRAMs merged in and both levels' fill
     - ``4989084c``
   * - abstracts
     - ``dfr_top.lef``, ``dfr_carrier.lef``
     - ``ec8e1d06``, ``354eeedc``
   * - timing
     - ``dfr_top_{slow,typ,fast}.lib``
     - ``04428fc8``, ``a7ee5bcf``, ``4a8b0b30``
   * -
     - ``dfr_carrier_{slow,typ,fast}.lib``
     - ``efff07c7``, ``bdc69c46``, ``cde0f811``
   * - netlists
     - ``dfr_top.v``, ``dfr_carrier.v``, final, with scan chains and clock trees
     - ``4007c184``, ``c04b9b81``
   * - parasitics
     - ``dfr_top_{slow,typ,fast}.spef``, ``dfr_carrier_{slow,typ,fast}.spef`` (one file a level,
       since the kit's extraction rules hold one model)
     - ``b151b0b3``, ``43dd7aca``
   * - constraints
     - the func, scan_shift, scan_capture and mbist constraints of both levels, as plain SDC
     - in the MANIFEST
   * - scan
     - ``scan_chains.txt``, ``scan_chains_dfr_carrier.txt`` and the Scan-chain definition
     - ``e6a30ad6``, ``c2216773``
   * - documents
     - the integration notes with their generated tables, and the Scan-chain definition
     - copied beside the views, not listed

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Level
     - Verdict
     - Remarks
   * - ``dfr_carrier``
     - SIGNOFF PASS, ``--release`` passed
     - A whole run with ``--record`` on 41526c2 (29 checks passed, ``runs/signoff.csv``
       unchanged), a whole run on 16d7465 (30 passed, the record compared) and ``signoff run
       --release`` on c600337 (31 minutes on ``-j 6``, 30 passed). Density is judged at the top, on
       the merged GDS.
   * - ``dfr_top``
     - OPEN on ``tool:`` rows only, in two parts
     - Every check but DRC on c600337 (52 minutes on ``-j 8``, peak 26.4 GB): 32 passed and none
       failed, LVS with the partition's inside and ``levels`` included. DRC with density alone: the
       run of a80a033 on the same merged GDS (``4989084c``), open only on the notch-cut density
       windows and the kit SRAM's off-grid pins, whose stand-ins pass on this build.

Main figures, each from the runs above unless it says otherwise:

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
   * - fill's cost, grounded upper bound (``make fill-timing``)
     - within the margins
     - top 0.480 ns setup and 21.5 ps hold, partition 50 ps and 1.3 ps
   * - power at BIST
     - reported
     - 219.4 mW, of which 53.68 mW in each partition
   * - worst rail's IR drop at 1.25 x BIST power
     - < 2%
     - 0.574% (VDD, top and partition added; integration notes, Supply)
   * - BIST run, start to done
     - <= 48,000 cycles
     - 45,084 (final netlist); 45,097 read by the testbench over AHB
   * - grant to first word
     - <= 8 cycles
     - 8
   * - drain of a normal QPSK frame
     - <= 6,500 cycles
     - 6,480
   * - density windows over the partitions (``make density-windows``)
     - the kit's windowed limits
     - 90 windows a layer on Activ and Metal1 to Metal5, all within (lowest 28.26%)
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

- The top is not signed off while two ``tool:`` rows stand in its DRC. The kit's density deck
  flags 76 windows of 800 um that the notch cuts (``AFil.g2``, ``M1Fil.h`` to ``M5Fil.h``), although
  its own figures for each of them over the L meet the minimum; ``make check-density-markers``
  stands in. The deck flags ``metal1_pin_Offgrid`` on 4,096 Metal1 pins that the kit's SRAM draws
  1 nm off the 5 nm grid in its own layout, which sign-off reads inside the partition's GDS at the
  top; ``make check-offgrid-pins`` stands in.
- The top's whole sign-off run does not fit the machine it ran on. Its DRC alone peaks at 38 GB
  and its other checks at 26.4 GB, against 47 GB, and the two parts take 5 hours 23 minutes
  together, so the top ran in two parts on one build, as ``make signoff`` then ran them.
- The top's DRC runs without the kit's extra rules, which ran out of memory on the whole top.
- Surviving mutants. The top's mutants caught 28 of 30 (control 18 of 20) on c600337 and the
  partition's 29 of 30 (control 19 of 20) on 16d7465. Six survive, and none changes what a port
  or register shows while the clock runs through reset, as every testbench run has it:

  - the reset removed from a register that reloads in the first clock of the reset or before it
    is read: ``u_car2.in_valid`` and ``u_car1.u_buf.wbuf_valid`` at the top, the BIST invert
    register ``u_car2.u_buf.bist_inv_q``, and the descrambler's ``y_b`` and the buffer's
    ``bist_en_q`` in the partition;
  - the enable of the SNR estimator's fourth-power accumulator gate held at 1
    (``u_car3.u_snr.u_acc2_gate``): the accumulator's next value holds when its enable is low, so
    only its clock power changes.

  A reset with the clock stopped, from a random state, would catch the first group; no such run
  exists. The one observable survivor of the first top run, ``u_car0``'s BIST compare stuck at 0,
  is caught since the ``tap`` run plants stuck cells in every partition (16d7465).
- ATPG patterns are not delivered. The project has no ATPG tool, so the chip owner runs ATPG on the
  final netlists with the Scan-chain definition, and no fault coverage is given.
- Power is signed off at the BIST workload only, over the BIST's own window. The functional
  figure (76.3 mW) is an estimate of the project's own from 50 us of the testbench's workload run
  on the final netlists; the same method gives 220.1 mW at BIST against sign-off's 219.4 mW.
- Bench time is measured on a shared machine. The testbench's twelve runs took 26.1 s in the
  top's run on c600337 and in the partition's ``--release`` run, each beside another run, against
  the goal of clearly under 40 s on a loaded machine. Before the three new BIST runs of the ``tap``
  run they read 21.7 to 22.7 s, and earlier runs on a busier machine read up to 33.5 s.
- Sign-off's simulations use the testbench's own SRAM model, which was compared with the kit's
  functional model in simulation over 200,000 random cycles, not proven equivalent.
- Fill lives in the GDS only, so sign-off's timing and IR drop do not see it. Its effect on timing
  was measured as a grounded net (upper bound) and is within the margins; Activ fill, the top's
  TopMetal2 fill over the partitions and flat timing with fill were not measured.

Errata
------

Two faults of release 1.0 were found after it and are repaired on the main branch, whose top has
not yet been released (see the README):

- MBIST_STATUS can read a status that BIST_STATUS never held when ``rst_n`` falls within the two
  ``tck`` cycles before a capture (Select-DR and Capture-DR). After a passing run it then reads
  0x000001 (done, not passed), and after a failing run the macro, address and bit read 0. Read
  MBIST_STATUS again, or read BIST_STATUS over AHB, before retiring a bank. BIST_STATUS itself is
  right.
- The partition's constraints and sign-off configuration waived the kit's 64 fF limit on the
  SRAMs' ``A_DOUT`` pins, for a misread unit. The limit is met (6.91 fF at the worst pin), so no
  figure of the release changes.
