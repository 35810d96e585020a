Interface specification
=======================

This is what the chip sees at the ports and registers of ``dfr_top``, and at the ports of the carrier
partition ``dfr_carrier``. Wherever two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``carK_valid`` (K = 0 to 3)
     - in
     - clk
     - a symbol of carrier K is on ``carK_i`` and ``carK_q`` in this cycle
   * - ``carK_i[7:0]``, ``carK_q[7:0]``
     - in
     - clk
     - in-phase and quadrature sample, two's complement
   * - ``decK_valid`` (K = 0 to 2)
     - out
     - clk
     - a word is on ``decK_data``
   * - ``decK_ready``
     - in
     - clk
     - the decoder takes the word in a cycle with ``decK_valid`` and ``decK_ready`` both high
   * - ``decK_data[63:0]``
     - out
     - clk
     - five symbols, see `Word format`_
   * - ``decK_last``
     - out
     - clk
     - last word of the frame
   * - ``decK_desc[53:0]``
     - out
     - clk
     - descriptor of the frame being handed out, see `Descriptor`_
   * - ``hclk``, ``hresetn``
     - in
     -
     - fabric clock (50 MHz) and its reset, active low
   * - ``ahb_*``
     - in/out
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out
   * - ``tck``, ``trst_n``
     - in
     -
     - TAP clock (20 MHz) and its reset, active low
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - tck
     - IEEE 1149.1 test access port; ``tap_tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - all
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - all
     - the sixteen scan chains

Carrier input
-------------

A carrier is a valid-only stream and is never stalled. Symbols may come in every cycle or with gaps
of any length. The partition registers them at once.

Decoder ports
-------------

Each port is valid/ready. A word moves in a cycle in which ``decK_valid`` and ``decK_ready`` are both
high. ``decK_valid`` never falls before the word has moved, and ``decK_data``, ``decK_last`` and
``decK_desc`` are stable while ``decK_valid`` is high. ``decK_desc`` holds the descriptor of the frame
being handed out from its first word until the handshake of its last word, so a port carries one frame
at a time. A frame leaves a port whole and in order, with ``decK_last`` on its last word. Frames of
one carrier leave in the order in which they arrived, on any port. No part of a dropped frame reaches
a port.

Word format
^^^^^^^^^^^

A word holds five symbols. Bits [11:0] hold the first (earliest) symbol, bits [23:12] the second and
so on, up to bits [59:48]. Bits [63:60] are zero. Within a symbol, bits [5:0] are I and bits [11:6]
are Q, each in two's complement.

Descriptor
^^^^^^^^^^

.. list-table::
   :header-rows: 1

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
     - the frame's SNR estimate
   * - [53:46]
     - seq
     - the carrier's frame number, counted over supported frames, dropped ones included, modulo 256

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A buffer write and a drain read want one bank in one cycle
     - The read goes, and the write waits in its one-word buffer for the next cycle, in which the
       drain reads the next bank. Because a drain reads the banks in turn and a carrier delivers a
       word at most every fifth cycle, a write waits one cycle at most, the carrier is never stalled,
       and no read is ever stalled. The requirement lets a write stall a read where the two meet; the
       design schedules writes so that they never meet, which keeps the drain at one word per cycle.
   * - A frame finds no free slot
     - The frame is dropped whole, every slot that it took is released in one cycle, and DROP_NOSLOT
       counts it. The frame's number (seq) is still used up.
   * - The top refuses a descriptor
     - The frame is dropped whole and its slots released, and DROP_QUEUE counts it. A frame that ends
       while the carrier's previous descriptor is still unanswered is dropped the same way.
   * - Several carriers offer descriptors in one cycle
     - One is answered per cycle, in round-robin order (the pointer starts at carrier 0 after reset and
       moves past each winner), so no carrier waits more than three answers to others.
   * - The queue is nearly full
     - A descriptor of carrier c is accepted only if the entries still free afterwards cover every
       other carrier that holds none. A carrier therefore holds at most ``DESC_DEPTH`` - 3 entries, and
       a carrier that holds none is always accepted.
   * - Several carriers have a frame ready and a port is free
     - One grant per cycle, in round-robin order over the carriers as above, to the lowest-numbered
       free port. A carrier drains one frame at a time. A port is free again after the handshake of
       its frame's last word.
   * - A per-carrier setting is written during a frame
     - The frame keeps the settings loaded at its own start of frame, and the write takes effect from
       the next one (the descriptor records the gain used). While the carrier is disabled, or is
       searching for a frame with none in progress, a write takes effect at once.
   * - A counter is cleared in the cycle of one of its events
     - The event is kept, so the counter reads 1.
   * - A register access arrives while the core is in reset
     - The slave answers ERROR, and nothing is read or written.
   * - MBIST_RUN arrives during traffic
     - Carriers are closed (frames being written, or written and not yet accepted by the top, are
       dropped and counted in DROP_BIST), dispatch stops, the descriptor queue is emptied (accepted
       frames waiting in the buffers are discarded and counted in no drop counter, since FRAMES_OK
       counted them when they were accepted), and the test starts once every read engine is idle and
       every port FIFO is empty. A frame already being handed out at a port finishes first, so a
       port held not ready delays the start. After the test the buffers are reinitialised and the
       carriers reopen.
   * - MBIST_RUN arrives during a test
     - It has no effect. A started test ends only when it is done or at a core reset.

Registers
---------

Configuration and status are 32-bit registers on the AHB-Lite slave, at byte addresses 0x000 to
0x0FF for the top and 0x100 + 0x100 k for carrier k (word index ``haddr[7:2]``). All registers are
in the core clock domain, so every access crosses into ``clk`` and back.

AHB-Lite transfers
^^^^^^^^^^^^^^^^^^

The slave samples an address phase at the end of a cycle in which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE
and BUSY transfers, and cycles with ``ahb_hsel`` = 0, get no wait state and
OKAY. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come from flops.
Outside the last cycle of a successful read ``ahb_hrdata`` is 0.

An accepted address phase in cycle A ends in one of two ways.

* ERROR, when ``ahb_hsize`` is not 2 (32 bits), ``ahb_haddr[1:0]`` is not 0,
  or the core is in reset (the flag ``core_ready`` is 0, see Resets). Cycle
  A+1 has ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, cycle A+2 has both 1.
  Nothing is read or written.
* OKAY after wait states. Cycle A+1 is the first data-phase cycle, in which
  ``ahb_hwdata`` is taken for a write. The access then crosses to the core
  while ``ahb_hreadyout`` is 0. The last data-phase cycle has
  ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and, for a read, the data.

Every address goes to the core, unmapped ones included. The slave accepts the
next address phase in any cycle in which ``ahb_hreadyout`` is 1, including the
last cycle of an OKAY or ERROR response.

Wait states, counted as data-phase cycles with ``ahb_hreadyout`` = 0:

===============================================  =================================
Access                                           Wait states
===============================================  =================================
top register or unmapped, bridge idle            5 to 7
carrier register, bridge idle                    7 to 9
accepted in the last cycle of an OKAY response   2 to 4 more
accepted after n idle cycles following it        at most 4 - n more (none from n = 4)
===============================================  =================================

The extra cycles of the last two rows are the return to zero of the previous
handshake, which goes on through idle cycles. The testbench must accept any
count in these ranges.

If the core enters reset while an access waits, the access ends with the
ERROR response (one cycle ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
one with both 1), after the wait states already spent. If the core had
already answered the access when ``rst_n`` fell, the acknowledge can reach
the slave before ``core_ready`` = 0 does, and the access ends with OKAY: a
write took effect before the reset cleared it, and a read returns the value
from before the reset.

Top registers
^^^^^^^^^^^^^

``dfr_regs`` decodes the byte address. Reads and writes of the top registers
take effect at the end of the strobe cycle. For a carrier window
(0x100 + 0x100 k, k = 0 to 3) it drives, from flops, ``reg_req`` of carrier k
for one cycle in the cycle after the strobe, with ``reg_we``,
``reg_addr`` = ``haddr[7:2]`` and ``reg_wdata``, and waits for that carrier's
``reg_ack`` (two cycles later by the partition's timing), taking
``reg_rdata`` with it. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are shared
by the four carriers and keep their values between requests. Addresses 0x01C
to 0x0FF and 0x500 to 0xFFF read 0 and ignore writes, with OKAY.

======  ================  ======  ===================================================
Offset  Name              Access  Bits
======  ================  ======  ===================================================
0x000   ID                RO      0x1DF40001 (equal to the TAP IDCODE)
0x004   TOP_CTRL          RW      [0] dispatch enable, reset 1; other bits read 0
0x008   QUEUE_STATUS      RO      [5:0], [13:8], [21:16], [29:24] entries held by
                                  carriers 0 to 3
0x00C   PORT0_FRAMES      RO, WC  [15:0] frames handed out at dec0
0x010   PORT1_FRAMES      RO, WC  [15:0] frames handed out at dec1
0x014   PORT2_FRAMES      RO, WC  [15:0] frames handed out at dec2
0x018   BIST_STATUS       RO      see Memory BIST status
======  ================  ======  ===================================================

WC means that a write of any value clears the register. A frame is counted at
its last-word handshake (``decK_valid``,
``decK_ready`` and ``decK_last`` all 1), and the counters wrap at 2^16. The
clear takes effect at the end of the strobe cycle. A frame that completes in
that same cycle is kept, so the counter then reads 1, as in the carriers'
counters. Writes to
read-only registers are ignored. All registers reset on ``rst_n``.

Carrier registers
^^^^^^^^^^^^^^^^^

With ``reg_req`` on the port in cycle t, the request is in the input register
in cycle t+1, where it is decoded. A write takes effect at the end of cycle
t+1. ``reg_ack`` is 1 on the port in cycle t+2, with ``reg_rdata`` holding the
read value, or 0 for a write. ``reg_rdata`` is 0 whenever ``reg_ack`` is 0.
A read returns the register's value as it is in cycle t+1.

Register map (word index ``reg_addr``). Unused bits read 0, writes to them
are ignored. Addresses not listed read 0 and ignore writes.

=====  =============  ====  ===========  ==========================================
index  name           type  reset        bits
=====  =============  ====  ===========  ==========================================
0x00   CTRL           RW    0x00000000   [0] enable
0x01   SOF_THRESH     RW    0x000010A0   [15:0] SOF detection threshold
0x02   PLSC_THRESH    RW    0x00000090   [7:0] Hadamard peak threshold
0x03   GAIN           RW    0x00000040   [7:0] gain, unsigned Q2.6
0x04   GOLD_SEED_A    RW    0x00000001   [17:0] x state for z(i)
0x05   GOLD_SEED_B    RW    0x00001008   [17:0] x state for z(i+131072)
0x08   STATUS         RO    see below    [0] tracking, [1] frame in progress,
                                         [7:2] free slots, [8] quiesced
0x09   LAST_FRAME     RO    0x00000000   [4:0] modcod, [5] short, [6] pilots,
                                         [15:8] seq, [31:16] snr
0x0A   FRAMES_OK      CNT   0            frames accepted by the top
0x0B   DUMMY_FRAMES   CNT   0            dummy frames skipped
0x0C   UNSUPPORTED    CNT   0            reserved or unsupported codes
0x0D   WEAK_HEADER    CNT   0            Hadamard peak below PLSC_THRESH
0x0E   DROP_NOSLOT    CNT   0            frames dropped for lack of a slot
0x0F   DROP_QUEUE     CNT   0            descriptors refused by the top
0x10   DROP_BIST      CNT   0            frames dropped or withdrawn for BIST
0x11   LOCK_LOST      CNT   0            expected SOF missed
0x12   LAST_SIZE      RO    0x00000000   [12:0] words, [23:16] gain
=====  =============  ====  ===========  ==========================================

SOF_THRESH and PLSC_THRESH reset to the defaults chosen for the SOF detector
and the signalling decoder, and are only stored here.

STATUS is read live: tracking from the SOF detector, frame in progress
(``in_frame``) from the frame controller, free slots from the frame buffer,
and quiesced = the registered ``bist_quiesce`` and the buffer's ``bist_idle``.
After reset it reads 0x80 (32 free slots) once the buffer has initialized.
LAST_FRAME and LAST_SIZE show the buffer's ``last_info``, the whole
descriptor of the last frame that the top accepted. ``reg_wdata`` is 18 bits
wide, the width of the widest register field, and the AHB write data above
bit 17 is not used.

A counter (CNT) is 16 bits wide, reads in [15:0] and wraps from 0xFFFF to 0.
It adds one in every cycle in which its event pulse is 1. A write of any value
clears it at the end of cycle t+1. An event in that same cycle is kept, so
the counter then reads 1. Event sources: FRAMES_OK ``ev_frame_ok``, DROP_NOSLOT,
DROP_QUEUE and DROP_BIST from the frame buffer, DUMMY_FRAMES, UNSUPPORTED and
WEAK_HEADER from the frame controller, LOCK_LOST from the SOF detector.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. TMS and TDI are sampled, and the shift registers shift, on the
rising edge of ``tck``. ``tap_tdo`` changes on the falling edge. It carries
bit 0 of the selected shift register while the TAP is in Shift-IR or Shift-DR,
and 0 in every other state. ``trst_n`` low clears ``tap_tdo`` at once.
Registers are shifted LSB first. The IR and the SCAN_CFG update register load
on the rising edge of ``tck`` that leaves Update-IR or Update-DR. The IR shift
register captures 0b0001.

In Test-Logic-Reset (through ``trst_n`` or five TMS = 1 edges) the IR holds
IDCODE and ``scan_mode`` is 0. Neither state affects a BIST run.

==========  ===============  ==========  =============================================
IR code     Instruction      DR length   Data register
==========  ===============  ==========  =============================================
0x1         IDCODE           32          captures 0x1DF40001
0x2         SCAN_CFG         1           captures ``scan_mode``; Update-DR loads it
0x3         MBIST_RUN        1           captures 0 (bypass bit); Update-IR requests
                                         a BIST run
0x4         MBIST_STATUS     24          captures the BIST status (layout below)
0xF         BYPASS           1           captures 0
other       BYPASS           1           captures 0
==========  ===============  ==========  =============================================

The IDCODE fields are version 0x1 ([31:28]), part number 0xDF40 ([27:12]),
manufacturer 0 ([11:1], left for the chip owner to assign) and bit 0 = 1.

``scan_mode`` drives the whole design: the ``clk`` reset synchronizers, the
partitions and the SRAM enable forcing. The TAP and its data registers are
not on scan chains. During scan shift and capture, ``tap_tms`` is held at 0
with the TAP in Run-Test/Idle, and ``trst_n`` at 1, so ``scan_mode`` stays
set.

Memory BIST status
------------------

``pass``, ``macro``, ``address`` and ``bit`` describe the last completed run.
They are set when the run ends and read 0 while ``done`` is 0. ``done`` is
cleared when the next run starts.

=======  ===========  ==================================================
Bits     Name         Meaning
=======  ===========  ==================================================
[0]      done         1 from the end of a run until the next run starts
[1]      pass         1 if the last run found no failure
[2]      running      1 from the start of the quiesce to the end of the run
[6:3]    macro        first failing macro, 4 x carrier + bank
[17:7]   address      its bank address
[23:18]  bit          its lowest failing bit
=======  ===========  ==================================================

BIST_STATUS [23:0] has this layout, [31:24] read 0. MBIST_STATUS captures the
same 24 bits through synchronizers, so it lags the core by up to four ``tck``
cycles, and by up to five when a run starts after a finished one. ``done`` and
``running`` cross as two flags, ``started`` (set by the first run after reset)
and ``done`` (``running`` = ``started`` and not ``done``). A run changes only
one of them at a time. A core reset clears both at once, and their
synchronizers may pass the two falls one ``tck`` apart, so the TAP keeps
showing ``done`` for one ``tck`` after it falls while ``started`` is still 1.
The result fields are loaded at the end of a run, and a core reset does not
clear them, so they are stable while the TAP shows ``done`` and read 0
otherwise. A capture around a core reset therefore reads either the status
before the reset or 0.

Resets
------

============  ==============  ================================================
Reset alone   Minimum length  What happens
============  ==============  ================================================
``rst_n``     4 ``tck``       The core, partitions, queue, dispatch,
              cycles          crossbar, register file and BIST controller
              (200 ns)        return to reset values, and a BIST run stops
                              (its results are lost, ``done`` = 0). The
                              fabric end sees ``core_ready`` = 0 within 3
                              ``hclk`` cycles: accesses that wait end with
                              ERROR unless the core had already answered
                              them (see AHB-Lite transfers), new ones get
                              ERROR. A request that
                              crossed before the reset is not served after
                              it. The TAP end discards a pending BIST request
                              and drops its own. ``core_ready`` is 1 at the
                              fabric end from the 2nd or 3rd rising ``hclk``
                              edge after the 5th or 6th rising ``clk`` edge
                              after ``rst_n`` rises.
``hresetn``   4 ``hclk``      The slave and the fabric end return to reset
              cycles          (``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0). The
              (80 ns)         core end drops its acknowledge and issues no
                              strobe until the synchronized flag shows the
                              fabric out of reset. An access already issued
                              in the core completes there whole, and its
                              answer is dropped. Registers keep their values.
``trst_n``    2 ``tck``       The TAP goes to Test-Logic-Reset, the IR to
              cycles          IDCODE, ``scan_mode`` to 0 and the TAP end of the
              (100 ns)        BIST handshake to idle. The core end drops its
                              acknowledge. A running BIST goes on and its
                              status stays readable over AHB.
============  ==============  ================================================

Each minimum covers the other domains' synchronizers. A reset shorter than
its minimum can pass unseen by a slower domain. For example, ``hresetn`` must
reach the core end (up to three ``clk`` edges) while it is low, or the core end
could still hold the acknowledge of the previous session when the first new
request arrives. ``hresetn`` must be released in step with ``hclk``, as
AHB-Lite requires. With several resets asserted
together, every domain behaves as if reset alone, and they may be released in
any order.

The top's ``clk`` flops and the ``tck`` flops leave reset at the second rising
edge of their clock after the reset port rises, and the ``hclk`` flops as soon
as ``hresetn`` rises. Each partition synchronizes the top's core reset again in
its own clock tree, so its flops leave reset at the fourth rising ``clk`` edge
after ``rst_n`` rises. The first carrier symbol that reaches a partition is
therefore the one sampled at that fourth edge. The top registers the symbol of
the third edge as well, but the partition drops it. The slave samples an address phase from the first rising
``hclk`` edge after ``hresetn`` rises. That first access is served normally
when the core is up.
If the core is still in reset, it ends with ERROR once ``core_ready`` = 0 has
reached the fabric end. Likewise the TAP ignores TMS at the first two rising
``tck`` edges after ``trst_n`` rises.

A write is never split: the holding registers cannot change while a request
is open, and the core end issues a strobe only when both domains are out of
reset and the handshake is at rest. A write answered with ERROR after a core
reset may have taken effect before the reset, which then cleared it.

