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

==========================  ========  =======  ===========  ============
Unit                        Cells     Flops    Area um2     Share
==========================  ========  =======  ===========  ============
``window_bank``             4,585     4,120    265,818      22.2%
``lane`` (one of 3)         4,173     524      68,051       17.1% (3)
``accumulator``             2,862     736      66,985       5.6%
``peak_detect``             1,949     617      51,940       4.3%
``correlator_feed``         2,602     0        27,667       2.3%
``task_queue``              977       237      22,154       1.9%
``channelizer``             15,337    2,642    285,140      23.8%
 of it ``polyphase_filter`` 7,080     1,233    131,325
 of it ``resampler``        3,988     804      80,137
 of it ``channel_dft``      4,294     599      72,472
 of it ``twiddle_rotator``  1,594     70       20,174
``despreader``              3,854     762      76,012       6.4%
``record_fifo``             3,020     590      58,943       4.9%
``capture``                 1,528     391      35,419       3.0%
``history_port``            1,321     435      35,070       2.9%
``register_file``           1,305     267      26,508       2.2%
``ring_port``               854       246      20,982       1.8%
==========================  ========  =======  ===========  ============

The sample windows hold the 63 latest reduced samples of every channel (8
bits each, 4,032 flops) and are left as they are. The channelizer, the lanes and the accumulator with the peak
detector are the candidates of the plan; the chip level's FIFOs and
context state are trialled too.
