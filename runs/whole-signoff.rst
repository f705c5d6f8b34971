..
   ----------------------------------------------------------------------------
   whole-signoff.rst : both levels rebuilt from the sources and signed off
   ----------------------------------------------------------------------------

=======================================
Run record: whole sign-off, both levels
=======================================

1. Runs
=======

Both levels were rebuilt from synthesis with ``make`` (8 threads) on each
commit named below, and ``signoff run`` was run whole on the partition and
then on the chip, from a clean checkout of the commit with the shared build
folder. The flow takes about two minutes a level to the routed database and
four minutes for the chip's GDS; a whole sign-off run took 19 minutes at the
partition and 34 minutes at the chip. The runs that decided something are
given in the following table.

=========  =======  ===============================================  ==========  ===============  ===============
Run        Level    Change                                           Overflow    Setup (ns)       Hold (ns)
=========  =======  ===============================================  ==========  ===============  ===============
route-s2   search   rebuilt; tap nets renamed                        1           +0.459           +0.080
route-t12  tukuche  lock-up latches at root hops, channel 90.72 um   5           +0.528           +0.111
route-t13  tukuche  buffer at the ADC clock pin                      17 (stop)   +0.367           +0.061
route-t14  tukuche  core sized for 52% on the routed chip            2           +0.940           +0.046
route-t15  tukuche  no latch behind a synchronizer stage             0           +0.677           +0.089
route-t16  both     port diodes in the partition, ring mux tap       5           +0.681           +0.027
=========  =======  ===============================================  ==========  ===============  ===============

Overflow is the chip's global-route overflow in tracks (the partition's for
route-s2). Setup and hold are the flow's extracted figures at the slow and
fast corners; route-t13 stopped at the global-route gate and gives its
global-route figures.

2. Partition
============

The first whole run of the partition (signoff-s1, route-s2) stopped the
netlist checks: a clock tap buffer and its output net shared one name, which
the sign-off netlist reader refuses. Tap and trunk nets now carry their own
names. The structure check then listed the four lock-up latches at the
segment ends and the unread ``test_mode`` input, both now listed with their
reasons. The gate-level run ``align`` failed on a DETECT record while its RTL
run passed; the two had been built from two states of the testbench, which
was being edited during that run, and a repeat on one state gave identical
ports at gate level and in the RTL over every cycle. Sign-off runs are made
from a clean checkout since then.

The second run (signoff-s2, commit bc32565) ended OPEN with 27 checks
passing and mutants open at 18 of 30. Lines of its report::

    PASS  slack        36 of 36 items passed, 184 s
    PASS  gatesim      22 of 22 items passed, 468 s
    PASS  drc          3 of 3 items passed, 1024 s
    OPEN  mutants      1 of 2 items passed, 696 s
    figures: ... power_mw=22.976 ... setup_slack_ns=0.67278 hold_slack_ns=0.094078

3. Chip level
=============

3.1 Timing and scan
-------------------

A rebuild from synthesis stopped at the global-route gate on a scan hop
from a core_clk flop into an out_launch_clk flop (hold -0.86 ns), since the
launch clock arrives about 1 ns later behind its divider. The stitcher now
traces each flop's clock to its root and puts a lock-up latch at every
change of root inside a segment. The crossings check then found four
synchronizer first stages that fed such a latch, so every synchronizer flop
is now stitched just ahead of a flop of its own root.

In shift mode the ring port's registers saw core_clk 1.5 ns after the
registers' mean (port skew, at most 1.2 ns), because the ring clock mux hung
on a leaf of the north tree. The mux's core_clk input now has its own tap
from the north trunk stage.

3.2 Floorplan
-------------

The buffer that now drives the ADC's clock pin (0.69 ns of slew against the
0.3 ns of its view) moved the placement enough to overflow the capture band
by 17 tracks (route-t13). Both narrow bands, the capture band and the
history channel, had been sized with the core from the scanned cells plus
8%, while the routed chip came out at 52.5%. The core is now sized from the
growth that the routed runs measured (8.7% on the chip's own cells, 4.3% on
the partition's): 1,991.52 x 1,988.28 um, die 2,752 um, capture band
107.4 um. The routed chip is at 51.9% flat (50.9% placed).

3.3 Layout sign-off checks
--------------------------

The trial runs on route-t12 to route-t16 found the faults in the following
table, each fixed before the next run.

==============  ===========================================================  ====================================================
Check           Finding                                                      Fix
==============  ===========================================================  ====================================================
gatesim, power  benches did not build: the kit's timing view gives an        analog pads modelled open in simulation
                analog pad's pad pin itself as function, a loop on AVDD
equiv, rtl      the partition's scan inputs differ from synthesis            held at 0 with scan_en in the comparison
crossings       1,672 crossings unlisted                                     listed by scheme (13 of 13 pass)
electrical      ADC clock pin slew 0.69 ns                                   buffer beside the pin
antenna         371 against 200 into the partition's scan_in[3]              diode at each of the partition's inputs
clocks          ring port skew 1.517 ns in shift                             early tap for the ring clock mux
drc             metal window density under 25% beside the ADC, Metal2        own metal fill in tiles, by local density
                33.8% of the die
drc             GFil.i: GatPoly no-fill mark 480 x 380 um                    mark in pieces within 400 um
drc             metal fill off the 5 nm grid                                 fill snapped to the grid
==============  ===========================================================  ====================================================

In the route-t14 trial the density rules passed (Metal2 49.9% of the die,
every window between 25% and 75%), LVS passed 26 of 26 items, and the only
DRC misses were the off-grid fill shapes. The partition is checked at the
chip level as a black box on the strength of its own clean run. Its inner
via cells are then left out, which the check reports as width and area
markers on the partition's wires; those markers are not counted, and the
partition's own DRC run passes on the same GDS.

4. Whole sign-off runs
======================

After the last layout change (route-t16) and the bench's exact model checks
(commit dfab624), both levels were run whole from a clean checkout of commit
156a033 with ``--record``. Both passed. Lines of the reports::

    signoff-s3 (search)
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS search: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    signoff-t16 (tukuche)
    PASS  crossings    13 of 13 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=98.776 period_ns=8.333 setup_slack_ns=0.93968 hold_slack_ns=0.049487 ...
    SIGNOFF PASS tukuche: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures of both runs are given in the following table.

===================================  ===================  ===================
Figure                               search               tukuche
===================================  ===================  ===================
setup, func, slow (ns)               +0.675               +0.940
hold, func, fast (ns)                +0.098               +0.049
setup, shift, slow (ns)              +3.026               +1.337
static IR, VDD / VSS (%)             0.034 / 0.024        0.416 / 0.305
power, workload, typical (mW)        23.05                98.78 (pads 36.5)
mutants, all / control               26 of 30 / 18 of 20  28 of 30 / 17 of 20
coverage, lines / branches (%)       98.8 / 97.7          99.1 / 98.8
synthesized cells                    26,156               28,678
===================================  ===================  ===================

The chip's density rules passed in the same run. The partition is checked
at the chip level as a black box on the strength of its own run, and the
raw resets' reach past the test-mode bypass gates is listed as ``other``,
which sign-off takes on its reason.

5. Mutant survivors
===================

The survivors of both runs are given in the following table with the
reason that no test reaches them.

=========================================  ===================================================
Survivor                                   Reason
=========================================  ===================================================
despreader agreement bit (chip 7)          changes only the early, punctual and late counts
                                           that steer timing votes; every chip case and the
                                           127-byte frames at +-80 ppm decode the same in the
                                           model with it
scan_en at its pad (chip 14)               scan_en drives only the clock gates' test enable,
                                           and the RTL has no chains; the scan shift
                                           simulation covers the netlist
lane bin in the idle path (chip 90,        the bin changes only while the lane is idle, and a
search 18)                                 load sets it to 0 before any stage is valid
window hold and busy paths (chip 102,      reached only when a sample meets its channel's
109; search 6, 27, 99)                     queued task; at LANES = 3 a task waits at most 17
                                           clocks and the channel's next sample comes at least
                                           23 clocks later
task overflow never reset (search 8)       overflows cannot occur at LANES = 3
dwell symbol never reset (search 98)       set to 0 at the first boundary and used only under
                                           the dwell's active flag
=========================================  ===================================================

The bench also showed two test-mode behaviours that the specification's
port tables leave open: a CAPTURE soft reset does not reach the write side
in test mode, and out_clk carries core_clk in test mode while rst_n is low.

6. make signoff
===============

``make signoff THREADS=8`` on a clean checkout of commit a02c441 (run
signoff-make) passed all 18 steps in 62 minutes. The layout was up to date,
both sign-off runs passed again with the record check (search 29 checks,
tukuche 31), and the project's checks gave the results in the following
table.

=========================  =============================================================
Step                       Result
=========================  =============================================================
keep-out                   0 faults on the DEF and the filled GDS; 31 drawn shapes
                           within 30 um, all of ADC nets
ADC supply EM, 12 mA       0 faults (10 um wires, 441-cut Via2 arrays)
ADC supply nets            0 faults in the DEF and in the sign-off LVS extraction
TM2.bR                     0 places closer than 5 um (DEF and GDS)
IR split                   VDD 0.416 + 0.034 = 0.450%, VSS 0.305 + 0.024 = 0.329%
utilization, placed        chip flat 50.9%, chip own 46.5%, search own 58.5%
clock report, slow         insertion 2.492 ns, skew 0.379 ns over 12,221 register
                           clock pins, SRAM clock pins 1.956 to 2.099 ns
flat timing, func          setup +0.798 / +1.748 / +2.212 ns, hold +0.109 / +0.061 /
                           +0.021 ns (slow / typical / fast)
flat timing, shift         setup +1.244 / +5.958 / +8.498 ns, hold +0.109 / +0.061 /
                           +0.021 ns
scan shift                 4 chains of 3,180 and 3,181 flops, 0 mismatches
start-up, four states      15,000 reads over 3,000 cycles, 0 unknown
=========================  =============================================================

Flat timing reads both levels' sign-off netlists and parasitics; 59 drivers
have no parasitics there and are timed without wire load. Flat hold at the
fast corner (+0.021 ns) is below the level-by-level figures (+0.049 ns at
the chip, +0.098 ns in the partition). The routed chip is at 51.9% flat
utilization.
