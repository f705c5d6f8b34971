..
   ----------------------------------------------------------------------------
   despreader.rst : despreader unit datasheet
   ----------------------------------------------------------------------------

==========================
Tukuche-PS Despreader Unit
==========================

1. Design
=========

The despreader turns detections from the search partition into frame records.
It holds eight contexts, one for each channel, and one symbol engine that all
contexts share. A context is started by a detection and then asks for one symbol
window at a time. The engine reads the window from the history SRAMs through the
history port, detects the chips differentially, correlates them against the 16
symbol sequences of the IEEE 802.15.4 2.4 GHz O-QPSK PHY and returns the best
symbol together with three agreement counts. The context uses them to track the
chip timing, to find the start-of-frame delimiter (SFD) and to assemble the PHR
and PSDU bytes, which leave as records for the record FIFO.

A channel sample arrives every 30 core clocks, so one symbol (64 samples) of one
channel lasts 1,920 clocks and eight busy channels leave 240 clocks per symbol
decision. A window takes the engine 90 clocks (section 10), so one engine
serves all eight channels with room for refused reads and catch-up windows.

The unit is written in the modules listed in the table below.

=====================  ==========================================================
Module                 Contents
=====================  ==========================================================
``despreader``         detection handling, scheduler, context updates, records
``despread_context``   state of one channel's frame (eight instances)
``symbol_engine``      history reads, chip streams, correlation sequence
``chip_phase``         phase sector of one sample, three pipeline stages
``symbol_correlator``  reference table and mismatch count, one clock
=====================  ==========================================================

The Python reference ``model/despreader.py`` is bit-exact with the RTL. It
imports the chip table from ``model/oqpsk.py``.

2. Ports
========

All ports are synchronous to ``clk`` (``core_clk``), apart from the assertion of
``rst_n``. The ports are listed in the table below.

======================  =====  ====  ======================================================
Port                    Width  Dir   Function
======================  =====  ====  ======================================================
``clk``                 1      in    core clock, 120 MHz
``rst_n``               1      in    asynchronous reset, active low (pad or soft reset)
``cfg_enable``          1      in    detections are taken only while 1
``cfg_channel_mask``    8      in    bit c set: detections of channel c are taken
``det_valid``           1      in    one-clock detection event
``det_channel``         3      in    channel of the detection
``det_tag``             9      in    tag of the peak sample (chip 31 of a preamble symbol)
``det_bin``             3      in    frequency bin 0 to 7
``det_peak``            16     in    peak metric
``det_mean``            16     in    dwell mean (not used by the despreader)
``hist_written_tag``    9      in    odd tag of the newest word written for every channel
``hist_written_valid``  1      in    1 once any word has been written
``hist_rd_req``         1      out   read request
``hist_rd_addr``        11     out   {channel, tag[8:1]}
``hist_rd_gnt``         1      in    request taken in this clock
``hist_rd_valid``       1      in    read data valid, exactly 2 clocks after the grant
``hist_rd_data``        32     in    odd-tag sample in [31:16], even-tag sample in [15:0]
``rec_valid``           1      out   one record this clock
``rec_count``           3      out   bytes in the record, header included (2 or 6)
``rec_bytes``           48     out   byte k in bits [8k+7:8k], header in byte 0
``rec_ready``           1      in    not used (the record FIFO counts dropped records)
``sts_det_ignored``     1      out   pulse: a detection was ignored
``sts_false_alarm``     1      out   pulse: a context was abandoned without a frame
``sts_frame_done``      1      out   pulse: END 0x01 was emitted
``sts_context_state``   16     out   bits [2c+1:2c]: 0 idle, 1 SFD search, 2 PHR/PSDU
``brk_valid``           1      in    a break region is held (section 4)
``brk_tag``             9      in    newest tag of the sample stream, from channel 0
``brk_first_age``       9      in    age in tags of the region's first tag, saturates at 511
``brk_last_age``        9      in    age in tags of the first tag of the region's last break
======================  =====  ====  ======================================================

Every bit of ``hist_rd_data`` is captured in a flop with no logic in front of it,
and ``rec_bytes`` holds zeros above the last byte of a record.

3. Detections
=============

A detection is judged in the clock in which ``det_valid`` is high, against the
state of its channel's context in that clock, and applied in the next clock. The
outcome is given in the table below.

=================  =============================================  =========================
Context state      Condition                                      Outcome
=================  =============================================  =========================
any                ``cfg_enable`` = 0 or mask bit clear           discarded, not counted
idle               none                                           accepted, context starts
SFD search         ``det_peak`` greater than the starting peak    accepted, context restarts
SFD search         ``det_peak`` equal or smaller                  ignored
PHR/PSDU           none                                           ignored
=================  =============================================  =========================

An accepted detection emits a DETECT record two clocks after ``det_valid`` and
sets the context to SFD search with the first window at ``det_tag`` + 1, the
detection's bin and peak, a symbol count of 0 and no pending timing vote. An
ignored detection pulses ``sts_det_ignored`` and makes no record. A discarded
detection makes neither. Contexts that are running when ``cfg_enable`` or a mask
bit falls go on to the end of their frame. A restart
discards the window that the engine may be working on for that channel.

The search raises at most one detection for a channel per dwell. Two detections
of one channel in consecutive clocks are therefore not handled in order, because
the second is judged before the first has been applied.

4. Symbol windows
=================

The window of a symbol starting at sample u holds samples u to u + 64. The
detected peak sample is chip 31 of a preamble symbol, so the first window after a
detection starts at u = ``det_tag`` + 1 and chip k of the next symbol lies at
sample u + 1 + 2k. Three chip streams are taken from one window:

* early, chips at u + 2k,
* punctual, chips at u + 1 + 2k,
* late, chips at u + 2 + 2k,

each for k = 1 to 31. Chip 0 is left out of every stream, because its
differential depends on the last chip of the previous symbol.

A window needs 33 words, from word u[8:1] upwards (modulo 256) on the context's
channel. The engine requests at most one word every second clock and repeats a
refused request in the next clock. Both samples of a word enter the phase
pipeline, so 66 samples are processed and the sample before u is dropped when u
is odd.

The scheduler starts a window only when it has been written. With
w = ``hist_written_tag`` (registered for one clock), the lag is
L = (w - 64 - u) mod 512. The history holds 512 samples per channel, so a context
whose window has fallen far behind would read overwritten words. A window must
also not be decoded when it holds a sample of a capture break region
(Tukuche-PS Interface Description, section 3.4). The rules are given in the
table below.

=============  ======================  ===========================================================
Lag L          Break region            Action
=============  ======================  ===========================================================
0 to 384       window holds no tag     window is written and still held, the engine may start it
0 to 384       window holds a tag      the engine's job is cancelled, then the context is abandoned
385 to 446     any                     context has fallen more than 384 samples behind and is
                                       abandoned
447 to 511     any                     window is not written yet, the context waits
=============  ======================  ===========================================================

A lag of 447 is a context whose first sample u is one after the newest
written sample. That happens when a detection's peak is the last sample of
its dwell symbol and the detection arrives while that sample is the newest
written one, so the context waits there. The abandon band therefore ends at
446, and a context that has truly fallen 511 samples behind is caught earlier
in the band, since the scheduler visits every context many times a sample.

An abandoned context in SFD search is counted as a false alarm. One in PHR/PSDU
emits END with payload 0x00. With the engine shared as described in section 10
no context falls behind in normal traffic. The rule acts on a detection that
arrives when the newest written sample is 450 to 511 samples after its peak.
A detection must arrive within 512 samples of its peak, because a later one
wraps into the waiting band.
No window is started before ``hist_written_valid`` has been seen.

The break region comes from the top level as ages in tags, counted from
``brk_tag``. It holds the ages ``brk_last_age`` - 7 to ``brk_first_age``,
that is the tags from its first break's tag to seven tags after its last
break's. The newest sample of the window has the age
a = ((``brk_tag`` - w) mod 512) + L, and the window holds a tag of the region
when ``brk_valid`` is 1, a <= ``brk_first_age`` and a + 71 >= ``brk_last_age``
(64 samples of the window and 7 tags of the last break). The engine is
started on a written window as before, and the window of its job is checked
in every clock from the one after the start until the engine has finished.
A hit cancels the job, so its symbol is discarded and the context is not
updated, and sets the scheduler's copy of the window start to a start of lag
410. When the job ends, the scheduler abandons the context by the rule for a
context that has fallen behind. The lag of a running job stays below 400,
so the check ignores the copy once it is set. A break marked while the job
runs still acts on it. A window that holds no region tag is decoded as
before, as is every window while ``brk_valid`` is 0.

5. Chip detection
=================

Each sample (I, Q) is reduced to a phase sector s of 11.25 degrees (0 to 31).
With x = abs(I), y = abs(Q), the sample is folded into the first octant:
upper = (y >= x), low = min and high = max of x and y, with low = x when
upper is set. Three ratio thresholds count the fine position within the octant:

* t1 = (5 low >= high), at 11.31 degrees,
* t2 = (5 low >= 2 high), at 21.80 degrees,
* t3 = (3 low >= 2 high), at 33.69 degrees,

f = t1 + t2 + t3, and the octant o = 7 - f when upper is set, else f. The
thresholds are ratios of small integers, so the sectors are 10.5° to 11.9° wide
instead of 11.25°. The sector
is o for I >= 0 and Q >= 0, 15 - o for I < 0 and Q >= 0, 16 + o for I < 0 and
Q < 0, and 31 - o for I >= 0 and Q < 0.

The differential chip at sample n compares n with the previous chip sample n - 2.
The phase of the product r(n) conj(r(n-2)) is s(n) - s(n-2) on this grid, and it
is rotated back by the detected bin's phase step per chip, d(b), rounded to the
grid. The hard chip is

    h(n) = 1 when (s(n) - s(n-2) - d(b)) mod 32 < 16, else 0,

which is 1 when the rotated product turns counter-clockwise. The steps are given
in the table below.

===  ===========  ================  ==========  ===================
Bin  Centre, kHz  Step per chip, °  d(b), grid  Residual at centre
===  ===========  ================  ==========  ===================
0    -175         -31.5             -3          -2.25°
1    -125         -22.5             -2          0°
2    -75          -13.5             -1          2.25°
3    -25          -4.5              0           4.5°
4    +25          +4.5              0           -4.5°
5    +75          +13.5             +1          -2.25°
6    +125         +22.5             +2          0°
7    +175         +31.5             +3          2.25°
===  ===========  ================  ==========  ===================

A carrier within 25 kHz of its bin centre adds at most 4.5°, so the product is
left at most 9° from its ideal ±90°. The phase domain replaces the complex
multiplier, which needs four 8-bit by 8-bit products per chip.

6. Symbol correlation
=====================

For symbol S with chips c(0) to c(31) (c0 first, even chips on I), the expected
differential chip k (1 to 31) is

    e(S, k) = c(k) xor c(k-1) xor (k mod 2).

Symbols 8 to 15 have every odd chip of symbols 0 to 7 inverted, so e(S + 8, k)
is the complement of e(S, k). The engine counts the mismatches m(S) of the
punctual stream against symbols 0 to 7, one per clock, and takes the agreements
31 - m(S) for symbol S and m(S) for symbol S + 8. The decided symbol has the
most agreements, and a tie goes to the lower symbol number. The punctual count P
is its agreement count, and the early and late streams give E and L against the
same symbol.

7. Timing tracking
==================

Each decided window casts a vote:

* late, when L > P and L > E,
* early, when E > P and E > L,
* none otherwise.

A context keeps one pending vote. A vote that repeats the pending one moves the
next window by one sample (half a chip) in its direction and clears it. A vote
in the other direction replaces it, and no vote leaves it unchanged. The next
window therefore starts at u + 64 + step, with step -1, 0 or +1. At 80 ppm the
chips drift 0.65 chip over a 127-byte frame, about one step per 200 symbols, and
two agreeing votes are needed so that noise near the optimum does not move the
window.

8. Frame decoding
=================

In SFD search every decided symbol increments the symbol count. The symbol A
after a symbol 7 completes the SFD and moves the context to PHR/PSDU. Otherwise
a symbol other than 0, 7 or A, or the twelfth symbol, abandons the search as a
false alarm (``sts_false_alarm``). A symbol 7 is remembered for the next symbol.

In PHR/PSDU the symbols pair into bytes, low nibble first. The first byte is the
PHR. It is emitted as a PHR record, and its bits 6:0 give the PSDU length. Every
later byte is emitted as a DATA record and decrements the remaining count. When
the count is 0 after the PHR or after a DATA byte, the context emits END with
payload 0x01, pulses ``sts_frame_done`` and returns to idle.

9. Records
==========

The header byte holds the type in bits 7:4 and the channel in bits 2:0. The
records are given in the table below.

======  ======  =====  ========================================================
Type    Name    Count  Bytes after the header
======  ======  =====  ========================================================
1       DETECT  6      bin (bits 2:0), tag[8] (bit 0), tag[7:0], peak[15:8],
                       peak[7:0]
2       PHR     2      PHR byte as received
3       DATA    2      one PSDU byte
4       END     2      0x01 after the last PSDU byte, 0x00 when the context was
                       abandoned in PHR/PSDU
======  ======  =====  ========================================================

The records of one channel leave in frame order. The order between channels is
free. At most one record leaves per clock, and ``rec_ready`` is not examined.

10. Scheduling
==============

The scheduler looks at one context per clock in channel order while the engine
is idle. It closes a finished frame with END, abandons a context that has fallen
behind, starts the engine on a written window, or moves on. After a window it
looks at the same channel again, so an END or a late window follows at once. A
detection blocks the scheduler and the write-back of a window for two clocks.

A window takes 33 word reads at one per two clocks, the read latency and the
phase pipeline, 13 clocks of correlation and the write-back, 90 clocks in all when
no read is refused (94 on average with 12% of the requests refused, measured in
the ``multi`` case). Eight channels need about 750 clocks in every 1,920.

A symbol decision of a channel comes at most about 750 clocks (25 samples) after
its last sample is written, when all eight channels wait at once. When a detection of that channel arrives within
48 samples after a window ends, the RTL may decide the window before or after
the detection, and the order is free. Outside that band the RTL matches the
reference model.

A window abandoned at a break takes the engine for a whole job, like a
decided one, and its END 0x00 or false alarm follows that job. The reference
model checks a window against the break region as it stands when the
window's last sample is written, or when its context starts if that is later.
A break marked up to 48 samples after that point may or may not reach the
RTL's check, so a window whose outcome depends on such a break is decided
either way. The model lists these windows (``timing`` of the result
of ``model/chip.py``) and the windows it abandons at a break (``broken``).

11. Reset
=========

``rst_n`` low returns every context to idle, stops the engine and clears the
record and status outputs. Pending windows, records and timing votes are lost,
and a frame in progress emits no END. A detection in the first clock after
``rst_n`` rises is judged normally. The history is not part of this unit and
keeps its contents. ``rst_n`` must stay low for at least 3 clocks, so that a read
granted just before it returns its data while the unit is still in reset.

The break inputs come from the top level, where they are cleared only by
``rst_n``. A DESPREAD soft reset therefore leaves the break region in force,
and contexts started after it are checked against it.

12. Verification
================

The unit testbench feeds a behavioural history port (a write takes its SRAM,
and 12% of the other requests are refused at random) with channel samples, and
checks every record, in order per channel, the three status counts and the
final context states against the reference model. It also fails on a read of a word that has not been
written. The cases are generated with their expected records by
``model/despreader_vectors.py`` from O-QPSK frames at two samples per chip with
carrier offsets, timing drift and noise. Each case is one run of the testbench
(``+case=NAME``, and ``+deny=N`` for the refused share in percent). The cases are
listed in the table below.

===========  =====================================================================
Case         Contents
===========  =====================================================================
``multi``    frames on all eight channels at once, offsets of ±198 kHz, ±80 ppm,
             one 127-byte PSDU, one detection 300 samples after its peak
``restart``  a weaker detection in SFD search (ignored), a stronger one (restart),
             one in the PSDU (ignored), a misaligned detection
``noise``    a noise-only detection (false alarm), then a frame of eight zero bytes
             on that channel, a masked channel, a second false alarm, a
             detection 470 samples after its peak (abandoned as fallen behind)
             and a frame still in its PSDU when the samples end
``reset``    ``rst_n`` low for 3 clocks in three frames' PSDUs, a detection in the
             first clock after it, a new frame on a reset channel
``timing``   127 and 100-byte PSDUs at ±80 ppm and ±198 kHz with more noise,
             detections one sample early and late
``cancel``   a stronger detection while the engine works on that channel's
             window, which is then dropped
===========  =====================================================================

The break check is tested at chip level. The chip testbench's break runs
(``break_states``, ``break_extend`` and ``break_pause``) compare the records
and counts with ``model/chip.py``, which takes the breaks of a run, and
``python3 -m model.breaks --check`` checks the region's length against the
channelizer model.
