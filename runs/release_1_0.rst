Release 1.0: build and sign-off
===============================

Both levels were built from an empty build folder on 41526c2 and signed off on that build. The
flow's inputs are the same as those of a80a033, and every final file came out byte for byte as it
did there. The partition now signs off whole, since density is judged at the top, and the top's
LVS takes the partition from that run. The top's whole run still does not fit the machine, so the
top ran in two parts.

Build
-----

``make carrier-final carrier-views carrier-spef top-final handoff doc-pins doc-scan
doc-clock-gating`` on 4 threads, from an empty folder, took 21 minutes 26 seconds (16 of them the
top's metal fill, which overlapped the partition's sign-off run). The hand-off MANIFEST equals the
one of a80a033 file for file. The three corners' SPEF files of a level are the same file, because
the kit's extraction rules hold one model.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``dfr_carrier/final/dfr_carrier.def``
     - ``fdef2cb08f3f8f4fe9d59a3065968e0dff74481d4dc65f4057b536e81b417383``
   * - ``dfr_carrier/final/dfr_carrier.gds``
     - ``34bee36ef1dd84ebf1d0b0c38f640d781ef0f71c21a1c2c64ccc2f6229805115``
   * - ``dfr_carrier/final/dfr_carrier.v``
     - ``c04b9b8133d2fc2b213d1faa3e7ec3366d69fe01229d665bff02a2ef73b954e4``
   * - ``dfr_carrier/final/dfr_carrier_{slow,typ,fast}.spef``
     - ``43dd7aca1cf3f25b19c7aa259310fdb5ce4c4318c6abdbb2b95e534af7e84b3c``
   * - ``dfr_carrier/synth/dfr_carrier.v``
     - ``6ea9d797fd82466de969296a9aef94f0f2bb85fb10d8a16e03fbf6b9332dc274``
   * - ``dfr_top/final/dfr_top.def``
     - ``fbe73797c63a58c7111aa72e1ad8d64cc8e740e64e5e3de5e850a44200d8ddc0``
   * - ``dfr_top/final/dfr_top.gds``
     - ``4989084c5eb0af45e6144e8ef947cf6546f5a9ad67c4cc55fd78ac94500f0f06``
   * - ``dfr_top/final/dfr_top.v``
     - ``4007c1849318a51cf9b61d15a4102c2e571dda0d48835ba0c6f15197cdb89160``
   * - ``dfr_top/final/dfr_top_{slow,typ,fast}.spef``
     - ``b151b0b34c6230478939990a8bee3d60ab8165ea23e88afd1a59d68f2a01db52``
   * - ``dfr_top/synth/dfr_top.v``
     - ``fbc0224aa3f904e6b770b5186b11ddb31ea4904b2294a87bfc81f1d720611d7e``

The pictures in ``runs/images`` (``top_routed.png``, ``carrier_routed.png``) showed these layouts
when this record was written, drawn from the same DEF files on a80a033 and 9be9f56.
``top_routed.png`` now shows the top rebuilt after the release (``runs/mbist_status_eco.rst``).

Density at the top
------------------

The partition's configuration now sets ``[decks] density = false``. The kit's density rules are
chip rules, and the partition does not draw TopMetal2, which the top owns over it. The top's DRC
with density reads the merged GDS, where the partitions' fill, the top's fill and the top's
TopMetal2 straps all stand. ``make density-windows`` places the deck's 800 um windows on the same
grid as the deck (144 windows: 121 on the base grid, 11 in the backup row, 11 in the backup column
and one corner window) and gives the figure of each window that overlaps a partition, on the
merged GDS that the top's DRC judged. Ninety windows lie over the four partitions and none of them
is cut by the notch.

.. code-block:: text

   layer      rule      limit      windows    lowest   highest  result
   Activ      AFil.g2   min 25%         90   28.981%   46.765%  pass
   Activ      AFil.g3   max 65%         90   28.981%   46.765%  pass
   Metal1     M1Fil.h   min 25%         90   37.976%   56.325%  pass
   Metal1     M1Fil.k   max 75%         90   37.976%   56.325%  pass
   Metal2     M2Fil.h   min 25%         90   32.404%   50.009%  pass
   Metal2     M2Fil.k   max 75%         90   32.404%   50.009%  pass
   Metal3     M3Fil.h   min 25%         90   28.259%   50.043%  pass
   Metal3     M3Fil.k   max 75%         90   28.259%   50.043%  pass
   Metal4     M4Fil.h   min 25%         90   34.123%   50.580%  pass
   Metal4     M4Fil.k   max 75%         90   34.123%   50.580%  pass
   Metal5     M5Fil.h   min 25%         90   32.486%   52.997%  pass
   Metal5     M5Fil.k   max 75%         90   32.486%   52.997%  pass
   TopMetal2  -         none            90   60.000%   60.000%  for information

   global GatPoly 21.82% over the chip boundary [Min = 15.00%]
   global TopMetal1 54.48% over the chip boundary [Min = 25.00%, Max = 70.00%]
   global TopMetal2 59.78% over the chip boundary [Min = 25.00%, Max = 70.00%]
   markers: 76 windows flagged by the deck's test, 76 markers in density.lyrdb, 0 flags over the partitions

GatPoly, TopMetal1 and TopMetal2 have only global rules, which the deck's density table gives over
the whole L. The script's own flagged windows are exactly the deck's 76 markers, so its grid is the
deck's. Every marker is a window that the notch cuts (AFil.g2 20, M1Fil.h 11, M2Fil.h 11, M3Fil.h
12, M4Fil.h 11, M5Fil.h 11). The deck tests such a window over its whole 640,000 um2 but writes its
figures over the part inside the L, where none is below 25% (lowest AFil.g2 27.47%, M3Fil.h
26.87%). Those are the two density rows of ``signoff/pending``. The run took 7 minutes and 2.1 GB
on 4 threads. ``make test-density-windows`` builds a small L-shaped top with four partitions and
removes the partition's Metal3 fill in a copy, which fails with seven windows at 18.3% to 21.6%.

Fill on timing
--------------

``make fill-timing`` extracts each level's final DEF at the slow and fast corners without and with
the metal fill of its own top cell. The tiles are read from the final GDS and added as the wires of
one grounded net, which couples more than floating fill, so the change is an upper bound. Each level
is timed alone in every mode, in one session a corner (setup at slow, hold at fast), with the
project's constraints. On this build the total net capacitance rises by 7.21% in the partition
(238.30 to 255.48 pF, 203,603 tiles) and 9.66% at the top (457.72 to 501.93 pF, 1,310,443 tiles).

.. list-table::
   :header-rows: 1

   * - Level, check, modes
     - Worst path without fill
     - Change (ns)
     - Sign-off slack (ns)
     - Left with fill (ns)
   * - partition, setup, func and mbist
     - SRAM bank 3 to ``u_collar.read_data[62]``
     - -0.0458
     - +0.889
     - +0.843
   * - partition, setup, scan_shift and scan_capture
     - ``scan_lockup_0`` to ``scan_out[0]``
     - -0.0495
     - +1.601
     - +1.552
   * - partition, hold, every mode
     - ``u_frame.hold_q[1][7]`` to ``hold_q[2][7]``
     - -0.0013
     - +0.121
     - +0.120
   * - top, setup, func and mbist
     - ``rst_n`` to ``u_core_reset.sync_n`` (recovery, port budget)
     - -0.4796
     - +0.938
     - +0.458
   * - top, setup, scan_shift and scan_capture
     - ``u_car0/scan_out[0]`` to ``scan_out[0]``
     - +0.0448
     - +0.994
     - +0.994
   * - top, hold, every mode
     - ``u_tap.u_status_sync.meta[0]`` to ``q[0]``
     - -0.0215
     - +0.063
     - +0.041

The top's worst setup path loses most because ``rst_n``'s input budget counts from a clock pin deep
in the hub's tree: fill adds 0.361 ns of latency at that pin and 0.114 ns along the reset path.
The scan ports' output budget moves later with the same latency, so scan setup gains. The change
is larger than on the first fill plan (-0.351 ns and -10.5 ps at the top), since plan, extraction
and constraints changed together. Every margin stays positive. Not measured: Activ fill, the top's
TopMetal2 fill coupling into the partitions (their inside is an abstract in the top's DEF), the
partition's views with its own fill inside, flat timing with both levels' fill, and the typical
corner. The partition's slacks in the table are sign-off's from its whole run on this build, the
top's from its run in parts.

Sign-off
--------

The testbench changed once during these runs (16d7465): the top's first part on 41526c2 left a
control mutant alive, ``u_car0.u_buf.bist_cmp_pins`` stuck at 0, so that partition 0 never
compared a word, because only macro 15 ever held stuck cells. The ``tap`` run now ends with three
complete BIST runs, each with stuck cells in bank k of carrier k, and must see that macro, address
and bit in BIST_STATUS. A copy of the RTL with that mutant in ``u_car0`` alone fails the new run
(``BIST_STATUS 00000003 ... expected 00309601``) and passed the old one. The partition and the top
were then run again on the new testbench. The layout and RTL did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Time
     - Peak
     - Verdict
   * - partition whole, ``--record``
     - 41526c2
     - 8
     - 30 min
     - not measured
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` unchanged
   * - partition ``--release``
     - 41526c2
     - 6
     - 31 min
     - 9.4 GB
     - SIGNOFF PASS, 30 passed, record within 2%
   * - ``make signoff TOP_DRC_REUSE=1``
     - 41526c2
     - 8, 4
     - 1 h 53 min
     - 22.6 GB
     - exit 0; top first part PARTIAL, 32 passed (control mutant above)
   * - partition whole
     - 16d7465
     - 8
     - 30 min
     - 13.1 GB
     - SIGNOFF PASS, 30 passed, record within 2%
   * - top, every check but DRC
     - c600337
     - 8
     - 52 min
     - 26.4 GB
     - 32 checks passed and none failed, DRC not run
   * - partition ``--release``
     - c600337
     - 6
     - 31 min
     - 9.1 GB
     - SIGNOFF PASS, 30 passed, record within 2%
   * - top, DRC with density alone
     - a80a033, same merged GDS ``4989084c``
     - 2
     - 4 h 31 min
     - 38 GB
     - open on the three ``tool:`` rows of ``signoff/pending`` only

Peaks are the summed resident memory of the run's process tree, sampled every 5 seconds
(``scripts/run_peak.sh``), except the DRC run's 38 GB, which was read in its own session on
a80a033. Runs overlapped: on 41526c2 the partition's ``--release`` ran beside the partition part
of ``make signoff``, and on c600337 beside the first half hour of the top's run.

The top's LVS passed its ten items and took the partition's inside from the partition's passed
run:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1944 s
           note: black boxes, not checked inside: dfr_carrier (passed in /var/cache/dfr-rel/signoff/dfr_carrier/report.json)
   PASS  levels       1 of 1 items passed, 0 s

``make signoff`` on 41526c2, with the DRC part taken from the run of a80a033:

.. code-block:: text

   signoff: dfr_carrier took 1797 s (log build/signoff/dfr_carrier.log)
   dfr_carrier: SIGNOFF PASS, 34 checks run, version 1.6d
   signoff: dfr_top_rest took 3215 s (log build/signoff/dfr_top_rest.log)
   dfr_top_rest: SIGNOFF PARTIAL, 33 checks run, version 1.6d
   signoff: dfr_top_drc taken from build/signoff/dfr_top_drc
   dfr_top_drc: the run read build/dfr_top/final/dfr_top.gds (sha256 4989084c5eb0af45)
   dfr_top_drc: open drc:rule/AFil.g2 (fail), pending: tool: ...
   dfr_top_drc: open drc:rule/M1Fil.h (fail), pending: tool: ...   (and M2Fil.h to M5Fil.h)
   dfr_top_drc: open drc:rule/metal1_pin_Offgrid (fail), pending: tool: ...
   signoff: density-windows took 400 s
   signoff: check-offgrid-pins took 22 s
   signoff: project-checks took 1345 s
   signoff: netlist-sims took 9 s
   signoff: the top is not signed off while signoff/pending holds its 3 rows
   signoff: dfr_carrier SIGNOFF PASS, dfr_top open only on tool: rows, every project check passed

The pending reasons printed for the DRC items are the ones stored in that run's report, from
a80a033. The whole run of the top was not tried: its DRC part alone peaks at 38 GB and its other
checks at 26.4 GB, over the 44 GB in which it could be tried, and the parts take 4 hours 31
minutes and 52 minutes, over five hours.
