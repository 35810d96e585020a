Carrier back end: descrambler, SNR estimator, packer and partition top
=======================================================================

The back end of a carrier partition takes the tagged symbol stream from the
frame controller, removes the physical-layer scrambling, estimates the SNR of
every frame and packs the frame's data symbols into 64-bit words for the frame
buffer. The partition top (``dfr_carrier``) holds the boundary registers, the
reset synchronizer, the carrier's register file with its shadow configuration,
and the instances of all units.

Conventions
-----------

Every unit runs on ``clk`` and resets asynchronously on the partition's
synchronized ``rst_n``. Every flop is reset to 0 unless a table says
otherwise. "Cycle t" is the clock period in which a signal has a value, and a
register loaded at the end of cycle t shows its new value in cycle t+1.

Symbols are two's complement 8-bit values in -128..127. In formulas,
``floor`` rounds toward minus infinity, ``>>`` on a signed value is an
arithmetic shift (floor division by a power of two), and all arithmetic is
exact integer arithmetic unless a width or a wrap is given.

A symbol "of the frame" is one with ``valid`` = 1 between the symbol with
``first`` and the symbol with ``last``, both included. Tags are 0 (idle or not
in a frame), 1 (header), 2 (data) and 3 (pilot).

Descrambler (dfr_descramble)
----------------------------

Gold sequence
~~~~~~~~~~~~~

The scrambling sequence of ETSI EN 302 307-1, clause 5.5.4, is produced by
four 18-bit shift registers. Bit k of a register holds the sequence element
with index i+k, where i is the index of the current symbol:

========  ===========================  ==============================
register  sequence and index           state at the first data symbol
========  ===========================  ==============================
XA        x(i+n)                       working ``cfg_seed_a``
XB        x(i+n+131072)                working ``cfg_seed_b``
YA        y(i)                         0x3FFFF
YB        y(i+131072)                  0x2FAA8
========  ===========================  ==============================

All indices are taken modulo 2^18-1. YA and YB start from constants: 0x3FFFF
is y(0..17) = 1, and 0x2FAA8 is y(131072..131089). For scrambling code n the
seeds are the x states at n and at n+131072. For code 0 these are 0x00001
(x(0) = 1, x(1..17) = 0) and 0x01008, the reset values of GOLD_SEED_A and
GOLD_SEED_B.

One step of the generator moves every register by one index:

* ``X' = (X >> 1) | ((X[7] ^ X[0]) << 17)`` for XA and XB,
* ``Y' = (Y >> 1) | ((Y[10] ^ Y[7] ^ Y[5] ^ Y[0]) << 17)`` for YA and YB.

The rotation index of the current symbol is

``R = 2 * (XB[0] ^ YB[0]) + (XA[0] ^ YA[0])``

which is R_n(i) = 2 z_n(i+131072) + z_n(i) of the standard.

The generator restarts at each input symbol with ``fc_valid`` and
``fc_first``, which the frame controller gives on a data symbol (tag 2). That
symbol takes R from the seed states above (the working
seeds and the two constants), and the registers load those states advanced by
one step. Every later input symbol with ``fc_valid`` and tag 2 or 3 takes R
from the current registers and advances them by one step. Symbols with tag 0
or 1 neither use nor advance the generator. A ``first`` therefore always
restarts the sequence, even in the middle of a frame.

For example, with code 0 the first data symbol of a frame uses XA = 0x00001,
XB = 0x01008, YA = 0x3FFFF and YB = 0x2FAA8, so R = 2 * (0 ^ 0) + (1 ^ 1) = 0.

Rotation
~~~~~~~~

The transmitter multiplies each symbol by exp(j R pi/2). The descrambler
multiplies by exp(-j R pi/2), which is an exact swap and negation of I and Q:

===  ===========  ===========
R    output I     output Q
===  ===========  ===========
0    I            Q
1    Q            neg(I)
2    neg(I)       neg(Q)
3    neg(Q)       I
===  ===========  ===========

``neg(v)`` is -v, except that neg(-128) = 127 (saturated). Symbols with tag 0
or 1 pass unchanged.

Output stream and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The descrambler has one register stage. An input symbol in cycle t appears on
the output in cycle t+1 with its tag and with ``ds_first`` = ``fc_valid``
and ``fc_first``, ``ds_last`` = ``fc_valid`` and ``fc_last``. In a cycle
after an input cycle without ``fc_valid``, ``ds_valid``, ``ds_first`` and
``ds_last`` are 0, and ``ds_i``, ``ds_q`` and ``ds_tag`` keep their last
values.

``ds_info`` is loaded from ``fc_info`` at the end of the cycle with
``fc_valid`` and ``fc_first``. It therefore shows the frame's info from
``ds_first`` on and keeps it until one cycle after the next frame's
``fc_first``. Its reset value is 0.

SNR estimator (dfr_snr_est)
---------------------------

The estimator measures one set of symbols per frame. When the frame's
``ds_info.pilots`` is 1 it uses the pilot symbols (tag 3) and forms a
pilot-aided estimate. When it is 0 it uses the data symbols (tag 2) and forms
an M2M4 estimate. The result ``snr_value`` is linear S/N in unsigned 8.8
fixed point (0x0100 is 0 dB), saturated at 0xFFFF.

Per-symbol values and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is *used* when ``ds_valid`` is 1 and its tag is 3 (pilot frame) or 2
(frame without pilots). ``ds_info.pilots`` is sampled with the symbol. For a
used symbol with components I and Q:

=====  ===============================  ================
name   definition                       range
=====  ===============================  ================
e      I*I + Q*Q                        0..32768
u      I + Q                            -256..254
f      floor(e*e / 2^14)                0..65536
=====  ===============================  ================

Four accumulators collect them. At the frame's ``ds_first`` (with
``ds_valid``) every accumulator restarts: it takes the first symbol's value
if that symbol is used, else 0. Every later used symbol adds to all four.
Every accumulator wraps at its width. In a supported frame no accumulator
can wrap.

=====  =====================  =========  ==========================
name   sum of                 width      largest value in a frame
=====  =====================  =========  ==========================
C      1 (count)              15         32400 (QPSK, normal)
A      e                      30         32400 * 32768
U      u (signed)             19         792 * 256 (pilots)
F      f                      31         32400 * 65536
=====  =====================  =========  ==========================

Between frames (from ``ds_last`` to the next ``ds_first``) the accumulators
hold their values.

Estimate with pilots
~~~~~~~~~~~~~~~~~~~~

After descrambling, a pilot is c(1+j) plus noise. The signal power is taken
from the mean of I+Q, and the noise is the rest of the mean power. With
N_p = C, all values in units of 1/16 of a squared LSB:

#. ``a  = floor(128 * |U| / C)``, so a/128 is |mean(u)|, at most 32768,
#. ``S4 = floor(a * a / 2^11)``, the signal power mean(u)^2/2, at most 2^19,
#. ``P4 = floor(16 * A / C)``, the mean power, at most 2^19,
#. ``N4 = P4 - S4`` (signed),
#. the result ``R(S4, N4)`` below.

Estimate without pilots (M2M4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With N_d = C, in units of a squared LSB:

#. ``m2 = floor(A / C)``, at most 32768,
#. ``m4 = floor(F / C)``, at most 65536, in units of 2^14,
#. ``X  = 2 * m2 * m2 - m4 * 2^14`` (signed, at most 2^31),
#. ``S  = floor(sqrt(X))`` when X > 0, else S = 0 (S is at most 46340),
#. ``N  = m2 - S`` (signed),
#. the result ``R(S, N)`` below.

Result
~~~~~~

For a signal term s >= 0 and a noise term n:

=========================  =================================
condition (first match)    ``snr_value``
=========================  =================================
C = 0                      0x0000
s = 0                      0x0000
n <= 0                     0xFFFF
floor(s / 256) >= n        0xFFFF
otherwise                  floor(256 * s / n)
=========================  =================================

The fourth row is exactly the case floor(256 * s / n) > 0xFFFF, so the result
is floor(256 * s / n) saturated at 0xFFFF whenever n > 0.

For example, a pilot frame of 72 pilots, half of them at (I, Q) = (48, 32)
and half at (32, 48), gives u = 80 and e = 3328 for every pilot, so U = 5760,
A = 239616, a = 10240, S4 = 51200, P4 = 53248, N4 = 2048 and ``snr_value`` =
6400 (0x1900, 25.0). With every pilot at (40, 40) instead, N4 = 0 and the
result is 0xFFFF. A frame without pilots whose data alternate between e = 2048
(32, 32) and e = 8192 (64, 64), 1000 symbols each, gives m2 = 5120, m4 = 2176,
X = 16777216, S = 4096, N = 1024 and ``snr_value`` = 0x0400 (4.0).

Arithmetic and timing
~~~~~~~~~~~~~~~~~~~~~

The sums are formed in a three-stage pipeline (e and u, then A, U, C and f,
then F). After the frame's last symbol a sequential unit forms the estimate
with one shared 22-bit adder: restoring division one quotient bit per cycle,
shift-and-add squaring one bit per cycle, and a restoring square root two
radicand bits per cycle. Every division and square root above is exact
(``floor`` of the true quotient or root), so the result depends only on the
formulas, not on the order of operations.

``snr_valid`` is a one-cycle pulse with ``snr_value``. If ``ds_last`` is on
the input in cycle t, ``snr_valid`` is 1 in cycle t+L, where L depends only on
the path:

=======================================  ======
path                                     L
=======================================  ======
C = 0                                    5
pilots                                   77
no pilots                                91
=======================================  ======

A saturated or zero result takes the same L as a divided one. ``snr_value``
holds its value until the next ``snr_valid``. The accumulators are read only
during the first 40 cycles of the sequence and the frame's pilot flag is
captured in cycle t+3, so the next frame, whose ``ds_first`` comes at least
91 cycles after ``ds_last``, never disturbs an estimate. One ``snr_valid``
follows every ``ds_last``. A ``ds_last`` that arrives while an estimate is
still running is ignored, which cannot happen with frames of 36 slots or
more.

Packer (dfr_pack)
-----------------

The packer keeps the data symbols (tag 2) of a frame, scales them by the
frame's gain to 6-bit I/Q and packs five symbols into each 64-bit word. Header,
pilot and idle symbols are dropped.

Gain, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain ``g`` = ``ds_info.gain`` is unsigned Q2.6 (0x40 is 1.0, 0xFF is
3.984). At unity gain the 6-bit output is the 8-bit input divided by 4. Each
component v (I or Q) becomes

``p = v * g`` (signed, -32640..32385)

``r = round(p / 256)``, rounding half away from zero, which in integers is
``r = (p + 128) >> 8`` for p >= 0 and ``r = (p + 127) >> 8`` for p < 0

``out = min(max(r, -32), 31)``, as 6-bit two's complement.

For example, with g = 0x40: v = 2 gives p = 128, r = 1 (0.5 rounds away from
zero); v = -2 gives r = -1; v = -126 gives r = -32 (p = -8064, -31.5 rounds
to -32); v = 127 gives r = 32, saturated to 31; v = -128 gives -32.

Word layout
~~~~~~~~~~~

A word holds five data symbols, s0 the earliest. Symbol k (0..4) takes bits
[12k+11:12k], with its I in [12k+5:12k] and its Q in [12k+11:12k+6]. Bits
[63:60] are 0. That is ``pk_data = {4'b0, s4, s3, s2, s1, s0}`` with each
s = {Q, I}.

A symbol counter (0..4) selects the field. The data symbol with ``ds_first``
is always s0 of a new word, so a partial word left by an earlier frame is
discarded. A word is sent when its s4 arrives. A supported frame has 90*S data
symbols, a multiple of five, and ends on a data symbol, so its last data
symbol always completes a word.

Handshake and latency
~~~~~~~~~~~~~~~~~~~~~

If the data symbol that completes a word is on the input in cycle t,
``pk_valid`` is 1 for one cycle, in cycle t+2, with the word on ``pk_data``.
``pk_first`` is 1 with the first word of the frame (the word whose s0 carried
``ds_first``) and ``pk_last`` with the word whose s4 carried ``ds_last``.
Outside ``pk_valid`` both are 0. ``pk_data`` is stable only while
``pk_valid`` is 1.

``pk_info`` is ``ds_info`` passed through (its snr field is 0 from the frame
controller). It is stable from the first word of the frame until one cycle
after the next frame's first data symbol enters the descrambler, which is at
least 90 cycles after ``pk_last``.

Partition top (dfr_carrier)
---------------------------

Boundary registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized by ``dfr_reset_sync``; in scan mode the port drives
the reset directly. Every flop in the partition is reset by the synchronized
reset, which rises two clock edges after ``rst_n`` rises.

=====================================  ========================================
ports                                  boundary register
=====================================  ========================================
``car_valid``, ``car_i``, ``car_q``    input register, loaded every cycle
``reg_req``, ``reg_we``, ``reg_addr``, input register, loaded every cycle
``reg_wdata``
``dsc_ack``, ``dsc_taken``             input register, loaded every cycle
``bist_quiesce``                       input register here (for STATUS) and
                                       its own register in the buffer
``reg_ack``, ``reg_rdata``             output register
``dsc_valid``, ``dsc_info``            output register
``rd_*``, ``bist_*`` (others)          straight to and from the frame buffer,
                                       which registers them
``scan_out``                           0 (chains are stitched after synthesis)
=====================================  ========================================

Descriptor output
~~~~~~~~~~~~~~~~~

The output register loads ``dsc_valid`` from the frame buffer every cycle,
and ``dsc_info`` from the buffer in every cycle in which the buffer's
``dsc_valid`` is 1 (else it holds). The buffer sees ``dsc_ack`` and
``dsc_taken`` through the input register and drops its own offer in that
cycle. With ``dsc_ack`` on the port in cycle a, the port's ``dsc_valid`` is
therefore still 1 in cycle a+1 and 0 from cycle a+2 on, unless the next
descriptor is offered.

Register access
~~~~~~~~~~~~~~~

The register map and its timing are given in the interface specification (Carrier registers).

Shadow configuration
~~~~~~~~~~~~~~~~~~~~

The units never use the written registers directly. A working copy of enable,
SOF_THRESH, PLSC_THRESH, GAIN, GOLD_SEED_A and GOLD_SEED_B loads all six
fields from the written registers at the end of every cycle in which

``sof_load`` or not working enable or (not ``tracking`` and not ``in_frame``)

holds, with the units' outputs of that cycle. Its reset values are those of
the registers. Since the load takes the registers' values of the same cycle,
a write at the end of cycle t+1 can reach the working copy at the end of
cycle t+2 at the earliest. A frame normally uses the copy loaded at its own
SOF: the frame controller records the working gain in the frame's info, and
the descrambler takes the working seeds at the frame's first data symbol.
Because the copy is loaded in every cycle while the carrier is disabled, or in
acquisition with no frame in progress, a new enable or threshold takes effect
there without waiting for a SOF. The SOF detector runs only while both the
working and the written enable are 1, so a cleared CTRL.enable stops detection
at once: the frame in progress is finished and delivered, and no later frame
starts.

Units
~~~~~

The partition contains ``u_sof`` (dfr_sof_detect), ``u_plsc``
(dfr_plsc_decode), ``u_frame`` (dfr_frame_ctrl), ``u_descramble``,
``u_snr``, ``u_pack``, ``u_buf`` (dfr_buf_ctrl) and the register file
``u_regs`` (dfr_carrier_regs). The SOF
detector takes the carrier input register's output.
