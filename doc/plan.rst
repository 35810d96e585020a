Deframer and frame buffer: plan
===============================

The deframer is the back end of a four-carrier DVB-S2X receive ASIC in IHP SG13G2. Each carrier
arrives from carrier recovery as a valid-only stream of 8-bit I/Q symbols, at most one per cycle of the
85 MHz core clock. A carrier partition, ``dfr_carrier``, finds the start of each physical-layer frame,
decodes its signalling field, removes the scrambling, estimates the SNR, and writes the data symbols,
scaled to 6-bit I/Q, into a frame buffer of four 2048x64 SRAMs. The partition is hardened once and
placed four times (``u_car0`` to ``u_car3``). The top, ``dfr_top``, queues the finished frames'
descriptors, dispatches them fairly to three LDPC decoder ports through a crossbar, and holds the
AHB-Lite register slave, the IEEE 1149.1 TAP and the memory BIST controller.

This document is the specification. Ports, registers and the outcome of every conflict are in the
interface specification (doc/interface.rst). The units' exact arithmetic is given in the sections on
each unit below, so that a reference model can be written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 85 MHz (11.764 ns), a quarter of the 340 Msps ADC rate
     - partitions, queue, dispatch, crossbar, registers, BIST controller
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB-Lite slave and the fabric end of the register bridge
   * - ``tck``
     - 20 MHz (50 ns)
     - TAP and its data registers

The three clocks are asynchronous to each other. Every crossing is a two-flop synchronizer on a
request, acknowledge or flag, with the data held stable while it crosses. Resets are active low and
asserted asynchronously: ``rst_n`` (core), ``hresetn`` (fabric) and ``trst_n`` (TAP). ``rst_n``
and ``trst_n`` are each released through a reset synchronizer in their own domain. ``hresetn``
resets the ``hclk`` flops directly and must be released in step with ``hclk``. The behaviour of each reset alone, and the
minimum length of each, are given in the interface specification.

Timing targets: setup at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with
5% on-chip variation, 0.35 ns setup uncertainty and 50 ps hold uncertainty. Modes: ``func``,
``scan_shift`` and ``scan_capture`` (every clock at 25 MHz), and ``mbist`` (``clk`` at 85 MHz).

Main sizes and margins
----------------------

SRAM read path
   The macro's clock-to-output at the slow corner is 9.05 ns (rising) and 8.93 ns (falling), and
   up to 9.13 ns with load. With the 5% late derate that is 9.59 ns, and with 0.35 ns of uncertainty
   1.82 ns remain of the 11.764 ns period for the wire to the capture flop, its setup time and the
   clock skew between macro and flop. A_DOUT therefore goes straight into a capture flop placed at the
   pins, with no logic between, and the bank multiplexer follows the capture register.

Grant to first word
   Seven register stages lie between a dispatch grant and the first word at a decoder port: the grant
   register, the hub stage toward the partition, the partition's input register (whose output selects
   the precomputed first address), the SRAM, the read-data capture register, the partition's output
   register and the port FIFO. The requirement allows 8 cycles, so one more hub stage can be added for
   the far partitions if placement needs it.

Drain time
   A port moves one word per cycle. A normal QPSK frame (360 slots of 90 symbols, 32,400 symbols) is
   6,480 words of five symbols, so it drains in 6,480 cycles plus the latency, about 6,487 cycles,
   within the 6,500 required. The port FIFO is 16 words deep, which covers the credit round trip (about
   ten cycles), so a port sustains one word per cycle and a falling ready never loses a word.

Frame buffer
   32 slots of 256 words (8,192 words, the four 2048x64 banks). A frame takes 18 words per slot of
   90 symbols: from 3 slots (short 32APSK, 648 words) to 26 slots (normal QPSK, 6,480 words). Words are
   interleaved across the banks (word n of slot s in bank n mod 4, row 64s + n div 4), so a drain
   reads each bank in turn and a write, which comes at most every fifth cycle, waits one cycle at most.

BIST time
   March C- is 10N per background, so two backgrounds and the 2N address-in-data pass take
   22 x 2,048 = 45,056 cycles, plus about 300 for element turnarounds and pipeline fill: about
   45,400 cycles against the 48,000 allowed.

IR drop
   The limit is 2% per rail at 1.25 times BIST power. Static drop is linear in current, so this is
   1.6% at BIST power. It is shared as 0.8% in the top's grid and 0.8% inside a partition, since the
   drops of the two levels add.

Partition outline
   Four macros of 784.48 x 626.7 um in a 2 x 2 block with a 120 um pin spine between the upper two
   give a width of 2 x 784.48 + 120 plus margins, about 1.71 mm. The macros take 1.966 mm2. At the
   target utilization of 52% (standard-cell area, with scan, tree and repair cells, over the core area
   less the macros) the logic band between the macro rows sets the height, about 1.6 mm.

Top outline
   An L whose bounding box is a square of side S, with the LDPC decoder array in its northeast quarter.
   Three partitions sit in a row along the south edge with 40 um channels, so S is about
   3 x 1.71 mm plus two channels, 5.2 mm.

Partition
---------

A symbol passes seven units in pipeline order. The SOF detector correlates the differential products
of neighbouring symbols against the 25 differential terms of the start-of-frame field and, once it
has found a frame, tests only the position where the next one must start. The signalling decoder
takes the 64 PLSC symbols after each SOF through a 64-point Hadamard transform. The frame controller
classifies the code (dummy, supported or not supported), holds the stream back 72 cycles until the
class is known, and tags every symbol as header, data or pilot. The descrambler removes the Gold
sequence over data and pilots alike, the SNR estimator accumulates pilot and data moments and forms
its estimate after the frame's last symbol, and the packer drops header and pilots, scales the data
to 6-bit I/Q and packs five symbols a word. The frame buffer writes the words into 256-word slots
taken one at a time, offers the finished frame's descriptor to the top, and drains accepted frames
under credit control.

The units are specified exactly, for a reference model, in the Carrier front end, Carrier back end
and Frame buffer documents. Per-carrier settings (enable, SOF and PLSC thresholds, gain, the two Gold
seeds) go through a working copy that loads at each start of frame, so a write takes effect from the
next frame and the descriptor records the gain used. The copy also loads in every cycle in which the
carrier is disabled, or is searching with no frame in progress, so that a corrected setting always
restores reception.

A buffer write waits in its one-word buffer while the drain reads the same bank. Since the drain
reads the banks in turn, that wait is at most one cycle, the carrier is never stalled, and a drain
keeps one word per cycle. A write and a read therefore never meet on one bank, and the read is never
stalled.

Top
---

The descriptor queue holds ``DESC_DEPTH`` entries shared by the carriers, each carrier's in arrival
order. A descriptor is accepted only if the entries still free afterwards cover every other carrier
that holds none, so one carrier holds at most ``DESC_DEPTH`` - 3 entries and a carrier that holds none
is always accepted, even with two ports stalled. Dispatch grants one frame per cycle, round robin
over the carriers, to the lowest free port, and keeps its own busy bits per carrier and per port
until the port hands over the frame's last word. The crossbar starts the carrier's read engine,
carries its words through a hub register and a 16-word port FIFO, and returns a credit for every
word that leaves the FIFO. These units are specified in the Top datapath document, and the AHB-Lite
slave, the register bridge, the register file, the TAP and the BIST controller in the Top control
document.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
   * - ``dfr_carrier``
     - 16,000
     - 16,205 cells and 4 SRAM macros, 4,687 registers
   * - ``dfr_top``, own logic
     - 13,000
     - 12,879 cells at ``DESC_DEPTH`` = 18

The queue depth was set from trial syntheses of the top, made before the last changes to the TAP:
its own logic came to 12,677 cells with 16 entries, 12,833 with 17, 12,937 with 18 and 13,172 with
19, about 140 cells an entry. 18 entries lay nearest the estimate.

Floorplan
---------

The partition is 1,689.12 um wide and 1,678.32 um tall. Its four banks stand in a 2 x 2 block: the
upper pair in R0 with their pins facing down, the lower pair mirrored (MX) with their pins facing
up, so every SRAM pin faces the 424.9 um logic band between the rows. The 260 partition pins sit on
the north edge over a 120 um spine between the upper banks, on alternate Metal2 and Metal4 tracks
across the whole spine, and the boundary flops sit in the band at the spine's foot. Signals route on
Metal1 to Metal5. The partition's grid has Metal5 straps across the banks' Metal4 supply pins and
TopMetal1 straps of 10 um at a 50.4 um pitch, which are its supply pins.

The top is an L in a square of side 5,147.04 um, with the notch's corner at (2,573.28, 2,574.18).
``u_car1`` to ``u_car3`` stand in R0 along the south edge with 39.84 um channels (40 um on the site
grid), and ``u_car0`` in MX in the west arm, its pins facing south into the hub. The hub, 895.9 um
high, runs across the full width and meets the notch's horizontal edge, and a strip east of ``u_car0``
reaches the notch's vertical edge. Carrier inputs enter on the west edge, ``dec0`` and ``dec1`` on the
notch's vertical edge, ``dec2`` on its horizontal edge, and AHB-Lite, TAP and scan on the south edge
at the channels: the scan ports of chains 12 to 15, which end in ``u_car3``, in the east channel, the
other scan ports in the west one. TopMetal2 straps (east-west, 12 um at 40 um a net) cover the whole L, TopMetal1 pairs
run in the hub and the channels, and the TopMetal2 straps cross every partition's TopMetal1 pins
along their length. Six TopMetal2 taps a rail feed the grid from the south and west edges.

Each level fills the layers that it owns. The partition fills Activ, Metal1 to Metal5 and
TopMetal1, and the top fills its own area on every layer and TopMetal2 over the whole L, around its
straps. The kit's density rules are chip rules and hold only where every layer is drawn, so they
are judged once, by the top's DRC on the merged GDS, and the partition's sign-off runs without them.

Test
----

Sixteen scan chains run from ``scan_in[k]`` through a sixteenth of the top's scan flops, a lockup
latch, a quarter of partition k div 4's flops and out to ``scan_out[k]``. The stitch orders each
segment by placement and puts a lockup latch (sg13g2_dllrq_1) at every change of clock tree or
domain. The chains hold 1,513 or 1,514 scan cells each (build of 55d9dca). The TAP and its data
registers stay off the chains, because they hold the scan configuration. The Scan-chain definition gives the chains, generated
from the layout's chain files, and the test-mode rules.

Memory BIST runs March C- with a solid and a checkerboard background, ascending and descending, then
an address-in-data pass, on all sixteen banks in parallel through their BIST ports. A run takes
45,084 core cycles with an idle core.

Verification
------------

A reference model of a partition and of the top's queue rule, written from these documents, runs
inside the self-checking top-level testbench. The testbench streams DVB-S2 frames from the model's
frame builder into all four carriers and checks every word and descriptor that leaves the decoder
ports against the model. Its twelve runs are listed in the design review, with the finding that
each covers. The sign-off command runs them on the RTL and the netlists, with coverage and mutants.
The SRAM macros are simulated with the testbench's own model, which behaves as the kit's
functional model and can hold cells of one word of one bank stuck. The ``tap`` run uses it for
its complete BIST run, with bits 12, 14 and 45 of address 1717 of macro 15 stuck at 1, and
expects exactly that macro, address and bit 12 in BIST_STATUS and MBIST_STATUS.

RTL freeze
----------

The RTL is frozen at commit 55d9dca. The partition built from it passed the whole sign-off, and
what stays open at the top lies in the limits and the testbench, not in the design. From here on
an RTL change needs a reason from a report, a review finding or a failing test, and its commit
states that reason.

The outline can now join the limits. The partition's die is 1,689.12 x 1,678.32 um (2,834,884
um2, core 1,748,461 um2), at 52.49% utilization once routed. The top is an L in a square of side
S = 5,147.04 um (5,148.36 um tall on the row grid), whose bounding box is 26,498,815 um2 and whose
own area, less the notch, is 19,873,493 um2. Its core is 17,802,067 um2.
