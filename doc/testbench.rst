..
   ----------------------------------------------------------------------------
   testbench.rst : chip testbench, its runs and its exact checks
   ----------------------------------------------------------------------------

=============================
Tukuche-PS Chip Testbench
=============================

1. Design
=========

The chip testbench (``tb/tukuche_tb.sv`` with ``tb/tukuche_tb_pkg.sv``) holds
the chip as ``dut`` with a ring host and a second ring part, an output
receiver and a model of the ADC macro that plays ADC words. It is written
from the Tukuche-PS Specification and the Tukuche-PS Interface Description.
The results that it expects come from the reference model in ``model/``,
computed beforehand by ``python3 -m model.vectors`` into
``tests/cases/chip``: for each case the ADC words, the model's records and
counts for every capture start, and for the sweep case the results for
every start of the sweep (section 3.3). ``python3 -m model.vectors --check``
recomputes every such file and compares it.

The testbench drives ``adc_clk`` and so decides which ADC words the capture
takes. It holds the clock low while CAPTURE_EN is written and at every
planned capture break, so that the words that reach the channelizer follow
from counts of clock edges and not from the phases of the three clocks
(section 3.1). The ring host steps once at each rising edge of ``ring_clk``
and then signals the tests, which read its state only after that step.

The testbench runs in Verilator, as the sign-off command builds it, and in
the simulator of ``tools/README.rst``. Each run is one ``+test=`` entry of a
design's bench. ``+test`` names one test or several, separated by commas,
which then run in turn with the clock settings of the first. ``+start=N``
gives the capture start of every playback from ``rst_n`` in the run, and a
run with such a playback fails without it. A run ends with ``BENCH PASS``
only when every check passed.

The chip is ``design.json``, with the RTL of ``rtl/``, and the partition's
bench (``designs/search.json``) plays the same chip around it. The testbench
is release 1.1's, with the break tests of section 3.5, and so is the run
list. Release 2.0 adds to it only (section 8). The sign-off's design check allows 12 runs, so a thirteenth run
(noise_frame from a capture start of 13 words, which caught a stuck bit of a
context's peak in one mutant draw) was tried and left out. ``make bench_sim`` runs every run of ``design.json`` in
the four-state simulator, each passing only on BENCH PASS with no mismatch.

2. Runs
=======

The runs of the released chip and the way each playback is judged are given
in the following table. A playback judged exactly is matched against the
model's records and counters at the run's capture start (section 3), and one
judged leniently may lose or cut frames but may not decode a complete frame
that the model does not have.

================  =====  ====================================================  ==============================
Run               Start  Playbacks                                             Judged
================  =====  ====================================================  ==============================
workload          31     f_workload from ``rst_n``, hypothesis rate            exactly from reset
ring              \-     no playback, the ring protocol, reset values and      register values
                         the ``rst_n`` sweep
offsets           35     b_offsets_drift, f_workload at +0.5% ``adc_clk``,     exactly from reset
                         then l_drift_votes (section 8)
zero_psdu         8      d_zero_psdu, a_single_frame, f_workload at -0.5%      exactly from reset
noise_frame       22     c_noise_then_frame, g_bins_bad_sfd, then              exactly from reset, the last
                         a_single_frame with DESPREAD_EN at 0                  a tag cycle later (counts)
align             3      e_align_dwell4, e_align_dwell1                        exactly from reset
resets            39     f_workload through every soft reset, then             leniently, then exactly from
                         a_single_frame after ``rst_n`` in mid-traffic         reset
search_reset      14     f_workload through a SEARCH reset and a channel       leniently, then exactly a tag
                         turned off and on, then e_align_dwell4                cycle later
capture_reset     30     f_workload through three CAPTURE resets at fixed      leniently, then exactly
                         words, then h_single_dwell1 after CAPTURE resets on   against the sweep
                         quiet input
overflow          26     f_workload with OUTPUT_EN at 0, capture overflow,     held records in order, then
                         then h_single_dwell1 twice                            exactly against the sweep
last_detect       17     e_align_dwell4, LAST_DETECT read at each detection    exactly from reset
test_mode         \-     no playback, the ring, resets, capture and            register values and counts
                         ``out_clk`` in test mode
================  =====  ====================================================  ==============================

The offsets run plays f_workload at a start of 35 words. There a detection of
channel 7 has its peak at tag 255, the last sample of its dwell symbol, and
its context starts at u = 256 while the newest written sample is 255. That
lag of 447 lay inside the abandon band of the Tukuche-PS Despreader Unit,
section 4, until the band was made to end at 446, and the run keeps the case.

The chip runs the twelve runs of the next table: release 1.0's runs above
with their starts and checks, align and last_detect in one run and the
three break tests in another (release 1.1). The table above describes each
test.

=====================================  =====  ==========================================================
Run                                    Start  Tests
=====================================  =====  ==========================================================
workload                               31     as released
ring                                   \-     as released
offsets                                35     as released
zero_psdu                              8      as released
noise_frame                            22     as released
align,last_detect                      3      align, then last_detect, both at a start of 3 words
resets,output_reset                    39     resets as released, then output_reset (section 8)
search_reset                           14     as released
capture_reset                          30     as released
overflow                               26     as released
test_mode                              \-     as released
break_states,break_extend,break_pause  17     i_break_states, j_break_extend, k_break_pause, each
                                              exactly from reset (section 3.5), watchdog 8 ms
=====================================  =====  ==========================================================

3. Exact checks
===============

3.1 Capture start
-----------------

The ports do not show which ADC word the capture takes first, so the
testbench sets it. ``adc_clk`` stops low before CTRL is written with
CAPTURE_EN and starts again once the write has been forwarded, and so has
executed. CAPTURE_EN then reaches the capture's enable synchronizer at the
first edge after the restart, and the word that the ADC model drives at that
edge is the first that the capture FIFO takes. The ADC model plays
``+start`` zero words from that edge and then word 0 of the case. The model gives
results for every start of 0 to 39 zero words, and a playback from ``rst_n``
is judged at the run's start alone: per channel the PHR, DATA and END
records are the model's, the DETECT record before each PHR is the model's,
and every DETECT record is a detection that the model raised. DETECTIONS,
FRAMES, LAST_DETECT and LAST_PEAK then equal the model's. At a start of 27
or 37 words the model decodes other frames of e_align_dwell1 than its
expected file has, and no run uses either.

3.2 A tag cycle later
---------------------

A playback that starts a whole number of tag cycles (512 samples, 5,120 ADC
words) after a playback from ``rst_n``, with the capture on throughout and
quiet words between, finds the channelizer as it was at that start. The
testbench plays its word 0 at that ADC edge and sets SEARCH_EN in the
symbol before tag 0, so that the first dwell starts at tag 0 as after a
reset. The playback is then judged at the run's start.

3.3 Sweep
---------

A CAPTURE reset at a random cycle or a capture overflow loses quiet words of
a count that the ports do not show, and the channelizer's tag counter runs
on. The sweep case h_single_dwell1 has a dwell of one symbol, so its results
repeat every 640 words with tags 64 higher. The model gives its results for
every count of 0 to 639 words before word 0, and the testbench takes the
starts and the tag offset (a multiple of 64) at which every record agrees, as
in section 3.1. ``python3 -m model.vectors --model-checks`` checks that the
frame decodes at every start of the sweep.

3.4 Free order and false alarms
-------------------------------

A window takes at least 90 clocks, three samples of its channel, from its
last sample to its decision, and within 48 samples after a window ends a
detection of that channel may be judged before or after the window
(Tukuche-PS Despreader Unit, section 10). The model applies a detection
that arrives sooner than three samples after a window before it, and
explores both orders of every detection in the 48-sample band. For every
start it lists the pairs of FALSE_ALARMS and DETECT_IGNORED that these
orders give. The testbench waits until CONTEXT_STATE reads 0, as the model
runs every context on the quiet input until it is idle, and then requires
the chip's pair to be one of the listed pairs. Where no detection falls in
the band the list has one pair and both counts are exact. FRAMES is checked
against the END records with payload 0x01 and against the model.

3.5 Capture breaks
------------------

The break cases of the patched chip plan their breaks in the header of
their ``.adc`` file, one line each:

.. code-block:: text

   // start   17
   // break   7400 reset 16
   // break   39736 reset 16 end 7

A break comes after the given number of words of the capture, counted from
its first word, and is a CAPTURE reset or a CAPTURE_EN pause. The given
count of case words is left out after it, as if they had arrived during the
break, and ``end C`` times a reset against the END of channel C's frame. The
model takes the words in the order the channelizer takes them and a break
at each planned count (``model.chip.run`` with ``breaks``), and the
testbench makes the chip take the same words.

``adc_clk`` stops once the planned count of words has been taken. For a
CAPTURE reset the count is a multiple of 8, and two more edges carry
fillers, so that the capture FIFO holds a whole number of channelizer frames
when the clock stops and drains to empty while the ring access runs. No
frame is in flight when the reset reaches the FIFO. The reset is written
while the clock is held. The words in the ADC word register and on the ADC
bus when the clock stopped, and those of the two edges after the restart,
in which the write side's reset synchronizer releases, are lost, and all
four are fillers. For a pause the clock stops after the edge of the last word
before the break, CAPTURE_EN is cleared, and four edges follow. The capture still writes the
two words in its registers and then takes no word, so the FIFO keeps the
words short of a channelizer frame. CAPTURE_EN is set again with the clock
held, and the next word is the first after the break. The model is asked
with the first word after each break. A hold without a break loses no word.

The model checks each break case as it writes it. No window may depend on
when the chip decides it against a break (the model's ``timing`` list), and
the last sample before a break may not lie two to four samples before the
end of a dwell. Since ``adc_clk`` stops there, every window that ends before
the break is decided during the hold, and a detection due within three
samples of such a window would then be judged after it, where the model
judges it before. The windows that change a context's state end out of the
free band of every detection (section 3.4), so FALSE_ALARMS and
DETECT_IGNORED are exact in all three cases with eight bins.

The three cases and what each decides are given in the following table.
All play at a start of 17 words with dwell settings of their own.

==============  ====================================================================================
Case            Breaks and what the records show
==============  ====================================================================================
i_break_states  four CAPTURE resets, 16 words left out at each, 994 to 1,220 tags apart: channel 1 in
                SFD search (abandoned, one false alarm, then decoded from the rest of its preamble),
                channel 3 in its PHR (END 00 with no PHR record), channel 5 in its PSDU (PHR, one
                DATA byte, END 00), and channel 7 after its last window is written (END 01)
j_break_extend  two CAPTURE resets 60 tags apart, no word left out. Channel 2's second PHR window
                holds the first region and waits for the first tag of the second, since the
                history writes samples in pairs, so it is decided against the extended region and
                abandoned (END 00, no PHR record). Channel 6's frame after both decodes
k_break_pause   three CAPTURE_EN pauses, each keeping five old words in the FIFO. At the first,
                channel 4's window ends on the region's first tag and channel 0's one sample
                before it, so a first tag one off either way changes the records. At the second
                200 words are left out in channel 6's PSDU. At the third, channel 3's context
                starts on the region's last tag
==============  ====================================================================================

The reset of i_break_states that is timed against channel 7's END must come
after the frame's last sample is written and before its END leaves. The
clock stops 40 words before the frame's last word while the RESET write is
posted, and starts again so that the last word is written 800 ns before the
write executes, 3 to 4 core clocks after the ring edge that follows the one
that sampled bit 63. The last sample is written about 500 ns after the last
word, and the END follows the window's 90 clocks or more. The testbench
checks at the port that the END left after the write executed, and the
exact match shows that the frame's last words were taken before the reset.
The instant of the reset between the two is set by these timings and is not
seen at the ports.

In a probe run of break_states in the simulator, which watched signals inside
the chip, channel 7's last sample was written 300 ns before the CAPTURE reset
request rose, and its END record was offered 517 ns after it.

The checks of the break tests were seen to fail on the five patches
``tests/cases/chip/bad_break_*.patch`` (a second break that moves the
region's first tag, a region one tag early, one tag late or seven tags
long, and a CAPTURE reset that marks no break), each applied to a copy of the
patched RTL and run in the simulator. Each failed in the case that its
header names.

4. Checks that are not exact
============================

The checks in the following table cannot be made exact, for the reasons
given.

===============================================  ==================================================
Check                                            Reason
===============================================  ==================================================
f_workload through soft resets (resets,          the resets land at random cycles, which the ports
search_reset)                                    do not show, and cut frames at those points
f_workload through CAPTURE resets                the words are known, but the run asserts that no
(capture_reset)                                  wrong frame ends whole, which release 1.0 does not
                                                 meet (section 5), and on the patched chip the
                                                 model lists windows there whose outcome depends on
                                                 timing
CAPTURE resets on quiet input (capture_reset)    the resets land at random cycles, with frames in
                                                 flight and stale FIFO words, so the playback after
                                                 them is judged against the sweep
f_workload with OUTPUT_EN at 0 (overflow)        the records that fit the full record FIFO depend
                                                 on the order in which the channels offer them,
                                                 which the model gives only within a channel, so
                                                 the held records are checked in each channel's
                                                 order and against the counts sent and dropped
FALSE_ALARMS and DETECT_IGNORED where a          the order is free within the band, so the chip's
detection falls in the 48-sample band            pair is one of a list (section 3.4)
tags after a CAPTURE reset at a random cycle     known only to a multiple of 64, since the tag
or a capture overflow                            counter is not visible at the ports
HYP_COUNT                                        within six samples of every enabled channel, since
                                                 the write that clears SEARCH_EN executes within
                                                 eight bit times
the instant of the timed CAPTURE reset           only its lower bound against the END is seen at the
(break_states)                                   port (section 3.5)
test_mode run                                    counts only, since test mode does not process ADC
                                                 data as in normal operation
===============================================  ==================================================

The checks of the test_mode run were seen to fail on the two patches
``tests/cases/chip/bad_test_mode_*.patch``, applied to a copy of the RTL.

A break with a channelizer frame in flight, where the frame pops stale FIFO
words, cannot be placed at a known word, so no break case has one. It is met
by the CAPTURE resets at random cycles of the resets and capture_reset runs,
judged leniently, and by ``python3 -m model.breaks --check``. A late
detection, whose peak lies before the first of two breaks and which arrives
after the second, has its first window across both regions, because the
search gives the tag of the peak in the last symbol of its dwell. Such a
window is abandoned whether or not the region kept its first tag, so
break_extend decides that with the window that waits for the second break
instead.

5. Known misses
===============

The capture start no longer depends on the simulator, and every run gives the
same result in both. The random numbers drawn from one seed still differ
between the two, so the clock phases and the random cycles of the soft resets
differ, but no exact check depends on them.

The capture_reset run of the released chip fails in both simulators. The
first of its three CAPTURE resets garbles the PSDU of a channel 6 frame (0xA4
read as 0x14), which then ends whole with END 0x01. The run allows cut and
lost frames but no wrong complete frame, which the specification does not
promise for release 1.0 after words are discarded. The patched chip ends that
frame with END 0x00, and the run passes there. The failure is the same line in
both simulators, apart from the clock phases in its time:

.. code-block:: text

   MISMATCH 697145.930 ns: f_workload channel 6: frame PHR 01 PSDU 14 END decoded, not in the model

Release 1.0 counts every END record in FRAMES and STATUS.FRAME_DONE, END 0x00
included, where the Interface Description, section 5.3, counts those with
payload 0x01. No run of the released chip gives END 0x00, so none shows it.
The patched chip counts only END 0x01, which the break runs check.

The align test run alone at a capture start of 15 words fails in both
simulators on one detection of channel 6 that the bench judges wrongly
(section 8.5). No run of ``design.json`` uses that start, and the bench is
not changed for it in release 2.0. The command that repeats it:

.. code-block:: text

   python3 scripts/bench_sim.py --plusargs "+test=align +start=15" --out build/align15 --jobs 1

6. Comparison with release 1.1
==============================

Release 2.0 keeps the search partition's ``det_`` and ``sts_`` outputs and
the channelizer's sample stream equal to release 1.1 on every clock. The
comparison runs the chip testbench on both RTLs and compares these ports
clock for clock. Release 1.1's RTL is the ``rtl/`` folder of commit 3ccc222.
Release 2.0 raised the ID register's revision, which the testbench reads, so
the extracted copy of release 1.1 has its revision set to 0x02 before the
build. No compared port depends on it.

6.1 Traces
----------

``tests/compare/compare_tb.sv`` is a top that holds ``tukuche_tb`` as
``bench`` and reads the ports by hierarchical reference, so that neither
``tb/`` nor ``rtl/`` changes. The ports are read at every falling edge of the
partition's ``clk``, half a period after the rising edge that registers them.
A trace line is written for every clock in which a port changed. It gives the
rising edges since the previous line and the new values in hexadecimal, with
``sts_hyp_count`` as its increment modulo 2^32. The trace ends with the count
of rising edges when the testbench calls ``$finish``, so a run that crashed or
was stopped leaves no end line.

The ports compared are listed in the following table.

=======================  ======================================================  ===========
Instance                 Ports                                                   Letters
=======================  ======================================================  ===========
``dut.u_search``         ``det_valid``, ``det_channel``, ``det_tag``,            V C T B P M
                         ``det_bin``, ``det_peak``, ``det_mean``
``dut.u_search``         ``sts_hyp_count``, ``sts_task_overflow``                H O
``dut.u_channelizer``    ``smp_valid``, ``smp_channel``, ``smp_tag``,            v c t i q
                         ``smp_i``, ``smp_q``
=======================  ======================================================  ===========

Every ``plusargs`` entry of the bench in ``design.json`` is one run, with
``+period_ns`` of the first clock added last as the sign-off command adds it,
and with the testbench's own watchdogs. Verilator builds the bench with the
kit's cell and SRAM models, the ADC model of ``tb/`` and the pad cells of
``tests/compare/pad_models.sv``. The kit's pad models declare the pad pin as
inout, which Verilator refuses on a chip input. The testbench's main process
becomes one C++ function of about 400,000 lines, which the compiler needs over
half an hour to optimize, so that file alone is compiled without optimization.
A build takes about 4.5 minutes.

A run fails when the bench exits with an error, prints no BENCH PASS or BENCH
FAIL line or more than one, leaves a trace without its end line, or runs
longer than ``COMPARE_TIMEOUT`` (900 s).

6.2 Comparison and targets
--------------------------

Both traces are read back into the value of every port on every clock. The
first clock at which a port differs is reported with the port and both
values, and the other ports that differ later are named. A run also differs
when it ends at another clock or gives another verdict. A reference run that
failed its bench is no reference and fails. A run of ``design.json`` without a
trace, a trace made with other plusargs, a trace that cannot be read or whose
sha256 differs from its list, and a list made with another bench all fail.

The targets are given in the following table. ``COMPARE_RTL`` names the RTL
under test (``rtl/`` by default) and ``COMPARE_JOBS`` the runs in parallel (2).

=========================  ==========================================================================
Target                     Action
=========================  ==========================================================================
``make compare``           runs ``COMPARE_RTL`` and compares it with the committed traces
``make compare-release``   runs release 1.1's RTL, extracted by ``git archive``, and ``COMPARE_RTL``,
                           and compares the two
``make compare-trace``     runs release 1.1's RTL and replaces the committed traces, only when every
                           run passed its bench
=========================  ==========================================================================

The committed traces are ``tests/cases/compare/*.trace.gz``, one per run,
with the list ``tests/cases/compare/runs.txt``. The list holds each run's
verdict, clocks, trace lines, the sha256 of its trace and its plusargs, and
one sha256 over the testbench files, the chip cases, the models and
``design.json``. Both are generated by ``make compare-trace``, which stops with
a message when commit 3ccc222 is missing from the clone. ``make compare``
needs no history, so it can run in CI.

6.3 Results
-----------

The runs are given in the following table with their times in
``make compare-release`` at two runs in parallel, on release 1.1 and on the
RTL of commit 885a01b. The committed trace files of the twelve runs hold
1,668,815 bytes in all.

======================================  =======  ===========  =======  ===========  =======
Run                                     Clocks   Trace lines  gzip kB  Release 1.1  885a01b
======================================  =======  ===========  =======  ===========  =======
workload                                101,543  73,709       72       1.5 s        4.4 s
ring                                    304,243  1            0.3      3.4 s        12.0 s
offsets                                 190,515  137,333      135      2.8 s        8.8 s
zero_psdu                               285,547  206,648      193      4.1 s        14.5 s
noise_frame                             305,575  218,173      188      5.1 s        16.9 s
align,last_detect                       255,161  178,971      165      3.4 s        11.0 s
resets                                  301,891  213,665      146      3.9 s        13.0 s
search_reset                            208,163  154,896      134      2.9 s        9.5 s
capture_reset                           181,512  129,439      114      2.5 s        8.2 s
overflow                                444,181  315,666      165      6.7 s        23.4 s
test_mode                               10,087   1,428        3        0.3 s        0.9 s
break_states,break_extend,break_pause   510,028  391,634      354      7.2 s        22.3 s
======================================  =======  ===========  =======  ===========  =======

The comparison gave the following results.

========================================================  ===========================================
Comparison                                                Result
========================================================  ===========================================
copy of 3ccc222's ``rtl/`` against a fresh run of itself  12 of 12 runs equal over 3,098,446 clocks
fresh run of release 1.1 against the committed traces     12 of 12 runs equal over 3,098,446 clocks
``rtl/`` of commit 885a01b, ``make compare``              12 of 12 runs equal over 3,098,446 clocks
``rtl/`` of commit 885a01b, ``make compare-release``      12 of 12 runs equal over 3,098,446 clocks
``rtl/`` of commit a2ba277, ``make compare``              12 of 12 runs equal over 3,098,446 clocks
========================================================  ===========================================

``make compare`` took about 6 minutes on commit 885a01b and on commit a2ba277, of
which the build took 4.3 minutes, and ``make compare-release`` took 10 minutes.

The additions of section 8 changed the bench, so ``make compare-trace``
renewed the committed traces from release 1.1 with the revision set to 0x02.
All twelve runs of release 1.1 passed their bench. The offsets run now spans
305,227 clocks and 220,869 trace lines, and the twelve traces hold 3,213,158
clocks. ``make compare`` on release 2.0's ``rtl/`` then found 12 of 12 runs
equal over 3,213,158 clocks.

The test output_reset (section 8) fails on release 1.1's output port, whose
OUTPUT reset cleared the ``out_`` flops on any core edge, so the copy of release
1.1 that the comparison builds takes that mend as it takes the revision; no
compared port depends on it. ``make compare-trace`` then passed all twelve
runs of release 1.1, the resets run now spans the added test, and the
twelve traces hold 3,241,174 clocks. ``make compare`` on the mended
``rtl/`` found 12 of 12 runs equal over 3,241,174 clocks (run compare-27,
and step compare of run release-2.0-m).

6.4 Seen to fail
----------------

The comparison was seen to fail on the two patches
``tests/cases/compare/bad_*_valid_late.patch``, each applied with
``patch -p1`` to a copy of release 1.1's RTL and run by
``make compare COMPARE_RTL=copy``. The first raises ``det_valid`` one clock
after the ``det_`` fields change, as a lane latency of 6 would. Ten runs
differ, the first at clock 20,174 of the workload run:

.. code-block:: text

   compare: workload_start31: first difference at clock 20174, det_valid release 1.1 1, new 0

The second raises the channelizer's ``smp_valid`` one clock late. Eleven runs
differ, the first at clock 12,519 of the workload run, and every later
``det_`` port differs too. The chip testbench passes all twelve runs on that
copy, and five of them on the first.

.. code-block:: text

   compare: workload_start31: first difference at clock 12519, smp_valid release 1.1 1, new 0

The comparison also failed, with its own message, on a missing trace, a
truncated trace file, a trace without its end line, an empty trace, a run
missing from the list, a list made with another bench, a missing list, other
plusargs, another verdict and an unreadable value, and on runs stopped after
2 s, a bench that exits with an error and a bench that writes no trace.

6.5 Limits
----------

The ring run changes none of the compared ports, and the test_mode run only
the sample stream and the hypothesis count, so ten runs carry the
detections. The comparison covers the 3.1 million clocks of the bench
vectors only. Verilator simulates two states from zero, so a difference
that only an unknown or random start value would show is not seen. A port
is read once per clock, after it settled, and a fault between two falling
edges is not seen. The fields are compared while their valid bit is low, as
the ports are on every clock, so a new RTL that leaves other values there
differs.

The committed traces belong to the testbench, its cases and the runs of
``design.json``. When any of these changes, ``make compare`` fails until
``make compare-trace`` renews the traces from commit 3ccc222.

7. Partition cases of release 2.0
=================================

7.1 Equal peak values
---------------------

The peak detector of release 2.0 must choose as release 1.1 does: a later
task replaces the maximum only on a greater value, and within one task the
lower bin wins on an equal value. Three cases of the search unit bench force
equal accumulator values at the peak. They are generated by
``tests/compare/tie_cases.py`` from ``model/search.py`` into
``tests/cases/compare/`` and run by ``tests/unit/search_tb.sv`` with
``+folder=tests/cases/compare/`` at LANES = 3 and 4.

Each channel repeats one symbol of 64 samples, found by a random walk from
tones at the planned bins, whose largest accumulator value lies at exactly
the planned hypotheses in every dwell after the first. The first dwell's
windows still hold the zeros of reset. With ``cfg_shift`` 0, ``cfg_floor`` 0
and ``cfg_ratio`` 0 every dwell of every channel gives a detection, which the
bench compares bit for bit with the model. The generator checks every dwell
after the first and stops when the peak lies elsewhere or when the model
reports another hypothesis than the planned one. ``--check`` compares the
files with a fresh run.

The planned hypotheses (phase, bin) of each channel are given in the
following table.

==========  ===  =======  ==================================  ========
Case        D    Channel  Equal peak values                   Reported
==========  ===  =======  ==================================  ========
ties_phase  1    0        (20, 5) (21, 2)                     (20, 5)
\           \    1        (20, 2) (21, 5)                     (20, 2)
\           \    2        (10, 7) (11, 0)                     (10, 7)
\           \    3        (33, 6) (40, 1)                     (33, 6)
\           \    4        (0, 4) (63, 3)                      (0, 4)
\           \    5        (62, 3) (63, 0)                     (62, 3)
\           \    6        (47, 4) (48, 3)                     (47, 4)
\           \    7        (5, 1) (6, 1)                       (5, 1)
ties_word   4    0        (20, 2) (20, 7)                     (20, 2)
\           \    1        (35, 3) (35, 6)                     (35, 3)
\           \    2        (8, 0) (8, 4)                       (8, 0)
\           \    3        (51, 1) (51, 5)                     (51, 1)
\           \    4        (27, 3) (27, 4)                     (27, 3)
\           \    5        (60, 0) (60, 7)                     (60, 0)
\           \    6        (14, 1) (14, 2)                     (14, 1)
\           \    7        (42, 5) (42, 6)                     (42, 5)
ties_both   2    0        (20, 6) (21, 2) (21, 7)             (20, 6)
\           \    1        (20, 2) (20, 6) (21, 0)             (20, 2)
\           \    2        (30, 4) (30, 5) (31, 3)             (30, 4)
\           \    3        (63, 0) (63, 7) (0, 5)              (0, 5)
\           \    4        (44, 2) (44, 5) (44, 7)             (44, 2)
\           \    5        (12, 3) (12, 4) (13, 3) (13, 4)     (12, 3)
\           \    6        (9, 7) (10, 7)                      (9, 7)
\           \    7        (57, 6) (57, 1) (58, 0)             (57, 1)
==========  ===  =======  ==================================  ========

In release 1.1 field f of ``u_acc0`` holds bin f and field f of ``u_acc1``
bin 4 + f. Channels 0 to 3 of ties_word split their pair between the two
SRAM words both there and in the mirror order that the respin allows (bins
0, 7, 1, 6 in ``u_acc0`` and 2, 5, 3, 4 in ``u_acc1``). Channels 4 and 5 split
it in release 1.1 only, and channels 6 and 7 in the mirror order only.

All six runs pass on release 1.1's RTL and on the RTL of commit 885a01b. The
cases were seen to fail on four changes to the peak choice of commit
885a01b's RTL, given in the following table at LANES = 3 with the existing
cases frames, short, fullscale, dwell3 and reset.

=================================================  ==========  =========  =========  ===================
Change                                             ties_phase  ties_word  ties_both  Existing cases
=================================================  ==========  =========  =========  ===================
later phase wins an equal value (``>=``)           fail        pass       fail       fullscale fails
higher bin wins within an SRAM word                pass        fail       fail       all pass
``u_acc1`` word wins against ``u_acc0`` word       pass        fail       fail       fullscale fails
lower bin wins an equal value in any later phase   fail        pass       fail       all pass
=================================================  ==========  =========  =========  ===================

7.2 Two lanes
-------------

The partition stops elaboration at LANES = 2 with the message
``search: LANES = 2 is not supported, only 3 or 4 lanes search eight bins``.
Verilator reports it as the warning USERFATAL, which ``-Wno-fatal`` lets pass,
so the unit case ``search2_elaboration`` lints ``search`` at ``-GLANES=2``
with ``-Werror-USERFATAL``. It passes only when the lint exits with an error,
the message stands on a ``%Error-USERFATAL`` line and no other error is
reported, so that it does not pass on another warning that stops the lint.
It passes on the RTL of commit 885a01b. It was seen to fail on release 1.1's
RTL, which elaborates seven bins at LANES = 2, on a copy of the RTL whose
message was reworded and on a copy that raises it with ``$warning``.

8. Additions of release 2.0
===========================

Release 1.1's testbench was held unchanged through release 2.0's RTL work,
and from the freeze on it grows by addition only. Every run, check, plusarg,
capture start and watchdog of release 1.1 stays, and ``git diff 3ccc222 --
tb/`` shows added lines alone, besides the ID constant. The additions are
given in the following table.

==========================  =========  ===================================================================
Addition                    Run        What it checks
==========================  =========  ===================================================================
ID revision 0x02            every run  the ID register reads 0x544B02 in its upper 24 bits (release 2.0)
l_drift_votes               offsets    eight frames at 2,500 ppm drift and 20 dB from ``rst_n``, judged
                                       exactly at the run's start of 35 words against the model
scan_en check               none       with ``+scan_en_check`` under its own top, at the RTL: eight clocks of
                                       ``scan_en`` at 1 in test mode advance both gated stages of HYP_COUNT
                                       by 8 (section 8.3, ``make scan_en_check``)
output_reset                resets     eight OUTPUT resets while DETECT records leave in bursts (floor and
                                       ratio 0, D = 2), each timed by a one-off shift of ``ring_clk`` to a
                                       chosen phase of ``out_clk``, each phase reached twice: ``out_`` changes
                                       only one core period after a rise of ``out_clk`` (the receiver's
                                       check), out_valid is 0 for three rises of ``out_clk`` after the
                                       write, and a whole record follows within two dwells
==========================  =========  ===================================================================

The output_reset test was seen to fail on the RTL whose OUTPUT reset
cleared the ``out_`` flops, in Verilator and in the four-state simulator, with
``MISMATCH 2616406.982 ns: output port: out_ changed 16.666 ns after the
out_clk edge, expected 8.333`` (and 24.999 and 0.000 ns at other phases); a
reset at the fourth phase lands on the launch edge itself and cannot show
that fault. It also failed on a copy whose OUTPUT reset did nothing (no
three rises with out_valid at 0, in 7 of 8 rounds) and on one whose output
unit stayed in reset (no whole record after the first write). It adds
233 us of simulated time to the resets run and about 0.5 s of processor
time. The phase that the bench reports is that of the ring edge that
samples the write; the reset's own core edge follows it by a fixed 3 to 4
core clocks, which the bench cannot see.

The directed case l_drift_votes lies in ``tests/cases/directed`` and is
written by ``python3 -m model.vectors --directed`` with the same model as
the chip's cases (``--check --out tests/cases/directed`` recomputes it).
Its eight frames, one per channel, drift by 2,500 ppm, about thirty times
the specification's 80 ppm, in alternating directions. A window then slips
one sample in about six symbols, so the despreader must step on nearly every
pair of agreeing votes (Tukuche-PS Despreader Unit, section 7), and a vote
decided on a wrong early or late count soon costs a symbol. At the run's
start all eight frames are detected and end whole, five of them with PSDU
bytes that the drift has corrupted, and the chip must decode every byte as
the model does. The case adds 956 us of simulated
time to the offsets run (1,587.6 us before, 2,543.5 us after) and 28,789
checks. Which frames decode depends on the capture start, so the case file
names its start (35 words), the expected file holds the model's results at
that start, and the run fails when its ``+start`` differs.

The twelve runs took 62 s of processor time in all in run v1, over the
40 s that the sign-off advises and that the plan asks. Release 1.1's bench
on its own RTL took 39.5 s in run rebuild-1.1 and release 2.0's RTL under
the unchanged bench 58.8 s (run r20-rec). The RTL of release 2.0 simulates
more slowly in Verilator: the ring run, which plays no case, took 3.35 s on
release 1.1 and 5.11 s on release 2.0, and the break runs 5.75 s and
10.21 s. The directed case adds about 4 s to the offsets run (2.42 s before,
6.39 s in run v1). The sign-off notes the excess and does not fail on it.
With the output_reset test the twelve runs took 49.7 s (run bench-27), and
41 s in the partition's sign-off of run release-2.0-m, where the chip's
sign-off gave no note of excess.

8.1 Mutant survivors
--------------------

The sign-off's default draw of release 2.0's RTL left six of the 30 mutants
of the whole design alive under release 1.1's bench. The following table
gives each survivor and its answer.

====  =====================================================  ============================================
No.   Mutant                                                 Answer
====  =====================================================  ============================================
1     ``u_accumulate.sum_lane`` without reset                no input shows it (section 8.2)
3     ``test_mode`` stuck at 0 at the select of the          no input shows it at the RTL (section 8.2)
      register reset's bypass multiplexer
12    bit 1 of the agreement count inverted where the        caught by l_drift_votes in the offsets run
      early and late streams take it (symbols 0 to 7)
18    ``u_dwell.before_last`` stuck at 1                     no input shows it (section 8.2)
20    ``scan_en`` stuck at 0 at its pad                      in the sign-off's set-aside class, counted as
                                                             a survivor; caught at the RTL by the scan_en
                                                             check (section 8.3)
22    rotator rounding constant 2048 made 2050               equal outputs for every input (section 8.2)
====  =====================================================  ============================================

Mutant 12 was repeated with the sign-off's command for its run
(``mutants/runs/12.log.cmd`` with the bench of this release). It fails in
the offsets run with

.. code-block:: text

   MISMATCH 2412059.158 ns: l_drift_votes channel 2: frame 0 decoded as PHR 08 PSDU 28 86 26 60 21 05 66 42 END, the model has PHR 08 PSDU 48 6f 43 f9 21 e5 cc d8 END

The chip bench then catches 25 of 30, under the bar of 26. The control draw
is met (17 of 20). Of the five survivors, four change no output on any input
(section 8.2), which the bar allows for. The fifth, mutant 20, belongs to a
class that the sign-off's own rule sets aside and was counted as a survivor
all the same (section 8.3). The pending row of ``signoff/pending`` therefore
gives the sign-off as its cause (its reason begins 'tool:'), names the
scan_en check as the check that stands in, and cites section 8.2 for the
four others.

8.2 Survivors that no input shows
---------------------------------

**Rounding constant.** In the half mode the rotator forms
(difference x 2896 + C) >> 12. The product is a multiple of 16, so
constants 2048 and 2050 give the same quotient for every difference.
``python3 scripts/rotator_rounding.py --second 2050`` tries all 32,768
differences and finds none that differs, and it fails with 2064.

**Sum lane without reset.** ``sum_lane`` is loaded on every clock from the
round counter, which is reset. Without its reset it differs from the reset
design only from the release of the reset to the first clock edge after it.
In that interval no accumulator stage is valid, so no SRAM word is written
and no update reaches the peak detector, and from the first edge on both
designs hold the same value.

**Register reset bypass.** In test mode the register file's reset follows
``rst_n`` through the bypass multiplexer of its reset stage. With the select
stuck at 0 it follows the stage's flop instead, which ``rst_n`` clears at
once (the core domain reset is bypassed too) and which sets at the first
rising edge of ``core_clk``. The register file therefore leaves reset one
clock later, and it misses only what it would take at that first edge. At
that edge every unit that drives it (the ring port, the capture, the search,
the despreader and the record FIFO) has left the same reset at the same
instant and presents its reset outputs, so no request, count or status event
arrives, and the register file's next state is its reset state in both
designs. Only scan shifting, which the RTL does not have, sees the stage's
flop in test mode.

**before_last stuck at 1.** With a dwell of three or four symbols the
mutant marks the phase-0 task of each middle symbol as the dwell's last. The
accumulator then sends that task's partial sum to the peak detector as an
update with restart, which overwrites the channel's running total and peak.
The next update of the channel is the phase-0 task of the dwell's last
symbol, which restarts them again before the phase-63 update that alone
raises a detection. The state written by the extra update is thus never
read. It would show only if the last symbol's phase-0 task were lost, which
the window bank does only when the task queue overflows, and at LANES = 3
the search keeps up with every sample (no run reports TASK_OVERFLOW). Release
1.1's bench in 468 run variants and the partition's lockstep bench over
500,000 clocks found no difference either.

8.3 scan_en at its pad
----------------------

Mutant 20 ties the pad pin of the scan enable's input pad to 0. Its line in
the chip's ``mutants/mutants.csv`` of run release-2.0 reads::

   20,all,survived,,rtl/tukuche.sv:158: scan_en stuck at 0 at pin pad of u_pad_n10_scan_en

**Loads.** In the RTL the pad's output ``scan_en_pad`` has one load, the
``scan_en`` input of ``u_search``. In the partition ``scan_en`` goes to the
window bank, task queue, dispatcher, lanes, accumulator and peak detector
and to the hypothesis counter in ``search`` itself, and in each of them
only to the ``test_enable`` input of ``clock_gate``, which is the SCE pin
of one ``sg13g2_slgcp_1``. The partition's synthesized netlist holds 91 of
these cells. The chip's sign-off configuration holds the input at 0 in its
``[[inserted]]`` entry, with the scan ports that the layout flow connects::

   hold   = { scan_en = 0, test_mode = 0, "u_search/scan_in*" = 0 }
   ports  = ["scan_in*", "scan_out*"]

**What the sign-off's report shows.** The sign-off's description of its
mutant check sets aside, as not proved, a survivor that shows only when a
clock gate's test pin rises where ``[[inserted]]`` holds that input at 0,
and says that on a large design this analysis may not finish, in which case
the mutant stays a survivor. The chip's report of run release-2.0 gives
mutant 20 among its survivors::

   survivor 20 (all): rtl/tukuche.sv:158: scan_en stuck at 0 at pin pad of u_pad_n10_scan_en

and sets no mutant aside: the verdicts of its 51 mutants are 42 caught,
1 equivalent and 8 survived. The partition's report of the same run sets
none aside either. Among its survivors is one test-pin mutant, which
inverts a gate's SCE pin and so raises it in every mode rather than holding
it low, and the partition's bar is met with it (26 of 30)::

   survivor 12 (all): rtl/clock_gate.sv:12: g_lane[0].u_lane.g_slot[0].u_slot_gate.test_enable inverted at pin SCE of u_windows.g_channel[0].u_hold_gate.u_cell

Mutant 20 is thus in the class that the sign-off's rule sets aside, and the
chip's check counted it as a survivor. The pending row keeps it open with a
reason that begins 'tool:', and the check below stands in.

**The scan_en check.** With ``+scan_en_check`` the bench runs one check
alone, in test mode. After a reset, with the search off, it reads HYP_COUNT
twice 16 clocks apart and expects equal values. From a falling edge of
``core_clk`` it then raises ``scan_en_level`` for eight rising edges, and
reads HYP_COUNT again. The counter's middle stage (bits 15:4) and upper
stage (bits 31:16) are clocked through two of the gates, so both must have
advanced by 8, and bits 3:0 must not have moved: from 0 the register reads
0x00080080. Other gates open as well during those clocks, and the run ends
after the check.

The chip bench ties the ``scan_en`` pad to 0 and, as the sign-off's design
check requires, never reaches into the chip; a first form that forced the
port from the chip bench failed that check (``bench/inside: 3 places where
the bench reaches inside the design``). The check therefore has its own
top, ``tests/scan_en/scan_en_tb.sv``, which holds the chip bench and, with
the plusarg, forces the chip's ``scan_en`` port to ``scan_en_level``. Under
the chip bench alone the check fails, and no run of ``design.json`` passes
the plusarg: on the final netlist every clock with ``scan_en`` at 1 shifts
the chip's scan chains, and a form of the check inside the test_mode run
failed there on the irq and output port checks (``MISMATCH 86716.507 ns:
irq: set while IRQ_MASK is 0``).

``make scan_en_check`` (``tests/scan_en/scan_en.mk``) runs that top with
``+test=test_mode +scan_en_check`` in the four-state simulator and in a
Verilator build of the comparison's sources (section 6) with
``scan_en_tb`` as the top, both at the RTL. A run passes only with BENCH
PASS, no mismatch and its ``SCAN_EN CHECK`` line, and the target fails
unless both runs pass. ``make signoff`` and ``make ci`` run it as a step of
their own (scan-en-check). On the RTL of release 2.0 both runs print::

   SCAN_EN CHECK: HYP_COUNT 00000000 idle, 00080080 after 8 clocks with scan_en at 1

**Seen to fail.** The sign-off's own command for mutant 20
(``mutants/runs/20.log.cmd``) cannot carry the check, since its bench is
the chip bench alone, with no top that drives the port. The check's top was
therefore built in Verilator on the sign-off's mutated design (run m20):
the files of ``mutants/bench0/build.log.cmd`` of the chip's sign-off in run
release-2.0-try2, ``mutants/mutated.v`` with its mutant select among them
(the same md5 sum, 2dd1a2c67a1d975240e00a0054d34683, as in run
release-2.0, whose RTL is the same), with
``tests/scan_en/scan_en_tb.sv`` added and ``scan_en_tb`` as the top. It was
run with the plusargs of ``20.log.cmd`` and ``+scan_en_check`` added::

   +verilator+seed+1 +verilator+rand+reset+1 +test=break_states,break_extend,break_pause
   +start=17 +watchdog_us=8000 +period_ns=8.333 +signoff_mutant=20 +scan_en_check

It fails on the mutant::

   SCAN_EN CHECK: HYP_COUNT 00000000 idle, 00000000 after 8 clocks with scan_en at 1
   MISMATCH 10186.235 ns: scan_en check: HYP_COUNT 00000000 after 8 clocks with scan_en at 1, expected 00080080
   BENCH FAIL

The same build passes without ``+signoff_mutant`` (no mutant: HYP_COUNT
00080080 after the eight clocks, BENCH PASS), and with the mutant but
without ``+scan_en_check`` it passes the break runs, as in the sign-off.

With the pad pin tied to 0 in a copy of ``rtl/tukuche.sv`` (the change of
mutant 20), the four-state simulator's run under ``scan_en_tb`` fails with
``MISMATCH 10632.930 ns: scan_en check: HYP_COUNT 00000000 after 8 clocks
with scan_en at 1, expected 00080080``, and so does the chip bench alone
with the plusarg, where nothing drives the port. Run without
``+scan_en_check``, the bench passes the test_mode run, and the target's
verdict then fails on the missing line (``failed, no line with 'SCAN_EN
CHECK:'``). These three runs are run scan-en-1.

On the final netlist the pad is checked by the scan-shift step of ``make
signoff`` (``scripts/scan_shift.py``), which shifts through all four chains
from the ``scan_en`` and ``scan_in`` pads.

8.4 Starts of the chip's cases
------------------------------

Before the directed case was written, mutant 12 was run in the five tests
with exact playbacks (workload, offsets, zero_psdu, noise_frame and align)
at every capture start from 0 to 39, 200 runs in all. None failed on the
mutant alone. The chip's cases carry at most 80 ppm of drift, where the
window steps about once in 200 symbols, so a wrong vote rarely moves it.

The sweep found a miss of its own. Run alone at starts 15, 27 and 37, the
align test fails with and without the mutant. At 27 and 37 the model
decodes other frames of e_align_dwell1 than its expected file has (section
3.1). At 15 every frame decodes as the model's, but the chip ignores one
detection that the model accepts::

   start 15 channel 6: detection bin 5 tag 452 peak 2852  ignored by the chip, not by the model

No run uses start 15. Section 8.5 traces the miss to the bench's
judgement of detections; the chip and the model agree there.

8.5 The ignored detection at a start of 15 words
------------------------------------------------

The figures of this section come from run align15, on the bench and RTL of
commit 02ab3b6. The miss of section 8.4 is repeated in the four-state
simulator, with ``SIMULATE_BENCH`` from ``tools/tools.mk``, by

.. code-block:: text

   python3 scripts/bench_sim.py --plusargs "+test=align +start=15" --out build/align15 --jobs 1

and in Verilator, with the comparison's build of the chip bench, by

.. code-block:: text

   python3 scripts/bench_sim.py --binary $PWD/build/compare/new/obj/bench --out build/align15v --jobs 1 \
     --plusargs "+test=align +start=15 +verilator+seed+1 +verilator+rand+reset+1 +trace=$PWD/build/align15v/run00.trace"

Both fail at the end of e_align_dwell1 on the same line, at 1,275,044.623 ns
in the four-state simulator and 1,275,159.158 ns in Verilator:

.. code-block:: text

   MISMATCH 1275044.623 ns: e_align_dwell1: the records received differ from the model at a capture start of 15 words
     start 15 channel 6: detection bin 5 tag 452 peak 2852 ignored by the chip, not by the model

At this start channel 6 raises two detections with bin 5, tag 452 and peak
2852, one tag cycle apart (samples 452 and 964 of the model). They differ
only in ``det_mean``, which no record carries. A copy of the testbench that
printed the despreader's signals in the four-state simulator gave the
following for the two, with the core clock counted from the start of the
run at 8.333 ns.

=================================  =================================  =================================
Signal or outcome                  First detection                    Second detection
=================================  =================================  =================================
``det_valid`` with channel 6       clock 116,793 (973,236 ns)         clock 132,154 (1,101,239 ns)
``det_bin``, ``det_tag``,          5, 452, 2852, 724                  5, 452, 2852, 729
``det_peak``, ``det_mean``
``hist_written_tag``               511                                511
context 6                          SFD search, starting peak 2832     PHR/PSDU, starting peak 2854
                                   (detection at tag 324)             (detection at tag 132)
window job of channel 6            none (next starts at clock         none (next starts at clock
                                   117,082, lag 2)                    132,408, lag 2)
chip                               accepted, DETECT record            ignored, ``sts_det_ignored``
                                   ``16 05 01 c4 0b 24`` at clock
                                   116,795
model, sample of arrival           accepted at 511                    ignored at 1,023
Verilator trace of ``det_``        clock 116,808                      clock 132,168
=================================  =================================  =================================

Neither arrival meets a window in progress, the abandon band or the free band
of section 3.4 (the model marks both with a fixed order). Between the two the
detection at tag 132 (peak 2854, clock 122,553) restarts the context, the
window at u = 261 finds the SFD at clock 126,736, and the PHR record 0x01
leaves at clock 130,574, so the second detection meets a frame in its PSDU.
DATA 0x69 and END 0x01 follow at clocks 134,418 and 134,419. The chip's
records of channel 6 are therefore the model's, byte for byte: DETECT at tags
252, 260, 324, 452 and 132, PHR 01, DATA 69, END 01 and DETECT at tag 65.
Both outcomes are those of the Tukuche-PS Despreader Unit, section 3, and the
Tukuche-PS Interface Description, section 7 (a higher peak in SFD search
restarts the context, a detection during the PHR or PSDU is ignored). The
chip and the model agree, and neither is at fault.

The mismatch comes from the testbench's judgement, in ``channel_faults`` of
``tb/tukuche_tb_pkg.sv``. The chip's DETECT records are paired with the
detections raised in order, but a raised detection counts as accepted by the
model when any of the model's DETECT records has its bin, tag and peak. The
model's one record of tag 452 therefore marks both detections as accepted.
The chip's next DETECT record after tag 132 is the one at tag 65, so the walk
passes over the second detection, finds it accepted by the model and not by
the chip, and reports it, since its order is not free. In every case file of
``tests/cases/chip`` and ``tests/cases/directed``, at every start and sweep
start, this is the only channel that raises two detections with equal bin,
tag and peak of which the model accepts one. No other start is judged wrongly
for this reason.

Release 1.1's RTL (commit 3ccc222, with the ID revision set to 0x02 as in the
comparison of section 6) fails the run in the four-state simulator with the
same line at the same time, 1,275,044.623 ns. The despreader's files are the
same in both releases, and the printed signals of channel 6 are identical
line for line. The release 1.1 run was not repeated in Verilator.

The fix belongs in the testbench alone. ``channel_faults`` should pair the
model's DETECT records with the detections raised by the same walk in order
that it uses for the chip's records, and take the model's acceptance of a
detection from that pairing, both in the walk and in the check of the
detections after the chip's last DETECT record. The RTL, the model and the
chip's bench vectors stay as they are. The change alters the judgement only
where one model record matches two raised detections, which happens only at
this start. It changes two tests of release 1.1's lines, so it is an
exception to the growth by addition of section 8, besides the ID constant. A
copy of the testbench with this pairing was run in the four-state simulator
with the results of the following table.

==========================================  ==========================  ==========================
Run (four-state simulator, seed 1)          Judgement as released       Records paired in order
==========================================  ==========================  ==========================
align at start 15, RTL of ``rtl/``          1 mismatch, BENCH FAIL      BENCH PASS
align at start 15, release 1.1's RTL        1 mismatch, BENCH FAIL      BENCH PASS
align at starts 0 to 39, RTL of ``rtl/``    not run                     fail at 27 and 37 only
the twelve runs of ``design.json``          not run                     all BENCH PASS
==========================================  ==========================  ==========================

At 27 and 37 the model decodes other frames of e_align_dwell1 than its
expected file has (section 3.1), and channel 5 decodes two frames where the
model has one. The paired judgement was not tried against a faulty chip or in
Verilator.
