Frame buffer (dfr_buf_ctrl)
===========================

The frame buffer of a carrier partition stores packed words of finished frames in four
2048x64 single-port SRAM banks until the top drains them. It holds 32 slots of 256 words.
Word ``n`` of slot ``s`` lies in bank ``n mod 4`` at bank address ``64*s + n/4``, so a drain
that reads consecutive words visits the banks in turn. Slots are taken one at a time while a
frame is written and released one at a time while it drains, and a link table chains the slots
of a frame. The unit contains the four SRAM wrappers (``dfr_sram``) and four BIST collars
(``dfr_bist_collar``), one per bank.

All flops are reset asynchronously by ``rst_n`` to the values given below (zero where
nothing is said). All cycle numbers refer to the rising edges of ``clk``. "Cycle ``t``" is the
cycle in which a signal is high on the unit's ports.

Ports
-----

=====================  =====  ========================================================
Port                   Dir    Use
=====================  =====  ========================================================
``pk_valid``           in     packed word valid (at most one word every 5 cycles)
``pk_data[63:0]``      in     packed word
``pk_first``           in     first word of a frame (with ``pk_valid``)
``pk_last``            in     last word of a frame (with ``pk_valid``)
``pk_info``            in     ``frame_info_t`` of the frame, valid with ``pk_last``
``snr_valid``          in     one-cycle pulse with the SNR of a frame
``snr_value[15:0]``    in     SNR
``dsc_valid``          out    descriptor offered (combinational from flops, see below)
``dsc_info``           out    ``frame_info_t`` of the offered frame
``dsc_ack``            in     acknowledge, already registered by the partition
``dsc_taken``          in     1 queued, 0 refused (with ``dsc_ack``)
``rd_start``           in     drain the oldest accepted frame, straight from the port
``rd_credit``          in     one more word may be sent, straight from the port
``rd_valid``           out    word valid, from the output register
``rd_data[63:0]``      out    word, from the output register
``rd_last``            out    last word of the frame, from the output register
``bist_quiesce``       in     close the carrier for memory BIST, straight from the port
``bist_idle``          out    registered idle flag
``bist_en`` ...        in     BIST command (``bist_en``, ``bist_men``, ``bist_wen``,
``bist_cmp``                  ``bist_ren``, ``bist_addr[10:0]``, ``bist_pat[1:0]``,
                              ``bist_inv``, ``bist_cmp``), straight from the port
``bist_fail[3:0]``     out    one-cycle fail pulse per bank, registered
``bist_bit[23:0]``     out    lowest failing bit per bank (``[6*b +: 6]``), registered
``scan_mode``          in     static scan configuration
``scan_en``            in     test enable of every clock gate
``free_slots[5:0]``    out    number of free slots, registered
``ev_drop_noslot``     out    one-cycle event pulse, registered
``ev_drop_queue``      out    one-cycle event pulse, registered
``ev_drop_bist``       out    one-cycle event pulse, registered
``ev_frame_ok``        out    one-cycle event pulse, registered
``last_info``          out    ``frame_info_t`` of the last accepted frame, registered
=====================  =====  ========================================================

``rd_valid``, ``rd_data``, ``rd_last``, ``bist_idle``, ``bist_fail`` and ``bist_bit`` are the
partition's boundary registers. ``dfr_carrier`` connects them to its ports without another
register, and connects ``rd_start``, ``rd_credit``, ``bist_quiesce`` and the BIST command
directly from its ports, because the input registers for them are in this unit.

Slot ownership
--------------

Every slot has one of four owners:

=========  ============================================================
Owner      Meaning
=========  ============================================================
free       available for allocation (reset value of every slot)
writer     holds words of the frame being written
held       holds the finished frame in the descriptor stage
queued     holds an accepted frame that waits for or is in its drain
=========  ============================================================

A drop frees every slot of the dropped owner in one cycle, so no release walk is needed. The
free slot count ``free_slots`` is the number of free slots one cycle earlier (it is
registered). After reset it reads 0 for one cycle and 32 from then on.

Allocation always takes the lowest-numbered free slot. The choice is registered, so it reflects
the owners of the previous cycle: a slot freed by an event in cycle ``c`` can be allocated from
cycle ``c+2`` on.

Write side
----------

A word is handled in the cycle in which ``pk_valid`` is high. ``quiesce`` below is
``bist_quiesce`` registered once (the value seen one cycle after the port).

1. A word with ``pk_first`` starts a frame unless ``quiesce`` is set. It needs a slot. The
   word index ``n`` is 0.
2. A word without ``pk_first`` belongs to the frame in progress. If no frame is in progress (it
   was dropped, or none started) the word is ignored. Its index is the previous word's plus
   one, modulo 256. Index 0 needs a new slot, whose number is written into the link entry of
   the previous slot.
3. If a word needs a slot and none is free, the frame is dropped whole. Its writer slots are
   freed, ``ev_drop_noslot`` pulses once, and the remaining words of the frame are ignored.
4. Otherwise the word enters the write buffer with its bank ``n mod 4`` and address
   ``64*s + n/4``.
5. The word with ``pk_last`` writes the link entry of its slot as "end of frame, last index
   ``n``". The frame then moves to the descriptor stage (its writer slots become held) if the
   descriptor stage is empty or is being acknowledged in this cycle. If the stage still holds
   an unacknowledged frame, the new frame is dropped whole and ``ev_drop_queue`` pulses.

A frame that ends on word 0 of a slot would need two link writes in one cycle. Frames hold
``18*S`` words, an even number, so their last word always has an odd index and this never
happens.

The write buffer holds one word. It writes its bank in the first cycle in which the read
engine does not read that bank: in the cycle after the word arrived, or one cycle later if
the drain reads that bank then. Because the drain moves to the next bank after every read,
the buffer never waits more than one cycle, and it is always empty before the next word
arrives (words are at least 5 cycles apart). A write and a read therefore never meet on one
bank, and the read engine never stalls for a write. The carrier is never stalled either, and a
drain keeps one word per cycle while a frame is being written.

SNR pairing
-----------

Every frame of the packed stream, whether kept or dropped, has one ``pk_last`` word and one
``snr_valid`` pulse. They are paired in order:

* At a ``pk_last`` word: if an SNR is waiting (it arrived before this frame ended) or
  ``snr_valid`` is high in the same cycle, that value is the frame's SNR. Otherwise the frame
  is marked as owed an SNR.
* At ``snr_valid`` without ``pk_last``: if a frame is owed one, this is its SNR. If that frame
  is in the descriptor stage without an SNR, the stage takes it; otherwise it is discarded. If
  no frame is owed one, the value waits for the next ``pk_last``.

Descriptor hand-off
-------------------

The descriptor stage holds one finished frame: its first slot, ``pk_info`` (sampled at the
``pk_last`` word) and the SNR. The frame is offered once its SNR is known:

``dsc_valid = held & snr_known & ~dsc_ack & ~quiesce``

``dsc_info`` equals the stage contents and is stable while ``dsc_valid`` is high. The
``~dsc_ack`` term drops the offer in the acknowledge cycle. ``dsc_ack`` reaches this unit one
register after the partition port and ``dsc_valid`` leaves it through one register, so
together with the partition register clearing on ``dsc_ack`` at the port, no offer is seen
twice.

In a cycle with ``dsc_ack`` while the frame is offered and ``quiesce`` is low:

* ``dsc_taken = 1``: the held slots become queued, the first slot is pushed into the frame
  FIFO, ``last_info`` takes ``dsc_info`` and ``ev_frame_ok`` pulses.
* ``dsc_taken = 0``: the held slots are freed and ``ev_drop_queue`` pulses.

``dsc_ack`` while no frame is offered is ignored.

Frame FIFO
----------

The FIFO holds the first slot of each accepted frame in arrival order. It has 16 entries.
Every frame holds at least three slots (the shortest supported frame has 648 words), so no
more than ten accepted frames can exist at once. There is no full or empty check: the top
sends ``rd_start`` only while an accepted frame exists.

Read engine
-----------

``rd_start`` and ``rd_credit`` are registered once. Let ``t`` be the cycle with ``rd_start``
on the port.

* Cycle ``t+1``: the registered start selects the FIFO head slot and word 0 and issues the
  first read to bank 0 (the SRAM is clocked at the end of ``t+1``). The head is popped and
  the credit count is set to 15 (16 at the start, minus this read). A registered
  ``rd_credit`` in this cycle is ignored.
* From ``t+2`` the engine issues one read per cycle while it is active and its credit count is
  not zero. Each read uses one credit, and each registered ``rd_credit`` adds one.
* The read of the last word of a slot (index 255, or the frame's last index) frees the slot.
  Index 255 continues at word 0 of the slot named by the link entry. The read of the frame's
  last word ends the drain.
* A read issued in cycle ``c`` is captured in the bank's capture register at the end of
  ``c+1``, passes the bank select into the output register at the end of ``c+2``, and appears
  on ``rd_valid``, ``rd_data``, ``rd_last`` in cycle ``c+3``.

So the first word is on the port in cycle ``t+4``, and the engine sends at most 16 words
ahead of the credits it has received. As reads never stall for writes, this latency is exact.
``rd_data`` holds its last value while ``rd_valid`` is low.

Memory BIST
-----------

Quiesce
~~~~~~~

While ``quiesce`` (``bist_quiesce`` one cycle late) is high:

* every slot is free, the frame FIFO is empty and the descriptor stage is empty,
* a frame in progress is dropped, and every frame that starts is dropped,
* a frame in the descriptor stage (offered or still waiting for its SNR) is withdrawn,
* accepted frames in the FIFO are discarded without an event,
* the read engine completes a drain already running.

Each frame dropped or withdrawn this way gives one ``ev_drop_bist`` pulse. When a frame in
progress and a held frame are both dropped in the first cycle, the second pulse follows one
cycle after the first. Because the owners, the FIFO and the descriptor stage are cleared in
every quiesce cycle, they are in the reset state when ``bist_quiesce`` falls, and the next
``pk_first`` after ``quiesce`` falls starts a frame normally. The top must not start a drain
during quiesce.

``bist_idle`` is registered: high when no frame is being written, the write buffer is empty,
the read engine is neither starting nor active, and the descriptor stage is empty.

Command path and compare
~~~~~~~~~~~~~~~~~~~~~~~~

The command is registered at the unit input (cycle ``t+1``) and again in each collar (cycle
``t+2``), where it drives the bank's BIST pins: ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR`` and ``A_BIST_DIN`` (the expanded pattern). All command bits
take the same path, so the order of ``A_BIST_EN`` and the enables at the pins is the order
that the controller gives at the port; the collar adds no access.

Pattern bit ``j`` (0 to 63) for address ``a``:

=============  ========  ==========================================
``bist_pat``   Name      Bit ``j``
=============  ========  ==========================================
0              solid     0
1              checker   ``j[0] ^ a[0]``
2              address   ``a[j mod 11] ^ ((j div 11) mod 2)``
3              (spare)   0
=============  ========  ==========================================

``bist_inv`` inverts the whole word. The same pattern is the write data and the expected read
data.

A compared read is a command with ``bist_men``, ``bist_ren``, ``bist_en`` and ``bist_cmp``
high. Its data leaves the macro in cycle ``t+3`` and is captured at the end of ``t+3``. In
``t+4`` each collar compares the captured word with the pattern of the command (delayed to this
cycle) and the unit registers the result:

* ``bist_fail[b]`` is 1 in cycle ``t+5`` exactly when the compare of bank ``b`` found a
  difference,
* ``bist_bit[6*b +: 6]`` is then the lowest bit index that differs, and 0 in every other
  cycle.

**The latency from a command on the partition port to its fail pulse on the partition port is
5 cycles** (command in cycle ``t``, ``bist_fail`` and ``bist_bit`` in cycle ``t+5``).

The capture register is shared with the functional read path. It loads in a cycle after a
functional read of its bank, after a compared BIST read, or in scan mode.

Scan mode
~~~~~~~~~

With ``scan_mode = 1``, ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of every bank are 0
(forced after their last flop), and each capture register loads the write buffer word (the
bank's ``A_DIN``) instead of ``A_DOUT``. ``scan_en`` drives the test enable of every clock
gate.

Events and status
-----------------

The event outputs are registered: each pulses in the cycle after its cause.

==================  ============================================================
Event               Cause
==================  ============================================================
``ev_drop_noslot``  a frame needed a slot and none was free
``ev_drop_queue``   the top refused a descriptor, or a frame ended while the
                    descriptor stage held an unacknowledged frame
``ev_drop_bist``    a frame dropped or withdrawn by quiesce (see above)
``ev_frame_ok``     the top accepted a descriptor
==================  ============================================================

``last_info`` is the ``dsc_info`` of the last accepted frame, 0 after reset.

Corner cases
------------

* A ``pk_first`` while a frame is in progress (its ``pk_last`` was lost) starts the new frame;
  the earlier frame's slots stay with the new frame and are freed when it is dropped or after
  quiesce, not by its drain.
* ``rd_start`` with no accepted frame, or during a drain, is a protocol error of the top.
* A refused or withdrawn frame never reaches the read engine.
