Integration notes
=================

The deframer is handed to chip integration as one hard block, ``dfr_top``, in IHP SG13G2 at 85 MHz.
Its outline is an L: a square of side 5,147.04 um (5,148.36 um tall on the row grid) whose northeast
quarter is left to the LDPC decoder array. It contains four copies of the hardened carrier partition
``dfr_carrier`` and sixteen SRAM macros (RM_IHPSG13_1P_2048x64_c2_bm_bist). This page gives what the
chip must provide at the block's edges and what the block provides in return. Tables marked as
generated come from the final layout, netlists and sign-off reports through the scripts named in
their headers, and ``make check-docs`` compares them with a new build.

Hand-off views
--------------

``make handoff`` collects them into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``dfr_top.gds``, with the partitions and SRAMs merged in
   * - abstract
     - ``dfr_top.lef``
   * - timing
     - ``dfr_top_slow.lib``, ``dfr_top_typ.lib``, ``dfr_top_fast.lib``
   * - netlists
     - ``dfr_top.v`` and ``dfr_carrier.v`` (final, with scan and clock trees)
   * - parasitics
     - ``dfr_top_<corner>.spef`` and ``dfr_carrier_<corner>.spef``
   * - constraints
     - ``constraints/dfr_top/{func,scan_shift,scan_capture,mbist}.sdc`` and the partition's
   * - scan
     - ``scan_chains.txt`` and ``scan_chains_dfr_carrier.txt`` with the Scan-chain definition
   * - documents
     - these notes with their generated tables, and the Scan-chain definition

Outline, pins and keep-outs
---------------------------

The die is the polygon (0, 0), (0, 5148.36), (2573.28, 5148.36), (2573.28, 2574.18),
(5147.04, 2574.18), (5147.04, 0) in um. ``u_car1`` to ``u_car3`` stand along the south edge with
39.84 um channels between them, and ``u_car0`` stands in the west arm. Every signal pin is a
0.26 x 1 um rectangle that touches the die edge, on alternating layers: Metal3 and Metal5 on the
vertical edges, Metal2 and Metal4 on the horizontal ones. The table below groups the pins by
edge in their order along it. Every pin with its own centre is listed in the generated Pins of
dfr_top.

.. include:: integration_pin_summary.rst

Keep-outs:

- The notch, x > 2573.28 um and y > 2574.18 um, holds no geometry of the block. The block's rows
  stay 7.56 um clear of the notch's two edges, and the decoder ports' pins sit on those edges.
- The block routes signals on Metal2 to TopMetal1 and its supply on Metal1, TopMetal1 and
  TopMetal2. TopMetal2 is used for power only, in east-west straps of 12 um over the whole L, one
  VDD and one VSS strap every 40 um. No chip wiring may cross the block on any layer, and the
  chip's supply connects to those straps.
- Channels between the partitions carry no cells, only the south pins' wires and the grid.

Supply
------

The block has one supply, VDD at 1.2 V with VSS, and no power domains. Its grid is fed at six
TopMetal2 taps a rail, VDD at 1/6, 1/2 and 5/6 of the south and west edges and each VSS tap 50 um
east (south edge) or north (west edge) of its VDD tap. The chip must connect its grid to the straps
at these points at least. More connections only lower the drop.

Power and IR drop are signed off at memory BIST, with all sixteen macros cycling together, which
draws the most current of any workload. The power is counted over the BIST alone, from the point
where the testbench sees the BIST running to the point where it sees it done (6,818 to
537,338 ns of the ``mbist`` run), not over the traffic that follows it. Sign-off reports no power
at a functional workload, because the limits name the BIST run as the one workload of the power
analysis.

The functional figure below is an estimate of the project's own (``make power-estimate``): the
testbench's sustained ``workload`` run on both final netlists, with the activity of every net
dumped over 50 us in which all four carriers take a symbol nearly every cycle and the decoder
ports deliver 0.94 words a cycle (0.61 over the whole run), and both levels read as one design at
the typical corner with their extracted parasitics. The same method over 50 us of the BIST gives
220.1 mW, against sign-off's 219.4 mW, so the two figures compare.

.. list-table::
   :header-rows: 1

   * - Workload (typical corner, 1.2 V, 25 C)
     - Whole block
     - Flops
     - Logic
     - Clock tree
     - SRAMs
     - Source
   * - BIST, sixteen SRAMs cycling
     - 219.4 mW
     -
     -
     -
     -
     - sign-off power (each partition 53.68 mW, the top's own cells 4.65 mW)
   * - BIST, 250 to 300 us of the ``mbist`` run
     - 220.1 mW
     - 19.5 mW
     - 7.0 mW
     - 17.8 mW
     - 175.7 mW
     - estimate
   * - Functional, 325 to 375 us of the ``workload`` run
     - 76.3 mW
     - 42.2 mW
     - 9.4 mW
     - 20.3 mW
     - 4.4 mW
     - estimate

At the functional workload the flops and the clock tree take most of the power, since every
carrier's datapath is clocked nearly every cycle, while the SRAMs see at most one write every
fifth cycle a carrier and one read a cycle a port. In the BIST no symbol arrives, so the flops
behind clock gates hold still, and the sixteen SRAMs take four fifths of the power. The functional window is busier at the decoder ports
than the run's mean, so the figure leans high. Leakage is under 0.06 mW at this corner.

.. include:: integration_supply.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 85 MHz (11.764 ns)
     - partitions, descriptor queue, dispatch, crossbar, registers, BIST controller
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB-Lite slave and the fabric end of the register bridge
   * - ``tck``
     - 20 MHz (50 ns)
     - TAP

The three clocks are asynchronous to each other, and the block synchronizes every crossing itself.
In the scan modes all three run at 25 MHz (40 ns) in phase. The top's core clock tree is balanced
against the insertion delay of the partitions' timing views, so the chip sees one core clock pin.
Port budgets count from the mean arrival of each clock at the block's registers, which is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 2.498 ns
     - 1.633 ns
     - 1.141 ns
   * - ``hclk``
     - 1.644 ns
     - 1.005 ns
     - 0.646 ns
   * - ``tck``
     - 1.334 ns
     - 0.818 ns
     - 0.523 ns

The resets are active low and asserted asynchronously. With several asserted together, each domain
behaves as if reset alone, and they may be released in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 4 ``tck`` cycles (200 ns)
     - at any time. The top's ``clk`` flops leave reset at the second rising ``clk`` edge after
       ``rst_n`` rises and the partitions' at the fourth, so the first carrier symbol taken is the
       one sampled at that fourth edge. Register accesses answer ERROR until the core is up:
       ``core_ready`` is 1 at the fabric end from the 2nd or 3rd rising ``hclk`` edge after the 5th
       or 6th rising ``clk`` edge after the release.
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - in step with ``hclk``, as AHB-Lite requires, because the slave leaves reset at once. It
       samples an address phase from the first rising ``hclk`` edge after the release.
   * - ``trst_n``
     - 2 ``tck`` cycles (100 ns)
     - at any time. The TAP ignores TMS at the first two rising ``tck`` edges after the release.

The interface specification (Resets) gives what each reset does to the others' domains.

Port budgets, drivers and loads
-------------------------------

Every input is assumed driven by an sg13g2_buf_2 and every output loaded with 20 fF. An input
budget is the latest arrival of the signal at the pin after the clock edge, and an output budget the
time that the chip's logic beyond the pin may take before the next edge. The earliest arrival is
0 ns for every port. These figures are part of the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Ports
     - Clock
     - In (ns)
     - Out (ns)
     - Modes
   * - ``carK_valid``, ``carK_i``, ``carK_q``
     - ``clk``
     - 4.7
     -
     - every mode
   * - ``decK_ready``
     - ``clk``
     - 4.7
     -
     - every mode
   * - ``decK_valid``, ``decK_data``, ``decK_last``, ``decK_desc``
     - ``clk``
     -
     - 4.1
     - every mode
   * - ``rst_n``
     - ``clk``
     - 4.7
     -
     - scan shift and capture. In the functional and BIST modes it is asynchronous.
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 10
     - 10
     - every mode
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``
     - 20
     -
     - every mode
   * - ``tap_tdo``
     - ``tck``
     -
     - 20
     - functional and BIST. It changes on the falling edge of ``tck``.
   * - ``tap_tdo``
     - ``tck``
     -
     - 16
     - scan shift and capture, the tester's strobe of the scan outputs
   * - ``trst_n``
     - ``tck``
     - 20
     -
     - scan shift and capture. In the functional and BIST modes it is asynchronous.
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 16
     -
     - scan shift and capture, and 4.7 ns in the functional and BIST modes
   * - ``scan_out``
     - ``clk``
     -
     - 16
     - scan shift and capture. It is not timed in the functional modes.

Decoder ports
-------------

Each of the three ports is valid/ready on ``clk``. A word moves in a cycle in which ``decK_valid``
and ``decK_ready`` are both high. ``decK_valid`` never falls before the word has moved, and
``decK_data``, ``decK_last`` and ``decK_desc`` are stable while it is high. ``decK_desc`` holds the
frame's descriptor from its first word until the handshake of its last word, which has
``decK_last``. A frame leaves one port whole and in order, and frames of one carrier leave in their
order of arrival, on any port. Dispatch grants one frame a cycle, round robin over the carriers, to
the lowest-numbered free port.

A word holds five symbols, the earliest in bits [11:0] and the last in [59:48], with bits [63:60]
zero. Within a symbol, bits [5:0] are I and bits [11:6] are Q, each in two's complement.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - carrier
     - carrier number 0 to 3
   * - [6:2]
     - modcod
     - MODCOD of the signalling field (1 to 28)
   * - [7]
     - short
     - 1 for a short frame (16,200 bits), 0 for a normal one (64,800 bits)
   * - [8]
     - pilots
     - 1 if the frame carried pilot blocks
   * - [21:9]
     - words
     - words in the frame, 18 per slot of 90 symbols
   * - [29:22]
     - gain
     - the GAIN setting that scaled this frame
   * - [45:30]
     - snr
     - the frame's SNR estimate, linear S/N in unsigned 8.8
   * - [53:46]
     - seq
     - the carrier's frame number modulo 256, dropped frames included

The first word of a frame reaches its port at most 8 ``clk`` cycles after the grant (8 measured on
the testbench, against a limit of 8). With ``decK_ready`` held high a port moves one word a cycle,
so a normal QPSK frame of 6,480 words drains in 6,480 cycles from first to last word. A port FIFO of
16 words covers the credit loop, so a falling ``decK_ready`` never loses a word.

Registers
---------

The AHB-Lite slave answers word accesses at 0x000 to 0x0FF (top) and 0x100 + 0x100 k (carrier k).
Every access crosses into ``clk`` and takes 5 to 9 wait states, 2 to 4 more when accepted in the
last cycle of an OKAY response and at most 4 - n more after n idle cycles. A register access while
the core is in reset, a size other than 32 bits or an unaligned address gets the two-cycle ERROR
response. The interface specification (Registers) gives the map.

Test
----

Clock gating
^^^^^^^^^^^^

The share of flops behind a clock gate is counted on the final netlists by
``scripts/clock_gating.py``. A flop is a kit cell with a ``CLK`` input and a ``Q`` output, and its
clock net is followed back through buffers and inverters to either a clock gate's output or a
clock port. The lockup latches, the gates' own latches and the SRAMs are not counted. The whole
block counts each partition four times.

.. include:: integration_clock_gating.rst

Scan
^^^^

Sixteen chains of 1,513 to 1,514 flops run from ``scan_in[k]`` through the top and partition
``u_car(k div 4)`` to ``scan_out[k]``, entered through the TAP's SCAN_CFG instruction. The chains,
lockup latches and test-mode rules are given in the Scan-chain definition. ATPG patterns are not
generated by the project, which has no ATPG tool, so the chip owner runs ATPG on the delivered
netlists.

TAP
^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001 and resets to
IDCODE. Registers shift LSB first, and ``tap_tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - captures 0x1DF40001: version 0x1, part 0xDF40, manufacturer 0 (left for the chip owner)
   * - 0x2
     - SCAN_CFG
     - 1
     - captures ``scan_mode``, and Update-DR loads it
   * - 0x3
     - MBIST_RUN
     - 1
     - Update-IR requests a BIST run
   * - 0x4
     - MBIST_STATUS
     - 24
     - captures the BIST status
   * - others
     - BYPASS
     - 1
     - captures 0

Memory BIST
^^^^^^^^^^^

The BIST runs March C- with a solid and a checkerboard background, then an address-in-data pass, on
all sixteen macros in parallel. Only the TAP can start it. Every Update-IR that loads MBIST_RUN
requests one run, which starts once the carriers are closed and the queues are empty. The run
destroys the frame buffers' contents. Frames being written, or written and not yet accepted by the
top, are dropped, each counted in its carrier's DROP_BIST. Accepted frames waiting in the buffers
are discarded and counted in no drop counter, since FRAMES_OK counted them when they were accepted.
A run takes 45,084 ``clk`` cycles with an idle core (530 us at 85 MHz), from the start of the
quiesce to ``done``. A port held not ready delays the start.

Run over the TAP:

#. Shift 0x3 into the IR and pass Update-IR. The request crosses into ``clk`` and the quiesce
   begins.
#. Shift 0x4 into the IR, then capture and shift the 24 status bits until ``done`` is 1. The
   status crosses into ``tck`` through synchronizers and lags the core by up to four ``tck``
   cycles.

Run with the status over AHB-Lite:

#. Start the run over the TAP as above.
#. Read BIST_STATUS (0x018) until ``done`` is 1. Bits [31:24] read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - done
     - 1 from the end of a run until the next run starts
   * - [1]
     - pass
     - 1 if the last run found no failure
   * - [2]
     - running
     - 1 from the start of the quiesce to the end of the run
   * - [6:3]
     - macro
     - first failing macro, 4 x carrier + bank
   * - [17:7]
     - address
     - its bank address
   * - [23:18]
     - bit
     - its lowest failing bit

A passing run reads 0x000003. The result fields describe the first failing read, and among
failures of one read the lowest macro number. For example, macro 15 (carrier 3, bank 3) failing at
address 1717 with bit 12 as its lowest failing bit reads 0x335AF9. The fields read 0 while ``done``
is 0. A core reset stops a run and loses its result, while a TAP reset does not stop it.
