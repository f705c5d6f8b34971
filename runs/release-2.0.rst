..
   ----------------------------------------------------------------------------
   release-2.0.rst : the release run of the area recovery
   ----------------------------------------------------------------------------

========================
Run record: release 2.0
========================


1. Run
======

Release 2.0 is commit cd5d64b: the RTL frozen at commit 7276123 with the ID
register's revision raised to 0x02, the chip bench grown by the directed
case and the scan_en check of the Tukuche-PS Chip Testbench, section 8, the
scan_en check's own top and make target, and the pending row of the chip's
mutant bar with its reason beginning 'tool:'. On a clean checkout of that
commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release
THREADS=4`` (run release-2.0) built both levels from the sources, ran
``signoff run signoff/search.toml --release`` and ``signoff run
signoff/tukuche.toml --release`` whole, and then the project's own steps.
It took 141 minutes, and 32 of its 33 steps passed. The one that failed is
the chip's sign-off run, on its mutant check alone (section 3).

The layout came out identical to that of runs chip-r2 and
release-2.0-try2: the chip's final GDS, DEF and netlist and the partition's
GDS have the same md5 sums (620584846e58e338326b714df5a2b7d6 for the chip's
GDS). Every figure of both sign-off reports equals release-2.0-try2's but
the bench's simulation time.

The step lines of the run::

    signoff: layout           passed    709 s
    signoff: signoff-search   passed   2460 s
    signoff: signoff-tukuche  failed   3822 s
    signoff: synth-area       passed      2 s
    signoff: bench-sim        passed     42 s
    signoff: compare          passed    594 s
    signoff: scan-en-check    passed    252 s
    signoff: lockstep         passed    205 s
    signoff: keepout          passed     37 s
    signoff: adc-supply-em    passed     17 s
    signoff: adc-supply-net   passed     14 s
    signoff: tm2              passed     23 s
    signoff: ir-split         passed      0 s
    signoff: utilization      passed      2 s
    signoff: clocks           passed      2 s
    signoff: flat-func-slow   passed      1 s
    signoff: flat-func-typical passed      2 s
    signoff: flat-func-fast   passed      2 s
    signoff: flat-shift-slow  passed      1 s
    signoff: flat-shift-typical passed      2 s
    signoff: flat-shift-fast  passed      1 s
    signoff: port-func-slow   passed      1 s
    signoff: port-func-typical passed      1 s
    signoff: port-func-fast   passed      1 s
    signoff: port-shift-slow  passed      1 s
    signoff: port-shift-typical passed      1 s
    signoff: port-shift-fast  passed      1 s
    signoff: scan-shift       passed      3 s
    signoff: startup          passed      3 s
    signoff: pad-list         passed     11 s
    signoff: handoff          passed     84 s
    signoff: unit             passed    136 s
    signoff: breaks           passed     16 s
    signoff: 32 of 33 steps passed

The last lines of the two reports::

    SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL tukuche (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults

The step scan-en-check ran the scan_en check in both simulators::

    SCAN_EN CHECK: HYP_COUNT 00000000 idle, 00080080 after 8 clocks with scan_en at 1
    SCAN_EN CHECK: HYP_COUNT 00000000 idle, 00080080 after 8 clocks with scan_en at 1

The committed comparison traces of ``tests/cases/compare`` name a digest of
the bench, and commit cd5d64b's bench lines had changed it, so ``make
compare`` (CI's comparison against the committed traces) failed at that
commit on the digest alone in run ci-cd5d64b, and the scan_en check's CI
step, which then waited for it, did not run. The release run's comparison
step runs release 1.1's RTL afresh and passed. ``make compare-trace``
renewed the digest in commit 0f6af31 with the twelve traces unchanged byte
for byte, and ``.ci/run`` on a clean clone of commit bfc96ae with an empty
HOME passed 12 of 12 steps in 56 minutes (run ci-bfc96ae).

2. Results
==========

The main figures of both levels are given in the following table, with
release 1.1's (run release-1.1) beside them.

=====================================  ======================  ==================
Figure                                 Release 2.0             Release 1.1
=====================================  ======================  ==================
Setup, slow corner, search / chip      +1.168 / +0.840 ns      +0.452 / +0.339 ns
Hold, search / chip                    +0.060 / +0.026 ns      +0.074 / +0.023 ns
Flat timing, func, setup / hold        +0.839 / +0.026 ns      +0.339 / +0.023 ns
Flat timing, shift, setup / hold       +1.055 / +0.026 ns      +1.249 / +0.023 ns
Insertion delay / skew, core_clk       2.525 / 0.289 ns        2.508 / 0.363 ns
Static IR, VDD / VSS (chip + search)   0.804% / 0.272%         0.454% / 0.325%
Power, workload, typical, chip         88.72 mW                99.76 mW
 of it pads                            36.51 mW                36.5 mW
Power, partition                       16.58 mW                23.0 mW
Cells at synthesis, search / chip      22,749 / 25,830         26,156 / 28,311
Standard-cell area at synthesis        1,069,938 um2           1,196,275 um2
Cell area routed, search / chip        635,524 / 545,097       702,371 / 597,934
Die                                    2,630 um square         2,752 um square
Scan chains (flops)                    2,829 or 2,830          3,180 to 3,210
Coverage, chip lines / branches        99.1% / 98.7%           99.2% / 98.8%
Mutants, chip all / control            25 of 30 / 17 of 20     27 of 30 / 17 of 20
Mutants, partition all / control       26 of 30 / 17 of 20     26 of 30
=====================================  ======================  ==================

The cells at synthesis are the sign-off's size check of this run, the one
count that the README and this record use. ``make synth_area``, which
leaves out the 64 pad cells, the ADC and the partition, counts 25,796
standard cells at the chip level, 34 fewer; the difference was not traced. The standard-cell area at synthesis
is ``make synth_area``'s (step synth-area, every flop at its scan twin's
area), 10.56% below release 1.1's RTL synthesized with the same settings.

The project's steps passed: the chip bench in the four-state simulator (12
of 12), the comparison with a fresh run of release 1.1's RTL (12 of 12 runs
equal over 3,213,158 clocks), the lockstep benches, the ADC keep-out, supply
EM (12 mA on every segment and via array) and nets, TM2.bR, the IR split,
utilization (50.8% placed flat), the clock report (10,811 register clock
pins), flat timing in both modes at three corners, port and ADC timing (20
of 20 ADC data pins, setup +15.32 ns and hold +0.93 ns against the 10 ns and
2 ns window at the slow corner), the scan shift of four chains with 0
mismatches, the four-state start-up, the pad list (0 disagreements), the
hand-off folder (21 files, 0 faults, commit cd5d64b in its manifest), the
unit cases and the break derivation. The scan_en check passed in both
simulators (section 3).

3. The chip's open check
========================

The chip's sign-off failed on the mutant check alone. The chip bench
catches 25 of the 30 mutants of the default draw (83.3%, bar 85%) and 17 of
20 control mutants; the verdicts of the 51 mutants are 42 caught, 1
equivalent and 8 survived, and none is set aside. The report's line::

    all fail 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Four of the five survivors change no output on any input: the rotator's
rounding constant (equal for every difference, and undecided for the
sign-off's prover), the sum-lane register without reset, the register reset
bypass's test_mode select and the dwell's before_last flag (Tukuche-PS Chip
Testbench, section 8.2). The bar allows for such survivors.

The fifth, mutant 20, ties the pad pin of ``u_pad_n10_scan_en`` to 0. At
the RTL the pad's only loads are the SCE pins of the partition's 91
``sg13g2_slgcp_1`` clock gates, and the chip's ``[[inserted]]`` entry holds
``scan_en`` at 0. The sign-off's rule sets aside a survivor that shows only
when a clock gate's test pin rises where ``[[inserted]]`` holds that input
at 0, and says that on a large design this analysis may not finish. The
report lists it as ``survivor 20 (all): rtl/tukuche.sv:158: scan_en stuck
at 0 at pin pad of u_pad_n10_scan_en``. The row in ``tb/pending`` therefore
gives the sign-off as the cause, with a reason that begins 'tool:', and at
``--release`` no row may be open, so the check fails.

The own check that stands in is ``make scan_en_check`` (step scan-en-check,
passed): the chip bench with ``+scan_en_check`` under its own top
``tests/scan_en/scan_en_tb.sv``, at the RTL, in Verilator and in the
four-state simulator. Built on the sign-off's mutated design (the same
``mutants/mutated.v``, md5 2dd1a2c67a1d975240e00a0054d34683) and run with
the plusargs of the sign-off's ``mutants/runs/20.log.cmd`` and
``+scan_en_check`` (run m20), it fails on mutant 20::

    MISMATCH 10186.235 ns: scan_en check: HYP_COUNT 00000000 after 8 clocks with scan_en at 1, expected 00080080

and passes with no mutant. On the final netlist the scan-shift step
(passed) shifts all four chains from the ``scan_en`` and ``scan_in`` pads.
The record check passed 18 of 18 items against the figures recorded in
runs rec2 and rec3.

4. Worst paths
==============

The worst setup path at the slow corner and the worst hold path at the fast
corner of run release-2.0 (the same reports as release-2.0-try2's, figure for
figure) are described below for the partition, the chip
and the flat timing of both levels, in functional mode. Their slacks are
given in the following table with the report that each comes from
(``build`` is the run's build folder).

=====================  ===========  =========  ===========================================================
Timing                 Check        Slack      Report
=====================  ===========  =========  ===========================================================
``search``, sign-off   setup, slow  +1.168 ns  ``build/signoff/search/timing/func/slow_1p08V_125C/setup.rpt``
``search``, sign-off   hold, fast   +0.060 ns  ``build/signoff/search/timing/func/fast_1p32V_m40C/hold.rpt``
``tukuche``, sign-off  setup, slow  +0.840 ns  ``build/signoff/tukuche/timing/func/slow_1p08V_125C/setup.rpt``
``tukuche``, sign-off  hold, fast   +0.026 ns  ``build/signoff/tukuche/timing/func/fast_1p32V_m40C/hold.rpt``
Flat, both levels      setup, slow  +0.839 ns  ``build/signoff-steps/tukuche/flat-func-slow.log``
Flat, both levels      hold, fast   +0.026 ns  ``build/signoff-steps/tukuche/flat-func-fast.log``
=====================  ===========  =========  ===========================================================

Each sign-off slack equals the level's figure in its ``report.json`` (for
example ``setup_slack_func_slow_1p08V_125C_ns`` 1.168039 for ``search``), and
each flat slack the worst slack line of its step. The delays
include the constraints' derate of 0.95 early and 1.05 late, and the
uncertainty of 0.25 ns for setup and 0.05 ns for hold. Clock arrivals are
quoted from the reports, and cell positions from each level's
``final.def`` of the same run. No timing was run again for this section.

4.1 Partition ``search``
------------------------

The worst setup path is the read of accumulator SRAM ``u_acc0`` into its
output register ``u_accumulate.rdata0_q[6]``, at +1.168 ns. The next paths
in the report are other bits of the same word (+1.173 to +1.195 ns)::

    Startpoint: u_acc0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_accumulate.rdata0_q[6]$_DFF_P_
                        0.0516    0.0003    1.2512 ^ u_acc0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    3.8311    0.0651    6.7614    8.0125 ^ u_acc0.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    4.3451    0.0431    0.1108    8.1234 ^ rebuffer2145/X (sg13g2_buf_1)
                        0.0773    0.0018    9.8044 ^ u_accumulate.rdata0_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0523    9.6067   clock reconvergence pessimism
                                            1.1680   slack (MET)

The SRAM's clock-to-output time (6.761 ns with the late derate) takes all
but 0.111 ns of the 6.873 ns from its clock pin to the flop's D pin. The
only cell between them is one buffer, since the flop is placed about 9 um
below the macro's south edge. The path is limited by the SRAM read
itself. The SRAM clock pin is reached at 1.251 ns through its clock tap,
0.30 ns ahead of the partition's mean register arrival of 1.555 ns, and the
capture flop is clocked at 1.471 ns. The path therefore gains 0.220 ns of
skew, and 0.052 ns of reconvergence pessimism is returned. The flop's setup
time is 0.315 ns.

The path has no logic to shorten, so more margin can only come from the
clock. A larger lead for the accumulator SRAMs' clock taps, or a later leaf
for the ``rdata0_q`` flops, would move margin here at the cost of the SRAM's
input setup paths or of the paths that leave ``rdata0_q``, whose slack would
be read first.

The worst hold path is a scan hop between window flops of two channels, at
+0.060 ns. The next paths, from the input ``smp_tag[5]`` into the task
queue, are within 1 ps of it::

    Startpoint: u_windows.g_channel[4].window[350]$_DFF_PN0_
    Endpoint: u_windows.g_channel[7].window[358]$_DFF_PN0_
                        0.0237    0.0033    0.6243 ^ u_windows.g_channel[4].window[350]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    8.7030    0.0305    0.1332    0.7575 v u_windows.g_channel[4].window[350]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0305    0.0005    0.7579 v u_windows.g_channel[7].window[358]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                        0.0268    0.0045    0.7690 ^ u_windows.g_channel[7].window[358]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0939    0.6984   library hold time
                                            0.0596   slack (MET)

The two flops are placed 17 um apart and the Q pin drives the SCD pin
directly, so the data path is the flop's clock-to-output time of 0.133 ns.
Each flop sits behind its own channel's window clock gate and subtree. The
capture edge at ``g_channel[7]`` arrives 0.145 ns after the launch edge at
``g_channel[4]``, so the path is a hold race between two gated subtrees.
With 0.027 ns of pessimism removed and the cell's hold time of -0.094 ns,
0.060 ns remain. A delay cell on that SCD pin, or a chain order that keeps
each hop behind one window gate, would add margin.

In shift mode the worst setup path at the slow corner is the scan output
from ``scan_lockup_0`` to ``scan_out[0]`` at +2.934 ns against the port's
16 ns output delay, and the worst hold path at the fast corner is the same
window hop at +0.060 ns.

4.2 Chip ``tukuche``
--------------------

The sign-off times the chip with ``search`` and the ADC as their Liberty
views. The worst setup path runs through the channelizer's branch filter,
from the I/Q select ``operand_imag`` to ``u_filter.branch_value[9]``, at
+0.840 ns. The next are ``branch_value[12]`` at +0.848 ns and the read of
history SRAM ``u_hist3`` into ``u_history_port.read_word[120]`` at
+0.936 ns::

    Startpoint: u_channelizer.operand_imag$_DFF_P_
    Endpoint: u_channelizer.u_filter.branch_value[9]$_DFF_P_
                        0.0830    0.0035    2.3235 ^ u_channelizer.operand_imag$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         4   46.5554    0.7266    0.6268    4.5856 ^ _23711_/Y (sg13g2_o21ai_1)
                        0.0751    0.0003    9.0616 v u_channelizer.u_filter.branch_value[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0628    0.0045   10.3383 ^ u_channelizer.u_filter.branch_value[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.1593   10.2475   clock reconvergence pessimism
                                            0.8398   slack (MET)

The data path is 6.738 ns through 34 cells after the flop. In the RTL,
``operand_imag`` selects the real or imaginary half of each of the six taps'
10-bit words, so it fans out to 60 operand bits. On this path it passes
three inverters, three buffers and an a22oi_1 before the o21ai_1
``_23711_``, which drives 47 fF at a 0.73 ns slew and alone takes 0.627 ns.
The path leaves that cell at 4.586 ns, 2.262 ns after the launch clock
edge. The six products of 10-bit words by 7- to 12-bit coefficients, their
sum and the rounding take the remaining 4.476 ns. Both flops are on the
south branch of ``core_clk``, whose mean register arrival is 2.225 ns at
this corner. The launch flop is clocked at 2.324 ns and the capture flop at
2.005 ns, so 0.318 ns of skew works against the path and 0.159 ns of it is
returned as reconvergence pessimism.

The part of the path that is not arithmetic is the select. An upsized
``_23711_`` and a copy of ``operand_imag`` for each tap would shorten the
2.26 ns before the products, and a leaf for the launch flop nearer to the
capture flop's would recover the remaining 0.159 ns of skew.

The worst hold path crosses from ``core_clk`` to ``out_launch_clk``, the
core clock divided by four and defined at the output of the launch clock
mux. It runs from ``u_output_port.stage_data[2]`` to ``out_data[2]`` at
+0.026 ns, and the check is made on the common edge at 8.333 ns::

    Startpoint: u_output_port.stage_data[2]$_DFFE_PN0P_
    Endpoint: u_output_port.out_data[2]$_DFF_PN0_
                        0.0308    0.0009    9.2751 ^ u_output_port.stage_data[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                        0.0630    0.0025    9.8061 v u_output_port.out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
         3   14.3353    0.0497    0.1616    9.5739 ^ u_output_port.divider_launch$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   22.8356    0.0683    0.1140    9.6879 ^ u_output_port.u_launch_clock_mux.u_cell/X (sg13g2_mux2_1)
                        0.0166    0.0021    9.9575 ^ u_output_port.out_data[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                            0.0262   slack (MET)

The launch flop is clocked 0.942 ns after the core edge. Past the last
buffer that both clocks share, the capture clock passes the divider flop
``divider_launch`` (0.162 ns), the clock mux (0.114 ns) and the generated
clock's own three buffers (0.268 ns), and reaches ``out_data[2]`` at
1.625 ns. After 0.123 ns of reconvergence
pessimism is returned, 0.559 ns of skew remains against the check. The data
path is 0.531 ns, the flop's 0.141 ns and four buffers of 0.388 ns in all.
In the DEF, ``stage_data[2]`` is placed at (1,328, 1,864) um and
``out_data[2]`` at (2,256, 1,244) um, about 1.55 mm apart. The generated
clock crosses the same distance from its root buffer beside the divider at
(1,352, 1,841) um to its leaf at (2,244, 1,255) um. The path is thus a race
between two long wires, and it ends 0.024 ns short of the 0.05 ns margin
that the hold repair after global routing works to. The divider flops, the
launch clock mux and the ten stage flops all sit between x = 1,318 and
1,359 um, about 900 um west of the ``out_`` data flops, whereas the Tukuche-PS
Specification, section 7.1, places the counter beside those flops near the
east pads.

A hold repair on the extracted parasitics, or one more delay cell on the
``stage_data[2]`` path, would restore the 0.05 ns margin. Placing the
divider, its clock mux and the stage flops beside the ``out_`` data flops,
as the specification intends, would take both 1.5 mm wires out of the race.

In shift mode the worst setup path at the slow corner runs from the
partition's ``scan_out[1]`` to the pad ``scan_out[1]`` at +1.140 ns,
limited by the port's budget, since the 4 mA pad takes 9.29 ns into the
10 pF load against the 5 ns output delay. The worst hold path at the fast
corner, at +0.027 ns, runs from ``u_ring_port.frame[53]``, which shifts on
``core_clk`` behind the ring clock mux, to ``u_ring_port.reg_address[3]`` on
the north branch, whose clock arrives 0.366 ns later.

4.3 Flat timing of the chip
---------------------------

The flat timing step reads both levels' sign-off netlists and parasitics in
one session, with the partition's own cells and clock tree in place of its
Liberty view, and reports the single worst path of each check. In
functional mode both worst paths lie in the chip's own logic and are those
of section 4.2. Every delay and arrival agrees with the sign-off's within
2 ps. The setup path at the slow corner is the channelizer's, at
+0.839 ns::

    worst setup path, func slow
    Startpoint: u_channelizer.operand_imag$_DFF_P_
    Endpoint: u_channelizer.u_filter.branch_value[9]$_DFF_P_
                                         9.062   data arrival time
                                         0.839   slack (MET)
    func   slow     setup       0.839        0.000

The hold path at the fast corner is the output port's, at +0.026 ns::

    worst hold path, func fast
    Startpoint: u_output_port.stage_data[2]$_DFFE_PN0P_
    Endpoint: u_output_port.out_data[2]$_DFF_PN0_
                       0.031    0.001    9.275 ^ u_output_port.stage_data[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                       0.017    0.002    9.958 ^ u_output_port.out_data[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                         0.026   slack (MET)
    func   fast     hold        0.026        0.000

What limits these paths, and what would be tried on them, is as in section
4.2. At the slow corner the worst flat hold path is the partition's, from
``u_search/u_windows.g_channel[3].window[312]`` to
``u_dispatch.snap_select[26]`` at +0.279 ns, equal to that of the
partition's own sign-off at that corner. The step names no other path, so
the partition's paths under the chip's clock tree are known only to be no
worse than the figures above.

In shift mode the flat worst setup path at the slow corner runs from
``u_search/scan_lockup_1`` to ``scan_out[1]`` at +1.055 ns, and the worst hold
path at the fast corner is the ring port's of section 4.2 at +0.026 ns. The
flat setup figure is 0.085 ns below the chip's +1.140 ns on the same port.
In the flat path the partition's output buffer for ``scan_out[1]`` switches
at 24.396 ns, where the partition's Liberty view puts the pin at 24.316 ns,
so the view is 0.080 ns optimistic on this arc. The cause was not traced.

5. The kit's extra DRC rules
============================

At a release of over 10,000 cells the sign-off's DRC runs the kit's main
rules and density only. ``signoff run signoff/tukuche.toml --only drc``
without the release bars (run drc-r2) ran every rule on chip-r2's filled
GDS, whose md5 sum equals release 2.0's (620584846e58e338326b714df5a2b7d6).
It ran 863 KLayout rules and density in 128 minutes and passed 3 of its 4
items::

    pass gds/wires  0 shapes of the database are missing from the GDS
    pass gds/cells  0 cells differ between the GDS and the database
    pass deck       ran 863 KLayout rules, density
    fail rule/metal1_pin_Offgrid 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
         Offgrid (All features are on a drawing grid of 5 nm)' at (2090.16, 1611.90) ...

Every other rule gave no marker: the front-end, well, density and back-end
decks and the six parts of the extra deck. The 953 Pad.fR markers where a
bond pad meets its pad cell lie inside the kit's pad cells and are not
counted, as in release 1.x.

**Every marker of metal1_pin_Offgrid (run offgrid-1).** The kit's deck
merges the Metal1 pin layer (8/2) flat, drops circles and flags each vertex
off the 5 nm grid, one marker a vertex. The same lines alone, without a
marker limit, were run in KLayout's batch mode (one thread) on release
2.0's chip GDS (the file above), on release 1.1's chip GDS (the chip after
ECO 1, md5 e5c08daef373cfc175061c20140c0ace, from run rebuild-1.1) and on
the kit's two SRAM GDS files alone. Each marker was assigned to the deepest
cell instance whose box holds it and to the cell whose own pin shape has
that vertex, and each SRAM instance's markers, moved to the instance's
origin, were compared as a set with those of the kit's cell alone.

==============================  ============  ============  ==================
Markers                         Release 2.0   Release 1.1   Kit's cell alone
==============================  ============  ============  ==================
each 512x64 SRAM (2)            1,024         1,024         1,024
each 512x32 SRAM (4)            512           512           512
total                           4,096         4,096         2 x 1,024 + 4 x 512
outside the kit's SRAM cells    0             0             0
==============================  ============  ============  ==================

Every marker is a corner of the VDD! pin rectangle of the kit's cell
RM_IHPSG13_1P_BLDRV, which spans x = 0.001 to 0.601 um in the cell, so both
of its x edges stand 1 nm off the grid and all four corners are flagged.
The 512x64 SRAM holds 256 of these cells and the 512x32 SRAM 128. In both
chips every SRAM instance's set equals the kit cell's exactly. The markers
therefore came with the kit's SRAM GDS, unchanged, in release 1.1 as in
release 2.0, and no drawing of the project adds to them or can remove them.

drc-r2's 2,048 markers are the full sets of the two 512x64 SRAMs, which
lie inside the partition's GDS: the list was not cut short. The four
512x32 SRAMs at the chip level were black boxes in that run (the cell is
absent from its ``drc/checked.gds``), so their 2,048 markers were not seen
there. The release run's DRC gives 0 markers on this rule, since at the
release both SRAM types lie inside black boxes. Release 1.1's run
drc-eco1 passed 3 of 3 items on a layout that carries the same 4,096
markers; which cells that run left in black boxes was not traced.

**Waiver.** metal1_pin_Offgrid is waived as an item of the kit's SRAM
cells: all 4,096 markers lie in RM_IHPSG13_1P_BLDRV inside the kit's
512x64 and 512x32 SRAMs, they equal the kit's own GDS, and none lies in
the project's drawing. The SRAM cells were compared with the kit's only
through these markers, not shape by shape, and no other off-grid rule was
run again.

6. Earlier attempts
===================

**release-2.0-try3.** A release run of commit 02ab3b6, whose chip bench
forced the chip's ``scan_en`` port itself, was stopped in the partition's
sign-off once CI on the same commit showed the design check failing on it
(``fail bench/inside: 3 places where the bench reaches inside the design:
tb/tukuche_tb.sv:1548 dut.scan_en, ...``). The force moved to the check's
own top in commit cd5d64b.

**release-2.0-try2.** The release run of commit 8e99e2f (``make signoff
SIGNOFF_FLAGS=--release``, clean checkout, empty build, four threads, 145
minutes) passed 31 of its 32 steps with the same layout and the same two
verdicts. Its pending row gave the shortfall as the bench's, and it had no
scan_en check. Its figures are those of section 2.

**release-2.0-try1.** The first release run of release 2.0, on a clean checkout of commit ff59508
with an empty build folder (``make signoff SIGNOFF_FLAGS=--release
THREADS=8``, run release-2.0-try1), took 99 minutes and passed 30 of its 32
steps. ``search`` gave ``SIGNOFF PASS`` (29 checks). ``tukuche`` passed 30
checks and failed two: the mutant draw, where the locked bench of release
1.1 caught 24 of 30, and the record check, whose figures had come from a
run of selected checks. The comparison step failed on a path fault of its
own build, fixed in commit 205a47d. Its figures (setup +0.621 ns, hold
+0.066 ns, 88.48 mW, IR 0.804% on VDD) are those of the layout before the
revision change, and the area record keeps them.
