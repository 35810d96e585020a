Top datapath: descriptor queue, dispatch and crossbar
=======================================================

The top's frame datapath takes finished-frame descriptors from the four
carrier partitions, keeps them per carrier in arrival order, and hands each
frame to one of the three decoder ports. It has three units. The descriptor
queue (``dfr_desc_queue``) answers every offered descriptor and holds the
accepted ones. The dispatch (``dfr_dispatch``) picks a carrier and a free
port. The crossbar (``dfr_xbar``) starts the carrier's read engine, carries
its words through a 16-word FIFO to the port, and returns one credit for
every word that leaves the FIFO.

All three units run on ``clk`` and reset asynchronously on ``rst_n`` (low).
Every flop is reset, to 0 unless a table says otherwise. In this document
"cycle t" is the clock period in which a signal has a value, and a register
loaded at the end of cycle t shows its new value in cycle t+1. The sizes come
from ``dfr_pkg``: ``CARRIERS`` = 4, ``PORTS`` = 3, ``INFO_W`` = 52,
``DESC_W`` = 54, ``WORD_W`` = 64. ``D`` below stands for the parameter
``DESC_DEPTH`` (16 planned, any value from 8 to 32 allowed).

Round robin
-----------

The queue (for acknowledges) and the dispatch (for grants) use the same
rotating priority, each with its own 2-bit pointer ``P`` that is 0 after
reset. Among the carriers that qualify in a cycle, the winner is the first
one in the order P, P+1, P+2, P+3 (mod 4). When a carrier w wins, the pointer
becomes w+1 (mod 4) at the end of that cycle. In a cycle with no winner the
pointer keeps its value.

For example, with P = 2 and carriers 0 and 3 qualifying, carrier 3 wins and
P becomes 0. If carriers 0 and 3 still qualify in the next cycle, carrier 0
wins and P becomes 1. A carrier that keeps qualifying therefore waits at most
three wins of other carriers.

Descriptor queue
----------------

Ports
~~~~~

==============  ===  ==============================  =======================================================
Port            Dir  Width                           Meaning
==============  ===  ==============================  =======================================================
``scan_en``     in   1                               test enable of the clock gates
``dsc_valid``   in   ``[CARRIERS-1:0]``              descriptor offered, from the partition ports
``dsc_info``    in   ``[CARRIERS-1:0][INFO_W-1:0]``  descriptor (``frame_info_t`` layout)
``dsc_ack``     out  ``[CARRIERS-1:0]``              one-cycle answer, from a flop
``dsc_taken``   out  ``[CARRIERS-1:0]``              1 queued, 0 refused; valid with ``dsc_ack``, else 0
``flush``       in   1                               drop every entry while 1
``head_valid``  out  ``[CARRIERS-1:0]``              carrier holds at least one entry
``head_info``   out  ``[CARRIERS-1:0][INFO_W-1:0]``  oldest entry of the carrier
``pop``         in   ``[CARRIERS-1:0]``              remove the carrier's oldest entry (at most one bit set)
``held``        out  ``[CARRIERS-1:0][5:0]``         entries held per carrier
==============  ===  ==============================  =======================================================

``scan_en`` is needed because the input, head and pool registers are clocked through clock
gates, whose test enable it drives.

Bits of ``held`` above the range 0 to D-3 read 0 (bits [5:4] for D = 16).

Request sampling
~~~~~~~~~~~~~~~~

``dsc_valid`` and ``dsc_info`` are registered at the queue's input, so the
queue sees a port value of cycle t in cycle t+1. A carrier *requests* in
cycle t when its registered ``dsc_valid`` is 1, its hold-off counter is 0 and
``flush`` is 0.

After an acknowledge the partition needs a few cycles to take its
``dsc_valid`` down, through its own boundary registers. The queue therefore
ignores the carrier for a while. When carrier c is acknowledged on its port in
cycle a, its ``dsc_valid`` port values of cycles a-1 to a+2 are not taken as
a request (the value of cycle a-1 is the acknowledged descriptor itself, still
held). A partition must have ``dsc_valid`` at 0 on the port in cycle a+3,
unless it offers its next descriptor there. Holding ``dsc_valid``
at 1 longer, or raising it again earlier, only delays that next descriptor,
because a descriptor is held until it is acknowledged.

This is done with a 3-bit hold-off counter per carrier. It is loaded with 4 at
the end of the cycle in which the carrier wins, counts down by one every cycle
while it is not 0, and the carrier cannot request while it is not 0.

Acknowledge and accept rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle at most one requesting carrier wins, by the round robin above,
and is answered whether its descriptor is accepted or refused. Let
``total`` be the sum of ``held`` over all carriers, ``free`` = D - ``total``,
and ``empty_others(w)`` the number of carriers other than w with ``held`` = 0,
all taken from the registers in the cycle of the decision (before any pop of
that cycle). The winner w is accepted if and only if

   free - 1 >= empty_others(w)

that is, one entry stays in reserve for every other carrier that holds none.
This is exactly the rule "free >= 1, held(w) < D-3 and free-1 >= empty_others(w)".
The reserve term alone implies free >= 1. It also implies the cap: every other
carrier holds at least one entry or has one in reserve, so held(w) <= D-4
before the acceptance. A carrier therefore never holds more than D-3 entries
(13 for D = 16), and a carrier that holds none is always accepted.

Example with D = 16. Carrier 0 holds 13 and the others hold none: free = 3,
the next descriptor of carrier 0 needs free-1 >= 3 and is refused, while a
descriptor of carrier 1 needs free-1 >= 2 and is accepted. With carriers 0 and
1 holding 11 and 3 (free = 2), a descriptor of carrier 2 is accepted (needs
free-1 >= 1) and one of carrier 0 is refused (needs free-1 >= 2).

The winner's answer is registered: if carrier w wins in cycle d, ``dsc_ack[w]``
is 1 in cycle d+1 with ``dsc_taken[w]`` = 1 (accepted) or 0 (refused).
``dsc_taken`` is 0 whenever ``dsc_ack`` is 0. With no contention and no
hold-off, a descriptor whose ``dsc_valid`` rises on the port in cycle v is
answered in cycle v+2. An accepted descriptor is in the queue from cycle d+1
on, the same cycle as its ``dsc_ack``: ``held`` has counted it and, if it is
the carrier's only entry, ``head_valid`` is 1 and ``head_info`` shows it.

Order, head and pop
~~~~~~~~~~~~~~~~~~~

Each carrier's entries leave in the order they were accepted. ``head_valid[c]``
is 1 when ``held[c]`` is not 0, and ``head_info[c]`` is then the oldest
entry of carrier c. ``pop[c]`` = 1 in a cycle removes that entry at the end of
the cycle, and the next one (if any) is on ``head_info[c]`` in the following
cycle. A pop and an acceptance in the same cycle both take effect, for the
same carrier or different ones. Pop is never raised for a carrier with
``held`` = 0 (an assertion checks this), and at most one ``pop`` bit is set
in a cycle. While ``head_valid[c]`` is 0, ``head_info[c]`` holds its last
value and has no meaning.

``held[c]`` is updated at the end of every cycle: +1 for an acceptance of
carrier c, -1 for a pop of carrier c, unchanged for both.

Flush
~~~~~

While ``flush`` is 1 no carrier requests, so no new answer is decided, every
entry is dropped at the end of each cycle (``held`` = 0 and ``head_valid`` = 0
from the next cycle on), and ``pop`` is ignored. An answer decided in the
cycle before ``flush`` rises still appears on ``dsc_ack`` in the first flush
cycle, and an entry accepted by it is dropped. Hold-off counters keep counting
and the round-robin pointer keeps its value. When ``flush`` falls, descriptors
still offered are answered as usual. ``flush`` may be a single-cycle pulse or
held for the whole memory test.

Storage
~~~~~~~

Entries are kept in four head registers (one per carrier, driving
``head_info``) and a pool of D-4 entries that hold the rest of each
carrier's list, linked by next pointers, with a head and a tail pointer per
carrier. A new entry goes into the head register when the carrier holds none
(or holds one that is popped in the same cycle), otherwise into the lowest
free pool entry. A pop refills the head register from the first pool entry of
the carrier's list. D-4 pool entries are always enough: the accept rule keeps
``total`` <= D minus the number of carriers that hold no entry, so at most D-4
entries are outside the head registers. The storage is D x 52 bits.

Dispatch
--------

Ports
~~~~~

=================  ===  ==================  ==================================================
Port               Dir  Width               Meaning
=================  ===  ==================  ==================================================
``enable``         in   1                   ``TOP_CTRL[0]``; no grant while 0
``stop``           in   1                   from the BIST controller; no grant while 1
``head_valid``     in   ``[CARRIERS-1:0]``  from the queue
``port_done``      in   ``[PORTS-1:0]``     last-word handshake at the port, from the crossbar
``pop``            out  ``[CARRIERS-1:0]``  one-hot, with ``grant_valid``, from flops
``grant_valid``    out  1                   one-cycle grant, from a flop
``grant_carrier``  out  2                   granted carrier, from a flop
``grant_port``     out  2                   granted port (0 to 2), from a flop
``idle``           out  1                   no port busy, from a flop (reset 1)
=================  ===  ==================  ==================================================

Operation
~~~~~~~~~

Dispatch keeps a busy bit for each port and the carrier that owns each busy
port. A carrier is busy when it owns a busy port. In cycle d a carrier
*qualifies* when its ``head_valid`` is 1 and it is not busy. A grant is
decided in cycle d when ``enable`` is 1, ``stop`` is 0, at least one carrier
qualifies and at least one port is free. The carrier is chosen by the round
robin (pointer 0 after reset, then winner + 1) and the port is the lowest
numbered free port. At most one grant is decided per cycle.

A grant decided in cycle d sets the port's busy bit and owner at the end of
cycle d and appears in cycle d+1 as ``grant_valid`` = 1, ``grant_carrier``,
``grant_port`` and ``pop[grant_carrier]`` = 1, all for exactly one cycle.
``grant_carrier`` and ``grant_port`` keep their values while ``grant_valid``
is 0. Since the pop takes effect at the end of cycle d+1, the queue's
``head_info`` of the granted carrier is the granted frame's descriptor
throughout cycle d+1.

``port_done[p]`` = 1 in cycle e clears port p's busy bit (and so its owner's)
at the end of cycle e. Both are available to the decision of cycle e+1, whose
grant appears in cycle e+2. ``idle`` is 1 in a cycle in which no port is busy.
``enable`` and ``stop`` stop new grants only: frames already granted drain to
the end.

Examples: after reset with all four carriers holding frames and all ports
free, grants appear in three consecutive cycles to carriers 0, 1, 2 on ports
0, 1, 2, and the pointer is then 3. When port 1 finishes (``port_done[1]`` in
cycle e), carrier 3 is granted port 1 in cycle e+2 if it holds a frame,
otherwise carrier 1 if it holds another.

Crossbar
--------

Ports
~~~~~

=================  ===  ==============================  =============================================
Port               Dir  Width                           Meaning
=================  ===  ==============================  =============================================
``scan_en``        in   1                               test enable of the clock gates
``grant_valid``    in   1                               from dispatch
``grant_carrier``  in   2
``grant_port``     in   2
``grant_info``     in   ``INFO_W``                      ``head_info[grant_carrier]`` during the grant
``rd_start``       out  ``[CARRIERS-1:0]``              start pulse to the partition, from a flop
``rd_credit``      out  ``[CARRIERS-1:0]``              credit pulse to the partition, from a flop
``rd_valid``       in   ``[CARRIERS-1:0]``              words from the partitions
``rd_data``        in   ``[CARRIERS-1:0][WORD_W-1:0]``
``rd_last``        in   ``[CARRIERS-1:0]``
``dec_valid``      out  ``[PORTS-1:0]``                 from flops
``dec_data``       out  ``[PORTS-1:0][WORD_W-1:0]``     from flops
``dec_last``       out  ``[PORTS-1:0]``                 from flops
``dec_desc``       out  ``[PORTS-1:0][DESC_W-1:0]``     from flops
``dec_ready``      in   ``[PORTS-1:0]``
``port_done``      out  ``[PORTS-1:0]``                 ``dec_valid & dec_ready & dec_last``
``fifos_empty``    out  1                               no word held in any port FIFO
=================  ===  ==============================  =============================================

Grant stage
~~~~~~~~~~~

A grant in cycle g (carrier c, port p) is registered at the end of cycle g,
so in cycle g+1:

* ``rd_start[c]`` is 1 for that one cycle,
* port p is mapped to carrier c,
* ``dec_desc[p]`` = {``grant_info``, c}, that is the carrier number in bits
  [1:0] and the 52-bit descriptor in bits [53:2].

Port p stays mapped to c until its last-word handshake. ``dec_desc[p]``
keeps its value until the next grant to port p. Dispatch grants a port only
after the last-word handshake of its previous frame, when the port's FIFO is
empty, so the sideband and the mapping never change while any word of a
frame is in the FIFO or on the port.

Words and FIFO
~~~~~~~~~~~~~~

``rd_valid``, ``rd_data`` and ``rd_last`` of every carrier are registered in
a hub stage at the crossbar's input (data and last hold their value while
``rd_valid`` is 0). A word registered from carrier c in cycle t enters the
FIFO of the port mapped to c in the same cycle t. Words of a carrier that no
port is mapped to are dropped (this does not happen in operation).

Every port has a FIFO of 16 words: the output register, which drives
``dec_valid``, ``dec_data`` and ``dec_last``, and 15 storage entries behind
it. A word is taken at the port in a cycle with ``dec_valid`` and
``dec_ready`` both 1 (a handshake). In each cycle the output register
(with ``dec_valid`` = 0, or with a handshake) is loaded from the oldest
storage entry if there is one, otherwise directly from the incoming word.
Otherwise it holds its word, so a falling ``dec_ready`` loses nothing. An
incoming word not taken by the output register is written into storage.
Words leave in the order they came in. ``dec_data`` and ``dec_last`` change
only when a new word is loaded and hold their value while ``dec_valid`` is 0.

A word in the hub stage in cycle t is on the port in cycle t+1 when the FIFO
is empty. With ``dec_ready`` at 1 the port moves one word every cycle for as
long as words arrive every cycle.

Credits
~~~~~~~

For every handshake at port p in cycle t, ``rd_credit[c]`` is 1 in cycle t+1,
where c is the carrier mapped to port p in cycle t. That includes the
handshake of the last word. The partition's engine starts each frame with 16
credits and sends one word per credit, so a FIFO never holds more than 16
words. A carrier is mapped to at most one port, so at most one credit per
carrier and cycle is sent.

Last word
~~~~~~~~~

``port_done[p]`` is 1 in a cycle with a handshake at port p and
``dec_last[p]`` = 1. It is not registered. At the end of that cycle the port
is unmapped, and dispatch clears the port's busy bit.

``fifos_empty`` is 1 when no output register holds a word. Storage is never
occupied while the output register is empty, so this covers the whole FIFO.
Words still in the hub stage or in a partition are not counted.

Latency
-------

The partition's first ``rd_valid`` comes 4 cycles after ``rd_start`` is on
its port. Without contention:

===========================================  =======
Event                                        Cycle
===========================================  =======
``dsc_valid`` rises on the partition port    v
``dsc_ack`` on the port, entry in the queue  v+2
dispatch decision (``head_valid`` seen)      v+2
``grant_valid``                              g = v+3
``rd_start`` and ``dec_desc`` on the ports   g+1
first ``rd_valid`` at the partition port     g+5
first word in the hub stage                  g+6
first ``dec_valid`` at the decoder port      g+7
===========================================  =======

So grant to first word is 7 cycles, counted from the cycle in which
``grant_valid`` is 1 (8 counted from the dispatch decision), which meets the
8-cycle budget. Of that, the hub stage on the ``rd_`` words is the one
optional register stage. It is used because the words of the far partitions
cross most of the die to the crossbar.

A frame of N words then leaves the port in N cycles when ``dec_ready`` stays
1 and the partition's reads do not stall. A credit for a handshake in cycle t
reaches the partition port in cycle t+1, so the credit loop is far shorter
than the 16 credits, and the port never runs dry for want of credits.

After a last-word handshake in cycle e, the next grant can appear in cycle
e+2 and its first word in cycle e+9.

Memory BIST sequence
--------------------

The BIST controller uses the datapath as follows:

1. It raises ``stop`` (first at 1 in cycle s). No grant is decided from
   cycle s on, but a grant decided in cycle s-1 still appears in cycle s and
   its ``rd_start`` is on the partition port in cycle s+1. ``bist_quiesce``
   must therefore reach the partition ports no earlier than cycle s+2, so
   that the partition has started that frame before it discards the
   waiting ones.
2. It raises ``flush`` (the queue is emptied), and keeps it at 1 at least
   until the partitions have withdrawn their offered descriptors (every
   carrier reports ``bist_idle``). A descriptor acknowledged as taken during
   the withdrawal is dropped by the flush, so no stale entry remains.
3. Frames already granted drain normally. The run may start when every
   carrier reports ``bist_idle``, ``idle`` is 1 and ``fifos_empty`` is 1.
4. After the run it lowers ``flush`` and then ``stop``.

Assumptions on the neighbours
-----------------------------

The following are checked by assertions and are not handled by the logic:

* at most one ``pop`` bit per cycle, and never for a carrier with ``held`` = 0,
* ``grant_valid`` only for a port whose previous frame has ended,
* a partition sends words only after its ``rd_start`` and while it has
  credits, so no FIFO receives a 17th word.
