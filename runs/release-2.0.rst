..
   ----------------------------------------------------------------------------
   release-2.0.rst : the release run of the area recovery
   ----------------------------------------------------------------------------

========================
Run record: release 2.0
========================

1. Run
======

On a clean checkout of commit ff59508 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` (run release-2.0) built both
levels from the sources, ran ``signoff run signoff/search.toml --release``
and ``signoff run signoff/tukuche.toml --release`` whole, and then the
project's own steps. It took 99 minutes, and 30 of its 32 steps passed. The two
that failed are the chip's sign-off run and the comparison with a fresh
run of release 1.1's RTL (section 3).

The step lines of the run::

    signoff: layout           passed    795 s
    signoff: signoff-search   passed   1429 s
    signoff: signoff-tukuche  failed   3146 s
    signoff: synth-area       passed      2 s
    signoff: bench-sim        passed     44 s
    signoff: compare          failed     33 s
    signoff: lockstep         passed    171 s
    signoff: keepout          passed     30 s
    signoff: adc-supply-em    passed     11 s
    signoff: adc-supply-net   passed     13 s
    signoff: tm2              passed     25 s
    signoff: ir-split         passed      0 s
    signoff: utilization      passed      2 s
    signoff: clocks           passed      2 s
    signoff: flat-func-slow   passed      2 s
    signoff: flat-func-typical passed      1 s
    signoff: flat-func-fast   passed      2 s
    signoff: flat-shift-slow  passed      1 s
    signoff: flat-shift-typical passed      1 s
    signoff: flat-shift-fast  passed      2 s
    signoff: port-func-slow   passed      1 s
    signoff: port-func-typical passed      0 s
    signoff: port-func-fast   passed      2 s
    signoff: port-shift-slow  passed      0 s
    signoff: port-shift-typical passed      1 s
    signoff: port-shift-fast  passed      1 s
    signoff: scan-shift       passed      4 s
    signoff: startup          passed      3 s
    signoff: pad-list         passed     13 s
    signoff: handoff          passed     87 s
    signoff: unit             passed    100 s
    signoff: breaks           passed     10 s

The last lines of the two reports::

    SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL tukuche (not signed off): 30 passed; failed: mutants, record; not applicable: frozen, faults

2. Results
==========

The main figures of both levels are given in the following table, with
release 1.1's (run release-1.1) beside them.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 1.1
=====================================  ==================  ==================
Setup, slow corner, search / chip      +1.168 / +0.621 ns  +0.452 / +0.339 ns
Hold, search / chip                    +0.060 / +0.066 ns  +0.074 / +0.023 ns
Flat timing, func, setup / hold        +0.620 / +0.060 ns  +0.339 / +0.023 ns
Flat timing, shift, setup / hold       +1.185 / +0.060 ns  +1.249 / +0.023 ns
Insertion delay / skew, core_clk       2.394 / 0.266 ns    2.508 / 0.363 ns
Static IR, VDD / VSS (chip + search)   0.804% / 0.275%     0.454% / 0.325%
Power, workload, typical, chip         88.48 mW            99.76 mW
 of it pads                            36.51 mW            36.5 mW
Power, partition                       16.58 mW            23.0 mW
Cells at synthesis, search / chip      22,749 / 25,830     26,156 / 28,311
Cell area routed, search / chip        635,524 / 543,164   702,371 / 597,934
Die                                    2,630 um square     2,752 um square
Scan chains (flops)                    2,828 to 2,832      3,180 to 3,210
Coverage, chip lines / branches        99.1% / 98.7%       99.2% / 98.8%
Mutants, chip all / control            24 of 30 / 85%      27 of 30 / 17 of 20
=====================================  ==================  ==================

The project's steps passed: the synthesis area (10.61% below release 1.1's
RTL), the chip bench in the four-state simulator (12 of 12), the lockstep
benches, the ADC keep-out, supply EM and nets, TM2.bR, the IR split (VDD
0.768% + 0.036%), utilization (50.8% placed flat), the clock report, flat
timing in both modes at three corners, port and ADC timing (ADC data 20 of
20 pins, setup +15.47 ns and hold +0.81 ns against the 10 ns and 2 ns
window at the slow corner), the scan shift of four chains with 0
mismatches, the four-state start-up, the pad list (0 disagreements), the
hand-off folder (21 files, 0 faults, commit ff59508 in its manifest), 45 of
45 unit cases and the break derivation.

3. What stays open
==================

The chip's sign-off failed on two checks.

- Mutants: the locked bench catches 24 of the 30 mutants of the chip's
  draw (80%, bar 85%); control mutants 85%. One survivor is equivalent by
  arithmetic (``scripts/rotator_rounding.py``), five cannot be reached by
  the locked bench, and the row in ``tb/pending`` gives each. At a release
  nothing may stay open, so the check fails.
- Record: the chip's figures in ``runs/signoff.csv`` came from a run of
  selected checks (r20-chip), whose power without the gate-level activity
  was 71.90 mW, against 88.48 mW in this whole run, and that run did not
  write the two figures of the goals. The figures of this run were then
  recorded by ``--record`` on its build (run r20-rec) and committed after
  it.

The comparison step failed before any run: its bench's C++ build ran
inside the object folder and named its log by a relative path, which a
relative build folder breaks. The fix is commit 205a47d; a clean clone with
it ran ``make compare`` with ``BUILD=build``, 12 of 12 runs equal over
3,098,446 clocks, and ``make compare`` on the frozen RTL (7276123) gave
the same. The release run's own lockstep step passed.

The kit's extra DRC rules were not run on this layout, and release 1.0's
rebuild was not run.
