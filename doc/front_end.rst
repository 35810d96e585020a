Carrier front end
=================

The front end of a carrier partition finds each physical-layer frame, reads
its signalling field and tells the rest of the pipeline which symbols are
header, data and pilots. Three units do this. ``dfr_sof_detect`` correlates
the symbol stream against the start-of-frame (SOF) field and follows the
frame grid once it has found it. ``dfr_plsc_decode`` decodes the 64 PLSC
symbols that follow each detected SOF. ``dfr_frame_ctrl`` classifies the
decoded code, holds the stream back until the class is known, and tags every
symbol.

All three units run on ``clk`` with the partition reset ``rst_n``. Every
register resets to 0 unless a reset value is given. Symbols are 8-bit two's
complement I and Q and arrive at most one per cycle, with any number of idle
cycles between them. "Symbol n" below counts valid symbols only, and
``floor`` rounds toward minus infinity (an arithmetic right shift).

Frame format
------------

A frame starts with a 90-symbol header in pi/2-BPSK (ETSI EN 302 307-1,
clause 5.5.2): 26 SOF symbols, then 64 PLSC symbols. We number header
symbols 0 to 89. Bit ``y`` at header position ``h`` is sent as
``(1 - 2y)(1 + j)/sqrt(2)`` when ``h`` is even and as
``(1 - 2y)(-1 + j)/sqrt(2)`` when ``h`` is odd. The SOF bits are 0x18D2E82,
most significant bit first, so header symbol 0 carries 0 and symbol 25
carries 0.

After the header come S slots of 90 symbols. When the pilot flag is set, a
block of 36 pilot symbols follows every 16th slot, except after the last
slot, which gives P = floor((S - 1) / 16) blocks. The frame length is
90 + 90 S + 36 P symbols, and the frame's data fill 18 S words of five
symbols.

SOF detector
------------

Correlation
~~~~~~~~~~~

Each symbol is first reduced to six bits per component::

    yI = clamp(floor(I / 4), -31, 31)
    yQ = clamp(floor(Q / 4), -31, 31)

For symbol n and the previous valid symbol n-1 (zero after reset) the
differential product is::

    pr = yI[n] * yI[n-1] + yQ[n] * yQ[n-1]
    pi = yQ[n] * yI[n-1] - yI[n] * yQ[n-1]
    dr[n] = clamp(floor(pr / 16), -31, 31)
    di[n] = clamp(floor(pi / 16), -31, 31)

For an ideal header the product of header symbols k and k-1 is
``j * b(k) * b(k-1)`` for odd k and ``-j * b(k) * b(k-1)`` for even k, where
``b = 1 - 2y``. The correlation therefore uses the 25 real weights
``f(k) = (+1 for odd k, -1 for even k) * b(k) * b(k-1)``, k = 1 to 25:

====  ===================================================================
k     1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25
f(k)  -  -  -  -  +  +  +  +  -  +  +  +  -  +  +  -  -  +  -  -  +  -  +  +  -
====  ===================================================================

After symbol n the window holds the products of symbols n-24 to n, and
product n-25+k is the product of SOF symbols k and k-1 when symbol n is SOF
symbol 25::

    Cr[n] = sum over k = 1..25 of f(k) * dr[n-25+k]
    Ci[n] = sum over k = 1..25 of f(k) * di[n-25+k]

Cr and Ci lie within +-775. An ideal SOF gives Cr near 0 and a large
positive Ci. Magnitudes use the approximation
``mag(x, y) = max(|x|, |y|) + floor(min(|x|, |y|) / 2)``, and the energy of
the window is the sum of the same approximation over its 25 products::

    M[n] = mag(Cr[n], Ci[n])                               (0 to 1162)
    E[n] = sum over j = 0..24 of mag(dr[n-j], di[n-j])     (0 to 1150)

Products before the first symbol after reset count as zero.

Peak test
~~~~~~~~~

``SOF_THRESH`` holds a ratio R in bits 7:0 and an energy floor F in bits
15:8. Symbol n passes when both hold::

    256 * M[n] >= R * E[n]
    E[n] > 4 * F

R is the least accepted ratio M/E in units of 1/256. An ideal noiseless SOF
gives a ratio near 1 (R = 256), and a window of random QPSK data gives about
0.2. The floor keeps the detector from locking on silence or on a very weak
input, where M and E are both near zero. F = 0 only requires E > 0.

The reset value of SOF_THRESH is 0x10A0 (R = 0xA0, a ratio of 0.625, and
F = 0x10, which is E > 64). A header at an amplitude of 64 gives E of about
375. With the reset value, the model of this section lets about one window
in 5,000 of random QPSK data pass, and a header at Es/N0 = 3 dB passes in
more than 90% of cases. Each false detection costs one decode and one count
in WEAK_HEADER, after which acquisition resumes.

Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

The detector has three states.

========  =================================================================
state     behaviour
========  =================================================================
ACQ       Every valid symbol is tested. The first symbol that passes is taken
          as the last SOF symbol (a detection), and the state becomes WAIT.
WAIT      No test is made. The detector waits for the verdict of the frame
          controller on the frame just found. ``trk_next_valid`` stores
          ``trk_next`` as the target L and moves to TRACK. ``trk_lost``
          moves to ACQ.
TRACK     Only the symbol exactly L valid symbols after the last detected
          SOF symbol is tested. If it passes, it is a detection and the state
          becomes WAIT. If it fails, ``ev_lock_lost`` is pulsed and the state
          becomes ACQ.
========  =================================================================

A counter counts the valid symbols after each detection (1 at the first
symbol after the detected one). In TRACK the symbol at which the counter
reaches L is the tested one. The symbol that failed is not tested again in
ACQ, which starts with the next symbol.

``trk_lost`` in any state returns the detector to ACQ, unless a detection
is made in the same cycle. ``trk_next_valid`` outside WAIT is ignored. While ``cfg_enable`` is 0 the state is forced to
ACQ and no detection is made. ``tracking`` is 1 in WAIT and TRACK, so it
covers the whole time from a detection until the frame controller rejects
the frame or the tracker loses it. The working configuration therefore does
not reload between the SOF and the frame's header.

Timing
~~~~~~

A symbol on ``in_*`` in cycle t is on ``sd_*`` in cycle t+5, unchanged.
The test for that symbol is made in cycle t+4 and uses ``cfg_sof_thresh`` of
cycle t+3 and ``cfg_enable`` of cycle t+4. A detection asserts ``sof_load``
for one cycle in t+5, and ``tracking`` changes in the same cycle.
``ev_lock_lost`` for a failed expected SOF is also asserted in t+5.
``sd_hdr_start`` is asserted together with ``sd_valid`` on the first valid
symbol after the detected one, which is the first PLSC symbol (header symbol
26). It is therefore on ``sd_*`` no earlier than t+6, one cycle after
``sof_load``. A detection in the cycle in which ``cfg_enable`` falls is not
made. Once a detection is made, its ``sd_hdr_start`` is always given.

PLSC decoder
------------

Soft values
~~~~~~~~~~~

``sd_hdr_start`` starts a decode. The symbol that carries it is PLSC symbol
0, and the next 63 valid symbols are PLSC symbols 1 to 63 (header symbols 26
to 89). PLSC symbol k is derotated, reduced to five bits and descrambled::

    s[k] = I + Q     for even k
    s[k] = Q - I     for odd k
    v[k] = clamp(floor(s[k] / 8), -15, 15)
    x[k] = v[k]      when bit k of the scrambling word is 0
    x[k] = -v[k]     when it is 1

The scrambling word is 0x719D83C953422DFA, and bit k counts from the most
significant end (bit 0 is 0, bit 1 is 1). A positive ``x[k]`` stands for
code bit 0.

Code and transform
~~~~~~~~~~~~~~~~~~

The code word is built from MODCOD m[4:0], the short-frame flag and the
pilot flag. With ``b1..b5 = m[4], m[3], m[2], m[1], m[0]`` and
``b6 = short``, bit i (i = 0 to 31) of the (32,6) code word is
``b1 i[0] ^ b2 i[1] ^ b3 i[2] ^ b4 i[3] ^ b5 i[4] ^ b6``. Code bit 2i is
that bit and code bit 2i+1 is the same bit XOR the pilot flag.

The decoder computes the 64-point Hadamard transform::

    T(A) = sum over k = 0..63 of x[k] * (-1)^popcount(A & k),   A = 0..63

T lies within +-960. The winner A* is the smallest A with the largest
``|T(A)|``. The decoded fields are:

==============  ==========================================================
field           value
==============  ==========================================================
``dec_pilots``  A*[0]
``dec_modcod``  m[4] = A*[1], m[3] = A*[2], m[2] = A*[3], m[1] = A*[4],
                m[0] = A*[5]
``dec_short``   1 when T(A*) < 0
==============  ==========================================================

For example MODCOD 4 (QPSK 1/2), normal frame, pilots on gives A* = 9 and
T(A*) > 0.

Weak header
~~~~~~~~~~~

With ``Q = sum over k of |x[k]|`` (0 to 960) and ``PLSC_THRESH`` = G, the
header is weak when::

    256 * |T(A*)| < G * Q

A clean header gives ``|T(A*)| = Q``, so G is the least accepted ratio in units
of 1/256. G = 0 never reports a weak header. We suggest 0x90 (0.5625) as
the reset value of PLSC_THRESH. Random symbols give a ratio near 0.45, and a
correct header at Es/N0 = -3 dB about 0.7.

Timing
~~~~~~

If PLSC symbol 63 is on ``sd_*`` in cycle c, ``dec_valid`` is asserted for
one cycle in cycle c+72, whatever the gaps between the PLSC symbols.
``dec_modcod``, ``dec_short``, ``dec_pilots`` and ``dec_weak`` are valid in
that cycle and keep their values until the next ``dec_valid``.
G is read during cycles c+2 to c+9. A ``sd_hdr_start`` that arrives while a
decode is still running is ignored (the SOF detector cannot send one, since
it waits in WAIT for the verdict on the previous frame).

The transform runs as a six-stage single-path delay-feedback pipeline with
delays 32, 16, 8, 4, 2 and 1. It takes one push for each PLSC symbol and 63
flush pushes after the last one, one per cycle, and T(A) leaves the last
stage in order of A. That makes the latency long, but the structure needs
neither multiplexers nor a register file.

Frame controller
----------------

Classification
~~~~~~~~~~~~~~

At ``dec_valid`` the frame controller classifies the decoded code. The first
matching row applies.

===========  ===========  ====================  =====================  ========================
condition    class        event                 to the detector        after the header
===========  ===========  ====================  =====================  ========================
weak         weak         ``ev_weak``           ``trk_lost``           tag 0, frame ends
MODCOD 29+   unsupported  ``ev_unsupported``    ``trk_lost``           tag 0, frame ends
MODCOD 0     dummy        ``ev_dummy``          ``trk_next`` = 3330    36 slots, tag 0
1 to 28      supported    none                  ``trk_next`` = length  slots and pilots tagged
===========  ===========  ====================  =====================  ========================

A dummy frame has 36 slots and no pilots whatever its TYPE bits. For a
supported frame S follows from MODCOD and the short flag, and the length is
90 + 90 S + 36 P with P = 0 when the pilot flag is 0:

===========  ========  =======  ======  =====  ==================  ====================
MODCOD       S normal  S short  words   P      length, no pilots   length, pilots
===========  ========  =======  ======  =====  ==================  ====================
1 to 11      360       90       6480    22     32490               33282
                                1620    5      8190                8370
12 to 17     240       60       4320    14     21690               22194
                                1080    3      5490                5598
18 to 23     180       45       3240    11     16290               16686
                                810     2      4140                4212
24 to 28     144       36       2592    8      13050               13338
                                648     2      3330                3402
===========  ========  =======  ======  =====  ==================  ====================

In each MODCOD row the first line is the normal frame and the second the
short one. MODCOD 11, 17, 23 and 28 are accepted as short frames too.

Frame info
~~~~~~~~~~

For a supported frame ``fc_info`` is loaded at ``dec_valid`` and holds until
the next supported frame's ``dec_valid``. Dummy, unsupported and weak frames
leave it unchanged.

============  ===========================================================
field         value
============  ===========================================================
modcod        ``dec_modcod``
short_frame   ``dec_short``
pilots        ``dec_pilots``
words         18 S
seq           supported frames before this one since reset, modulo 256
gain          ``cfg_gain`` in the cycle of the frame's ``sd_hdr_start``
snr           0
============  ===========================================================

Tags
~~~~

The controller delays the stream by a fixed 72 cycles and then registers
it, so a symbol on ``sd_*`` in cycle c is on ``fc_*`` in cycle c+73 with the
same ``valid``, ``i`` and ``q``. Because ``dec_valid`` comes 72 cycles after
the last PLSC symbol, the class is always known when the first symbol after
the header reaches the tagging stage.

==========================================  ====  =========================
symbols of an accepted frame                tag   marks
==========================================  ====  =========================
PLSC symbols 0 to 63 (every class)          1
slot symbols of a supported frame           2     ``fc_first`` on the first
pilot symbols of a supported frame          3
last slot symbol of a supported frame       2     ``fc_last``
everything else, dummy slots included       0
==========================================  ====  =========================

The 26 SOF symbols of a frame are not tagged as header, because they have
passed before the detection. ``fc_tag``, ``fc_first`` and ``fc_last`` are 0
when ``fc_valid`` is 0.

Verdict and tracking
~~~~~~~~~~~~~~~~~~~~

If ``dec_valid`` is in cycle d, ``trk_next_valid`` with ``trk_next``, or
``trk_lost``, and the event pulse are asserted for one cycle in cycle d+1.
``trk_next`` keeps its value afterwards. Dummy and supported frames get
``trk_next``. Weak and unsupported frames get ``trk_lost``, and no symbol of
theirs is tagged 2 or 3.

Frame in progress
~~~~~~~~~~~~~~~~~

The controller follows the decoder's own rule for taking a header: a
``sd_hdr_start`` while a decode is pending (from the previous taken header
up to, but not including, the cycle of its ``dec_valid``) is dropped by both
units and gets no verdict. A taken ``sd_hdr_start`` is accepted when no frame
is in progress at the input of the controller in its cycle. A frame is in progress at the input from the
cycle after its accepted ``sd_hdr_start`` through the cycle in which its last
symbol is on ``sd_*``, for supported and dummy frames. That symbol is the
(64 + 90 S + 36 P)-th valid symbol counted from PLSC symbol 0 as the first.
For weak and unsupported frames it ends with the cycle of ``dec_valid``.

A header that arrives while a frame is in progress is ignored. This happens
only after ``CTRL.enable`` was cleared and set again in the middle of a
frame, when the detector may find a false SOF inside the data. The
decoder still decodes it, and at its ``dec_valid`` the controller sends
``trk_lost`` without an event, without changing ``fc_info`` and without
tagging any of its symbols.

``in_frame`` is 1 while a frame is in progress at the input, and also from
the cycle in which the frame's first PLSC symbol is on ``fc_*`` through the
cycle in which its last tagged symbol is on ``fc_*`` (the last slot symbol
for supported and dummy frames, PLSC symbol 63 for the others). The two
intervals overlap, so ``in_frame`` has no gap within a frame.

Latency summary
---------------

==================================================  ==================
from                                                to
==================================================  ==================
symbol on ``in_*`` (cycle t)                        ``sd_*``, t+5
detected last SOF symbol on ``in_*`` (t)            ``sof_load``, t+5
PLSC symbol 63 on ``sd_*`` (c)                      ``dec_valid``, c+72
``dec_valid`` (d)                                   verdict, d+1
symbol on ``sd_*`` (c)                              ``fc_*``, c+73
symbol on ``in_*`` (t)                              ``fc_*``, t+78
==================================================  ==================

Ports
-----

Each unit also has a ``scan_en`` input, which goes to the test enable of its clock gates.

============  ============================================================
unit          ports beyond ``clk``, ``rst_n`` and ``scan_en``
============  ============================================================
sof_detect    ``in_valid``, ``in_i[7:0]``, ``in_q[7:0]``, ``cfg_enable``,
              ``cfg_sof_thresh[15:0]``, ``trk_next_valid``,
              ``trk_next[15:0]``, ``trk_lost``, ``sd_valid``, ``sd_i[7:0]``,
              ``sd_q[7:0]``, ``sd_hdr_start``, ``sof_load``, ``tracking``,
              ``ev_lock_lost``
plsc_decode   ``sd_valid``, ``sd_i[7:0]``, ``sd_q[7:0]``, ``sd_hdr_start``,
              ``cfg_plsc_thresh[7:0]``, ``dec_valid``, ``dec_modcod[4:0]``,
              ``dec_short``, ``dec_pilots``, ``dec_weak``
frame_ctrl    ``sd_*`` as above, ``dec_*``, ``cfg_gain[7:0]``,
              ``trk_next_valid``, ``trk_next[15:0]``, ``trk_lost``,
              ``fc_valid``, ``fc_i[7:0]``, ``fc_q[7:0]``, ``fc_tag[1:0]``,
              ``fc_first``, ``fc_last``, ``fc_info``, ``in_frame``,
              ``ev_dummy``, ``ev_unsupported``, ``ev_weak``
============  ============================================================

Size
----

We estimated a flip-flop as one cell and an adder bit as about four cells,
since the library has no full-adder cell. Synthesis of each unit alone at
the slow corner (1.08 V, 125 C) with an 11.764 ns clock gave the figures in
the last two columns. The slack is the synthesis estimate of the layout.

==================  ========  =====  =========  =====================================
unit                estimate  cells  slack, ns  main parts
==================  ========  =====  =========  =====================================
dfr_sof_detect      3000      3006   1.78       four 6x6 multipliers, 26 x 12 window
                                                flops, 12-term sums, 8x11 multiplier
dfr_plsc_decode     1400      1642   4.94       435 delay-line flops, 12 adders
dfr_frame_ctrl      1800      1816   5.74       72 x 18 holdback flops, tables
total               6200      6464
==================  ========  =====  =========  =====================================

The holdback line dominates the frame controller. It is the price of the
serial transform, whose 63 flush cycles set the 72-cycle decode latency. A
decoder with a short latency would need about 64 accumulators or a wide
parallel search, which costs about as much as the holdback it saves.
