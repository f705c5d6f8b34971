..
   ----------------------------------------------------------------------------
   interface.rst : ports, register ring, registers and output records
   ----------------------------------------------------------------------------

================================
Tukuche-PS Interface Description
================================

1. Overview
===========

Tukuche-PS is reached through three digital interfaces. The register ring, a
serial daisy chain clocked by ``ring_clk``, carries every register access. The
output port, a byte-wide source-synchronous port with a forwarded clock, sends
detection and frame records. The ``irq`` pin signals unmasked sticky events.
The ADC data enters through the on-chip ADC macro and is not visible at the
ports.

All multi-bit fields are sent most significant bit first unless a table says
otherwise. Register addresses are word addresses.

2. Ports
========

The chip has 34 signal pads, listed in the following table. Supply pads are
described in the Tukuche-PS Specification, section 6.3.

=================  =========  ==========  ====================================================
Port               Direction  Clock       Function
=================  =========  ==========  ====================================================
core_clk           in         \-          core clock, 120 MHz
adc_clk            in         \-          ADC sample clock, 40 MHz
ring_clk           in         \-          register ring clock, 10 MHz
rst_n              in         async       chip reset, active low
ring_in            in         ring_clk    register ring input
ring_out           out        ring_clk    register ring output
out_clk            out        \-          forwarded clock, core_clk divided by 4
out_data[7:0]      out        out_clk     record byte
out_valid          out        out_clk     out_data holds a record byte
out_last           out        out_clk     last byte of a record
irq                out        async       OR of unmasked sticky status bits, active high
test_mode          in         static      1 selects test mode (section 3.3)
scan_en            in         core_clk    1 shifts the scan chains (test mode only)
scan_in[3:0]       in         core_clk    scan chain inputs
scan_out[3:0]      out        core_clk    scan chain outputs
adc_vin_ip/in      analog     \-          ADC I input, positive and negative
adc_vin_qp/qn      analog     \-          ADC Q input, positive and negative
adc_vref_p/n       analog     \-          ADC reference
=================  =========  ==========  ====================================================

The three clocks are asynchronous to each other. In normal operation
``test_mode`` and ``scan_en`` are held at 0.

3. Resets
=========

3.1 Chip reset
--------------

``rst_n`` asserts asynchronously in every clock domain. Its release is
synchronized separately in each domain by two flip-flops of that domain's
clock. The capture FIFO's read side is released only after the release of
its write side has been synchronized back into the core clock domain.

``rst_n`` must be held low for at least 300 ns and three ``ring_clk``
periods. Every domain's clock then runs while its logic is held, including
flip-flops without a reset of their own, whose contents are discarded by
their valid bits.

The following table gives the ports while ``rst_n`` is low and until each
domain's reset is released, in normal operation and in test mode
(section 3.3).

==============  ==============================================  ======================
Port            Value during reset                              In test mode
==============  ==============================================  ======================
ring_out        1 (idle); frames arriving on ring_in are        the same
                discarded
out_clk         0                                               follows ``core_clk``
out_data        0                                               0
out_valid       0                                               0
out_last        0                                               0
irq             0                                               0
==============  ==============================================  ======================

After reset every register holds its reset value from section 5, so every unit
is disabled. RESET.CAPTURE is the exception: it reads 1 until ``adc_clk`` has
run for two periods after ``rst_n`` rises and the capture side's release has
been synchronized back into the core clock domain. The contents of the history and accumulator SRAMs are undefined.
The search starts its first dwell at a symbol boundary, so every accumulator is
written before it is read, and the despreader reads only history written since
reset.

3.2 Unit soft resets
--------------------

The RESET register (section 5.3) resets one unit alone. The register file,
the channelizer and the ring logic are reset only by ``rst_n``. The following
table gives what each soft reset clears and how long it holds in normal
operation. In test mode no soft reset acts (section 3.3).

==========  ====================================================  =========================================
Bit         Cleared                                               Length
==========  ====================================================  =========================================
CAPTURE     capture registers in the adc_clk domain, both sides   16 core clocks on the read side, then
            of the capture FIFO and its contents                  until the write side's release has been
                                                                  synchronized back (below 25 core clocks
                                                                  plus two adc_clk periods)
SEARCH      windows, task queue, lanes, accumulator schedule,     16 core clocks
            dwell counter, peak detection, hypothesis counter
DESPREAD    all eight despreader contexts and their requests      16 core clocks
OUTPUT      record FIFO and the output byte sequencer             16 core clocks
==========  ====================================================  =========================================

A unit does not accept a transfer while it is in reset. ADC words that arrive
during a CAPTURE reset are discarded, and the break in the sample stream is
handled as section 3.4 gives. Samples that reach the search partition
during a SEARCH reset create no task and are not counted as overflows.
Detections that reach the despreader during a DESPREAD reset are discarded and
not counted. Records offered to the record FIFO during an OUTPUT reset are
dropped and counted in RECORD_DROPS. The output clock ``out_clk`` keeps running
during an OUTPUT reset, and ``out_valid`` is 0 from the first launch edge after
the reset starts.

A CAPTURE reset is always applied to both sides of the capture FIFO. It is
asserted on the core side, carried into the adc_clk domain by that domain's
reset synchronizer, and the read side is released only after the write side's
release has been synchronized back. A reset of the write side alone could
otherwise move the Gray-coded write pointer by more than one bit in a single
step.

After a SEARCH reset the first dwell starts at the first symbol boundary whose
whole sample group arrives after the reset. The sample tags come from the
channelizer, which is not reset, so the despreader's history addresses stay
valid.

The channelizer counts sample tags from its first output after ``rst_n``,
and tag 0 is a symbol boundary. The search starts its first dwell at the first
symbol boundary after SEARCH_EN is set. A host that wants the first dwell to
start at tag 0 programs the settings and sets SEARCH_EN before CAPTURE_EN.

The sample stream from the channelizer, the detection stream into the
despreader and the record stream into the record FIFO are accepted in the
first core clock after the unit's reset ends.

3.3 Test mode
-------------

With ``test_mode`` at 1 the chip is set up for the scan shift of the
Tukuche-PS Specification, section 3.3. The chip then behaves as the
following table gives, with ``scan_en`` at 0. With ``scan_en`` at 1 the scan
chains shift, and registers, counters and the ring hold no function values.
ADC data is not processed as in normal operation, because the capture takes a
word in every core clock while the ADC macro keeps its own ``adc_clk``.

=====================================  ==========================================================
Item                                   Behaviour in test mode
=====================================  ==========================================================
register ring logic                    clocked by ``core_clk``, which samples ``ring_in`` and
                                       launches ``ring_out``
capture write side (ADC word           clocked by ``core_clk``; while CAPTURE_EN is 1 a word is
register and FIFO write side)          written in every core clock, and words that find the FIFO
                                       full are dropped and counted in CAPTURE_OVERFLOWS
domain resets                          follow ``rst_n`` without the synchronizers, so every unit
                                       leaves reset when ``rst_n`` rises
``out_clk``                            carries ``core_clk``, also while ``rst_n`` is low
``out_data``, ``out_valid``,           launched by ``core_clk``; each byte is held for four
``out_last``                           core clocks, so records are not transferred as section
                                       6.1 gives
RESET soft resets                      clear nothing; a RESET bit that is written reads 1 for
                                       16 core clocks and then 0
CAPTURE soft reset                     reaches neither side of the capture FIFO: the write side
                                       keeps writing, the FIFO keeps its words, no ADC word is
                                       discarded and no overflow goes uncounted
=====================================  ==========================================================

Since every flip-flop then runs on ``core_clk``, one sequence of register
accesses after ``rst_n`` gives the same HYP_COUNT and COUNT_CAPTURE whether
or not a soft reset is written among them.

3.4 Capture breaks
------------------

A CAPTURE reset in mid-traffic, or CAPTURE_EN cleared and set again, breaks
the sample stream. The channelizer is not reset and goes on with consecutive
tags, so the samples next to the break are computed from ADC words written
on both sides of it. From release 1.1 the despreader decodes no symbol window
that holds such a sample. Release 1.0 decodes them, and can report a garbled
PHR as a complete frame with END 0x01. The ID register does not tell releases
1.0 and 1.1 apart, while release 2.0 reads revision 0x02 (section 5.3).

A break is marked when capture stops while it runs in normal operation, that
is when a CAPTURE reset starts while CAPTURE_EN is 1, or when CAPTURE_EN is
cleared. Its first tag B is the tag of the first channel sample that the
channelizer sends once capture runs again (CAPTURE_EN at 1 and the CAPTURE
reset ended). The break region then holds the tags B to B + 7. A break within
512 tags (one history turn) of the last break extends the region up to seven
tags after its own first tag, and the region keeps its first tag. The region
is cleared 512 tags after the last break. A break exactly 512 tags after the
last one may either extend the region or start a new one.

A symbol window is checked against the region while the despreader's engine
works on it. The outcomes are given in the following table.

==============================================  ==========================================================
Window or context                               Outcome
==============================================  ==========================================================
Window wholly before the region or wholly       decoded as without a break
after it
Window that holds a tag of the region, context  the context returns to idle, FALSE_ALARMS is counted and
in SFD search                                   STATUS.FALSE_ALARM is set
Window that holds a tag of the region, context  END with payload 0x00
in PHR or PSDU
Detection whose first window is written and     accepted with a DETECT record, then abandoned as in SFD
holds a tag of the region                       search
Frame whose last window was decided before the  END 0x01, also when the END leaves after the CAPTURE
break                                           reset was written
==============================================  ==========================================================

No window that holds samples from both sides of a break, or a sample of its
region, is therefore decoded. The search is not told of breaks, and its
detections are judged as usual. The despreader decides a window within
about 25 samples of its last sample being written (Tukuche-PS Despreader
Unit, sections 4 and 10), so a break that extends a region acts only on
windows decided after it. A window that ends within 48 samples before such a
break may be decoded or abandoned.

No break is marked in test mode, by a CAPTURE reset while CAPTURE_EN is 0,
or by the first CAPTURE_EN after ``rst_n``. A CAPTURE reset during a pause
adds nothing to the pause's own break. The rule does not cover a capture
FIFO overflow. The words that a full FIFO drops mark no break, windows across
them are decoded, and the loss is reported only by CAPTURE_OVERFLOWS and
STATUS.CAPTURE_OVERFLOW.

The region's length follows from the channelizer's arithmetic (Tukuche-PS
Channelizer, sections 3 and 7). Output sample n is computed in frame
j = n + floor(n / 4) from the channel values of frames j - 3 to j, and each
of those comes from branch filters over six frames, so one output holds the
words of the nine frames j - 8 to j. Let F be the frame whose output has tag
B. When F holds the first word written after the break, or comes after that
frame, the last word from before the break lies in F or an earlier frame,
and the outputs that hold such words come from F to F + 8 at most. When F is
the frame in progress at a CAPTURE reset, F pops its remaining slots while
the FIFO's read side is in reset and takes a stale FIFO word for each of
them, and the same nine frames result. When F is the frame before that one,
its samples straddle the read side's release and the frames run from F to
F + 9. A frame with a stale pop started at most 14 clocks before the read
side entered reset, so its last sample leaves 35 clocks or more after that,
later than the release, which comes at most 30 clocks after it (section
3.2). Nine or ten consecutive frames hold one or two fifth frames without
output, so at most 8 tags hold words from before the break, and no tag
before B holds a word written after it. CAPTURE_EN is set again by a later
ring access, at least 128 ``ring_clk`` periods after the one that cleared
it, so the channelizer has finished its old frames before capture resumes.

The check ``python3 -m model.breaks --check`` runs the bit-exact channelizer
model over every frame phase and position of a CAPTURE reset (idle, mid-frame
with stale pops, B from the frame before, the frame in progress or the first
new frame, a release 19 to 30 clocks after the read side enters reset) and
of a CAPTURE_EN pause that keeps 0 to 7 old words, 9,640 cases in all. In its
run the worst case needs all 8 tags, a CAPTURE reset that enters the read
side in clock 0 of a frame of phase 0, which then pops eight stale words.
With a region of 7 tags (``--region 7``) it fails in 1,631 cases.

4. Register ring
================

4.1 Signalling
--------------

Every part on the ring samples ``ring_in`` on the rising edge of ``ring_clk``
and launches ``ring_out`` from the rising edge. The host drives the first
part's ``ring_in`` and reads the last part's ``ring_out``. The line is 1 when
idle. ``ring_clk`` may run at any rate up to 10 MHz, and may stop between
frames once the forwarded frame has left ``ring_out``.

A frame is 64 bits long: a start bit of 0 followed by 63 bits. A part accepts
a 0 on ``ring_in`` as a start bit only after it has sampled ``ring_in`` at 1
for at least 64 consecutive bits since it left reset and since the end of the
previous frame. Since no frame holds 64 consecutive ones, a part that left
reset in the middle of a frame cannot take payload bits for a start bit. The
host must therefore leave at least 64 idle bits between frames, and at least
64 idle bits after releasing ``rst_n``. The ring logic leaves reset at the
second rising edge of ``ring_clk`` after ``rst_n`` rises (for a rise at least
10 ns ahead of that edge). The earliest accepted start bit is therefore sampled
at the 67th rising edge after ``rst_n`` rises.

4.2 Frame format
----------------

The frame fields are listed in the following table, in the order sent.

======  =========  ===================================================================
Bits    Field      Meaning
======  =========  ===================================================================
0       start      0
1-4     hop        number of parts still to pass before execution
5       write      1 write, 0 read
6-13    address    register word address
14-45   data       write data, or read data on return
46-47   status     00 not executed, 01 done, 10 address error, 11 CRC error
48-63   crc        CRC of bits 1 to 47
======  =========  ===================================================================

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an
initial value of 0xFFFF, no reflection and no final inversion, computed over
bits 1 to 47 in the order sent. With the register value C and the next bit
b, each step is C = (C << 1) XOR (0x1021 if (C[15] XOR b) else 0), kept to
16 bits. The nonzero initial value makes a frame of all zeros or all ones
invalid.

4.3 Processing in a part
------------------------

A part stores a whole frame before it acts on it. It then forwards a frame
whose fields are given in the following table.

==========================================  ==============================================================
Received frame                              Forwarded frame
==========================================  ==============================================================
CRC wrong                                   status 11, other fields unchanged, new CRC; nothing executed
CRC right, status not 00                    unchanged
CRC right, status 00, hop not 0             hop decremented, new CRC
CRC right, status 00, hop 0, address        write: register written, status 01; read: data replaced by
mapped                                      the register value, status 01; new CRC
CRC right, status 00, hop 0, address        status 10, data unchanged, nothing written or read; new CRC
unmapped
==========================================  ==============================================================

A write to a read-only register, or to bits that section 5 marks as
reserved, changes nothing and returns status 01. A truncated or partly
received frame fails its CRC with a probability of at least 1 - 2^-16 and
then changes no register.

The forwarded frame's start bit is launched by the eighth rising edge of
``ring_clk`` after the edge that sampled bit 63 of the received frame, and
its other bits by the following edges. A part therefore delays a frame by 72
bit times, and the gap between frames is kept. The register access itself,
including the crossing into the core clock domain and back, completes within
those eight bit times while ``core_clk`` runs at its nominal rate. Without
``core_clk`` a frame addressed to the part leaves with status 00, and the
access may still be executed later, so the host must not access the ring while
``core_clk`` is stopped. ``core_clk`` must also run while CTRL.CAPTURE_EN is 1.

A frame sent with hop k is executed by the part at position k (0 is the part
whose ``ring_in`` the host drives). A frame that comes back with status 00 had
a hop larger than the number of parts.

4.4 Ring access during a soft reset
-----------------------------------

The register file is not cleared by the soft resets. A write during a unit's
soft reset takes effect at once and is used by the unit when its reset ends.
A read of a figure that the unit under reset produces (HYP_COUNT, or
CONTEXT_STATE during a DESPREAD reset) returns that figure's reset value.

5. Registers
============

5.1 Map
-------

The registers are listed in the following table. Addresses 0x10 to 0xFF are
unmapped and return status 10. Bits not named in section 5.3 read 0.

=======  ==============  ======  ==============  =================================================
Address  Name            Access  Reset           Contents
=======  ==============  ======  ==============  =================================================
0x00     ID              RO      0x544B02LB      identifier, revision, LANES (L) and BINS (B)
0x01     CTRL            RW      0x0000FF00      unit enables and channel mask
0x02     RESET           RW1S    0x00000000      unit soft resets
0x03     SEARCH_CFG      RW      0x00000023      dwell length and window shift
0x04     DETECT_CFG      RW      0x01000040      detection floor and peak-to-mean ratio
0x05     HYP_COUNT       RO      0x00000000      hypotheses evaluated
0x06     COUNT_DETECT    RC      0x00000000      detections raised and detections ignored
0x07     COUNT_FRAME     RC      0x00000000      false alarms and frames completed
0x08     COUNT_DROP      RC      0x00000000      task overflows and record drops
0x09     COUNT_CAPTURE   RC      0x00000000      capture FIFO overflows
0x0A     STATUS          RW1C    0x00000000      sticky events
0x0B     IRQ_MASK        RW      0x00000000      interrupt enables, bits as STATUS
0x0C     LAST_DETECT     RO      0x00000000      channel, bin and tag of the latest detection
0x0D     LAST_PEAK       RO      0x00000000      peak and dwell mean of the latest detection
0x0E     CONTEXT_STATE   RO      0x00000000      despreader context state per channel
0x0F     SCRATCH         RW      0x00000000      free for the host
=======  ==============  ======  ==============  =================================================

The access types are RO (read only), RW (read and write), RW1S (a written 1
starts an action, the bit reads 1 until the action ends), RW1C (a written 1
clears the bit) and RC (any write clears the register).

5.2 Counters
------------

Each counter is 16 bits wide and saturates at 0xFFFF. Two counters share a
register. A write of any value to the register clears both. Only ``rst_n`` and
such a write clear a counter. HYP_COUNT is the exception: it is 32 bits wide,
wraps, is read only, and is cleared by ``rst_n`` and by the SEARCH soft reset.

5.3 Fields
----------

The register fields are given in the following table.

==============  ======  ====================  =================================================================
Register        Bits    Field                 Meaning
==============  ======  ====================  =================================================================
ID              31:16   IDENT                 0x544B
ID              15:8    REVISION              0x02 in release 2.0 (0x01 in releases 1.0 and 1.1)
ID              7:4     LANES                 correlator lanes (2 to 4)
ID              3:0     BINS                  frequency bins (8, or 7 when LANES = 2)
CTRL            0       CAPTURE_EN            1 writes ADC words into the capture FIFO
CTRL            1       SEARCH_EN             1 creates search tasks from channel samples
CTRL            2       DESPREAD_EN           1 accepts detections into despreader contexts
CTRL            3       OUTPUT_EN             1 sends records; 0 holds them in the record FIFO at a record boundary
CTRL            15:8    CHANNEL_MASK          bit c enables channel c in the search and the despreader
RESET           0       CAPTURE               capture soft reset
RESET           1       SEARCH                search soft reset
RESET           2       DESPREAD              despreader soft reset
RESET           3       OUTPUT                output soft reset
SEARCH_CFG      1:0     DWELL                 dwell length D - 1 (D = 1 to 4 symbols)
SEARCH_CFG      6:4     SHIFT                 window shift, 0 to 4 (5 to 7 act as 4)
DETECT_CFG      7:0     RATIO                 peak-to-mean ratio, unsigned 4.4 fixed point
DETECT_CFG      31:16   FLOOR                 absolute peak floor
HYP_COUNT       31:0    HYPOTHESES            one count for each channel, phase and bin evaluated
COUNT_DETECT    15:0    DETECTIONS            detection events raised by the search
COUNT_DETECT    31:16   DETECT_IGNORED        detections that the despreader ignored
COUNT_FRAME     15:0    FALSE_ALARMS          SFD searches abandoned
COUNT_FRAME     31:16   FRAMES                END records queued with payload 0x01
COUNT_DROP      15:0    TASK_OVERFLOWS        channel samples dropped by the task queue
COUNT_DROP      31:16   RECORD_DROPS          records dropped by the record FIFO
COUNT_CAPTURE   15:0    CAPTURE_OVERFLOWS     ADC words dropped by a full capture FIFO
STATUS          0       DETECT                a detection was raised
STATUS          1       FRAME_DONE            an END record with payload 0x01 was queued
STATUS          2       CAPTURE_OVERFLOW      an ADC word was dropped
STATUS          3       TASK_OVERFLOW         a channel sample was dropped by the task queue
STATUS          4       RECORD_DROP           a record was dropped
STATUS          5       DETECT_IGNORED        a detection was ignored by the despreader
STATUS          6       FALSE_ALARM           an SFD search was abandoned
LAST_DETECT     2:0     CHANNEL               channel of the latest detection
LAST_DETECT     6:4     BIN                   bin of the latest detection
LAST_DETECT     16:8    TAG                   sample tag of the peak
LAST_PEAK       15:0    PEAK                  peak metric
LAST_PEAK       31:16   MEAN                  dwell mean of that channel
CONTEXT_STATE   15:0    STATE                 bits 2c+1:2c for channel c: 0 idle, 1 SFD search, 2 PHR or PSDU
==============  ======  ====================  =================================================================

A detection is raised when the peak P and the dwell mean M of a channel meet
both P >= FLOOR and 16 x P >= RATIO x M. The Tukuche-PS Search Partition
document defines P and M.

The ``irq`` pin is registered on ``core_clk`` and equals the OR over the bits
of STATUS AND IRQ_MASK. A status bit is set in the clock of its event, whatever
the mask. When an event and a write of 1 to its STATUS bit fall in the same
core clock, the bit stays set.

6. Output port
==============

6.1 Timing
----------

``out_clk`` is ``core_clk`` divided by four, high for two core periods and
low for two. In test mode it carries ``core_clk`` itself (section 3.3). ``out_data``, ``out_valid`` and ``out_last`` change one core
period after each rising edge of ``out_clk``, and the receiver samples them on
the rising edge of ``out_clk``. They are specified against ``out_clk`` at its
pad with an output delay of 0 to 15 ns into 10 pF.

A byte is transferred at every rising edge of ``out_clk`` at which
``out_valid`` is 1. When ``out_valid`` is 0, ``out_data`` and ``out_last`` are
0.

6.2 Records
-----------

A record is a header byte followed by its payload bytes, sent on consecutive
``out_clk`` cycles, with ``out_last`` set on its last byte. The next record can
follow in the next cycle. The header holds the record type in bits 7:4, 0 in
bit 3 and the channel in bits 2:0. The record types are listed in the
following table.

====  ======  =====  ===========================================================================
Type  Name    Bytes  Payload, in the order sent
====  ======  =====  ===========================================================================
1     DETECT  6      bin (bits 2:0), tag[8] (bit 0), tag[7:0], peak[15:8], peak[7:0]
2     PHR     2      the PHR byte as received (frame length in bits 6:0)
3     DATA    2      one PSDU byte
4     END     2      0x01: every PSDU byte of the frame was sent; 0x00: the frame was abandoned
====  ======  =====  ===========================================================================

A DETECT record is queued for every detection that the despreader accepts,
whether it starts a context or restarts one. Records of different channels may
interleave. The records of one channel keep their order: DETECT, PHR, the DATA
records in PSDU order, then END. A context that falls more than 384 samples
behind the history writer during the PHR or PSDU abandons the frame and sends
END with payload 0x00. That happens only when the despreader is overloaded,
never in the traffic of the Tukuche-PS Specification, section 2. A frame
across a capture break also ends with END 0x00 (section 3.4).

6.3 Record FIFO
---------------

The record FIFO holds 64 bytes. A record enters only whole. A record that does
not fit is dropped, RECORD_DROPS counts it and STATUS.RECORD_DROP is set. The
record's channel then continues with its next record, so the host sees a
frame with bytes missing and no END record if a DATA or END record was dropped.
While CTRL.OUTPUT_EN is 0 the port finishes the record in progress and then
sends nothing, and records keep entering the FIFO until it is full.

7. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
register, context or buffer. Where no row applies, requests are served in the
order they arrive.

==============================================  ============================================================
Case                                            Outcome
==============================================  ============================================================
Detection on a channel whose context is idle    the context starts at the tag after the peak, DETECT record
Detection during the SFD search, higher peak    the context restarts there, DETECT record
Detection during the SFD search, peak not       ignored, DETECT_IGNORED counted, no record
higher
Detection during the PHR or PSDU                ignored, DETECT_IGNORED counted, no record
Detection on a masked channel or with           discarded, not counted
DESPREAD_EN = 0
Two detections in one core clock                cannot happen: the search raises at most one per clock
Sample for a channel whose previous task is     held (one per channel); a second held sample is a task
still queued                                    overflow, dropped and counted
Record FIFO full                                record dropped and counted (section 6.3)
Capture FIFO full                               ADC word dropped, CAPTURE_OVERFLOWS counted, no capture
                                                break marked (section 3.4)
CAPTURE reset or CAPTURE_EN cleared while a     break marked, windows that hold a tag of its region
context decodes                                 abandoned (section 3.4)
Ring write to a unit's setting during its       takes effect at once, used when the reset ends
soft reset
STATUS event and a write of 1 in one clock      the bit stays set
Counter event and a clearing write in one       the counter reads 1 afterwards
clock
RESET written while that reset is running       no effect; the reset ends as first started
==============================================  ============================================================
