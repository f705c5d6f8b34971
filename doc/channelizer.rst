..
   ----------------------------------------------------------------------------
   channelizer.rst : channelizer datasheet and bit-exact algorithm
   ----------------------------------------------------------------------------

=========================
Tukuche-PS Channelizer
=========================

1. Design
=========

The channelizer splits the 40 MS/s complex ADC stream into the eight
IEEE 802.15.4 channels of the 40 MHz slice and resamples each channel to
4 MS/s, two samples per chip. It is an odd-stacked polyphase filter bank
(a 48-tap prototype in eight branches of six taps, the 2.5 MHz offset of
the channel grid and an eight-point DFT) followed by a fixed 4/5 polyphase
resampler per channel (four phases of four taps). It runs on ``core_clk``
at the top level, reads the capture FIFO and feeds the search partition and
the history SRAMs through the sample stream.

The ADC words are taken in frames of eight. Every frame gives one value per
channel at 5 MS/s, and four frames out of five give one output sample per
channel. The datapath is time-shared: six multipliers serve the branch
filters, one constant rotator serves the DFT twiddles and four multipliers
serve the resampler. The model in ``model/channelizer.py`` is the bit-exact
reference, and this document states the same arithmetic.

Channel ``k`` (0 to 7) is centred at (k - 3.5) x 5 MHz, so channel 0 is at
-17.5 MHz and channel 7 at +17.5 MHz.

2. Ports
========

The ports are listed in the following table. All are synchronous to ``clk``.

=============== ===== ====== ======================================================
Port            Dir   Width  Description
=============== ===== ====== ======================================================
``clk``         in    1      Core clock, 120 MHz
``rst_n``       in    1      Asynchronous reset, active low, released synchronously
``fifo_count``  in    5      Words available in the capture FIFO (0 to 16)
``fifo_rd``     out   1      Pop one word this clock
``fifo_rdata``  in    20     ``{i[9:0], q[9:0]}``, two's complement, valid in the
                             clock of ``fifo_rd`` (first word falls through)
``smp_valid``   out   1      One channel sample this clock
``smp_channel`` out   3      Channel 0 to 7
``smp_tag``     out   9      Sample index n mod 512, common to all channels
``smp_i``       out   8      In-phase sample, two's complement
``smp_q``       out   8      Quadrature sample, two's complement
=============== ===== ====== ======================================================

3. Algorithm
============

In this section x[m] = x_i[m] + j x_q[m] is ADC word m, counted from the
first word after reset, and words before it are zero. Frame j holds words
8j to 8j + 7, and slot s = m mod 8 is the position of a word in its frame.
Every right shift is arithmetic (floor). Rounding adds half an output LSB
before the shift, so ties round up.

3.1 Branch filters
------------------

Branch s filters slot s of the last six frames with real coefficients:

.. math::

   c_s[i] = (-1)^{s+i}\, h[8i + 7 - s], \qquad i = 0 \ldots 5

   v_s[j] = \sum_{i=0}^{5} c_s[i]\, x[8(j-i) + s]

   u_s[j] = (v_s[j] + 2^8) \gg 9

h is the 48-tap prototype of section 4. The signs (-1)^{s+i} are the
part of the 2.5 MHz grid offset that does not depend on the slot, so the
branch coefficients are stored with them. I and Q are filtered separately
with the same coefficients.

3.2 Odd-frequency DFT
---------------------

The channel values are the odd-frequency DFT of the branch values, which is
the eight-point DFT preceded by a rotation of branch s by -22.5 x s degrees
(the rest of the 2.5 MHz offset):

.. math::

   Y_k[j] = \sum_{s=0}^{7} u_s[j]\, e^{-j 2\pi s (2k+1)/16}

It is computed in three steps. Pairs (p, p + 4), p = 0 to 3, are first
combined exactly:

.. math::

   B^0_p = u_p - j\, u_{p+4}, \qquad B^1_p = u_p + j\, u_{p+4}

Each B is then passed once through the rotator. A pass multiplies by one of
three constants, ``minus`` (e^{-j pi/8}), ``plus`` (e^{+j pi/8}) or
``half`` (e^{-j pi/4}), with the products rounded:

================ ===================================================== =====================================================
Mode             Real part                                             Imaginary part
================ ===================================================== =====================================================
``none``         a                                                     b
``minus``        (a C + b S + 2048) >> 12                              (b C - a S + 2048) >> 12
``plus``         (a C - b S + 2048) >> 12                              (b C + a S + 2048) >> 12
``half``         ((a + b) H + 2048) >> 12                              ((b - a) H + 2048) >> 12
================ ===================================================== =====================================================

The table above uses a + jb for the rotator input, C = 3784, S = 1567 and
H = 2896 (cos 22.5, sin 22.5 and cos 45 degrees times 4096).

The twiddle of pair p and parity r is e^{-j 2 pi p (2r+1)/16}. It is
applied as one rotator pass followed by a number of quarter turns, each a
factor of -j, which are exact and are left to the output sum. The plan is
given in the following table.

===== ======== ============= ================ ============= ================
Pair  Twiddle  Parity 0 mode Parity 0 turns   Parity 1 mode Parity 1 turns
===== ======== ============= ================ ============= ================
0     1        none          0                none          0
1     p x 1    minus         0                plus          1
2     p x 2    half          0                half          1
3     p x 3    plus          1                minus         2
===== ======== ============= ================ ============= ================

With T^r_p the rotator output and t^r_p its turns from the table, channel
k = 2c + r (column c = 0 to 3, parity r) is

.. math::

   Y_k = \mathrm{sat}_{11}\Big( \big( \sum_{p=0}^{3} (-j)^{(p c + t^r_p) \;\mathrm{mod}\; 4}\, T^r_p + 8 \big) \gg 4 \Big)

where sat_11 limits each part to -1024 ... 1023.

3.3 Resampler
-------------

Output sample n of every channel is computed in frame j = n + floor(n / 4)
with phase p = j mod 5 = n mod 4. Frames with j mod 5 = 4 give no output.
The resampler uses the channel value of the same channel in frames j to
j - 3, with the frame sign (-1)^j that the branch filters leave:

.. math::

   r_k[n] = \sum_{t=0}^{3} g[p + 4t]\, (-1)^{j-t}\, Y_k[j - t]

   \mathrm{out}_k[n] = \mathrm{sat}_8\big( (r_k[n] + 2^8) \gg 9 \big)

sat_8 limits each part to -128 ... 127, and g is the 16-tap resampler
filter of section 4. The frame sign is folded into the coefficient table,
which is indexed by phase and frame parity.

3.4 Word widths
---------------

The word widths, with the bound that sets each, are given in the following
table. Only Y and the output saturate, and every other value is sized for
the largest input (branch sums reach their bound with words of -512 and 511
matched to the coefficient signs, which the unit test drives).

===================== ====== ==============================================
Value                 Bits   Bound
===================== ====== ==============================================
ADC word x            10     -512 ... 511
Coefficient c         12     largest prototype tap 1924
Branch sum v          22     512 x 3063 (largest branch sum of abs(c))
Branch value u        13     3063
Butterfly B           14     6126
Rotator product       29     fits (a + b) H for abs(a + b) up to 12252
Twiddled value T      15     8663
Channel sum           17     4 x 8663
Channel value Y       11     saturated
Resampler coefficient 8      largest tap 98
Resampler sum r       21     1024 x 160
Output sample         8      saturated
===================== ====== ==============================================

3.5 Gain
--------

The prototype sums to 2^14 and each resampler phase to 2^7, so a tone of
amplitude A (ADC LSB) at a channel centre gives Y = 2A and an output
amplitude of A / 2. The output saturates for a single tone above 254 LSB
(-6 dBFS).

4. Filters
==========

Both filters are least-squares linear-phase designs, generated by
``model/channelizer_coefficients.py``, which also writes the generated
tables (``model/channelizer_tables.py``) and the coefficient ROMs
(``rtl/polyphase_coefficients.sv`` and ``rtl/resampler_coefficients.sv``).
Running it with ``--check`` compares a fresh design with the committed
files. The prototype is scaled to sum to 2^14 with the rounding error put
on the centre pair. Each resampler phase is scaled to sum to 2^7 with the
error put on its largest tap, so the gain does not vary with phase.

The design targets are given in the following table.

=============== =========== ======== ========== ===========
Filter          Rate        Taps     Pass band  Stop band
=============== =========== ======== ========== ===========
Prototype h     40 MS/s     48       1.5 MHz    3.5 MHz
Resampler g     20 MS/s     16       1.2 MHz    3.0 MHz
=============== =========== ======== ========== ===========

The prototype coefficients h[0] to h[47] are:

.. code-block:: text

      10    20    29    36    36    25     1   -39
     -91  -150  -207  -247  -258  -225  -137    13
     224   486   785  1095  1391  1643  1828  1924
    1924  1828  1643  1391  1095   785   486   224
      13  -137  -225  -258  -247  -207  -150   -91
     -39     1    25    36    36    29    20    10

The resampler coefficients g[0] to g[15] are:

.. code-block:: text

      -6    -8    -5     7    29    57    84    98
      98    84    57    29     7    -5    -8    -6

The response of the quantized coefficients, printed by the generator, is
given in the following table.

================================================ ==========
Figure                                           Value
================================================ ==========
Prototype ripple, 0 to 1.5 MHz                   0.57 dB
Prototype gain at 1.5 MHz                        -0.35 dB
Prototype gain at 2.5 MHz (channel edge)         -8.3 dB
Prototype stop band, 3.5 MHz and above           -43.6 dB
Resampler ripple, 0 to 1 MHz                     0.75 dB
Resampler gain at 2 MHz (output Nyquist)         -6.0 dB
Resampler stop band, 3 MHz and above             -25.3 dB
================================================ ==========

The whole chain was measured with the bit-exact model, with a tone of
amplitude 200 LSB at a given offset from the centre of channel 3 and the
output power of channel 3 relative to 100 LSB. The result is given in the
following table. At 5 MHz and beyond, the output was zero in every sample.

======== ========= ======== ========= ======== =========
Offset   Response  Offset   Response  Offset   Response
======== ========= ======== ========= ======== =========
0.5 MHz  -0.01 dB  2.0 MHz  -8.8 dB   3.5 MHz  -43.0 dB
1.0 MHz  -0.53 dB  2.5 MHz  -17.6 dB  5.0 MHz  below 1 LSB
1.5 MHz  -2.8 dB   3.0 MHz  -25.1 dB  10 MHz   below 1 LSB
======== ========= ======== ========= ======== =========

5. Frame schedule
=================

A frame starts in the first clock in which the channelizer is idle and
``fifo_count`` is at least 8. A frame occupies the input side for exactly
23 clocks (clocks 0 to 22 of the frame), and the next frame can start in
the clock after clock 22. Later stages of a frame overlap the start of the
next one. The schedule of one frame is given in the following table.

================ =============================================================
Frame clock      Action
================ =============================================================
0, 2, ... 14     Pop slot s = clock / 2 into the word history
1 ... 16         Branch products and sum, slot (clock - 1) / 2, I on odd, Q on even
2 ... 17         Branch values u_s stored by slot, I then Q
22 ... 29        Butterflies, pair (clock - 22) / 2, parity 0 then 1
23 ... 30        Rotator passes into twiddled value clock - 23
31 ... 46        Channel terms of Y_k read, I on clock 31 + 2k, Q on 32 + 2k
32 ... 47        Resampler products of channel k, I on 32 + 2k, Q on 33 + 2k
35 + 2k          ``smp_valid`` for channel k (k = 0 to 7)
================ =============================================================

Every stage uses its resources for at most 16 clocks of a frame, so
consecutive frames never meet in a stage. Two stores are read by one frame
while the next one writes them. The butterflies read pair p at clocks
22 + 2p and 23 + 2p, and a next frame that starts at clock 23 stores slot p
at the end of its clock 2 + 2p (clock 25 + 2p). Channel 7 reads the parity 1
twiddled values up to clock 46, and the next frame overwrites the first of
them at the end of its clock 24 (clock 47). The unit test runs with
back-to-back frames.

Because a frame needs at most 23 clocks and the ADC delivers 8 words in
24 clocks at nominal rate (``core_clk`` / 3), the channelizer keeps up with
an ADC clock up to 24 / 23 - 1 = 4.3% fast. The FIFO fill stays low: a frame
starts as soon as 8 words are visible, the words still in the FIFO's
synchronizers add at most two, and the pops (one every two clocks) outrun
the ADC (one every 2.88 clocks at 4% fast), so the fill never exceeds 11 of
the 16 words.

6. Output
=========

The eight samples of one tag leave in channel order 0 to 7 on every second
clock, each with ``smp_valid`` high for one clock, and ``smp_valid`` is never
high in two consecutive clocks. The tag n counts output samples from reset
(the first output is n = 0) and wraps at 512. The four output frames of
every five carry tags n, and the fifth frame gives no samples, so the
stream holds 32 samples per 5 frames (8 x 4 MS/s).

The output registers are reset to zero. Before the first frame, and between
samples, ``smp_i``, ``smp_q``, ``smp_channel`` and ``smp_tag`` hold the last
sample.

7. Reset
========

``rst_n`` clears the sequencer, the valid bits of every pipeline stage, the
fill counts of the word and channel histories, the frame phase and the tag.
The channelizer then treats the next word it pops as word 0 and the next
output as n = 0. The capture FIFO must be reset with it, so that the first
word popped is the first word written after reset.

A CAPTURE soft reset resets the capture FIFO alone, and the channelizer goes
on with its frame phase and tags. A frame in progress when the FIFO's read
side enters reset still pops its remaining slots. The FIFO in reset shows a
count of 0 and a read pointer of 0, so each of these pops takes memory word
0, a stale word from before the reset. The samples of that frame leave at
their usual clocks, which can fall after the read side's release, and the
next frame starts once 8 words written after the release are visible. The
despreader's handling of this break is given in the Tukuche-PS Interface
Description, section 3.4.

The word and channel histories (1,348 flops) have no reset. Each history
counts the entries shifted in since reset, and a tap reads as zero until an
entry taken after reset has reached it. The start-up therefore equals that
of section 3, in which words and channel values before the first are zero,
whatever the histories held before reset. The other registers without reset
(branch values, twiddled values and the stage registers of section 8) are
always written in a frame before that frame reads them.

8. Implementation
=================

The modules are listed in the following table.

============================ ====================================================
Module                       Contents
============================ ====================================================
``channelizer``              Frame sequencer and FIFO pop
``polyphase_filter``         41-word history, six branch multipliers, sum
``polyphase_coefficients``   Branch coefficient ROM (generated)
``channel_dft``              Branch values, butterflies, twiddled values, output sum
``twiddle_rotator``          Constant rotator, one pass without registers
``resampler``                24-entry channel history, four multipliers
``resampler_coefficients``   Resampler coefficient ROM (generated)
============================ ====================================================

The word history is a shift register that moves on each pop, with taps
eight words apart, so slot s of the last six frames is at taps 0, 8, ... 40
in the two clocks after its pop. The six branch multipliers take their words
straight from the taps, and the sum of the six products and the rounding
constant is shifted and registered in the same clock. Each multiplier is as
wide as the largest coefficient of its tap over the eight slots needs, and
so is each resampler multiplier over the eight coefficient sets, as given in
the following table.

=================== ============= ================ ==========
Taps                Largest value Coefficient bits Multiplier
=================== ============= ================ ==========
Branch 0 and 5      39            7                10 x 7
Branch 1 and 4      258           10               10 x 10
Branch 2 and 3      1924          12               10 x 12
Resampler 0 and 3   8             5                11 x 5
Resampler 1 and 2   98            8                11 x 8
=================== ============= ================ ==========

Both coefficient ROMs are read at all eight addresses, and a one-hot register
of the address (the slot of the next clock, or the frame phase and parity)
picks the coefficients, which keeps the ROMs' decode off the multipliers'
paths. A history tap that is not yet filled clears its coefficient rather
than its word, for the same reason.

The transform stores all eight branch values of a frame, so that its
butterflies run after the frame's last clock, when every value is in. A
butterfly register feeds the rotator, whose rounded pass is written straight
into the twiddled values. The output sum of the four turned terms is
registered as the channel value. The resampler registers its sum after the
shift and saturates it in the next clock. Its channel history works as the
word history does, with taps 7, 15 and 23 a frame apart, and keeps the
real and imaginary parts in two columns, each shifted at the end of its own
part's clock. Each stage therefore ends in a register and holds one sum of
products or one multi-operand sum at most, which synthesis builds as one
adder tree. The branch value and the channel value are the only words that
pass between the modules, one a clock, so the filter can be placed apart from
the transform and the resampler.

The registers of the datapath are listed in the following table.

========================================== ====== ===========================================
Register                                   Bits   Contents
========================================== ====== ===========================================
``u_filter.history``                       820    Word history, 41 words
``u_filter.slot_select``                   8      Slot of the branch products, one-hot
``u_filter.branch_value``                  13     Branch value u, one part a clock
``u_dft.slot_real``, ``_imag``             208    Branch values of the frame, by slot
``u_dft.pass_real``, ``_imag``             28     Butterfly, the rotator's operand
``u_dft.twiddled_real``, ``_imag``         240    Twiddled values, by pair and parity
``u_dft.channel_value``                    11     Channel value Y, one part a clock
``u_resampler.history_real``, ``_imag``    528    Channel history, 24 entries of two parts
``u_resampler.set_select``                 8      Coefficient set, one-hot
``u_resampler.scaled``                     12     Resampler sum after the shift
``u_resampler.result_real``                8      Real part of the sample, held a clock
========================================== ====== ===========================================

9. Verification
===============

The unit testbench (``tests/unit/channelizer_tb.sv``) feeds the words of
``tests/cases/channelizer/`` through a FIFO model (16 words, first word
falls through, the count seen through two flops) and checks every output
sample, its tag and channel, and its clock (35 + 2k after the frame's first
pop) against the model. The vectors, written by
``model/channelizer_vectors.py``, hold full-range noise, one tone per
channel at varied levels, words that drive every branch sum to its bound
and a strong tone that saturates the output. The runs are given in the
following table.

========== ================ ============================================
Run        ADC word period  Purpose
========== ================ ============================================
nominal    25.000 ns        core_clk / 3
fast       24.876 ns        0.5% fast, no word lost
slow       25.125 ns        0.5% slow, FIFO runs empty between frames
edge       24.038 ns        4% fast, frames back to back
========== ================ ============================================

The nominal run is repeated with the simulator's random start-up values in
every flop without reset (three seeds), which checks that the unreset
histories read as zero until they are filled.

The lockstep testbench (``tests/unit/channelizer_lockstep_tb.sv``, make
target ``channelizer-lockstep``) runs the channelizer of release 1.1, read
from its commit at build time with its modules renamed, beside this one.
Both take the same FIFO model, and ``fifo_rd`` and every ``smp_`` output
must be equal on every clock. The ADC words come in segments of 40,000
clocks, each at one of the four rates above and with one kind of word:
random words, extreme words (-512, -511, -1, 0, 1 and 511 in each part),
words that drive the branch sums to their bounds, up to three tones near
the channel centres with noise, or a mix of these. A segment may also hold a
reset of both channelizers and the FIFO, a capture reset of the FIFO alone
(pops at a count of 0 then take a stale word) or a pause of the ADC words.
A run passes with no difference over at least 2,000,000 clocks. It also
fails when it saw no saturated sample, no pop at a count of 0, no
back-to-back frames, or no event of one of the three kinds. The runs are given in the following
table.

========== ============== ==============================================
Run        Clocks         Start-up values of the unreset flops
========== ============== ==============================================
zero       2,500,000      Zero
random     2,500,000      Random (the simulator's seed 2)
========== ============== ==============================================
