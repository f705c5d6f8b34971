# Tukuche-PS

Tukuche-PS is an eight-channel IEEE 802.15.4 (2.4 GHz O-QPSK) preamble
searcher and despreader in IHP SG13G2 at 120 MHz. It channelizes a 40 MHz
slice sampled by an on-chip dual 10-bit ADC, searches every channel and
sample phase against eight frequency-offset bins, and despreads the frames
that it finds into records on a byte-wide output port. Registers are reached
over a serial register ring. Release 2.0 holds 48,522 standard cells at
synthesis (25,877 at the chip level and 22,645 in the partition,
sign-off's count of run release-2.0-m; release 1.1: 54,467), six SRAMs, the
ADC as a black box and 64 pads on a die of 2,630 um square (2,752 um in
release 1.x). It is built at two levels: `tukuche` (the chip) and the
hardened partition `search`. Release 2.0 is a respin of release 1.1 with
less standard-cell area and a smaller die, the same function clock for
clock but for three mends at soft resets (section Status), and the ID
register's revision byte raised to 0x02.

![Routed chip](doc/images/tukuche_routed.png)

![Routed partition by unit](doc/images/search_units.png)

The first picture is the routed chip of release 2.0 (the layout of run
release-2.0-m, commit 5d8abdf), with the routed partition as a
block: the history SRAMs in the north-east, the partition in the middle,
the ADC centred on the south edge with the channelizer west and east of it.
The second shows the routed partition with its cells coloured by unit: the
two accumulator SRAMs along the north edge, the eight channel windows across
the west and centre, the three lanes in the east, and buffers and gates
with generated names in grey.

## Status

**Release 2.0 is commit 5d8abdf (its record of sign-off figures renewed in
commit 4229193), and its chip is not `SIGNOFF PASS` at `--release`.** It
is release 2.0 of commit cd5d64b with three mends, made before any
tape-out and laid out once more from synthesis (`runs/reset-mends.rst`):

- An OUTPUT soft reset no longer clears `out_valid`, `out_data` and
  `out_last` on any core edge: those flops are cleared by chip reset alone,
  and take the OUTPUT reset from the cleared stage at their next launch
  edge (Tukuche-PS Interface Description, sections 3.2 and 6.1).
- After a reset, the first dwell starts only at a boundary whose whole
  sample group arrives after the reset: until the first boundary, only
  channel 0 of a tag with tag mod 64 = 0 is one (Search Partition, section
  4.1). A reset released inside such a group had started a dwell whose
  channels 0 to k-1 read accumulator words that it had not written.
- The flat and port timing steps time the paths through the flops'
  asynchronous clears and presets, in both modes at every corner, with the
  exceptions of `constraints/tukuche_clears.sdc`, each with its reason.

Each fault has a test that failed on release 2.0's RTL or layout and
passes now: the chip bench's test output_reset (run
'resets,output_reset'), the partition unit case reset_group, and the port
timing with the clear arcs on release 2.0's layout (out_ setup -8.270 ns
and hold -1.463 ns from the OUTPUT reset's stage, run old-port). The ID
register still reads revision 0x02, and commit cd5d64b's hand-off is
superseded.

From a clean checkout of commit 5d8abdf with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release THREADS=4` (run release-2.0-m)
rebuilt both levels from the sources and passed 30 of its 33 steps.
`search` gave `SIGNOFF PASS` with the release bars (29 checks).
`tukuche` failed the mutant check with its 'tool:' row and the record
check on the wire length alone, which commit 4229193 re-recorded; the
chip's sign-off run again whole with `--release` on the same build (run
release-chip2) passed 31 checks and failed the mutant check alone
(`SIGNOFF FAIL tukuche (not signed off): 31 passed; failed: mutants`).
The steps flat-func-slow and port-func-slow failed on the
soft reset misses below; every other step passed, the scan_en check, the
comparison with release 1.1 and the lockstep benches among them, and the
hand-off folder was rebuilt from the release layout. The figures in this
README come from run release-2.0-m unless they name another run.

Why the chip is not signed off:

- **Timing through the clears, slow corner, functional mode.** A soft
  reset's assertion, timed through its unit's clears, reaches units that
  stay out of reset late in the core period: SEARCH into the despreader
  (-3.092 ns, 310 endpoints) and the register file's counts (-1.261 ns),
  CAPTURE into the channelizer's filter history (-2.967 ns) and the capture
  overflow count (-1.635 ns), DESPREAD into the history SRAMs' enables
  (-1.286 ns), and OUTPUT's record FIFO into the frame count (-0.120 ns);
  390 endpoints, TNS -733 ns. Each reset net takes 3.5 to 5 ns, and the
  receiving logic up to 5 ns more. Typical and fast corners, shift mode and
  hold at every corner are met. The mend, not made, would mask each
  receiving input with its unit's RESET bit, which rises a core clock
  before the stage's clear, and cut those paths with that proof. Two rows
  of `signoff/pending` (steps:flat-func-slow, steps:port-func-slow) hold
  the miss. The sign-off's own timing checks, which time no arc through a
  clear, pass.
- **Mutants.** The chip bench catches 25 of the 30 mutants of the
  sign-off's default draw, under the bar of 26 (control 17 of 20, bar 14).
  Four of the five survivors change no output on any input (the rotator's
  rounding constant, the sum-lane register without reset, the register
  reset bypass's test_mode select and the dwell's before_last flag;
  Tukuche-PS Chip Testbench, section 8.2). The fifth, `scan_en` stuck at 0
  at its pad, reaches only the test pins of the partition's 91 clock gates,
  which the chip's `[[inserted]]` entry holds at 0. The sign-off's rule sets
  such a mutant aside, but its report (version 1.6d, tried again in runs
  mut1, release-2.0-m and mut3) counts it as a survivor and sets none aside. The
  row in `signoff/pending` therefore gives the sign-off as the cause (its
  reason begins 'tool:'), and with any row open `--release` fails the
  check.

What stands in for mutant 20: `make scan_en_check` runs the chip bench
with `+scan_en_check` under its own top (`tests/scan_en/scan_en_tb.sv`,
which drives the `scan_en` port; the sign-off's design check refuses a
bench that reaches into the chip) at the RTL, in Verilator and in the
four-state simulator. In test mode with the search off, eight clocks of
`scan_en` at 1 must add 8 to both gated stages of HYP_COUNT. It passes on
the RTL (step scan-en-check of run release-2.0-m) and fails on mutant 20
(run m20 of release 2.0's RTL, `doc/testbench.rst`, section 8.3). `make
signoff` and `make ci` run it. On the final netlist the scan-shift step
checks the pad.

Release 2.0 cuts the standard-cell area of both levels at synthesis by
10.60% against release 1.1's RTL synthesized with the same settings
(1,069,526 um2 against 1,196,275 um2, every flop at its scan twin's area;
step synth-area) and the die by 8.7% (2,630 um square against 2,752 um).
The lanes, the channelizer, the accumulator, task queue and peak detector
are new, and the chip level's other units are release 1.1's. The ring
margins were derived side by side from the kit's rules (Tukuche-PS
Specification, section 6.1). The partition's det\_ and sts\_ ports and the
channelizer's sample stream equal release 1.1's on every clock of the chip
bench (step compare, 12 of 12 runs, 3,241,174 clocks; the copy of release
1.1 that the comparison builds takes the output port mend, since the bench
now tests it). The ID register reads 0x544B0238 (revision 0x02) in release
2.0 and 0x544B0138 in releases 1.0 and 1.1, so production test and
software can tell them apart.

**Release 1.1 is commit 665b5fa** (`runs/release-1.1.rst`) and **release
1.0 is commit 6ae8f18** (`runs/release-1.0.rst`). Both were rebuilt from
clones at their commits with `--release` (`runs/rebuilds.rst`):
`make release-1.1` in run rebuild-1.1 (28 of 28 steps, both levels
`SIGNOFF PASS`) and `make release-1.0` in run rebuild-1.0 (26 of 26 steps,
both levels `SIGNOFF PASS`). Release 1.1's ECO stages, which later
layouts do not need, stand in `eco/`, outside the build and CI, and run at
commit 665b5fa through `make release-1.1`.

## Targets and results

The specification's targets and release 2.0's results are given in the
following table, with release 1.1's beside them where they differ. Every
figure comes from run release-2.0-m (commit 5d8abdf) unless its row names
another run.

| Target | Specification | Release 2.0 | Release 1.1 | Run or step |
|---|---|---|---|---|
| Standard-cell area at synthesis | at least 10% below release 1.1's RTL (goal of release 2.0) | 1,069,526 um2, 10.60% below (partition 578,171, chip 491,355) | 1,196,275 um2 | synth-area |
| Cells at synthesis | about 53,000 (runs/sizing.rst) | 48,522 (partition 22,645, chip 25,877), sign-off's size check | 54,467 | sign-off size |
| Die area | at least 5% below release 1.1, side at most 2,682 um (goal); 6,916,900 um2 locked | 2,630 um square, 6,916,900 um2 (8.7% below release 1.1) | 2,752 um, 7,573,504 um2 | sign-off goals |
| Utilization | 52% flat, fixing the core at RTL freeze | core 1,929.60 x 1,927.80 um; 50.9% placed flat (utilization step) | 50.7% placed flat | utilization |
| Clock periods | core 120 MHz, ADC 40 MHz, ring 10 MHz | 8.333, 25 and 100 ns in func mode; core 40 ns in shift | | sign-off |
| Setup, slow corner | 0 ns or more, 5% OCV, 250 ps uncertainty | search +1.230 ns, tukuche +0.165 ns (sign-off, no arc through a clear) | search +0.452, chip +0.339 ns | sign-off slack |
| Hold, every corner | 0 ns or more | search +0.060 ns, tukuche +0.040 ns | +0.074, +0.023 ns | sign-off slack |
| Flat timing, both levels, with the clears timed | 0 ns or more | func: setup -3.092 ns slow (open, soft reset assertion), +1.072 typical, +2.235 fast; hold +0.040 ns fast; shift: setup +1.042 ns, hold +0.057 ns | func +0.339 / +0.023 ns (clears not timed) | flat-* |
| Insertion delay, core_clk | at most 3.5 ns from the pad | 2.446 ns, both levels flat, slow corner | 2.508 ns | clocks |
| Skew, core_clk | at most 0.6 ns | 0.287 ns over 10,822 register clock pins of both levels | 0.363 ns | clocks |
| Port and ADC timing, with the clears timed | ring 40/45 ns, output 15 ns into 10 pF, ADC 10/2 ns | every port, ADC and scan target met in both modes at three corners; the row 'all paths' misses at func slow (-2.967 ns, open); ADC window setup +15.42 ns, hold +0.86 ns (slow), 20 of 20 pins | | port-* |
| Scan shift | four chains, 25 MHz | chains of 2,829 or 2,830 flops, 0 mismatches | 0 mismatches | scan-shift |
| Static IR | 3% per core rail (2% chip, 1% partition) | VDD 0.770% + 0.028% = 0.797%, VSS 0.251% + 0.025% = 0.275% | VDD 0.454%, VSS 0.325% | ir-split |
| Power, workload | reported against release 1.1 | chip 88.62 mW (0.888 of release 1.1), partition 16.55 mW, typical corner | chip 99.76 mW, partition 23.0 mW | sign-off power |
| Hypothesis rate | at least 256 Mhyp/s | 256 Mhyp/s | | sign-off bench |
| Bench | every run passes, both simulators | 12 of 12 runs at each level in Verilator and in the four-state simulator (bench-sim, 12 of 12) | 12 of 12 | sign-off bench, bench-sim |
| Clock for clock with release 1.1 | zero differences at the partition's ports and the sample stream | 12 of 12 runs equal over 3,241,174 clocks; lockstep benches 0 differences (the partition's after reset only where channel 0 of a boundary tag comes first) | | compare, lockstep |
| Coverage | 90% of lines and branches | chip 99.1% / 98.7%, partition 98.8% / 97.8% | chip 99.2 / 98.8%, partition 98.8 / 97.7% | sign-off coverage |
| Mutants | 26 of 30; 14 of 20 control | partition 26 of 30, 17 of 20; chip 25 of 30 (open, 'tool:' row in signoff/pending), 17 of 20 | chip 27 of 30, partition 26 of 30 | sign-off mutants |
| scan_en at its pad (stands in for mutant 20) | the check passes on the RTL and fails on the mutant | passes in Verilator and the four-state simulator; fails on mutant 20 (run m20) | | scan-en-check |
| DRC, LVS | no marker | pass at both levels (release: main rules and density); LVS pass | pass | sign-off drc, lvs |
| Kit's extra DRC rules | no marker | every rule passes but metal1_pin_Offgrid, whose 2,048 markers all lie inside the two 512x64 SRAMs, the kit's BLDRV cell as on the layout of cd5d64b (4,096 with the 512x32 SRAMs, offgrid-1), waived as the kit's | 3 of 3 items (drc-eco1) | drc-r3, drc-r2, offgrid-1 |
| ADC keep-out, supply EM and nets, TM2.bR | 0 faults | 0 faults in each step | 0 faults | keepout, adc-supply-*, tm2 |
| Pad list and hand-off | 64 pads in order; GDS, LEF, Liberty, netlists, SPEF, SDC | 64 pads, 0 disagreements; 21 files from the release layout, 0 faults | 21 files | pad-list, handoff |
| Unit benches, break region | every case | 47 of 47 unit cases (reset_group among them); region of 8 tags holds | 97 of 97 | unit, breaks |

## Open and not judged

- Timing through the asynchronous clears misses setup at the slow corner in
  func mode where a soft reset's assertion reaches a unit that stays out of
  reset (flat -3.092 ns, 390 endpoints; port 'all paths' -2.967 ns): rows
  steps:flat-func-slow and steps:port-func-slow of `signoff/pending`,
  section Status and `runs/reset-mends.rst`, section 2.4, with the mend that
  would meet them.
- The chip's mutant bar: 25 of 30 against 26, with a 'tool:' row in
  `signoff/pending` for the set-aside mutant 20 and `make scan_en_check`
  standing in (section Status; `doc/testbench.rst`, section 8). At
  `--release` the row makes `tukuche` fail, so release 2.0 is not signed
  off at the chip level.
- The chip's setup slack fell from +0.840 ns (release 2.0 of cd5d64b) to
  +0.165 ns on the mended layout: from `u_capture_break.brk_tag[7]` to
  `u_despreader.sel_first[7]` through an `sg13g2_a21oi_1` that drives
  0.13 pF with a 1.75 ns slew. The flow's +0.762 ns of its route stage is
  timed on global-route estimates; its finish stage, on its own
  extraction of the same layout, gives -0.019 ns (TNS -0.043 ns) on the
  same path (`10_finish_figures.rpt` of run release-2.0-m), 0.18 ns under
  the sign-off's figure. No ECO was made.
- The kit's extra DRC rules on the mended layout: `signoff run
  signoff/tukuche.toml --only drc` without the release bars (run drc-r3,
  on the release GDS, md5 687a12be3de618691e3e0bee69413d70) ran 863
  KLayout rules and density in 86 minutes and passed every rule but
  metal1_pin_Offgrid, whose 2,048 markers all lie inside the two 512x64
  SRAMs (1,024 in each), as on the layout of commit cd5d64b (runs drc-r2
  and offgrid-1), where every marker is a corner of the kit's cell
  RM_IHPSG13_1P_BLDRV and equal to the kit's own SRAM GDS; the item is
  waived as the kit's cell (`runs/release-2.0.rst`, section 5).
- The kit's antenna deck, changed so that a diode counts for a gate only
  at the metal levels that already join it (the diodes beside the
  partition's pins are of that kind), gave 0 markers on the release GDS
  (run strict-antenna, `runs/reset-mends.rst`, section 3.2).
- The chip bench's twelve runs took 41 s of processor time in the
  partition's sign-off of run release-2.0-m (the chip's gave no note, so
  at most 40 s there) and 49.7 s in run bench-27, around or over the 40 s
  that the plan asks and the sign-off advises (`doc/testbench.rst`,
  section 8).
- With every flop and memory started at random values
  (`+verilator+rand+reset+2`), the chip bench trips the accumulator's
  assertion at `rtl/accumulator.sv` line 354 (a write's data against the
  sum expected from its read) at the first core clock edge, at seed 2 of
  the eight seeds tried (run accdbg, the ring run with a probe of the reset
  nets added to a copy of the bench); the seven others pass. The cause is
  the two-state start: at seed 2 `core_rst_n` powers up low, so the pad
  reset's fall gives it no falling edge, and the search reset stage, which
  powers up released, keeps `search_rst_n` high until its first clock edge
  clears it; the assertion is sampled at that edge with the partition's
  random state. A clear held low acts on its level in the kit's flops, so
  the chip itself starts in reset. The partition's unit bench from random
  values passes, and the sign-off's netlist runs from random starts pass.
- The align test fails when run alone at a capture start of 15 words (run
  align15). The chip and the model agree; the bench pairs one model record
  with two equal detections of channel 6 and reports the second as ignored
  by the chip. The fix would be in the bench's `channel_faults`
  (`tb/tukuche_tb_pkg.sv`), a change to release 1.1's lines that release
  2.0 does not make (`doc/testbench.rst`, sections 5 and 8.5). Release
  1.1's RTL fails the same way.
- The chip's worst hold path (+0.040 ns, fast corner) races two wires of
  about 1.5 mm: the output port's stage flops, divider and launch clock mux
  are placed about 900 um west of the `out_` data flops at the east pads,
  where the Tukuche-PS Specification, section 7.1, puts the divider beside
  them. The slack is under the 0.05 ns that the hold repair works to
  (`runs/release-2.0.rst`, section 4, for release 2.0's layout).
- In shift mode the partition's timing view puts `scan_out[1]` 0.051 ns
  earlier than flat timing does (port timing +1.093 ns, flat +1.042 ns);
  the cause was not traced. The chip's IR drop rose beside the partition
  against release 1.1 (VDD 0.770% against 0.454%), untraced beyond its
  worst point (Tukuche-PS Specification, section 7.2).
- Synthesis counts 25,843 cells at the chip level and the sign-off's size
  check 25,877; the difference of 34 was not traced.
- The Tukuche-PS Integration Notes give most layout figures for release
  2.0's layout of commit cd5d64b (runs chip-r2 and release-2.0), which were
  not measured again on the mended layout; section 6.2 and the release
  paragraph of section 1 give the mended layout's.
- The bad-input cases of the flat timing script (`tests/cases/flat_timing`)
  on the mended layout in OpenSTA: the four bad cases fail as they must,
  and the good case, which must end with exit code 0, fails on the slow
  corner's setup miss through the clears above (4 passed, 1 failed).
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
partition. A run of `.ci/run` on a clean clone of commit c5a8af7 with an
empty HOME passed all 12 steps in 1,979 s (run ci-c5a8af7); its chip
mutant check gave 25 of 30, as in the release run.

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
in both modes at three corners (in OpenSTA, with the arcs through the
flops' asynchronous clears and presets timed), the scan shift, the four-state start-up,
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

Tools needed: the `signoff` sign-off command, Verilator, OpenROAD, OpenSTA
(`sta`), KLayout,
Python 3 with NumPy, GNU make, git, ImageMagick for the pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.
`build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad list, testbench, unit documents, design review |
| `rtl/` | SystemVerilog of release 2.0, one module per file |
| `tb/` | chip testbench (release 1.1's, grown by addition in release 2.0), ADC model, analog pad model |
| `model/` | Python reference model and test-vector generators |
| `tests/` | unit benches, test cases, bad inputs of the project's checks |
| `constraints/` | SDC of both levels, by mode, and the exceptions for timing through the clears |
| `views/` | ADC LEF and Liberty, with their generator |
| `flow/` | layout scripts, one per stage, hand-off and pictures |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, crossings, open items (`signoff/pending`) |
| `runs/` | run table, run records and recorded sign-off figures |
| `eco/` | release 1.1's ECO stages, which run at commit 665b5fa (`make release-1.1`), outside the build and CI |
