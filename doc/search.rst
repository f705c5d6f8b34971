..
   ----------------------------------------------------------------------------
   search.rst : search partition datasheet
   ----------------------------------------------------------------------------

===============================
Tukuche-PS Search Partition
===============================

1. Design
=========

The search partition (module ``search``, instance ``u_search``) tests every
channel sample against the IEEE 802.15.4 symbol-0 chip sequence in BINS
frequency bins, accumulates the result over a dwell of D symbols, and raises a
detection event when the largest accumulator of a channel stands out from the
dwell mean. It runs on ``core_clk`` and holds eight sample windows, a task
queue, LANES correlator lanes, the two accumulator SRAMs ``u_acc0`` and
``u_acc1`` with their read-modify-write pipeline, and the peak detector.

Every channel sample that arrives while the search is enabled creates one
task. A task is evaluated by one lane in BINS consecutive clocks, one bin per
clock. BINS is 8, and LANES is 3 or 4. A lane forms bins b and 7 - b from one
coefficient select (section 6), which seven bins would leave without a mirror,
and two lanes cannot keep up with eight bins, so the partition stops
elaboration with a message at any other lane count. The reference model of
this document is ``model/search.py``; every figure below comes from it or from
the unit testbench, as stated.

2. Ports
========

The ports of the partition are listed in the following table. All inputs are
sampled and all outputs are driven on the rising edge of ``clk``.

=====================  =====  ===  ========================================================
Port                   Width  Dir  Function
=====================  =====  ===  ========================================================
``clk``                1      in   core clock, 8.333 ns
``rst_n``              1      in   reset, asynchronous assertion, released synchronously
``test_mode``          1      in   test mode (unused in the partition's logic)
``scan_en``            1      in   scan shift enable, test enable of every clock gate
``scan_in``            4      in   scan chain inputs, stitched after synthesis
``scan_out``           4      out  scan chain outputs, 0 in RTL
``smp_valid``          1      in   one channel sample this clock
``smp_channel``        3      in   channel 0 to 7
``smp_tag``            9      in   sample index n mod 512
``smp_i``, ``smp_q``   8      in   sample, two's complement
``cfg_enable``         1      in   create tasks
``cfg_channel_mask``   8      in   bit c enables channel c
``cfg_dwell``          2      in   dwell length D - 1
``cfg_shift``          3      in   window shift, 5 to 7 act as 4
``cfg_floor``          16     in   absolute peak floor
``cfg_ratio``          8      in   peak-to-mean ratio, unsigned 4.4
``sts_hyp_count``      32     out  hypotheses evaluated since reset, wraps
``sts_task_overflow``  1      out  one-clock pulse per dropped sample
``det_valid``          1      out  one-clock pulse per detection event
``det_channel``        3      out  channel of the event
``det_tag``            9      out  sample tag of the peak
``det_bin``            3      out  bin of the peak
``det_peak``           16     out  peak accumulator value
``det_mean``           16     out  dwell mean of the channel
=====================  =====  ===  ========================================================

The ``det_`` fields change only together with ``det_valid`` and hold their
values between events. ``sts_task_overflow`` pulses in the clock after the
dropped sample's clock, and ``sts_hyp_count`` includes a metric from the clock
after the lane's output register holds it.

Samples may arrive on consecutive clocks. Within a tag, channel 0 comes first,
as the channelizer sends it, and the other channels may come in any order.
A tag may lack some channels' samples.
After reset a dwell starts only on channel 0 of a tag with tag mod 64 = 0.

3. Windows
==========

3.1 Sample reduction
--------------------

An arriving 8-bit sample x (I and Q alike) is reduced to 4 bits as
r = sat(x >> s), where s = min(``cfg_shift``, 4), ``>>`` is the arithmetic
right shift (rounding towards minus infinity) and sat() limits the result to
-8 ... +7. The shift in force in the clock of arrival applies.

3.2 Window contents
-------------------

Each channel has a window of its 63 latest accepted samples. Position 0 holds
the newest sample n, and position p the p-th accepted sample before it, which
is n - p when no sample of the channel was lacking or dropped. Only positions
0, 2, ..., 62 are read by a task, so a 64th position would never be used.
Reset clears every window to zero, and a task whose positions reach before the
first sample after reset reads zeros there.

3.3 Holding and overflow
------------------------

A window may shift only when no undispatched task refers to its newest sample.
A sample that arrives while its window is still in use is held, one per
channel, and enters the window in the clock in which the window's task is taken
by a lane. A sample that arrives while another sample of its channel is held
and the window is still in use is a task overflow. It is dropped, creates no
task and pulses ``sts_task_overflow``. A held sample that enters the window in
the same clock in which the next sample of its channel arrives makes room for
that sample, which is then held.

Windows shift for every channel, whether or not the channel is enabled, so an
enabled channel always correlates its own latest samples.

4. Tasks
========

4.1 Dwell counting
------------------

A symbol boundary is the first sample of a tag with tag mod 64 = 0 whose
symbol (tag bits 8:6) differs from that of the last boundary. At the first
boundary after ``cfg_enable`` rises (or after reset with ``cfg_enable`` high)
a dwell starts at symbol 0. Each later boundary advances the symbol count, and
after symbol D - 1 a new dwell starts. ``cfg_dwell`` and ``cfg_channel_mask``
are taken at each dwell start and hold for that dwell. When ``cfg_enable``
falls, no further tasks are created and tasks already queued are completed.

After reset, until the first boundary, only a sample of channel 0 whose tag
has tag mod 64 = 0 is a boundary. The first dwell after a reset therefore
starts at a tag whose whole sample group arrives after the reset. After the
chip reset at start-up that is tag 0 (with ``cfg_enable`` high by then), and
after a reset that ends inside a boundary tag's group it is the next boundary.

4.2 Task creation
-----------------

A sample of channel c with tag n creates task (c, n) when the search is in a
dwell and bit c of the dwell's mask is set. The task records whether n lies in
the first symbol of the dwell (write) and whether it lies in the last symbol
(peak detection). The task is created in the clock of arrival, also for a
sample that is held. Samples of a disabled channel still enter the window.

4.3 Task queue
--------------

Tasks wait in a 16-entry queue and leave it oldest first. A channel has at
most two tasks in the queue, one for its window's newest sample and one for
its held sample, so the queue never overflows.

4.4 Dispatch
------------

A round counter runs through the round clocks 0 to BINS - 1 and restarts at 0.
The first clock after reset is round clock 0. In the clock before round clock
k, for k < LANES, the oldest task leaves the queue for lane k. In round clock
k the selected channel's window is read (the snapshot) and the task's partial
sums are loaded into lane k. Only one lane takes a snapshot in any clock, so
one window multiplexer and one partial sum adder serve all lanes. The snapshot
frees the window.

The worst wait of a task, from the clock of its sample's arrival to its
snapshot, is given for LANES = 3 and 4 in the following table. It was
computed by ``schedule()`` in the reference model for samples arriving on
eight consecutive clocks at the start of every frame, four frames of five
carrying samples, over 2,000 frames and every frame start modulo BINS.

=====  ====  ====================  ====================  =========
LANES  BINS  Frames every 24 clk   Frames every 23 clk   Overflows
=====  ====  ====================  ====================  =========
3      8     17                    17                    0
4      8     10                    10                    0
=====  ====  ====================  ====================  =========

The unit testbench checks the
schedule model against the RTL in an overload case (section 10).

5. Correlator
=============

5.1 Template
------------

The symbol-0 chip sequence c(0) ... c(31) is 1101 1001 1100 0011 0101 0010
0010 1110 with s(k) = 2 c(k) - 1. Even chips are carried on I and odd chips on
Q. The task at n samples chip k at window position 2 (31 - k), that is at
sample n - 62 + 2k, so chip 31 is the newest sample. With window sample
(r_i, r_q) at that position, the de-spread chip value is
(s r_i) + j (s r_q) for even k and (s r_q) - j (s r_i) for odd k.

5.2 Partial sums
----------------

The partial sum P_j (j = 0 ... 7) is the complex sum of chips 4j to 4j + 3.
Each component lies in -32 ... +32. The first half holds P_0 ... P_3 and the
second half P_4 ... P_7. For each half with partial sums P0, P1, P2, P3 the
snapshot stores eight 8-bit values:

  S_a = P0 + P3,  D_a = P0 - P3,  S_b = P1 + P2,  D_b = P1 - P2.

5.3 Bin de-rotation
-------------------

Bin b = 0 ... 7 lies at f_b = -175, -125, -75, -25, +25, +75, +125, +175 kHz.
A positive offset turns I + jQ counter-clockwise. Relative to the centre of a
half, the partial sums lie at -1.5, -0.5, +0.5 and +1.5 steps of four chips
(2 us). The coefficient of the first pair is c_a = round(15 exp(+j 2 pi f_b
3 us)) and that of the second pair c_b = round(15 exp(+j 2 pi f_b 1 us)),
rounded half away from zero per component. The outer partial sums of a half
take c_a and its conjugate, the inner ones c_b and its conjugate, so each half
needs eight real products:

  z = c_a P0 + conj(c_a) P3 + c_b P1 + conj(c_b) P2

  Re z = a_a Re S_a - b_a Im D_a + a_b Re S_b - b_b Im D_b

  Im z = a_a Im S_a + b_a Re D_a + a_b Im S_b + b_b Re D_b

with c = a + j b. The coefficients (a_a, b_a, a_b, b_b) are listed in the
following table.

===  =========  =====  =====  =====  =====
Bin  Offset     a_a    b_a    a_b    b_b
===  =========  =====  =====  =====  =====
0    -175 kHz   -15    2      7      -13
1    -125 kHz   -11    -11    11     -11
2    -75 kHz    2      -15    13     -7
3    -25 kHz    13     -7     15     -2
4    +25 kHz    13     7      15     2
5    +75 kHz    2      15     13     7
6    +125 kHz   -11    11     11     11
7    +175 kHz   -15    -2     7      13
===  =========  =====  =====  =====  =====

5.4 Metric
----------

The magnitude of a half is estimated as abs(z) ~ max + (min >> 2) + (min >> 3),
where max and min are the larger and smaller of abs(Re z) and abs(Im z). The
estimate lies between 1.000 and 1.068 times the true magnitude. The metric of
bin b is the sum of the estimates of both halves. The widths follow from the
bounds in the following table.

=======================  ===============  ======
Quantity                 Bound            Width
=======================  ===============  ======
S and D components       -64 ... +64      8 signed
Product                  +-960            11 signed
Re z, Im z               +-3,840          13 signed
Half estimate            5,280            13
Metric                   10,560           14
Accumulator field        42,240 (D = 4)   16
=======================  ===============  ======

A field whose sample of the dwell's first symbol was accepted (section 7.3)
holds at most four metrics, so it never overflows its 16 bits and the
accumulation needs no saturation (the largest field seen in the unit tests is
18,664, from a full-scale input that matches the template on both rails).

5.5 Detection loss
------------------

The loss of one coherent half against perfect de-rotation with coefficients of
magnitude 15 is given in the following table for a noise-free chip sequence,
at the bin frequency and 25 kHz to either side. It comes from ``bin_loss()`` of
the reference model and covers the four-chip partial sums and the coefficient
rounding. The ripple of the magnitude estimate (0 to +0.57 dB) comes on top.

===  =========  ========  =========  =========
Bin  Offset     Centre    -25 kHz    +25 kHz
===  =========  ========  =========  =========
0    -175 kHz   1.75 dB   2.93 dB    1.76 dB
1    -125 kHz   0.54 dB   1.47 dB    0.77 dB
2    -75 kHz    0.34 dB   1.06 dB    0.78 dB
3    -25 kHz    0.07 dB   0.68 dB    0.60 dB
4    +25 kHz    0.07 dB   0.60 dB    0.68 dB
5    +75 kHz    0.34 dB   0.78 dB    1.06 dB
6    +125 kHz   0.54 dB   0.77 dB    1.47 dB
7    +175 kHz   1.75 dB   1.76 dB    2.93 dB
===  =========  ========  =========  =========

The edge bins lose most because four chips at 175 kHz already turn by
126 degrees. The offsets beyond +-200 kHz (the outer columns of bins 0 and 7)
lie outside the searched range.

6. Lane
=======

A lane evaluates one bin per clock, bins 0 to 7 in order. The snapshot is
taken in round clock k (clock t), and bin b then passes the registered stages
of the following table. Bin 7 forms its products in clock t + 8, the last clock
before the next snapshot of the lane can replace the window values.

=====  =========  ================================================  ====
Stage  Clock      Registered result                                 Bits
=====  =========  ================================================  ====
1      t + 1 + b  coherent halves Re z and Im z, from the products  52
2      t + 2 + b  larger and smaller of abs(Re z), abs(Im z)        44
3      t + 3 + b  metric                                            14
4      t + 4 + b  metric, held                                      14
=====  =========  ================================================  ====

The smaller magnitude is kept without its two low bits, which the metric does
not use. The metric of bin b is held in the lane's output register in clock
t + L + b, with ``metric_valid`` asserted, and enters the buffer at the end of
that clock, with the lane latency

  **L = 5 clocks.**

Bins b and 7 - b have equal a coefficients and negated b coefficients
(section 5.3). A one-hot select of the pair, registered a clock ahead from the
next bin, forms each product as the sum of three shifted terms of its value,
and a mirror flag for bins 4 to 7 negates the b products in the halves. The
selects are copied for each group of four values to keep their fan-out short.
Products are 11 bits wide and halves 13 bits wide, as in section 5.4, also for
values outside the bounds of section 5.4. No 8-bit value times a coefficient
of section 5.3 is +1024 or -1024, so no 11-bit product holds -1024 and its
negation is exact.

The metric sequence of a task starts as its bin 3 products are formed and
lasts eight clocks. The lane needs its snapshots at least eight clocks apart,
which the dispatcher's round of BINS clocks gives, so that two sequences never
overlap. A reset ends the sequence in flight. The lane supports BINS = 8 only
and stops elaboration otherwise.

A four-entry buffer keeps the metrics of one SRAM word. Bin b goes to entry
b mod 4, so that the next task's first metric never overwrites a metric that
is still to be read. Each lane has a clock gate for its snapshot registers, one
for its pipeline, which runs from the snapshot until the last metric of the task
is delivered, and one for each buffer entry, which opens in the clock that
writes the entry.

``sts_hyp_count`` is incremented once for each metric that a lane delivers,
so it counts BINS per task.

The ports of the lane behave on every clock as those of the lane of release
1.1 (commit 3ccc222), which formed the products with sixteen multipliers in a
stage of their own. The testbench ``tests/unit/lane_lockstep_tb.sv`` runs both
lanes side by side for 2,000,000 clocks of random snapshots (8-bit values up
to -128 and 127), snapshot spacings of eight clocks and more, and resets in
and out of a task, and compares ``metric_valid``, ``read_request``,
``task_out`` and ``buffer`` on every clock.

7. Accumulators
===============

7.1 Words and fields
--------------------

Both SRAMs are addressed by channel x 64 + phase, with phase = tag mod 64.
A word holds four 16-bit fields, one for each bin, as given in the following
table.

=====  =======  ==========  ==========
Field  Bits     ``u_acc0``  ``u_acc1``
=====  =======  ==========  ==========
0      15:0     bin 0       bin 4
1      31:16    bin 1       bin 5
2      47:32    bin 2       bin 6
3      63:48    bin 3       bin 7
=====  =======  ==========  ==========

A task of the first symbol of a dwell writes its metrics, and later symbols
add theirs to the word read from the SRAM, modulo 2^16 in each field. The
accumulators support BINS = 8 only.

7.2 Slot schedule
-----------------

The slots of lane k, in round clocks modulo BINS, are given in the following
table (k + L + 2 = k + 7).

==========  ==========  ===========
SRAM        Read        Write
==========  ==========  ===========
``u_acc0``  k + 7       k + 11
``u_acc1``  k + 11      k + 15
==========  ==========  ===========

A task passes the stages of the following table, counted from its read
request, which the lane raises in round clock k + 6 (snapshot clock t + 6),
while its metric register holds bin 1.

=====  ======  ========================================================================
Stage  Clock   Action
=====  ======  ========================================================================
0      t + 6   read address and enable registered
1      t + 7   ``u_acc0`` read
2      t + 8   ``u_acc0`` data registered at the pins, task copied from the lane
3      t + 9   sum of the old word (or zero in the first symbol) and bins 0 to 3 formed
4      t + 10  sum held, its largest field and its total kept for the lane
5      t + 11  ``u_acc0`` written, ``u_acc1`` read
6      t + 12  ``u_acc1`` data registered at the pins
7      t + 13  sum of the old word (or zero) and bins 4 to 7 formed
8      t + 14  sum held, merged with the ``u_acc0`` word into the task's update
9      t + 15  ``u_acc1`` written, update passed to the peak detector
=====  ======  ========================================================================

A read-modify-write thus takes four clocks from SRAM read to write-back, and
bin 3's metric is in the lane's buffer at the end of t + L + 3, in time for
stage 3. All SRAM inputs come from registers. For every LANES value the
2 x LANES slots of one SRAM fall on different round clocks.

The LANES read slots of one SRAM lie on consecutive round clocks and a task's
two sums are four clocks apart, so stage 3 of one task never falls on the clock
of stage 7 of another. One adder, one sum register and one write data register
therefore serve both SRAMs. The write data register drives the data inputs of
both macros, and each macro takes it only in its own write slot. The read data
of each SRAM still enters a register of its own at its pins, without logic in
between.

A lane replaces its task register with its next snapshot at stage 2, so the
accumulator copies each task there and keeps it until stage 9. It keeps the
largest field, its bin and the field total of the ``u_acc0`` word for each
lane from stage 4 to stage 8. The next task of a lane reaches these stages
eight clocks later, so one copy for each lane is enough. Lane k's stages fall
on fixed round clocks, so the round counter of the dispatcher selects the lane
of each stage. The address registers hold zero where no task is in flight.

Assertions in the accumulator check each write (the word written equals the
word read from the same address four clocks earlier plus the four buffered
metrics of the lane that owned the read, or the metrics alone in the first
symbol of a dwell), that each lane raises its read request only in its own
slot, and that no two updates of one word are in flight together.

7.3 Contents after reset
------------------------

SRAM contents are undefined after reset. Every dwell starts with a write, so a
word whose sample of the first symbol is accepted is never added to while
undefined. The first dwell after a reset starts at a tag whose whole sample
group arrives after the reset (section 4.1), so no sample of its first symbol
is lost to the reset. A sample of the first symbol of a dwell that the task
queue drops (section 3.3), or that does not come, leaves that word's previous
contents in place for the rest of the dwell.

8. Peak detection
=================

8.1 Dwell peak and mean
-----------------------

Each task of the last symbol of a dwell passes one update to the peak detector
in the clock in which its ``u_acc1`` word is written (stage 9). The update
carries the largest of the task's eight new accumulator values with its bin,
and their sum. Within a word the lower field wins a tie, and the ``u_acc0``
word wins a tie against the ``u_acc1`` word, so within one task the lower bin
wins on an equal value.

For each channel the detector keeps the running total T of the updates' sums
and the largest value P with its phase and bin. A task of phase 0 restarts the
channel. A later task replaces P only with a greater value, so among equal
values the lowest phase wins. A channel whose sample of phase 0 does not come
or is dropped by the task queue (section 3.3) is not restarted, and its
phase-63 event counts the P and T that it held before with the symbol's
updates. When the task of phase 63 arrives, the peak and the dwell mean

  M = floor(T / 512)

are evaluated.

The sum of an update comes as a low part (the total of bits 8:0 of the eight
values) and a high part (the total of bits 15:9), and the total of each
channel is kept as

  T = T_low + 512 x T_middle + 524288 x T_top

with T_low, T_middle and T_top of 9, 10 and 6 bits, so that M is T_top and
T_middle side by side. The update clock adds the low part to T_low. The next
clock adds the high part and the carry out of T_low to T_middle, and T_top,
which has a clock gate of its own, counts the carries out of T_middle, which
keeps every carry chain of the total short. An update of the same channel in
the next clock adds its low part while the previous middle part is added, and
its own middle part a clock later, so the parts of two updates never overlap.
A reset that starts in the clock after an update still lets its middle part
through, so a reset never leaves half an update in the state.

P, its phase and its bin are registered only when the update is greater or
restarts the channel. The phase-63 event then reads them from the channel's
state in the following clock.

8.2 Detection rule
------------------

A detection event is raised when

  P >= ``cfg_floor``  and  16 P >= ``cfg_ratio`` x M.

The event passes three stages after the update clock. The first holds the
channel and completes T_middle. The second compares P with ``cfg_floor`` and
forms 16 P - ``cfg_ratio`` x M as two words, from which it registers the
carry out of their low twelve bits and the sign of their upper bits for either
carry. The third selects that sign and raises ``det_valid`` with the event in
the clock after it, 19 clocks after the snapshot of the phase-63 task of the
last symbol. ``cfg_floor`` and ``cfg_ratio`` are read 17 clocks after that
snapshot.

The event carries the channel, the bin of the peak, P, M and ``det_tag`` =
64 x (tag bits 8:6 of the last symbol) + phase of the peak. That tag is the
newest sample of the peak hypothesis, which holds chip 31 of symbol 0 at its
peak. The next symbol starts at tag + 1 and its chip j peaks at tag + 2 + 2j.
At most one event is raised per clock, because snapshots are at least one
clock apart.

8.3 Equivalence with release 1.1
--------------------------------

Except after a reset, the partition behaves at its ports on every clock as
release 1.1 (commit 3ccc222) does: ``det_valid``, ``det_channel``, ``det_tag``, ``det_bin``,
``det_peak``, ``det_mean``, ``sts_hyp_count`` and ``sts_task_overflow``. At
both accumulator SRAMs the enable, read and write are equal on every clock,
the address on every enabled clock and the write data on every write. The
write data differ only on clocks without a write, where the SRAM ignores them.
After a reset the two are equal as long as the first sample with tag mod 64 =
0 is one of channel 0, as in the channelizer's stream.

The testbench ``tests/unit/search_lockstep_tb.sv`` (``make search-lockstep``)
runs release 1.1's partition, taken from its commit at build time, beside the
current one, both with release 1.1's lane, and compares all of these on every
clock. Its traffic is made of segments of the channelizer's frames (a frame
every 23 or 24 clocks, four of five carrying one sample of each channel) with
the samples of the unit cases or with generated preambles in noise, of
overload frames every 9 to 22 clocks, and of samples on random channels and
tags in bursts. Settings change at random, with periods in which
``cfg_floor`` and ``cfg_ratio`` change on every clock, and ``rst_n`` is pulsed
low for 1 to 24 clocks. Because two updates of one word must never be in
flight together, no channel repeats a tag phase within 96 clocks. Both
partitions start from registers and SRAMs at zero.

After a reset the partition can start its first dwell later than release 1.1
does, by design (section 4.1), which the unit case reset_group checks. After
every reset, until a sample of channel 0 with tag mod 64 = 0 has been sent,
the testbench therefore withholds every sample of another channel with
tag mod 64 = 0. The results of ``make search-lockstep`` (the same in step
lockstep of run release-2.0-m) are given in the
following table.

=====  =========  ===========  ==========  ======  ========  ===========
LANES  Clocks     Differences  Detections  Resets  Withheld  SRAM writes
=====  =========  ===========  ==========  ======  ========  ===========
3      2,000,000  0            1,467       54      11        836,402
4      2,000,000  0            1,810       39      83        1,053,160
=====  =========  ===========  ==========  ======  ========  ===========

Four further seeds (11 to 14) of 5,000,000 clocks at each LANES value gave no
difference, with 38 to 132 samples withheld in a run. The testbench was seen
to fail on a copy of the partition whose ``det_valid`` was delayed by one
clock, and on one that took every symbol boundary only on channel 0.

9. Size
=======

The partition's synthesis at LANES = 3 against the slow-corner library
(``make synth_area``, release 2.0 at commit 7276123) gives 22,749 cells and
578,976 um2 with every flop at its scan twin's area, 6,574 of them flops;
release 1.1's partition gave 26,156 cells and 646,188 um2. Each unit
synthesized alone gives the split in the following table (run record
area-recovery, section 3).

=====================  =========  =====================================================
Unit                   Area um2   Main contents
=====================  =========  =====================================================
Windows                265,088    8 x 63 x 8 flip-flops, holds, reduction
Feed                   27,530     window select, partial sums
Task queue             17,820     16 x 14-bit entries, a clock gate per entry
Lanes (each)           53,399     shift-and-add products and halves, magnitude, metric
Accumulator            47,872     one shared sum and write register for both SRAMs
Peak detector          52,422     8 channel states, mean and ratio over two clocks
=====================  =========  =====================================================

10. Reset
=========

``rst_n`` (the chip reset or the SEARCH soft reset, already synchronized)
clears the windows, held samples, task queue, lanes, accumulator pipeline, the
peak detector's event stages, dwell counter, ``sts_hyp_count`` and the ``det_``
outputs. The channels' P and T are not cleared, so a channel's event after
reset is defined only once a task of phase 0 has restarted it (section 8.1).
Tasks in flight are discarded and no write of theirs reaches the SRAMs. Samples
that arrive during reset are ignored and not counted as overflows. After
release the first dwell starts as section 4.1 gives, at a tag whose whole
sample group arrives after the reset, so a channel misses its restart in that
dwell only when its sample of phase 0 of the dwell's last symbol does not come
or is dropped by the task queue, which then pulses ``sts_task_overflow``. The
sample tags come from outside the partition and are not changed, so detection
tags stay aligned with the history SRAM. Every register that reset clears has
an asynchronous clear, so one clock of reset is enough for the partition. The
minimum SEARCH reset of the Tukuche-PS Interface Description (16 core clocks)
covers it.

11. Verification
================

The unit testbench ``tests/unit/search_tb.sv`` drives the sample stream of a
case in ``tests/cases/search/`` (a frame every 24 clocks, four of five frames
carrying eight samples on consecutive clocks) and compares every detection
event bit for bit, the hypothesis count and the overflow count with the
reference model. The cases are generated by ``model/search_vectors.py``.

===========  ==========================================================================
Case         Content
===========  ==========================================================================
frames       D = 4, five preambles at -180 to +190 kHz in noise, 2,048 tags
short        D = 1, four channels masked, strong and weak preambles, 1,024 tags
fullscale    D = 4, a full-scale template on both rails, a constant input (ties between
             phases) and a noise-free preamble (ties between bins 3 and 4), shift 6
dwell3       D = 3, two preambles, six channels masked, 1,536 tags
overload     a full frame every 15 clocks: held samples and overflows, counted against
             the schedule model, no detections
reset        D = 2, ``rst_n`` low for 16 clocks in mid-dwell with samples offered
             meanwhile, and a sample in the first clock after release
reset_group  D = 2, floor 0, ratio 0, random samples, a tag every 30 clocks; seven
             resets from channel 0 of a boundary tag to before channel k (k = 1 to 7),
             the group's own samples offered meanwhile, from random flop and SRAM
             values; every peak at most 2 x 10,560
===========  ==========================================================================

The following table gives the results of the unit runs in Verilator (LANES
set by a parameter override for the unit runs only).

=====  ======  =====  =========  ======  ========  =====  ===========
LANES  frames  short  fullscale  dwell3  overload  reset  reset_group
=====  ======  =====  =========  ======  ========  =====  ===========
3      pass    pass   pass       pass    pass      pass   pass
4      pass    pass   pass       pass    pass      pass   pass
=====  ======  =====  =========  ======  ========  =====  ===========

Every case except overload and reset_group also passes with a frame every 23
clocks. At
LANES = 2 the partition stops elaboration with its message, which the case
search2_elaboration checks. The tie cases of the Tukuche-PS Testbench,
section 7, also pass at LANES = 3 and 4. The
checks were seen to fail on altered RTL (a wrong coefficient sign, a corrupted
write word, a doubled read token, a reversed tie rule in either comparison, a
lost hold, an early overflow, a missing lane slot, and a first dwell after
reset started on a channel other than 0, which reset_group caught).
