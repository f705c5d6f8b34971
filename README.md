# Tukuche-PS

Tukuche-PS is an eight-channel IEEE 802.15.4 (2.4 GHz O-QPSK) preamble
searcher and despreader in IHP SG13G2 at 120 MHz. It channelizes a 40 MHz
slice sampled by an on-chip dual 10-bit ADC, searches every channel and
sample phase against eight frequency-offset bins, and despreads the frames
that it finds into records on a byte-wide output port. Registers are reached
over a serial register ring. Release 2.0 holds 48,545 standard cells at
synthesis (25,796 at the chip level, 22,749 in the partition; 54,467 in
release 1.1), six SRAMs, the ADC as a black box and 64 pads on a die of
2,630 um square (2,752 um in release 1.x). It is built at two levels:
`tukuche` (the chip) and the hardened partition `search`. Release 2.0 is a
respin of release 1.1 with less standard-cell area and a smaller die, the
same function clock for clock.

![Routed chip](doc/images/tukuche_routed.png)

![Routed partition by unit](doc/images/search_units.png)

The first picture is the routed chip of release 2.0 (layout of commit 7276123, as rebuilt by run release-2.0), with
the routed partition as a block: the history SRAMs in the north-east, the
partition in the middle, the ADC centred on the south edge with the
channelizer west and east of it. The second shows the routed partition with
its cells coloured by unit: the two accumulator SRAMs along the north edge,
the eight channel windows across the west and centre, the three lanes in
the east, and buffers and gates with generated names in grey.

## Status

**Release 2.0 is not signed off.** From a clean checkout of commit
ff59508 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
(run release-2.0, recorded in `runs/release-2.0.rst`) rebuilt both levels
from the sources in 99 minutes and passed 30 of its 32 steps. `search` gave
`SIGNOFF PASS` with the release bars (29 checks, the record check 17 of
17). `tukuche` passed 30 checks and failed two: the mutant draw (the locked
chip bench catches 24 of 30, under the bar of 85%, listed in `tb/pending`)
and the record check (the chip's figures had been recorded from a partial
run; the whole run's figures are recorded since, run r20-rec). The
comparison step failed on a path fault of its own build, fixed in commit
205a47d and passing since (12 of 12 runs equal). Every figure below comes
from run release-2.0 unless its row names another.

Release 2.0 cuts the standard-cell area of
both levels at synthesis by 10.61% against release 1.1's RTL synthesized
with the same settings (1,069,384 um2 against 1,196,275 um2, every flop at
its scan twin's area; `runs/area-recovery.rst`) and the die by 8.7% (2,630
um square against 2,752 um). The lanes (shift-and-add products, one
coefficient select for each mirror pair, fewer pipeline registers), the
channelizer (one-clock branch sums from the history taps, narrower
multipliers, one-hot coefficient selects), the accumulator, task queue and
peak detector are new; the chip level's other units are release 1.1's. The
ring margins were derived side by side from the kit's rules (350 um a side
in place of 380; Tukuche-PS Specification, section 6.1). The partition's
det\_ and sts\_ ports and the channelizer's sample stream equal release
1.1's on every clock of the chip bench (`make compare`, 12 of 12 runs,
3,098,446 clocks), and lockstep benches hold the lane, the partition and
the channelizer to release 1.1's. The ID register keeps 0x544B01 and its
revision byte 0x01, which the locked bench reads, so it does not tell
release 2.0 from release 1.x.

**Release 1.1 is commit 665b5fa** (`runs/release-1.1.rst`) and **release
1.0 is commit 6ae8f18** (`runs/release-1.0.rst`). `make release-1.1` and
`make release-1.0` rebuild each from a clone checked out at its commit in
`build/release-N/tree` and run that commit's own `make signoff` there (not
in CI; about an hour each at 8 threads). A rebuild of release 1.1 this way
(before the clone replaced an archive of the files) passed 27 of 28 steps,
both sign-off runs `SIGNOFF PASS` with `--release`; the hand-off step failed
only because the archive had no commit to name, which the clone now gives.
Release 1.0's rebuild was not run in this session. ECO 1's 30 registers are
in scan chain 1 (3,210 flops), and its route touched 690 nets.

## Targets and results

The specification's targets and release 2.0's results are given in the
following table, with release 1.1's beside them where they differ.

| Target | Specification | Release 2.0 | Release 1.1 | Run or step |
|---|---|---|---|---|
| Standard-cell area at synthesis | at least 10% below release 1.1's RTL (goal of release 2.0) | 1,069,384 um2, 10.61% below (partition 578,976, chip 490,408) | 1,196,275 um2 | release-2.0 synth-area |
| Cells at synthesis | about 53,000 (runs/sizing.rst) | 48,545 (partition 22,749, chip 25,796) | 54,467 | make synth |
| Die area | at least 5% below release 1.1, side at most 2,682 um (goal); 7,573,504 um2 locked ceiling | 2,630 um square, 6,916,900 um2 (8.7% below) | 2,752 um, 7,573,504 um2 | release-2.0 goals |
| Utilization | 52% flat, fixing the core at RTL freeze | core 1,929.60 x 1,927.80 um; 51.90% flat as routed, 50.8% placed (chip own 45.9%, partition 59.7%) | 50.7% placed flat | release-2.0 utilization |
| Clock periods | core 120 MHz, ADC 40 MHz, ring 10 MHz | 8.333, 25 and 100 ns in func mode; core 40 ns in shift | | release-2.0 |
| Setup, slow corner | 0 ns or more, 5% OCV, 250 ps uncertainty | search +1.168 ns, tukuche +0.621 ns | search +0.452, chip +0.339 ns | release-2.0 sign-off |
| Hold, every corner | 0 ns or more | search +0.060 ns, tukuche +0.066 ns | +0.074, +0.023 ns | release-2.0 sign-off |
| Flat timing, both levels | 0 ns or more | func: setup +0.620 ns slow, hold +0.060 ns fast; shift: setup +1.185 ns, hold +0.060 ns | func +0.339 / +0.023 ns | release-2.0 flat timing |
| Insertion delay, core_clk | at most 3.5 ns from the pad | 2.394 ns, both levels flat, slow corner | 2.508 ns | release-2.0 clocks |
| Skew, core_clk | at most 0.6 ns | 0.266 ns over 10,816 register clock pins of both levels | 0.363 ns | release-2.0 clocks |
| Port and ADC timing | ring 40/45 ns, output 15 ns into 10 pF, ADC 10/2 ns | every target met in both modes at three corners; ADC window setup +15.47 ns, hold +0.81 ns (slow), 20 of 20 pins | | release-2.0 port timing |
| Scan shift | four chains, 25 MHz | chains of 2,828, 2,829, 2,832 and 2,829 flops, 0 mismatches | 0 mismatches | release-2.0 scan-shift |
| Static IR | 3% per core rail (2% chip, 1% partition) | VDD 0.768% + 0.036% = 0.804%, VSS 0.253% + 0.022% = 0.275% | VDD 0.454%, VSS 0.325% | release-2.0 ir-split |
| Power, workload | reported against release 1.1 | chip 88.48 mW (pads 36.51 mW; 0.887 of release 1.1), partition 16.58 mW, typical corner | chip 99.76 mW, partition 23.0 mW | release-2.0 power |
| Hypothesis rate | at least 256 Mhyp/s | 256 Mhyp/s | | release-2.0 bench |
| Bench | every run passes, both simulators | 12 of 12 runs at each level in Verilator (sign-off: chip 17 items, partition 15) and in the four-state simulator (bench-sim, 12 of 12) | 12 of 12 | release-2.0 bench, bench-sim |
| Clock for clock with release 1.1 | zero differences at the partition's ports and the sample stream | 12 of 12 runs equal, 3,098,446 clocks (commit 205a47d; the release run's step failed on a path fault); lockstep benches 0 mismatches | | make compare, release-2.0 lockstep |
| Coverage | 90% of lines and branches | chip 99.1% / 98.7%, partition pass | chip 99.2 / 98.8%, partition 98.8 / 97.7% | release-2.0 |
| Mutants | 85% of 30; 70% of 20 control | partition passes; chip 24 of 30 (open, tb/pending) | chip 27 of 30, partition 26 of 30 | release-2.0 |
| DRC, LVS | no marker | pass at both levels (release: main rules and density); LVS 25 of 25 items at the chip | pass | release-2.0 |
| ADC keep-out, supply EM and nets, TM2.bR | 0 faults | 0 faults in each step | 0 faults | release-2.0 |
| Pad list and hand-off | 64 pads in order; GDS, LEF, Liberty, netlists, SPEF, SDC | 64 pads, 0 disagreements; 21 files from the release layout, 0 faults, each SPEF from its corner's extraction | 21 files | release-2.0 pad-list, handoff |
| Unit benches, break region | every case | 45 of 45 unit cases; region of 8 tags holds | 97 of 97 | release-2.0 unit, breaks |

## Open and not judged

- The chip's mutant draw: the locked bench catches 24 of 30 mutants, under
  the bar of 85%. One survivor (the rotator's half-mode rounding constant
  2048 made 2050) is equivalent by arithmetic, which
  `python3 scripts/rotator_rounding.py --second 2050` shows over every input
  and the sign-off's prover does not; without it 24 of 29 (83%). The others
  are the accumulator's sum-lane register without reset, the register-reset
  bypass's test_mode pin, the despreader's agreement bit and scan_en at its
  pad (three survivors since release 1.0), and the dwell's before_last flag
  stuck at 1, which neither 468 variants of the locked bench nor the
  partition's lockstep tell apart. A thirteenth bench run that caught one
  survivor of an earlier draw was left out, since the sign-off's design
  check allows 12 runs and it caught none in the final draw. The locked bench cannot change, and the
  unit benches do not count at a release. `tb/pending` holds the row.
- The chip level's own units were cut too (130 clock gates, 38,600 um2 less)
  and taken back, since the chip's scripted tree then gave 1.634 ns of skew
  (`runs/area-recovery.rst`, section 3.4).
- Mirror-pair product sharing in the lanes was not built: with release
  1.1's bin order at the lane's buffer it needs 11 product units, not 8.
- The ID register reads the same in releases 1.0, 1.1 and 2.0.
- Release 1.0's rebuild (`make release-1.0`) was not run in this session;
  release 1.1's rebuild ran before the hand-off could name its commit.
- A break with a frame in flight is judged leniently only, and its
  arithmetic is checked by `python3 -m model.breaks --check` on an abstract
  timing of the RTL. A pause shorter than the channelizer's drain is argued,
  not tested.
- The checks that cannot be exact (playbacks through soft resets at random
  cycles, held records of a full record FIFO, tags after lost words,
  HYP_COUNT within six samples) are listed in `doc/testbench.rst`.
- The ADC's whole window at every corner is timed by the project's port
  timing only; the bond pads' metal is outside the sign-off's parasitics.
- At a release the sign-off leaves out the kit's extra DRC rules; they were
  not run on release 2.0's layout.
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
clock-for-clock comparison against release 1.1's committed trace, both
flows through global placement, `signoff --early` on both levels, the
floorplan check and the equivalence check of the partition. A run of `.ci/run` on a clean clone of commit ff59508 with an empty HOME passed 11 of 12 steps in 49 minutes; the comparison step failed on the path fault that commit 205a47d fixes.

    make ci                      # CI
    make signoff                 # both levels to GDS, sign-off whole, the project's checks
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars
    make synth_area              # standard-cell area of both levels against release 1.1's
    make compare                 # partition and channelizer against release 1.1, clock for clock
    make compare-release         # the same against a fresh run of release 1.1's RTL (needs git)
    make lane-lockstep search-lockstep channelizer-lockstep   # units beside release 1.1's (needs git)
    make bench_sim               # the chip bench in the four-state simulator
    make unit                    # the unit testbenches
    make trial_synth TRIAL_TOP=lane   # one module synthesized alone
    make handoff                 # the hand-off folder build/handoff
    make routed_picture          # the pictures of doc/images
    make release-1.1             # release 1.1 rebuilt from its commit, with its own make signoff
    make release-1.0             # the same for release 1.0

`make signoff` builds both levels from the sources where an input's content
changed, runs `signoff` whole on the partition and then on the chip, and
runs the project's own steps: the synthesis area against release 1.1's, the
chip bench in the four-state simulator, the comparison with a fresh run of
release 1.1's RTL and the lockstep benches, the ADC keep-out on the DEF and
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
| `tb/` | chip testbench (locked, release 1.1's), ADC model, analog pad model, open items (`tb/pending`) |
| `model/` | Python reference model and test-vector generators |
| `tests/` | unit benches, test cases, bad inputs of the project's checks |
| `constraints/` | SDC of both levels, by mode |
| `views/` | ADC LEF and Liberty, with their generator |
| `flow/` | layout scripts, one per stage, hand-off and pictures |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, crossings |
| `runs/` | run table, run records and recorded sign-off figures |
