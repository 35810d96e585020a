Top control: AHB-Lite slave, register bridge, registers, TAP and memory BIST
=============================================================================

The top's control logic gives the fabric and the tester their view of the
deframer. An AHB-Lite slave on ``hclk`` (``dfr_ahb_slave``) turns every word
access into a request that ``dfr_reg_bridge`` carries into the core clock,
where ``dfr_regs`` answers it from the top registers or forwards it to a
carrier partition on its ``reg_`` bus. An IEEE 1149.1 TAP on ``tck``
(``dfr_tap``) selects the scan configuration and starts the memory BIST
controller (``dfr_mbist``), which quiesces the core and then tests all sixteen
SRAM macros in parallel. ``dfr_top`` holds these units, the four partitions,
the descriptor queue, the dispatch and the crossbar, the carrier input
registers and one reset synchronizer per clock.

In this document "cycle t" of a clock is the period in which a signal has a
value. A register loaded at the end of cycle t shows its new value in cycle
t+1. ``clk`` (85 MHz, 11.76 ns), ``hclk`` (50 MHz, 20 ns) and ``tck``
(20 MHz, 50 ns) are asynchronous to each other. A two-flop synchronizer makes
a level that changes before a rising edge of the receiving clock visible
after two or three of its rising edges, so every crossing below is given as
a range.

Clocks and resets
-----------------

``rst_n`` and ``trst_n`` are synchronized into their own domains by
``dfr_reset_sync`` (asserted asynchronously, released after two rising edges of
the domain's clock). ``hresetn`` resets the ``hclk`` flops directly, because
AHB-Lite already releases HRESETn in step with HCLK, and a synchronizer would
leave the slave in reset for two cycles in which the fabric may already drive
a transfer. In scan mode (``scan_mode`` = 1) the ``clk`` synchronizer passes
its port straight through. The ``tck`` synchronizer has no bypass, because the
TAP is on no chain and ``scan_mode`` is itself a TAP register cleared by that
reset.

=========  ===========  =====================================================
Domain     Reset        Flops
=========  ===========  =====================================================
``clk``    ``rst_n``    partitions, queue, dispatch, crossbar, carrier input
                        registers, core end of both handshakes, ``dfr_regs``,
                        ``dfr_mbist``
``hclk``   ``hresetn``  ``dfr_ahb_slave``, fabric end of the register bridge
``tck``    ``trst_n``   ``dfr_tap`` with its data registers, TAP end of the
                        BIST start handshake
=========  ===========  =====================================================

Each domain tells the others that it is in reset through one flag (a
register that is 0 in reset and 1 after it), carried by a two-flop
synchronizer into each receiving domain, where it acts as a synchronous
clear. No flop is reset asynchronously by another domain's reset.

Normal operation: register access
---------------------------------

The slave's transfer timing, wait states and responses are specified in the interface
specification (AHB-Lite transfers).

Register bridge
~~~~~~~~~~~~~~~

The bridge is a four-phase request and acknowledge. At the end of the first
data-phase cycle in which the previous handshake has returned to zero, the
fabric end loads its holding registers (address bits [11:2], write flag,
write data) and raises ``req``. These registers have no
reset and are loaded only at that point, so they cannot change while the core
end uses them, even across a fabric reset. ``req`` reaches the core through a
two-flop synchronizer. The core end issues exactly one register access (a
one-cycle strobe into ``dfr_regs``) when it sees ``req`` = 1, no access of its
own is open and ``core_ready`` is 1. When ``dfr_regs`` answers, the core end
raises ``ack``. The read data stays in a ``dfr_regs`` register that changes
only when a read completes. It has no reset, so the fabric end can still take
the data of a read that completed just before a core reset. The fabric end,
seeing ``ack`` through its synchronizer, ends the AHB transfer and drops
``req``. The core end drops
``ack`` when it sees ``req`` = 0, and the fabric end starts no new request
until it sees ``ack`` = 0.

The core-side flag ``core_ready`` is cleared by the core reset and set again
once the core end sees ``req`` = 0. The fabric end reads it through a
synchronizer that resets to 1, and drops ``req`` and ends the transfer with
ERROR when it reads 0. A request is accepted by the core end only while
``core_ready`` is 1, so a request raised before a core reset is never served
after it. The fabric reset reaches the core end as a synchronized flag that
clears ``ack`` and blocks new strobes while it is set. It never clears a
register of ``dfr_regs`` asynchronously.

Register file
~~~~~~~~~~~~~

``dfr_regs`` decodes the byte address and holds the top registers of the interface specification
(Top registers). For a carrier window it drives, from flops, ``reg_req`` of that carrier for one
cycle in the cycle after the strobe, with ``reg_we``, ``reg_addr`` = ``haddr[7:2]`` and
``reg_wdata``, and waits for that carrier's ``reg_ack`` (two cycles later), taking ``reg_rdata`` with
it. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are shared by the four carriers.

TAP
---

The TAP and its instructions are specified in the interface specification (TAP).

Memory BIST
-----------

Start
~~~~~

A new request is made by every Update-IR that loads MBIST_RUN, also when the
IR held MBIST_RUN before. Nothing else requests a run: staying in
Run-Test/Idle, Update-DR with MBIST_RUN, Test-Logic-Reset and the release of
any reset do not. A request made while the TAP end sees the core in reset
(its synchronized ``core_ready`` flag is 0) is discarded. A request made
while the previous handshake has not returned to zero is kept and sent
after it.

The request crosses to ``clk`` as a four-phase handshake built like the
register bridge, with the TAP in the role of the fabric. The core end
acknowledges every request. It starts a run only when the controller is
neither quiescing nor running, so a request during a run has no effect. A
started run ends only at its end (``done``) or by a core reset. A TAP reset,
Test-Logic-Reset or another instruction does not stop it.

Sequence
~~~~~~~~

Cycle numbers below are ``clk`` cycles at the controller's output flops,
which are the partitions' ``bist_`` ports. Cycle 0 is the first cycle with
``running`` = 1.

1. Quiesce. From cycle 0 ``stop`` (dispatch) and ``flush`` (descriptor
   queue) are 1, and from cycle 4 ``bist_quiesce`` (all carriers). All three
   stay 1 until the run ends. The delay lets a grant made in cycle -1 reach
   its read engine before the carrier closes, so no drain starts during the
   quiesce. The controller waits at least 16 cycles and then until the
   registered condition "every carrier's ``bist_idle``, dispatch ``idle`` and
   crossbar ``fifos_empty``" is 1. A port whose frame waits on
   ``decK_ready`` delays the start. With an idle core the quiesce takes
   exactly Q = 16 cycles (cycles 0 to 15).
2. Enable. ``bist_en`` is 1 from cycle Q. Cycles Q and Q+1 have
   ``bist_men`` = 0.
3. Test. From cycle Q+2 there is one operation in every cycle, 22 x 2048 =
   45,056 cycles without a gap, in the order of the table below.
4. Drain. The L+1 cycles after the last operation have ``bist_men`` = 0 while
   the last results return (L is the result latency below).
5. Disable. ``bist_en`` is 0 from cycle E = Q + 45,059 + L. Cycles E to E+3
   have ``bist_men`` = 0 and ``bist_quiesce`` = 1.
6. End. In cycle E+4, ``running`` = 0, ``done`` = 1, and ``bist_quiesce``,
   ``stop`` and ``flush`` are 0.

``running`` is therefore 1 for exactly Q + 45,063 + L cycles, which is 45,084
with an idle core and L = 5. ``bist_men`` is 0 in the cycle before and the
cycle of every ``bist_en`` change, and the partitions delay all ``bist_``
signals alike, so the same holds at the SRAM pins.

Operations
~~~~~~~~~~

Every element steps through all 2048 addresses. Up is 0 to 2047, down is
2047 to 0. An element with two operations does both at one address in
consecutive cycles before it moves on. "0" is the background pattern with
``bist_inv`` = 0, "1" the same pattern with ``bist_inv`` = 1.

=====  ==========  ===============  =========  ==============  ==========
Order  Pass        Element          Direction  ``bist_pat``    Cycles
=====  ==========  ===============  =========  ==============  ==========
1      March C-    w0               up         0 solid         2048
2      March C-    r0, w1           up         0 solid         4096
3      March C-    r1, w0           up         0 solid         4096
4      March C-    r0, w1           down       0 solid         4096
5      March C-    r1, w0           down       0 solid         4096
6      March C-    r0               up         0 solid         2048
7-12   March C-    as 1 to 6        as 1-6     1 checkerboard  20,480
13     address     w                up         2 address       2048
14     address     r                up         2 address       2048
=====  ==========  ===============  =========  ==============  ==========

A write has ``bist_men`` = 1, ``bist_wen`` = 1, ``bist_ren`` = 0,
``bist_cmp`` = 0. A read has ``bist_men`` = 1, ``bist_wen`` = 0,
``bist_ren`` = 1, ``bist_cmp`` = 1, and every read is compared. Outside the
test cycles ``bist_men``, ``bist_wen``, ``bist_ren`` and ``bist_cmp`` are 0
and ``bist_addr``, ``bist_pat`` and ``bist_inv`` keep their last values (all
0 after reset). The data patterns are those of the partition interface (the
collar expands them): solid 0, checkerboard bit j = j[0] xor a[0],
address-in-data bit j = a[j mod 11] xor (j div 11 is odd).

Results
~~~~~~~

A command on the ``bist_`` ports in cycle t returns its compare result on the
partitions' ``bist_fail`` and ``bist_bit`` ports in cycle t+L, where L = 5
for the frame-buffer partition as built. The controller registers the
results and keeps a copy of each command's address for L+1 cycles. The first
failure is the one whose read was earliest. Among failures of the same read
cycle, the lowest macro number m = 4 x carrier + bank wins, with the bit
index from that bank's ``bist_bit``.

Status
~~~~~~

The status layout is given in the interface specification (Memory BIST status).

Resets
------

What each reset does alone, and its minimum length, are given in the interface specification
(Resets).

Carrier inputs and scan
-----------------------

Each carrier's ``carK_valid``, ``carK_i`` and ``carK_q`` are registered at the
top's west edge before the partition's own input register, one cycle of
latency. ``carK_i`` and ``carK_q`` load only in cycles with ``carK_valid`` =
1 and hold otherwise.

``scan_in[k]`` goes to ``u_car(k div 4).scan_in[k mod 4]`` and that
partition's ``scan_out[k mod 4]`` drives ``scan_out[k]``. The chains through
the top's own flops are stitched by the flow. ``scan_en`` goes to every clock
gate and partition.

Scan capture rule: a capture cycle pulses ``clk`` or ``hclk``, never both,
because the bridge paths between those domains are not timed. ``tck`` is
not pulsed in capture.
