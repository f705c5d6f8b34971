# Tukuche-PS

Tukuche-PS is an eight-channel IEEE 802.15.4 (2.4 GHz O-QPSK) preamble
searcher and despreader in IHP SG13G2 at 120 MHz. It channelizes a 40 MHz
slice sampled by an on-chip dual 10-bit ADC, searches every channel and
sample phase against eight frequency-offset bins, and despreads the frames
that it finds into records on a byte-wide output port. Registers are reached
over a serial register ring. Release 2.0 holds 48,579 standard cells at
synthesis (25,830 at the chip level and 22,749 in the partition,
sign-off's count of run release-2.0; release 1.1: 54,467), six SRAMs, the
ADC as a black box and 64 pads on a die of 2,630 um square (2,752 um in
release 1.x). It is built at two levels: `tukuche` (the chip) and the
hardened partition `search`. Release 2.0 is a respin of release 1.1 with
less standard-cell area and a smaller die, the same function clock for
clock, and the ID register's revision byte raised to 0x02.

![Routed chip](doc/images/tukuche_routed.png)

![Routed partition by unit](doc/images/search_units.png)

The first picture is the routed chip of release 2.0 (the layout of run
chip-r2, which run release-2.0 rebuilt to the same md5 sums), with the routed partition as a
block: the history SRAMs in the north-east, the partition in the middle,
the ADC centred on the south edge with the channelizer west and east of it.
The second shows the routed partition with its cells coloured by unit: the
two accumulator SRAMs along the north edge, the eight channel windows across
the west and centre, the three lanes in the east, and buffers and gates
with generated names in grey.

## Status

**Release 2.0 is commit cd5d64b, and its chip is not `SIGNOFF PASS` at
`--release`.** From a clean checkout of that commit with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` (run release-2.0,
`runs/release-2.0.rst`) rebuilt both levels from the sources and passed
32 of its 33 steps. `search` gave `SIGNOFF PASS` with the release bars
(29 checks). `tukuche` passed 31 checks and failed one, the mutant check
(`SIGNOFF FAIL tukuche (not signed off): 31 passed; failed: mutants`).
Every other step passed, the scan_en check among them, and the hand-off
folder was rebuilt from the release layout (21 files, commit cd5d64b in
its manifest). The layout is identical to that of the earlier runs chip-r2
and release-2.0-try2 (same md5 sums). The figures in this README come from
run release-2.0 unless they name another run.

Why the chip is not signed off: its bench catches 25 of the 30 mutants of
the sign-off's default draw, under the bar of 26 (control 17 of 20, bar
14). Four of the five survivors change no output on any input (the
rotator's rounding constant, the sum-lane register without reset, the
register reset bypass's test_mode select and the dwell's before_last flag;
Tukuche-PS Chip Testbench, section 8.2), which the bar allows for. The
fifth, `scan_en` stuck at 0 at its pad, reaches only the test pins of the
partition's 91 clock gates, which the chip's `[[inserted]]` entry holds at
0. The sign-off's rule sets such a mutant aside, but its report counts it
as a survivor and sets none aside. The row in `tb/pending` therefore gives
the sign-off as the cause (its reason begins 'tool:'), and with any row
open `--release` fails the check.

What stands in: `make scan_en_check` runs the chip bench with
`+scan_en_check` under its own top (`tests/scan_en/scan_en_tb.sv`, which
drives the `scan_en` port; the sign-off's design check refuses a bench
that reaches into the chip) at the RTL, in Verilator and in the
four-state simulator. In test mode with the search off, eight clocks of
`scan_en` at 1 must add 8 to both gated stages of HYP_COUNT. It passes on
the RTL (step scan-en-check of run release-2.0) and fails on mutant 20:
built on the sign-off's mutated design and run with the plusargs of the
sign-off's own command for that mutant and `+scan_en_check` (run m20), it
reports `HYP_COUNT 00000000 after 8 clocks with scan_en at 1, expected
00080080` (`doc/testbench.rst`, section 8.3). `make signoff` and `make ci`
run it. On the final netlist the scan-shift step checks the pad.

Release 2.0 cuts the standard-cell area of both levels at synthesis by
10.56% against release 1.1's RTL synthesized with the same settings
(1,069,938 um2 against 1,196,275 um2, every flop at its scan twin's area;
step synth-area of run release-2.0) and the die by 8.7% (2,630 um square
against 2,752 um). The lanes, the channelizer, the accumulator, task queue
and peak detector are new, and the chip level's other units are release
1.1's. The ring margins were derived side by side from the kit's rules
(Tukuche-PS Specification, section 6.1). The partition's det\_ and sts\_
ports and the channelizer's sample stream equal release 1.1's on every
clock of the chip bench (step compare of run release-2.0, 12 of 12 runs,
3,213,158 clocks). The ID register reads 0x544B0238 (revision 0x02) in
release 2.0 and 0x544B0138 in releases 1.0 and 1.1, so production test
and software can tell them apart.

**Release 1.1 is commit 665b5fa** (`runs/release-1.1.rst`) and **release
1.0 is commit 6ae8f18** (`runs/release-1.0.rst`). Both were rebuilt from
clones at their commits with `--release` (`runs/rebuilds.rst`):
`make release-1.1` in run rebuild-1.1 (28 of 28 steps, both levels
`SIGNOFF PASS`) and `make release-1.0` in run rebuild-1.0 (26 of 26 steps,
both levels `SIGNOFF PASS`).

## Targets and results

The specification's targets and release 2.0's results are given in the
following table, with release 1.1's beside them where they differ. Every
figure comes from run release-2.0 unless its row names another run.

| Target | Specification | Release 2.0 | Release 1.1 | Run or step |
|---|---|---|---|---|
| Standard-cell area at synthesis | at least 10% below release 1.1's RTL (goal of release 2.0) | 1,069,938 um2, 10.56% below (partition 578,976, chip 490,962) | 1,196,275 um2 | synth-area |
| Cells at synthesis | about 53,000 (runs/sizing.rst) | 48,579 (partition 22,749, chip 25,830), sign-off's size check | 54,467 | sign-off size |
| Die area | at least 5% below release 1.1, side at most 2,682 um (goal); 6,916,900 um2 locked | 2,630 um square, 6,916,900 um2 (8.7% below release 1.1) | 2,752 um, 7,573,504 um2 | sign-off goals |
| Utilization | 52% flat, fixing the core at RTL freeze | core 1,929.60 x 1,927.80 um; 50.8% placed flat (utilization step) | 50.7% placed flat | utilization |
| Clock periods | core 120 MHz, ADC 40 MHz, ring 10 MHz | 8.333, 25 and 100 ns in func mode; core 40 ns in shift | | sign-off |
| Setup, slow corner | 0 ns or more, 5% OCV, 250 ps uncertainty | search +1.168 ns, tukuche +0.840 ns | search +0.452, chip +0.339 ns | sign-off slack |
| Hold, every corner | 0 ns or more | search +0.060 ns, tukuche +0.026 ns | +0.074, +0.023 ns | sign-off slack |
| Flat timing, both levels | 0 ns or more | func: setup +0.839 ns slow, hold +0.026 ns fast; shift: setup +1.055 ns, hold +0.026 ns | func +0.339 / +0.023 ns | flat-* |
| Insertion delay, core_clk | at most 3.5 ns from the pad | 2.525 ns, both levels flat, slow corner | 2.508 ns | clocks |
| Skew, core_clk | at most 0.6 ns | 0.289 ns over 10,811 register clock pins of both levels | 0.363 ns | clocks |
| Port and ADC timing | ring 40/45 ns, output 15 ns into 10 pF, ADC 10/2 ns | every target met in both modes at three corners; ADC window setup +15.32 ns, hold +0.93 ns (slow), 20 of 20 pins | | port-* |
| Scan shift | four chains, 25 MHz | chains of 2,829 or 2,830 flops, 0 mismatches | 0 mismatches | scan-shift |
| Static IR | 3% per core rail (2% chip, 1% partition) | VDD 0.768% + 0.036% = 0.804%, VSS 0.249% + 0.022% = 0.272% | VDD 0.454%, VSS 0.325% | ir-split |
| Power, workload | reported against release 1.1 | chip 88.72 mW (pads 36.51 mW; 0.889 of release 1.1), partition 16.58 mW, typical corner | chip 99.76 mW, partition 23.0 mW | sign-off power |
| Hypothesis rate | at least 256 Mhyp/s | 256 Mhyp/s | | sign-off bench |
| Bench | every run passes, both simulators | 12 of 12 runs at each level in Verilator and in the four-state simulator (bench-sim, 12 of 12) | 12 of 12 | sign-off bench, bench-sim |
| Clock for clock with release 1.1 | zero differences at the partition's ports and the sample stream | 12 of 12 runs equal over 3,213,158 clocks; lockstep benches 0 mismatches | | compare, lockstep |
| Coverage | 90% of lines and branches | chip 99.1% / 98.7%, partition 98.8% / 97.8% | chip 99.2 / 98.8%, partition 98.8 / 97.7% | sign-off coverage |
| Mutants | 26 of 30; 14 of 20 control | partition 26 of 30, 17 of 20; chip 25 of 30 (open, 'tool:' row in tb/pending), 17 of 20 | chip 27 of 30, partition 26 of 30 | sign-off mutants |
| scan_en at its pad (stands in for mutant 20) | the check passes on the RTL and fails on the mutant | passes in Verilator and the four-state simulator; fails on mutant 20 (run m20) | | scan-en-check |
| DRC, LVS | no marker | pass at both levels (release: main rules and density, 591 rules at the chip); LVS pass | pass | sign-off drc, lvs |
| Kit's extra DRC rules | no marker | 863 rules and density: one rule fails, metal1_pin_Offgrid; alone, 4,096 markers, all on the kit SRAMs' BLDRV cell, waived as the kit's | 3 of 3 items (drc-eco1); the rule alone gives the same 4,096 markers (offgrid-1) | drc-r2, offgrid-1 |
| ADC keep-out, supply EM and nets, TM2.bR | 0 faults | 0 faults in each step | 0 faults | keepout, adc-supply-*, tm2 |
| Pad list and hand-off | 64 pads in order; GDS, LEF, Liberty, netlists, SPEF, SDC | 64 pads, 0 disagreements; 21 files from the release layout, 0 faults | 21 files | pad-list, handoff |
| Unit benches, break region | every case | 45 of 45 unit cases; region of 8 tags holds | 97 of 97 | unit, breaks |

## Open and not judged

- The chip's mutant bar: 25 of 30 against 26, with a 'tool:' row in
  `tb/pending` for the set-aside mutant 20 and `make scan_en_check`
  standing in (section Status; `doc/testbench.rst`, section 8). At
  `--release` the row makes `tukuche` fail, so release 2.0 is not signed
  off at the chip level.
- The kit's extra DRC rules, run outside the release (run drc-r2, 863
  rules and density on the release GDS): every rule passes but
  metal1_pin_Offgrid. Run alone without a marker limit (run offgrid-1),
  the rule gives 4,096 markers on release 2.0's GDS and the same 4,096 on
  release 1.1's, every one a corner of the VDD! Metal1 pin of the kit's
  cell RM_IHPSG13_1P_BLDRV (1 nm off the 5 nm grid): 1,024 in each 512x64
  SRAM and 512 in each 512x32 SRAM, equal to the kit's own SRAM GDS, none
  elsewhere. drc-r2 saw the 2,048 of the two 512x64 SRAMs and left the
  512x32 SRAMs in black boxes. The item is waived as the kit's cell
  (`runs/release-2.0.rst`, section 5).
- The chip bench's twelve runs take 62 s of processor time (run v1), over
  the 40 s that the plan asks and the sign-off advises. Release 2.0's RTL
  needs about 1.5 times release 1.1's simulation time in Verilator (59 s
  under the unchanged bench, 39.5 s for release 1.1), and the directed case
  adds about 4 s (`doc/testbench.rst`, section 8).
- The align test fails when run alone at a capture start of 15 words (run
  align15). The chip and the model agree; the bench pairs one model record
  with two equal detections of channel 6 and reports the second as ignored
  by the chip. The fix would be in the bench's `channel_faults`
  (`tb/tukuche_tb_pkg.sv`), a change to release 1.1's lines that release
  2.0 does not make (`doc/testbench.rst`, sections 5 and 8.5). Release
  1.1's RTL fails the same way.
- The chip's worst hold path (+0.026 ns, run release-2.0) races two wires
  of about 1.5 mm: the output port's stage flops, divider and launch clock
  mux are placed about 900 um west of the `out_` data flops at the east
  pads, where the Tukuche-PS Specification, section 7.1, puts the divider
  beside them. The slack is under the 0.05 ns that the hold repair works
  to (`runs/release-2.0.rst`, section 4).
- In shift mode the partition's timing view puts `scan_out[1]` 0.080 ns
  earlier than flat timing does (chip +1.140 ns, flat +1.055 ns); the
  cause was not traced. The chip's IR drop rose beside the partition
  against release 1.1 (VDD 0.768% against 0.454%), untraced beyond its
  worst point (Tukuche-PS Specification, section 7.2).
- The chip level's own units were cut too (130 clock gates, 38,600 um2 less)
  and taken back, since the chip's scripted tree then gave 1.634 ns of skew
  (`runs/area-recovery.rst`, section 3.4).
- Mirror-pair product sharing in the lanes was not built: with release
  1.1's bin order at the lane's buffer it needs 11 product units, not 8.
- A break with a frame in flight is judged leniently only, and its
  arithmetic is checked by `python3 -m model.breaks --check` on an abstract
  timing of the RTL. A pause shorter than the channelizer's drain is argued,
  not tested.
- The checks that cannot be exact (playbacks through soft resets at random
  cycles, held records of a full record FIFO, tags after lost words,
  HYP_COUNT within six samples) are listed in `doc/testbench.rst`.
- The ADC's whole window at every corner is timed by the project's port
  timing only; the bond pads' metal is outside the sign-off's parasitics.
- The hand-off SPEF of each corner is an extraction with that corner's
  rules (the kit's patterns rules at typical, copies at 1.12 and 0.88 times
  their capacitance), not the files that sign-off timed.
- At the chip level the partition is checked as a black box; its inner
  layout is checked by the partition's run.
- The clock-path slew script measures nothing, since the constraints set no
  clock-path slew limit; sign-off holds clock pins to 150 ps at typical.
- The 60 um seal-ring offset rests on a recommended rule (Pad.dR) with 0.73
  um to spare, and the kit's bond pad opening stands 8.1 um from the pad
  cell's Activ against Pad.d1R's recommended 11.2 um, as in release 1.x.

## Build and test

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` on the partition
and on the chip, the chip bench in the four-state simulator, the
clock-for-clock comparison against release 1.1's committed trace, the
scan_en check, both flows through global placement, `signoff --early` on
both levels, the floorplan check and the equivalence check of the
partition. A run of `.ci/run` on a clean clone of commit bfc96ae with an
empty HOME passed all 12 steps in 56 minutes (run ci-bfc96ae). On the
release commit cd5d64b the comparison step had failed in CI (run
ci-cd5d64b) on the committed traces' bench digest, which commit 0f6af31
renewed with the traces unchanged (`runs/release-2.0.rst`, section 1).

    make ci                      # CI
    make signoff                 # both levels to GDS, sign-off whole, the project's checks
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars
    make synth_area              # standard-cell area of both levels against release 1.1's
    make compare                 # partition and channelizer against release 1.1, clock for clock
    make compare-release         # the same against a fresh run of release 1.1's RTL (needs git)
    make lane-lockstep search-lockstep channelizer-lockstep   # units beside release 1.1's (needs git)
    make bench_sim               # the chip bench in the four-state simulator
    make scan_en_check           # the scan_en check at the RTL, in both simulators
    make unit                    # the unit testbenches
    make trial_synth TRIAL_TOP=lane   # one module synthesized alone
    make handoff                 # the hand-off folder build/handoff
    make routed_picture          # the pictures of doc/images
    make release-1.1             # release 1.1 rebuilt from its commit, with its own make signoff
    make release-1.0             # the same for release 1.0
    python3 -m model.vectors --directed   # the directed chip cases of tests/cases/directed

`make signoff` builds both levels from the sources where an input's content
changed, runs `signoff` whole on the partition and then on the chip, and
runs the project's own steps: the synthesis area against release 1.1's, the
chip bench in the four-state simulator, the comparison with a fresh run of
release 1.1's RTL and the lockstep benches, the scan_en check, the ADC keep-out on the DEF and
the filled GDS, the ADC supply's current density at 12 mA and its separate
nets, TM2.bR, the IR split of both levels, placed utilization, insertion
delay and skew across both levels, flat timing and the port and ADC timing
in both modes at three corners, the scan shift, the four-state start-up,
the pad list against the routed chip, the hand-off folder, the unit
testbenches and the break region's derivation. Each step logs to
`build/signoff-steps/tukuche/`.

`make handoff` builds `build/handoff/` from the routed databases: the chip
GDS with seal ring and fill (the partition merged, the ADC an empty cell of
its LEF name), the chip's LEF abstract and Liberty at three corners, both
levels' netlists and SPEF at three corners, each SPEF from an extraction
with its corner's rules, one SDC a mode, the ADC's views, the pad list and
`MANIFEST.tsv` with each file's sha256, the databases and the commit. The
Tukuche-PS Integration Notes (`doc/integration.rst`) describe them for chip
integration and the analog team.

Tools needed: the `signoff` sign-off command, Verilator, OpenROAD, KLayout,
Python 3 with NumPy, GNU make, git, ImageMagick for the pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.
`build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad list, testbench, unit documents, design review |
| `rtl/` | SystemVerilog of release 2.0, one module per file |
| `tb/` | chip testbench (release 1.1's, grown by addition in release 2.0), ADC model, analog pad model, open items (`tb/pending`) |
| `model/` | Python reference model and test-vector generators |
| `tests/` | unit benches, test cases, bad inputs of the project's checks |
| `constraints/` | SDC of both levels, by mode |
| `views/` | ADC LEF and Liberty, with their generator |
| `flow/` | layout scripts, one per stage, hand-off and pictures |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, crossings |
| `runs/` | run table, run records and recorded sign-off figures |
