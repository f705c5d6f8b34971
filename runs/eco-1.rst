..
   ----------------------------------------------------------------------------
   eco-1.rst : ECO 1, the capture break, on the released chip
   ----------------------------------------------------------------------------

========================
Run record: ECO 1
========================

1. Cause
========

Release 1.0 decodes every written symbol window. A CAPTURE reset in
mid-traffic discards ADC words while the channelizer, which is not reset,
goes on with consecutive tags, so the samples next to the discarded words
mix both sides. In the bench run capture_reset a channel 6 frame then read
its PSDU byte 0xA4 as 0x14 and still ended with END 0x01, a wrong frame that
a host would take as complete::

    MISMATCH 697145.930 ns: f_workload channel 6: frame PHR 01 PSDU 14 END decoded, not in the model

The fix is the break rule of the Tukuche-PS Interface Description, section
3.4: a break is marked when capture stops while it runs, its region covers
the first 8 tags after capture resumes, and a symbol window that holds a
tag of the region is never decoded (END 0x00 in PHR/PSDU, a false alarm in
SFD search). The region's length and the fault list (E1 to E3) are in the
Tukuche-PS Interface Description, section 3.4, and the design review.

The ECO's bench runs also showed that the release's record FIFO counts
every END record in COUNT_FRAME.FRAMES and STATUS.FRAME_DONE, END 0x00
included, where the Interface Description counts END 0x01 only. No release
run produced an END 0x00, so it did not show before. ECO 1 fixes it too.

2. Patch
========

The RTL stays as released in ``rtl/``. ``eco/rtl.patch`` adds
``capture_break`` (the break and its region, kept as ages in tags, 30
registers), ``break_check`` (a job whose window meets the region is
cancelled, and the scheduler's copy of the window start is set into the
abandon band, so that the released scheduler abandons the context) and the
payload bit in the record FIFO's frame count. The changed registers of the
released design are ``u_despreader.sel_first[8:0]`` and
``u_despreader.job_cancel`` (one mux or OR gate in front of each D pin) and
the frame count's registers behind one gate of the record FIFO.

The ECO stage (``eco/eco.mk``) synthesizes the patched chip as the
equivalence reference and the new logic alone (``eco/eco1_patch.sv``, 330
cells). ``eco/eco1_place.tcl`` reads the routed release database, takes the
fillers out, adds the cells, connects them to the released nets (one buffer
beside each released driver that the patch reads) and to the D pins that it
drives, places them at the centre of their pins with every released cell
locked, stitches the 30 registers, which are scan flops, into scan chain 1
between ``u_despreader.job_finished`` and ``sel_first[0]`` (both on the
north branch of core_clk, so no lock-up latch is needed; chain 1 grows from
3,180 to 3,210 flops) and writes the ECO's chain list, hangs them on four
new leaf buffers of the core_clk tree, repairs only the new nets (the released cells and nets are held with
dont_touch and locked) and places the fillers again. It stops if any
released cell moved, changed size or was removed. ``eco/eco1_route.tcl``
routes the touched nets incrementally, then the release's extraction,
stream, seal ring and fill follow.

The cells and nets changed are given in the following table (the final
ECO, signed off in run release-1.1).

===============================  =======
Item                             Count
===============================  =======
cells added                      462
  registers (scan flops)         30
  break and frame-count logic    287
  buffers on released nets       41
  clock leaf buffers             4
  repair buffers                 100
released cells removed, resized  0
  or moved
nets on the new cells' pins      517
released nets with wires         55
  rerouted
nets rerouted (sign-off)         690
router violations, antennas      0, 0
===============================  =======

The placement and the new cells are shown in
``doc/images/tukuche_eco1.png``: the break logic stands beside the
despreader north of the partition, and the repair buffers carry the
channelizer's tag and valid from the south up the east channel.

3. Sign-off
===========

``signoff/tukuche-eco1.toml`` includes the chip's locked limits and
crossings, signs off the ECO's layout and proves it equal to the patched
synthesis. Its ``[frozen]`` table keeps ports, pins, pin order, outline and
placement against the release database, and gives the reasons for the items
that it leaves out. Its goals are the ECO's own targets: at most 500 cells
added, none removed, resized or moved, at most 1,000 nets rerouted.

The first whole run (eco-w1) passed 31 checks and failed electrical on two
new pins::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst eco1_579_/A_N 2.682 ns (at most 2.507)

The placement estimate read those long nets low. Repair on the new nets
with a slew margin of 25%, a capacitance margin of 20% and wires cut at
400 um cured it (19 of 19 items). The second whole run (eco-w2) then failed
the clock-pin slew at the typical corner on one new register::

    fail slew/func/typ_1p20V_25C: 153.54 ps (at most 150), u_capture_break.enabled$_DFF_PN0_/CLK; 1 of 5486 pins over

Its leaf, a sg13g2_buf_4 like the tree's, drove a group spread by repair.
The four new leaves are now sg13g2_buf_8, and the third whole run (eco-w3)
passed.

The first release run (release-1.1-try1) then passed both sign-off runs
with the release bars and failed the six port timing steps on one row::

    chip registers in no chain           30                0              FAIL     u_capture_break.brk_first_age[0]$_DFFE_PN0P_, ...

The new registers were plain flops. They are now scan flops in chain 1,
and the port timing passes in both modes at slow and fast, with the scan
shift at 0 mismatches on all four chains (3,181, 3,210, 3,181 and 3,180
flops). The figures were recorded again (eco-r4) and the release run
repeated (release-1.1).

The main figures before and after the ECO are given in the following
table.

==================================  ===================  ===================
Figure                              release 1.0          ECO 1 (release-1.1)
==================================  ===================  ===================
setup, func, slow (ns)              +0.645               +0.339
hold, func, fast (ns)               +0.026               +0.023
setup, shift, slow (ns)             +1.313               +1.313
static IR, VDD / VSS (%)            0.419 / 0.301        0.420 / 0.301
power, workload, typical (mW)       99.43                99.76
clock-pin slew, typical (ps)        57.8                 107.9
cells at synthesis                  28,037               28,311
equivalence                         against release      6 of 6 items against
                                    synthesis            the patched synthesis
==================================  ===================  ===================

Run eco-w3 ended ``SIGNOFF PASS tukuche-eco1: 32 passed; not applicable:
faults, record`` without the release bars, so its DRC ran every rule of the
kit with density (3 of 3 items), and it recorded its figures in
``runs/signoff.csv``. The partition was signed off again whole (search-e1,
``SIGNOFF PASS search: 28 passed``), since its bench now plays the patched
chip around it; its layout and views are release 1.0's.

The worst setup path of the chip is now the ECO's: from the scheduler's
window start through the released scheduler and the new mux into
``u_despreader.sel_first``. The worst hold path is the release's scan
path of the history port. Equivalence passed 6 of 6 items against the
patched chip's synthesis, with every register's next state; the rtl check
passed 7 of 7 against the patched RTL.

4. Bench
========

The following runs fail on the release RTL and pass on the patched RTL, in
Verilator (the sign-off's bench) and in the simulator of
``tools/README.rst``.

==============================  ===========================================  ==========
Run                             Release RTL                                  ECO 1
==============================  ===========================================  ==========
capture_reset +start=30         fails in both simulators: the channel 6      passes
                                frame above ends with END 0x01
break_states                    not run (needs the patched testbench)        passes
break_extend (E1)               not run                                      passes
break_pause (E2)                not run                                      passes
==============================  ===========================================  ==========

``tests/cases/chip/bad_break_*.patch`` (five faults in the patched RTL: a
region one tag short, a first tag one early or late, a second break that
moves the first, no break at a CAPTURE reset) each fail the break run that
its header names. The release's capture_reset miss stays listed in
``signoff/pending`` for the release chip. Coverage and mutants ran on the
patched design in release-1.1: mutants 27 of 30 and 17 of 20 (the release's
survivors, none in the new logic), coverage 99.2% of lines and 98.8% of branches
(release 1.0: 99.1% and 98.7%).

5. Not checked
==============

A break with a frame in flight (the stale FIFO pops of a CAPTURE reset
mid-frame) cannot be placed at a known ADC word, so the chip runs judge it
leniently only (resets, capture_reset); ``python3 -m model.breaks --check``
covers its arithmetic. The kit's extra DRC rules ran on the final
ECO layout without the release bars (drc-eco1, 3 of 3 items, 23 minutes). The ID register reads the
same in releases 1.0 and 1.1.
