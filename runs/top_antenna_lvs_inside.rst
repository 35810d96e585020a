Final top: strict antenna check, the partition's inside in LVS, and the record
==============================================================================

Checks on the final top (DEF ``fbe73797``, merged GDS ``4989084c``, built on a80a033) and the
final partition (GDS ``34bee36e``), without a new layout.

Strict antenna check of the merged GDS
--------------------------------------

Sign-off's antenna check reads the partition's abstract, and the kit's own antenna deck counts a
driver that only a higher metal joins as a diode, so a net that runs from the top into a partition
can break the rule in the merged GDS unseen (``runs/top_partition_diodes.rst``). The kit's deck
made strict (a net counts as protected only where a diode joins it on the layers checked so far)
had run once, by hand, on the first routed top. It is now ``make check-antenna-strict`` (681c393),
part of ``make project-checks``: a run-time copy of the kit's ``antenna.drc`` under ``build/``
with four changed lines, run on the final top's merged GDS, failing on any marker, on an error in
the deck's log, or on a run that stops before its last rule.

.. code-block:: text

   make check-antenna-strict                    (25 minutes, 4 threads given, mostly one busy)
   Total no. of polygons in the design is 288138009
   Executing rule Ant.i
   PASS markers: 0 in 31 rules of build/antenna_strict/dfr_top.lyrdb

   make test-check-antenna-strict               (planted gate of 0.26 um2 under a 400 um2 Metal1 plate, no diode)
   FAIL markers: 7 in build/tests/check_antenna_strict/antenna_fault.lyrdb (Ant.b_Metal1: 1,
        Ant.b_Metal2: 1, Ant.b_Metal3: 1, Ant.b_Metal4: 1, Ant.b_Metal5: 1, Ant.b_TopMetal1: 1,
        Ant.b_TopMetal2: 1)
   check-antenna-strict rejects the planted fault

The planted case is a gate of its own drawing, not a net of this layout; how many of the 1,036
partition diodes the strict deck needs was not measured.

The partition's inside in the top's LVS
---------------------------------------

Sign-off's LVS at the top takes the partition as clean either from an earlier run in which DRC
and LVS both passed on its GDS, or from its SPICE netlist, against which it compares the
partition's layout. The partition's DRC stays open on TM2.c (a ``tool:`` row), so the first way is
closed, and ``inside/dfr_carrier`` has been an open ``tool:`` row with ``make
check-partition-run`` standing in. The second way was tried: ``flow/write_cdl.tcl`` (95f1503)
writes the routed partition's netlist from the kit's cell netlists, and ``make carrier-final``
builds it. Three LVS runs on the final build, each on ``-j 4`` with the netlist given under the
partition's ``[[macro]]``; the first two used earlier versions of the script, between commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - ``build/so_top_lvs2`` (35 minutes)
     - the partition's cells only
     - OPEN, 10 of 11: ``inside/dfr_carrier`` fails, the SRAM instances use
       ``rm_ihpsg13_1p_2048x64_c2_bm_bist``, "which is neither a defined subcircuit nor a device
       of the kit"
   * - ``build/so_top_lvs3`` (46 minutes)
     - the kit's SRAM netlist appended whole
     - OPEN, 10 of 11: ``inside/dfr_carrier`` fails on the kit bit cell's resistors, for example
       ``.../u_macro/XRAM<1>/XCOL<63>/XRAM<32>/XCELL<31>/R1`` "is an ideal element or a
       directive, which no layout can match" (``R1 BLC_BOT BLC_TOP lvsres`` in the kit's netlist)
   * - ``build/so_top_lvs4`` (stopped after 93 minutes)
     - the SRAM defined by its pins alone, as a black box (95f1503)
     - no verdict: 34 minutes in, sign-off wrote the partition with its four
       SRAMs as one flat layout of 5.02 GB (``lvs/dfr_carrier/lvs.gds``) for Magic, which had read
       2.93 GB of it after 58 minutes, at about 0.5 MB a minute by then, and 2.9 GB of memory.
       At that rate the rest would take days, so the run was stopped.

.. code-block:: text

   signoff run signoff/dfr_top.toml --only lvs -j 4 --out build/so_top_lvs3
   OPEN  lvs          10 of 11 items passed, 2762 s
         fail inside/dfr_carrier: in the schematic, Xu_buf.g_bank\[0\].u_sram.u_macro/XRAM<1>/XCOL<63>/
              XRAM<32>/XCELL<31>/R1 is an ideal element or a directive, which no layout can match; ...

   build/so_top_lvs4/lvs/dfr_carrier/extract.log (last lines, 58 minutes in)
   Library name: LIB
   Reading "flat_layout".

The partition's netlist is therefore not given in ``signoff/dfr_top.toml``, and the row
``dfr_top:lvs:inside/dfr_carrier`` stays in ``signoff/pending`` with these runs added to its
reason. Every other LVS item passed in the first two runs, as in the LVS run of 1d1da71; the third left no report. The
kit's files were not changed, and the SRAM's netlist was not edited: its resistors are the kit's.

The partition's TM2.c, tried again
----------------------------------

.. code-block:: text

   signoff run signoff/dfr_carrier.toml --only drc -j 4 --out build/so_carrier_drc2   (17 minutes, on 3648a99)
   OPEN  drc          3 of 4 items passed, 1022 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (844.56, 839.16)
              in dfr_carrier [open: tool: ...]
         note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)

Sign-off is still version 1.6d, and the verdict is the same as on b1121cb.

The top's figures recorded
--------------------------

``runs/signoff.csv`` still held the top's figures of the second whole runs (setup -1.001 ns, on
``tap_tdo``). A run of every check but DRC and LVS with ``--record`` renewed them from the final
build; with ``--only``, sign-off renews the figures of the checks that ran. Its results equal those
of the run in parts on a80a033 (``runs/signoff_top_east_scan.rst``): 29 passed, open only
``levels``, the same slack, power and mutants. The partition's DRC ran beside it.

.. code-block:: text

   signoff run signoff/dfr_top.toml --only lock,rebuilt,levels,goals,faults,function,logic,layout,timing \
       -j 8 --record --out build/so_top_record                                (40 minutes, on 3648a99)
   OPEN  levels       0 of 1 items passed, 0 s
         fail dfr_carrier: build/signoff/dfr_carrier/report.json says OPEN [open: listed at the block's level]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4.918e+05 wire_length_um=2.8933e+06 power_mw=219.37 period_ns=11.764
            setup_slack_ns=0.93764 hold_slack_ns=0.062985 timed_endpoints=74603 ...
   SIGNOFF PARTIAL dfr_top (not signed off): 29 passed; open: levels; not applicable: frozen, record; not run: drc, lvs

The record is therefore from runs in parts, not from a whole run of the top, which this machine
can't hold; the partition's rows are from its whole run of 9be9f56.
