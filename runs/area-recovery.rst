..
   ----------------------------------------------------------------------------
   area-recovery.rst : area trials of release 2.0
   ----------------------------------------------------------------------------

===================================
Run record: area recovery (2.0)
===================================

1. Baseline
===========

The baseline is release 1.1's RTL (commit 3ccc222, which holds it with the
capture break written in) synthesized by ``make synth`` with the settings of
release 2.0: the slow corner (1.08 V, 125 C), registers kept as written,
same-polarity flops, the RTL's clock gates kept, pads and scan cells not
used. ``make synth_area`` counts the standard cells of each level's netlist,
leaves out the SRAMs, the ADC, the partition and the pads, and counts every
flop at the area of its scan twin (sg13g2_sdfrbpq_1, 63.50 um2, in place of
sg13g2_dfrbpq_1, 48.99 um2), as the cell stands after the scan step.

The baseline of both levels is given in the following table.

============  ========  =======  ==============  ===============  ==============
Level         Cells     Flops    Flop area um2   Other area um2   Total um2
============  ========  =======  ==============  ===============  ==============
``search``    26,156    7,350    466,827         179,361          646,188
``tukuche``   28,277    5,402    343,130         206,957          550,087
Both          54,433    12,752   809,957         386,318          1,196,275
============  ========  =======  ==============  ===============  ==============

The goal of release 2.0 is at least 10% below this total, 1,076,647 um2 or
less. Flops are 68% of the area, so the trials look first at registers that
carry wide data through a pipeline, and then at multipliers and repeated
logic.

2. Units
========

Each unit was also synthesized alone by ``make trial_synth TRIAL_TOP=NAME``
(constraints/trial.sdc: the unit's clock at 8.333 ns, no I/O budgets), to
find where the area is. A unit alone comes out within a few percent of its
share of the level, because the level's synthesis optimizes across the
units. The following table gives release 1.1's units.

============================  ========  =======  ===========  ============
Unit                          Cells     Flops    Area um2     Share
============================  ========  =======  ===========  ============
``window_bank``               4,585     4,120    265,818      22.2%
``lane`` (one of 3)           4,173     524      68,051       17.1% (3)
``accumulator``               2,862     736      66,985       5.6%
``peak_detect``               1,949     617      51,940       4.3%
``correlator_feed``           2,602     0        27,667       2.3%
``task_queue``                977       237      22,154       1.9%
``channelizer``               15,337    2,642    285,140      23.8%
 of it ``polyphase_filter``   7,080     1,233    131,325
 of it ``resampler``          3,988     804      80,137
 of it ``channel_dft``        4,294     599      72,472
 of it ``twiddle_rotator``    1,594     70       20,174
``despreader``                3,854     762      76,012       6.4%
``record_fifo``               3,020     590      58,943       4.9%
``capture``                   1,528     391      35,419       3.0%
``history_port``              1,321     435      35,070       2.9%
``register_file``             1,305     267      26,508       2.2%
``ring_port``                 854       246      20,982       1.8%
============================  ========  =======  ===========  ============

The sample windows hold the 63 latest reduced samples of every channel (8
bits each, 4,032 flops) and are left as they are. The channelizer, the lanes and the accumulator with the peak
detector are the candidates of the plan; the chip level's FIFOs and
context state are trialled too.

3. Trials
=========

Each candidate was synthesized alone by ``make trial_synth`` before it was
adopted. Slack is the worst synthesis slack at the slow corner against the
8.333 ns clock; synthesis spends spare time on area, so it is a guide only
and placed timing decided. The equality of each adopted unit with release
1.1's at its ports on every clock is section 4.

3.1 Lane
--------

The trials of one lane are given in the following table (release 1.1 first).

=====================================================  ======  ========  =====  =======  ========
Trial                                                  Cells   Area um2  Flops  Slack    Adopted
=====================================================  ======  ========  =====  =======  ========
release 1.1: 16 multipliers, four stages               4,173   68,051    524    +2.52    -
products and sums in one stage, magnitude and metric   3,658   50,816    300    -1.12    no
in one, metric held two clocks
the same with registered coefficients                  3,956   54,939    320    -0.67    no
shift-and-add products, one-hot selects, an            3,538   52,591    330    -1.13    no
estimate stage
shift-and-add with a magnitude ordering stage          3,631   54,355    348    +1.49    in part
the same with a clock gate per buffer entry            3,510   53,376    348    +1.30    yes
halves formed as A +- B                                3,408   52,423    348    +0.76    no
fixed x15, x13, x7 and x2 multipliers per half         3,488   53,501    346    +0.22    no
adopted lane                                           3,510   53,399    348    +1.10    yes
=====================================================  ======  ========  =====  =======  ========

Mirror-pair product sharing with eight multipliers was not built. The lane's
buffer must hold bins 0 to 3 in the four clocks after the fifth, in release
1.1's order, so all four pairs' products are needed by about the sixth
clock, which takes at least 11 product units and storage for the second bin
of each pair. The adopted lane shares one coefficient select between bins b
and 7 - b and negates the b products of the mirror bin with a flag. Its
pipeline is products and halves, then the magnitude ordering, then the
metric, then the metric held one clock, so the latency at its ports stays 5.

3.2 Channelizer
---------------

The trials of the whole channelizer are given in the following table.

=====================================================  ======  ========  =====  =======  ========
Trial                                                  Cells   Area um2  Flops  Slack    Adopted
=====================================================  ======  ========  =====  =======  ========
release 1.1                                            15,337  285,140   2,642  -0.92    -
branch sum from the history taps in one clock, eight   12,958  226,500   1,933  -1.03    no
branch values kept, rotator and resampler in one
clock, coefficients only as wide as needed
the same with selects from flops and empty-tap         13,208  228,815   1,960  -0.95    no
gating on the coefficient
with filter coefficient, butterfly and resampler sum   13,329  234,820   2,066  -1.21    no
registers
one-hot table selects in place of coefficient          13,045  228,810   1,998  -1.16    yes
registers
explicit radix-4 Booth rows in the filter              13,089  232,405   1,998  -0.92    no
branch slot taken from the one-hot select              12,933  229,443   1,995  -0.83    yes
two-column resampler history (adopted)                 12,792  228,409   1,984  -0.90    yes
histories reset (section 5)                            13,048  227,994   1,984  -        yes
=====================================================  ======  ========  =====  =======  ========

Radix-4 Booth rows came out larger than the multipliers that synthesis
builds itself, and five shared branch multipliers would need extra flops to
hold each word, which is at the taps for two clocks only. Both were left out.

3.3 Partition units
-------------------

The partition's units other than the lanes, alone, are given in the
following table (release 1.1 / adopted, each as cells, area in um2 and
flops).

=====================  ==========================  ==========================
Unit                   Release 1.1                 Adopted
=====================  ==========================  ==========================
``accumulator``        2,862 / 66,985 / 736        2,136 / 47,872 / 504
``peak_detect``        1,949 / 51,940 / 617        2,190 / 52,422 / 573
``task_queue``         977 / 22,154 / 237          507 / 17,820 / 233
``dispatcher``         46 / 1,511 / 18             74 / 3,393 / 50
``dwell_control``      76 / 1,683 / 17             77 / 1,716 / 17
``correlator_feed``    2,602 / 27,667 / 0          2,596 / 27,530 / 0
``window_bank``        4,585 / 265,818 / 4,120     4,476 / 265,088 / 4,120
=====================  ==========================  ==========================

The accumulator shares one adder, one sum register and one write-data
register between both SRAMs, whose third and seventh stage clocks never
meet, and splits the word totals at bit 9. The peak detector ended slightly
larger: its channel total and ratio test now take two clocks, which raised
its worst synthesis slack from +0.30 to +3.09 ns. Repeated per-lane logic
was shared; per-channel state (400 flops) and the SRAM read and write-data
registers (256 flops) are set by the slot schedule and stay. Merging the
word statistics straight into the channel state would save up to about
6,000 um2 but gives other results when one channel's tasks arrive close
together, which the partition's ports allow, so it was not built.

3.4 Chip-level units
--------------------

The chip level's own units other than the channelizer, alone, are given in
the following table.

=====================  ==========================  ==========================
Unit                   Release 1.1                 Adopted
=====================  ==========================  ==========================
``record_fifo``        3,020 / 58,943 / 590        1,768 / 50,259 / 590
``capture``            1,528 / 35,419 / 391        807 / 29,004 / 386
``despreader``         3,854 / 76,012 / 762        2,528 / 62,931 / 711
``history_port``       1,321 / 35,070 / 435        898 / 31,786 / 433
``register_file``      1,305 / 26,508 / 267        1,052 / 23,568 / 255
``ring_port``          854 / 20,982 / 246          585 / 16,820 / 211
=====================  ==========================  ==========================

Most of the saving came from one clock gate for each group of enabled
flops (test enable on ``scan_en``) in place of a hold multiplexer in front
of every flop, 130 gates in all. The ring port's frame register stopped
after bit 47 and its transmit register kept the 34 bits that come from the
core, the register file had one soft-reset counter in place of four, and the
despreader dropped a redundant flag and its constant record flops. Lockstep
benches held each unit equal to release 1.1's over at least 1,000,000 clocks.

These units were adopted and then taken back (section 6). With 130 clock
gates at the chip level the chip's clock tree, whose trunk and band taps are
placed by script, gave gated branches of their own: the project's clock
report on the routed chip measured 1.634 ns of skew between register clock
pins against the limit of 0.6 ns, and 3.543 ns of insertion delay against
3.5 ns. The chip level's units are therefore release 1.1's, and the cut of
both levels is 10.61% in place of 13.93%.

3.5 Ring margins
----------------

The margins of release 1.x (70 um seal-ring offset, 70 um bond pad, 180 um
pad cell, 60 um band, 380 um a side) were derived again from the kit's rules
side by side (Tukuche-PS Specification, section 6.1): 60 um seal-ring offset
(Pad.dR), 70 um bond pad, 180 um pad cell and 40 um band, 350 um a side. The
ADC's keep-out lies inside the core, so the south side needs no more. The
30 um a side take 60 um off the die side.

4. Equality with release 1.1
============================

Every adopted unit keeps release 1.1's behaviour at its ports on every
clock. The runs that show it are given in the following table; each was
also seen to fail on a copy with one output delayed by one clock.

=======================================  ==================================================
Run                                      Result
=======================================  ==================================================
``make compare`` (chip bench, 12 runs,   12 of 12 runs equal over 3,098,446 clocks at the
partition's det\_ and sts\_ ports and     partition's ports and the sample stream (commits
the channelizer's sample stream)         a2ba277 and 7276123)
``make lane-lockstep``                   2,000,000 clocks, 0 mismatches; four more seeds
                                         and 10,000,000 clocks, 0
``make search-lockstep`` (partition      LANES = 3 and 4, 2,000,000 clocks each and four
with release 1.1's lane)                 more seeds of 5,000,000, 0 differences
``make channelizer-lockstep``            2 x 2,520,000 clocks, 0 mismatches (again after
                                         the histories took the reset)
``make top-lockstep`` (chip-level        six units, at least 1,000,000 clocks each, 0
units of section 3.4, since taken        mismatches; the bench left the tree with the units
back)                                    (commit 7276123)
=======================================  ==================================================

5. Outline at the RTL freeze
============================

The RTL was first frozen at commit f69b189, with the chip-level units of
section 3.4. Their clock gates broke the chip's skew limit (section 3.4), so
the chip level's own units went back to release 1.1's, and the RTL was
frozen again at commit 7276123. Both levels then synthesize to
1,069,384 um2 (partition 578,976, chip 490,408), 10.61% below the baseline.
The partition's placed cells grew 4.9% to routing (605,743 to 635,122 um2)
in the trial layouts, and the chip's own units grew 11.0% from synthesis to
routing (490,408 to 544,242 um2) in a trial layout of this RTL. The outline
derivation is given in the following table.

============================================================  ==================
Item                                                          Value
============================================================  ==================
Chip's own cells at synthesis, after scan                     490,408 um2
Chip's own cells routed (growth 0.11)                         544,353 um2
Partition cells placed (60% of its core, 236 rows)            605,743 um2
Partition cells routed (growth 0.05)                          636,030 um2
Macros (six SRAMs and the ADC)                                753,485 um2
Flat area                                                     1,933,868 um2
Core at 52% flat                                              3,718,977 um2
Core on the site and row grid                                 1,929.60 x 1,927.80 um
Die (margins 350.40 / 351.54 um and 350 um)                   2,630 um square
Pad pitch ((2,630 - 620) / 16)                                125.625 um
============================================================  ==================

The trial layout was sized with a growth of 0.10 and a core of 1,926.24 um
wide, which gave 52.05% flat on the routed chip, so the core took seven
more sites of width within the same die. The die side is even so that the
pad pitch lies on the 5 nm grid.

6. Result
=========

The adopted RTL and the outline against release 1.1 are given in the
following table. Synthesis areas are ``make synth_area`` (every flop at its
scan twin's area); routed areas are sign-off's cell area of the routed
layouts (run release-2.0-try1).

==================================  ================  ================  ========
Figure                              Release 1.1       Release 2.0       Change
==================================  ================  ================  ========
Partition at synthesis              646,188 um2       578,976 um2       -10.4%
Chip level at synthesis             550,087 um2       490,408 um2       -10.8%
Both levels at synthesis            1,196,275 um2     1,069,384 um2     -10.61%
Cells at synthesis                  54,467            48,545            -10.9%
Partition routed                    702,371 um2       635,524 um2       -9.5%
Chip level routed                   597,934 um2       543,164 um2       -9.2%
Core                                1,991.52 x        1,929.60 x
                                    1,988.28 um       1,927.80 um
Die                                 2,752 um square   2,630 um square   -8.7%
Power, workload, typical corner     99.76 mW          88.48 mW          -11.3%
==================================  ================  ================  ========

The chip level's own cut comes from the channelizer alone, since its
other units were taken back (section 3.4). Cutting those units again without
clock gates was not tried.
