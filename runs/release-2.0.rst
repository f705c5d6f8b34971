..
   ----------------------------------------------------------------------------
   release-2.0.rst : the release run of the area recovery
   ----------------------------------------------------------------------------

========================
Run record: release 2.0
========================

1. Run
======

Release 2.0 is commit 8e99e2f: the RTL frozen at commit 7276123 with the ID
register's revision raised to 0x02, the chip bench grown by the directed
case of the Tukuche-PS Chip Testbench, section 8, and the chip's figures
recorded on its layout (runs rec2 and rec3). On a clean checkout of that
commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
(run release-2.0, four threads) built both levels from the sources, ran
``signoff run signoff/search.toml --release`` and ``signoff run
signoff/tukuche.toml --release`` whole, and then the project's own steps.
It took 145 minutes, and 31 of its 32 steps passed. The one that failed is
the chip's sign-off run, on its mutant check alone (section 3).

The chip's layout came out identical to run chip-r2's, which had been
built from commit 546950a at the same thread count: the final GDS, DEF and
netlist have the same md5 sums (620584846e58e338326b714df5a2b7d6 for the
GDS), and so does the partition's GDS.

The step lines of the run::

    signoff: layout           passed    667 s
    signoff: signoff-search   passed   2402 s
    signoff: signoff-tukuche  failed   4460 s
    signoff: synth-area       passed      1 s
    signoff: bench-sim        passed     39 s
    signoff: compare          passed    592 s
    signoff: lockstep         passed    163 s
    signoff: keepout          passed     32 s
    signoff: adc-supply-em    passed     13 s
    signoff: adc-supply-net   passed     14 s
    signoff: tm2              passed     29 s
    signoff: ir-split         passed      0 s
    signoff: utilization      passed      2 s
    signoff: clocks           passed      3 s
    signoff: flat-func-slow   passed      2 s
    signoff: flat-func-typical passed      3 s
    signoff: flat-func-fast   passed      2 s
    signoff: flat-shift-slow  passed      1 s
    signoff: flat-shift-typical passed      3 s
    signoff: flat-shift-fast  passed      2 s
    signoff: port-func-slow   passed      1 s
    signoff: port-func-typical passed      1 s
    signoff: port-func-fast   passed      2 s
    signoff: port-shift-slow  passed      1 s
    signoff: port-shift-typical passed      1 s
    signoff: port-shift-fast  passed      1 s
    signoff: scan-shift       passed      6 s
    signoff: startup          passed      5 s
    signoff: pad-list         passed     19 s
    signoff: handoff          passed     86 s
    signoff: unit             passed    107 s
    signoff: breaks           passed     10 s

The last lines of the two reports::

    SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL tukuche (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults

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
hand-off folder (21 files, 0 faults, commit 8e99e2f in its manifest), the
unit cases and the break derivation.

3. The chip's open check
========================

The chip's sign-off failed on the mutant check alone. The chip bench
catches 25 of the 30 mutants of the default draw (83.3%, bar 85%) and 17 of
20 control mutants. The directed case of the bench catches the agreement-bit
mutant, which release 1.1's bench left alive. Of the five survivors the
rotator's rounding constant gives the same output on every input and stays
undecided for the sign-off's prover, the sum-lane register without reset,
the register reset bypass's test_mode select and the dwell's before_last
flag change no output on any input, and ``scan_en`` at its pad shows at the
RTL only through behaviour that the final netlist replaces by shifting its
chains (Tukuche-PS Chip Testbench, section 8). The row in ``tb/pending``
gives them, and at ``--release`` nothing may be open, so the check fails.
The record check passed 18 of 18 items against the figures recorded in runs
rec2 and rec3.

4. The kit's extra DRC rules
============================

At a release of over 10,000 cells the sign-off's DRC runs the kit's main
rules and density only. ``signoff run signoff/tukuche.toml --only drc``
without the release bars (run drc-r2) ran every rule on chip-r2's filled
GDS, whose md5 sum equals release-2.0's (620584846e58e338326b714df5a2b7d6).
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

All 2,048 markers of the failing rule (the report's limit) lie on the
Metal1 pin layer (8/2) of the accumulator SRAMs along the partition's north
edge, at y = 1,611.9 um, in the kit's cell ``RM_IHPSG13_1P_BLDRV`` of
``RM_IHPSG13_1P_512x64_c2_bm_bist``. Its pin shapes stand 1 nm off the
5 nm grid (for example x = 2,090.159 and 2,090.761 um in an instance placed
at x = 2,090.760 um). Read with KLayout, the kit's own GDS of that SRAM holds
795 such shapes among its 22,949 Metal1 pin shapes, and the 512x32 SRAM
holds 513, which the chip's deck leaves inside a black box. The markers are
therefore the kit's macro, not the project's drawing, and no change of the
layout removes them. Release 1.1's run drc-eco1 passed 3 of 3 items with
the same SRAM cells, and why the rule did not fire there was not traced. The
result stays open in the README.

5. Earlier attempt (release-2.0-try1)
=====================================

The first release run of release 2.0, on a clean checkout of commit ff59508
with an empty build folder (``make signoff SIGNOFF_FLAGS=--release
THREADS=8``, run release-2.0-try1), took 99 minutes and passed 30 of its 32
steps. ``search`` gave ``SIGNOFF PASS`` (29 checks). ``tukuche`` passed 30
checks and failed two: the mutant draw, where the locked bench of release
1.1 caught 24 of 30, and the record check, whose figures had come from a
run of selected checks. The comparison step failed on a path fault of its
own build, fixed in commit 205a47d. Its figures (setup +0.621 ns, hold
+0.066 ns, 88.48 mW, IR 0.804% on VDD) are those of the layout before the
revision change, and the area record keeps them.
