..
   ----------------------------------------------------------------------------
   design_review.rst : faults found in the plan, fixes and covering tests
   ----------------------------------------------------------------------------

==========================
Tukuche-PS Design Review
==========================

1. Scope
========

The plan was reviewed against the requirements by readers who had no part in
it. Each reader worked concrete cases through the plan and reported only
faults that a failing case shows. A second review of the plan added rows S1 to
S4. Rows E1 to E3 are faults found in the plan of ECO 1 (release 1.1, the
capture break of the Tukuche-PS Interface Description, section 3.4). Rows A1
to A5 are faults found in the plan of the area recovery (release 2.0). Each row
below gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. The status column says
whether that test exists and has been run, and is updated with each landing.
The statuses below come from the runs of commit ffb3b73 (release-1.0 and the
bench runs of its sign-off) unless a row names another run.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - A filter-bank frame of exactly 24 clocks consumes only core_clk / 3. An
       ADC clock 50 ppm fast against a core clock 50 ppm slow fills the
       capture FIFO in about 2 ms, after which words are dropped and every
       channel's phase jumps.
     - A frame starts when 8 words are buffered and takes at most 23 clocks.
       Downstream units count frames, not clocks.
     - Chip bench runs with adc_clk 0.5% fast and 0.5% slow, no capture
       overflow; channelizer unit bench at both rates against the model.
     - passed: bench runs offsets (+0.5%) and zero_psdu (-0.5%); channelizer unit bench
   * - R2
     - high
     - With a dwell of 5 to 8 symbols some preamble alignments hold no whole
       dwell inside the 8-symbol preamble, so detection comes from a dwell
       that ends in the PHR and decoding starts past the SFD.
     - The dwell is limited to 1 to 4 symbols. The detection carries the tag
       of the peak and the despreader starts at the next sample.
     - Chip bench run across preamble alignments at D = 1 and D = 4, bytes
       checked.
     - passed: bench run align
   * - R3
     - high
     - A keep-out that blocks every net on every layer also blocks the ADC's
       own pin nets.
     - The keep-out blocks cells and every net except the ADC's pin nets, which
       cross it straight to their pins. No wire crosses the macro.
     - Keep-out script on the routed database and the final GDS, seen to fail
       on a planted wire; no open on the ADC nets at sign-off.
     - passed on the routed DEF and the filled GDS of route-t21 (run release-1.0, commit ffb3b73); sign-off LVS shows no open on the ADC nets
   * - R4
     - high
     - A die of core plus 250 um a side leaves no room for the bond pads and
       the seal-ring offset.
     - Die side = core + 2 x (70 seal offset + 70 bond pad + 180 pad cell +
       60 ring band).
     - Floorplan script builds the ring with bond pads and the offset; DRC on
       the GDS with the seal ring.
     - passed: sign-off DRC of the chip with seal ring and fill (release-1.0, main rules and density; all 863 rules in drc-t22)
   * - R5
     - high
     - Four history SRAMs in one row fit the core only if the cell area is
       within 2.8% of its estimate.
     - History SRAMs in two rows of two in the north-east, facing a shared
       channel, 40 um gaps.
     - Floorplan check in CI: macros inside the core, gaps, free west channel.
     - passed: CI floorplan check
   * - R6
     - medium
     - A read slot aligned with the task start returns the old word before
       the last of its four metrics exists.
     - Read slot at task start + L + 2, a four-metric buffer per lane, write
       four clocks after the read.
     - Accumulator assertion (every write equals old word plus one task's
       metrics); search unit bench at LANES = 2, 3 and 4.
     - passed: search unit bench at LANES 2, 3, 4 with the assertion
   * - R7
     - medium
     - A context started by noise searches for the SFD indefinitely, decodes a
       random PHR, and blocks a real frame on that channel.
     - SFD search abandoned at the first symbol that is not 0, 7 or A, or
       after 12 symbols; detections during PHR or PSDU are ignored and
       counted.
     - Chip bench: noise at a low floor, then a frame on the same channel; a
       PSDU of eight zero bytes.
     - passed: bench runs noise_frame and zero_psdu
   * - R8
     - medium
     - In shift mode the last stage of a reset synchronizer is in a chain, and
       a 0 shifted through it resets its domain.
     - Every reset synchronizer has a test_mode bypass after its last stage.
     - Scan shift simulation of each chain with rst_n high.
     - passed: scan shift script on the routed netlists of both levels (release-1.0)
   * - R9
     - medium
     - A soft reset of the search restarted its own sample count, so later
       despreader starts were offset.
     - The channelizer tags each sample with n mod 512; nothing else counts
       samples.
     - Chip bench: SEARCH soft reset in mid-traffic, a channel disabled and
       enabled, then frames decode.
     - passed: bench run search_reset
   * - R10
     - medium
     - A capture-side reset alone moves the Gray write pointer by two bits
       while the read pointer stays, and stale words reach the channelizer.
     - Every capture reset clears both FIFO sides in sequence (core side
       first, write side through its synchronizer, read side released last).
     - Chip bench: CAPTURE soft reset in mid-traffic swept over phases.
     - passed: bench runs resets and capture_reset on the patched RTL; on
       the release RTL capture_reset fails on a garbled frame that ends
       with END 0x01, which rows E1 to E3 cure (a listed miss of release 1.0)
   * - R11
     - medium
     - A partition of 1,650 x 760 um runs at 65 to 72% with the densest
       wiring while the top sits at 40 to 45%.
     - Partition about 1,700 x 900 um; utilization reported flat and per
       level.
     - Floorplan check in CI reports both figures.
     - passed: 56.9% own after global placement
   * - R12
     - medium
     - With the output flops on core_clk the timer pairs the launch with the
       wrong out_clk edge and setup fails by 6.7 ns.
     - The ``out_`` flops run on out_launch_clk, one core period after out_clk.
     - Sign-off timing on out_data, out_valid and out_last against the
       out_clk pin, slow and fast; chip bench checks the launch phase.
     - passed: bench launch-phase check; trial sign-off slack
   * - R13
     - low
     - An unrotated differential product keeps 36 degrees at 198 kHz and
       loses 1.8 dB in the edge bins.
     - Differential products rotated back by the detected bin's step.
     - Model and RTL decode at +-198 kHz.
     - passed: bench run offsets at +-198 kHz
   * - R14
     - low
     - SRAM input hold needs up to 1,170 delay cells that no budget held.
     - SRAM clock pins tapped about 0.3 ns early; hold cells budgeted.
     - Hold at both corners on every SRAM pin; delay-cell count in the runs
       table.
     - passed: sign-off slack of both levels at every corner (release-1.0); delay cells in the runs table
   * - R15
     - low
     - The ADC supply route had no margin on the wire and two cuts at each
       via change.
     - At least 7 um on Metal2 to Metal5, 30 cuts at each Via1 to Via4
       change, 9 at TopVia1.
     - EM script on AVDD and AVSS, seen to fail on a narrowed wire.
     - passed on the routed chip DEF of route-t21 (release-1.0)
   * - S1
     - high
     - At D = 4 a second dwell that holds three preamble peaks raises another
       detection during the SFD search. The context restarts at the end of
       the SFD's first symbol, reads A without 7 and abandons the frame.
     - During the SFD search a detection restarts the context only if its
       peak exceeds the peak that started it; otherwise it is ignored and
       counted.
     - Despreader unit bench with weaker and stronger second detections;
       chip bench across dwell alignments at D = 1 and 4.
     - passed: despreader unit case restart
   * - S2
     - high
     - The fill step works on the GDS, where the empty ADC footprint carries
       no shapes, and fills it. The ADC merged later overlaps that fill.
     - The hand-off GDS carries the kit's no-fill marker layers over the ADC
       and its keep-out on every filled layer; the keep-out check runs on the
       final filled GDS; density is met outside that area.
     - Keep-out check on the filled GDS.
     - passed: keep-out check on the filled GDS (release-1.0); the GatPoly mark is drawn in pieces within 400 um (GFil.i)
   * - S3
     - high
     - A part reset in mid-frame truncates a frame, and a downstream part
       executes a write whose tail is idle bits; a part released in
       mid-frame can take payload bits for a start bit.
     - CRC-16 with a nonzero initial value must match before execution; a
       start bit counts only after 64 idle bits, which no frame contains.
     - Ring unit bench and chip bench: CRC error, truncated frame, start bit
       before 64 idle bits.
     - passed: periphery unit bench and bench run ring
   * - S4
     - medium
     - An 8-word capture FIFO that starts a frame only when full drops the
       next ADC word, because the freed space takes two synchronizer
       crossings to reach the writer.
     - 16-word capture FIFO, frame start at 8 words, the channelizer reads its
       words early and evenly within the frame.
     - Channelizer unit bench at nominal and 0.5% fast rates; chip bench, no
       capture overflow.
     - passed: channelizer unit bench (largest fill 9); bench runs at +-0.5%
   * - E1
     - high
     - Two capture breaks 50 to 72 tags apart. If the second break started a
       region of its own, a window that holds the first region and is decided
       only after the second break is marked would lie outside every region
       and decode a garbled symbol.
     - A break within 512 tags of the last one extends the region up to seven
       tags after its own first tag and never moves the region's first tag.
       The region is cleared 512 tags after the last break.
     - Chip bench run break_extend, two CAPTURE resets 60 tags apart with a
       window across the first that waits for the second, against the model.
       The search reports a peak in its dwell's last symbol, so a detection
       late enough to decide its windows across the first break after the
       second cannot be raised; the waiting window stands in for it.
     - passed: bench run break_extend in Verilator and the simulator
   * - E2
     - high
     - CTRL.CAPTURE_EN cleared and set again in mid-traffic. The capture FIFO
       keeps up to 7 old words, and the next frame mixes them with new ones,
       so a plan that marks a break only at a CAPTURE reset decodes windows
       across the pause.
     - Clearing CAPTURE_EN while capture runs marks a break as a CAPTURE reset
       does, and its first tag is the first sample after CAPTURE_EN is set
       again.
     - Chip bench run break_pause, CAPTURE_EN cleared and set in mid-frame;
       derivation check, pauses that keep 0 to 7 old words.
     - passed: bench run break_pause (three pauses that keep five old words)
       in Verilator and the simulator; derivation check (pauses need up to 8
       tags)
   * - E3
     - high
     - A region shorter than 8 tags. A CAPTURE reset that enters the read
       side in clock 0 of a frame of phase 0 makes that frame pop eight stale
       words and give B, and tag B + 7 still holds them. A region of 7 tags
       misses such a tag in 1,631 of 9,640 break phases.
     - Region of 8 tags, B to B + 7, derived from the channelizer's
       arithmetic in the Tukuche-PS Interface Description, section 3.4.
     - Derivation check ``python3 -m model.breaks --check`` over every frame
       phase of a CAPTURE reset and a CAPTURE_EN pause, seen to fail with
       ``--region 7``; chip bench runs break_states, break_extend and
       break_pause.
     - passed: derivation check, worst case 8 tags, fails with a region of
       7; bench runs break_states, break_extend and break_pause, whose pause
       case fails with a region one tag short (tests/cases/chip)
   * - A1
     - high
     - A lane with eight multipliers needs two clocks before bin 0's sums, so
       bin 0 leaves the lane one clock later. Every detection, SRAM write
       slot and lane clock enable moves by a clock, and at the chip level
       that clock decides whether a detection that meets a context leaving
       its PSDU is ignored, the despreader's lag test, and whether a
       detection is raised before a SEARCH reset that acts on that clock.
     - Every changed unit keeps release 1.1's behaviour at its ports on every
       clock. The lane's latency at the partition's ports stays 5 clocks.
     - Clock-for-clock comparison of the partition's det\_ and sts\_ outputs
       and the channelizer's sample stream between release 1.1's RTL and
       release 2.0's over the chip bench's runs (``make compare``), zero
       differences, seen to fail on a one-clock shift; lockstep unit benches
       of each changed unit against release 1.1's.
     - passed: make compare, 12 of 12 runs equal over 3,098,446 clocks
       (commit 7276123), fails on det_valid or smp_valid a clock late; lane,
       partition and channelizer lockstep benches, 0 mismatches
   * - A2
     - high
     - With the bins of one task split over the two accumulator SRAMs, a
       rule "lower bin wins on equal metrics" with no phase limit lets a
       later phase's bin 2 replace an earlier phase's bin 5 of equal metric
       in the dwell's last symbol. Release 1.1 keeps the earlier one, so the
       despreader would start half a chip later and de-rotate 150 kHz off.
     - The peak detector keeps release 1.1's choice exactly. A later task
       replaces the maximum only on a greater metric, and within one task the
       lower bin wins on an equal metric.
     - Directed partition unit cases with equal metrics across two phases and
       across the two SRAM words of one phase, against the model.
     - passed: unit cases search3_ties_phase, _ties_word, _ties_both and
       their LANES = 4 twins, which catch four altered tie rules
   * - A3
     - high
     - A die goal of 8% assumes a core sized from synthesis area. Sized from
       the routed cells at 52% flat, as release 1.0 was, a 10% area cut gives
       a core of about 1,926 um and a die of about 2,686 um with release
       1.x's margins, 4.7% below release 1.1.
     - The core is sized from the routed cells with the growth that the runs
       measure. The die goal is 5% (a side of 2,682 um or less), and the
       margins are derived from the kit's rules side by side.
     - Outline derivation at the RTL freeze in the run record; the
       utilization step of ``make signoff`` at 52% flat or less on the routed
       chip.
     - passed: outline derivation in the run record area-recovery, section
       5; routed chip at 51.90% flat (layout of commit 7276123); die 2,630 um;
       utilization step of run release-2.0-try1
   * - A4
     - medium
     - The ADC's south keep-out takes 30 um of the 60 um south ring band.
       Cutting every band by about 24 um leaves about 6 um for the TopMetal1
       and TopMetal2 ring on the south side, too narrow for two wide
       TopMetal2 lines at the 5 um spacing of rule TM2.bR.
     - Each side's margin is derived on its own, the south side with the
       keep-out in it.
     - Floorplan check, and the TM2.bR and keep-out steps of ``make
       signoff`` on the new outline.
     - passed: the keep-out lies inside the core and every side's margin
       is 350 um; floorplan check, TM2.bR and keep-out steps of run
       release-2.0-try1
   * - A5
     - medium
     - At LANES = 2 (seven bins) one bin has no mirror and still needs two
       clocks on eight multipliers, so two lanes deliver 30 M tasks/s
       against 32 M needed, and the task queue overflows within a symbol.
     - The partition supports LANES = 3 and 4 with eight bins only.
       LANES = 2 stops elaboration with a message.
     - Unit case that elaborates the partition at LANES = 2 and expects the
       message; the partition's unit bench at LANES = 3 and 4.
     - passed: unit case search2_elaboration, which fails with the message
       weakened to a warning; partition unit cases at LANES = 3 and 4
