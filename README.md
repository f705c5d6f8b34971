# Tukuche-PS

Tukuche-PS is an eight-channel IEEE 802.15.4 (2.4 GHz O-QPSK) preamble
searcher and despreader in IHP SG13G2 at 120 MHz. It channelizes a 40 MHz
slice sampled by an on-chip dual 10-bit ADC, searches every channel and
sample phase against eight frequency-offset bins, and despreads the frames
that it finds into records on a byte-wide output port. Registers are reached
over a serial register ring. The chip holds 54,467 standard cells at
synthesis in release 1.1 (28,311 at the chip level, 26,156 in the
partition; 28,037 at the chip level in release 1.0), six SRAMs, the ADC as
a black box and 64 pads, and is built at two levels: `tukuche` (the chip)
and the hardened partition `search`. Release 1.1 is release 1.0's routed
chip with ECO 1, the capture break, added by script.

![Routed chip](doc/images/tukuche_routed.png)

![ECO 1 on the routed chip](doc/images/tukuche_eco1.png)

![Routed partition by unit](doc/images/search_units.png)

The first picture is the routed chip of release 1.0 (run route-t22), with
the routed partition as a block. The second marks the 462 cells that ECO 1
adds to it (run release-1.1): the break registers (red) and logic (orange)
beside the despreader north of the partition, the buffers on the released
nets that the patch reads (amber), its four clock leaves (cyan) and repair's
buffers (pale yellow) up the east channel from the channelizer. The third picture shows the routed partition with its cells coloured by unit: the two accumulator SRAMs along the north edge,
the accumulator control (green) below them, the eight channel windows
(blue) across the west and centre, the three lanes (red, orange, pink) in
the east, peak detection (olive) and the task queue (purple) on the west
side, and buffers and gates with generated names in grey.

## Status

**Release 1.1 is commit 665b5fa.** From a clean checkout of that
commit with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
(run release-1.1, recorded in `runs/release-1.1.rst`) rebuilt both levels
of release 1.0 from the sources, applied ECO 1 to the routed chip, ran
`signoff run --release` whole on `search` and on `tukuche-eco1`, and then
the project's own steps on the ECO's layout. It took 48 minutes. Both
sign-off runs ended in `SIGNOFF PASS` with the release bars (`search` 29
checks, `tukuche-eco1` 33 checks, the record check included), and 28 of 28
steps passed. Every figure below comes from that run unless its row names
another.

ECO 1 (`runs/eco-1.rst`) fixes a fault of release 1.0: a CAPTURE reset in
mid-traffic, or CAPTURE_EN cleared and set again, let the despreader decode
windows across the discarded ADC words, so that a garbled frame could end
with END 0x01. The break rule of the Tukuche-PS Interface Description,
section 3.4, abandons every context whose window meets the break's region
of 8 tags. ECO 1 also counts only END 0x01 in FRAMES and STATUS.FRAME_DONE,
as the Interface Description has it; release 1.0 counts END 0x00 too. The
RTL in `rtl/` is release 1.0's and stays locked; the change is the patch
`eco/rtl.patch`, and the ECO stage adds 462 cells in free sites of the
routed release database, moves, resizes and removes no released cell, and
routes 517 nets again. `signoff/tukuche-eco1.toml` signs it off with a
`[frozen]` table against the release database, the ECO's own goals and
equivalence against the patched synthesis.

**Release 1.0 is commit 6ae8f18** (`runs/release-1.0.rst`). `make` still
rebuilds its databases of both levels: from an empty build folder the
routed chip and partition came out identical to release 1.0's, every
component and net of both final DEFs (run release-1.1), and
`signoff run signoff/tukuche.toml --only
bench,placement,routing,slack,power,size,sdc,exceptions,constrained,record`
on it passed the record check, 15 of 15 items (run rel10-record). Its
sign-off configuration `signoff/tukuche.toml` and `make signoff-1.0`
remain. Its bench now has one listed miss in `signoff/pending`: the run
capture_reset, which starts at a known ADC word since the testbench
holds `adc_clk` while it writes CAPTURE_EN, fails on the release RTL in
both simulators with the wrong complete frame that ECO 1 cures.

## Targets and results

The specification's targets and the results of release 1.1 are given in
the following table, with release 1.0's beside them where they differ.

| Target | Specification | Release 1.1 (ECO 1) | Release 1.0, where it differs | Run or step |
|---|---|---|---|---|
| Clock periods | core 120 MHz, ADC 40 MHz, ring 10 MHz | 8.333, 25 and 100 ns in func mode; core 40 ns in shift | | release-1.1 port timing |
| Forwarded clock | core divided by four | out_clk 33.332 ns (division 4.000), out_ flops one core period later | | release-1.1 port timing |
| Setup, slow corner | 0 ns or more, 5% OCV, 250 ps uncertainty | search +0.452 ns, tukuche-eco1 +0.339 ns (func, the ECO's sel_first path); shift +3.033 / +1.313 ns | tukuche +0.645 ns (func) | release-1.1 sign-off |
| Hold, every corner | 0 ns or more, 50 ps uncertainty | search +0.074 ns, tukuche-eco1 +0.023 ns (fast corner, both modes) | tukuche +0.026 ns | release-1.1 sign-off |
| Flat timing, both levels | 0 ns or more | func: setup +0.339 ns slow, hold +0.023 ns fast; shift: setup +1.249 ns, hold +0.023 ns; unannotated drivers each listed | func setup +0.644 ns, hold +0.026 ns | release-1.1 flat timing |
| Insertion delay, core_clk | at most 3.5 ns from the pad | 2.508 ns, both levels flat, slow corner (at a new register) | 2.495 ns | release-1.1 clocks |
| Skew, core_clk | at most 0.6 ns | 0.363 ns over the register clock pins of both levels | 0.351 ns | release-1.1 clocks |
| Ring port input | 40 ns input delay | setup +55.36 ns slow, hold +0.52 ns fast | | release-1.1 port timing |
| Ring port output | 45 ns output delay | setup +43.42 ns slow, hold +4.13 ns fast | | release-1.1 port timing |
| Output port | 15 ns against out_clk, into 10 pF | setup +8.52 ns slow, hold +6.41 ns slow (+7.41 fast) | setup +8.48 ns, hold +6.45 ns | release-1.1 port timing |
| ADC data | valid 10 ns after the clock edge, held 2 ns | views: setup +14.81 ns slow, hold +1.43 ns fast; window at every corner: setup +15.02 ns, hold +0.98 ns (slow), 20 of 20 pins | | release-1.1 port timing |
| ADC clock pin slew | 0.3 ns (the view's limit) | 0.059 ns slow | | release-1.1 port timing |
| Scan shift | 25 MHz on the core clock pad, four chains | chains of 3,181, 3,210, 3,181 and 3,180 flops (ECO 1's 30 registers in chain 1); 0 mismatches in the shift simulation; chip registers in no chain 0 | chain 1 3,180 flops | release-1.1 port timing, scan-shift |
| Utilization | 52% flat, fixing the core at RTL freeze | 50.7% placed flat (chip own 46.3%, partition 58.5%), on release 1.0's placement; ECO 1 adds about 3,800 um2 of cells; frozen die 2,752 um, 2,748 um needed | | release-1.1 utilization |
| Die area | at most 7,573,504 um2 (goal) | 7,573,504 um2, outline frozen against release 1.0 | | release-1.1 goals, frozen |
| Signal layers | Metal1 to TopMetal1 | signals up to TopMetal1, none on TopMetal2 | | release-1.1 routing |
| Power grid layers | Metal5, TopMetal1 and TopMetal2 | straps on Metal5, TopMetal1 and TopMetal2 over Metal1 rails, release 1.0's grid; TM2.bR 0 places | | release-1.1 tm2 |
| Static IR | 3% per core rail (2% chip, 1% partition) | VDD 0.420% + 0.034% = 0.454%, VSS 0.301% + 0.024% = 0.325% | VDD 0.419% + 0.034% = 0.453% | release-1.1 ir, ir-split |
| Cells at synthesis | about 53,000 (LANES = 3, runs/sizing.rst) | 54,467 (chip 28,311, partition 26,156) | 54,193 (chip 28,037) | release-1.1 size |
| ECO 1 | at most 500 cells added; none removed, resized or moved; at most 1,000 nets rerouted (goals) | 462 cells added, 0 removed, resized or moved, 690 nets rerouted; ports, pins, pin order, outline and placement frozen | | release-1.1 goals, frozen |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items against the patched chip's synthesis | against the release synthesis | release-1.1 equiv |
| Hypothesis rate | at least 256 Mhyp/s | 256 Mhyp/s | | release-1.1 bench |
| Bench | every run passes | 12 of 12 runs at each level, RTL and both netlists from four starts; the break runs in Verilator and the simulator | capture_reset fails (listed miss) | release-1.1 bench, gatesim |
| Coverage | 90% of lines and branches | chip 99.2% / 98.8%, partition 98.8% / 97.7% | chip 99.1% / 98.7%, partition 98.8% / 97.7% | release-1.1 |
| Mutants | 85% of 30; 70% of 20 control | chip 27 of 30 and 17 of 20, partition 26 of 30 and 18 of 20 | | release-1.1 |
| Power, workload | - | chip 99.8 mW (pads 36.5 mW), partition 23.0 mW, typical corner | chip 99.4 mW | release-1.1 power |
| ADC supply EM | 12 mA within DC current limits | 0 faults (12 mA on every segment and Via2 array of 441 cuts) | | release-1.1 adc-supply-em |
| AVDD/AVSS apart | own pads only, never tied to core rails | 0 faults in the DEF and the LVS extraction | | release-1.1 adc-supply-net |
| ADC keep-out | no core cell, wire or fill | 0 faults on the DEF and the filled GDS | | release-1.1 keepout |
| DRC, density, LVS | no marker | pass at both levels (release: main rules and density; all rules on the final ECO layout in drc-eco1); LVS 26 of 26 items at the chip | all rules in drc-t22 | release-1.1, drc-eco1 |
| Crossings | every crossing listed and verified | 12 of 12 items, none of scheme other | | release-1.1 |
| Pad list and hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, pad list, ADC views | 64 pads, 0 disagreements; 21 files from the ECO's layout, 0 faults, each SPEF from its corner's extraction | SPEF scaled in the header | release-1.1 pad-list, handoff |
| Unit benches, break region | - | 97 of 97 unit cases on the released and the patched RTL; region of 8 tags holds over 9,640 break phases | not rerun | release-1.1 unit, breaks |

## Open and not judged

- Mutant survivors with their reasons (`doc/testbench.rst` and
  `runs/whole-signoff.rst`): the despreader's early/late agreement bit,
  scan_en at its pad, the register-reset bypass's test_mode input, and the
  lane and window paths that only an overloaded queue reaches (unreachable
  at LANES = 3). The patched design keeps the same survivors (eco-w3); none
  lies in ECO 1's logic.
- Release 1.0 keeps a listed miss: capture_reset fails on its RTL in both
  simulators (a garbled frame with END 0x01), as `signoff/pending` says; the
  release chip's configuration is therefore open, and release 1.1 is the
  signed-off chip. Release 1.0 also counts END 0x00 in FRAMES and
  STATUS.FRAME_DONE.
- A break with a frame in flight (a CAPTURE reset mid-frame, whose frame
  pops stale FIFO words) cannot be placed at a known ADC word, so the chip
  runs judge it leniently only (resets, capture_reset); its arithmetic is
  checked by `python3 -m model.breaks --check` over 9,640 break phases on an
  abstract timing of the RTL, not a simulation. A pause shorter than the
  channelizer's drain is argued from the ring's access spacing, not tested.
- ECO 1's 30 registers are not on a scan chain, and the ID register reads
  the same in releases 1.0 and 1.1.
- The checks that cannot be exact (playbacks through soft resets at random
  cycles, held records of a full record FIFO, tags after lost words,
  HYP_COUNT within six samples) are listed with their reasons in
  `doc/testbench.rst`.
- The ADC's views give the converter's own corner; sign-off times each
  corner with its view. The specification's whole window at every corner is
  timed by the project's port timing only.
- The bond pads' metal (1.62 pF a pad net by the router's own extraction)
  is outside the sign-off's parasitics. With it, the scan outputs keep
  +0.053 ns of setup in shift at the slow corner (route-t21, release 1.0).
- At a release the sign-off leaves out the kit's extra DRC rules. On the
  final ECO layout, whose GDS has the release run's md5 sum, they ran
  without the release bars (drc-eco1: all rules and density, 3 of 3 items)
  and passed.
- The hand-off SPEF of each corner is an extraction with that corner's
  rules: the kit's patterns rules at typical and copies with 1.12 and 0.88
  times their capacitance, the spread that the sign-off applies. Their
  capacitance is 4.2% over the sign-off's own extraction (handoff-t2), so
  they are not the files that sign-off timed; the kit's magic-derived corner
  rules gave 2.5 times the capacitance and are not used. The chip's Liberty
  view is written in func mode only.
- At the chip level the partition is checked as a black box on the strength
  of its own clean run; its inner layout is checked by the partition's run.
- The clock-path slew script measures nothing, since the constraints set no
  clock-path slew limit; sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.

## Build and test

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` on the partition
and on the chip of ECO 1 (`tukuche-eco1`), `--only lock,design` on the
release 1.0 chip, both flows through global placement, `signoff --early`
on both levels, the floorplan check and the equivalence check of the
partition. A run of `.ci/run` on a clean clone of commit
665b5fa with an empty HOME gave `10 passed, 0 failed` in 20.9 minutes.

    make ci                      # CI
    make signoff                 # release 1.1: both levels to GDS, ECO 1, sign-off whole, the project's checks
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars
    make signoff-1.0             # the same for the release 1.0 chip (signoff/tukuche.toml)
    make eco                     # ECO 1 on the routed release chip, to build/tukuche-eco1
    make unit                    # the unit testbenches on the released and the patched RTL
    make handoff                 # the hand-off folder build/handoff (HANDOFF_CHIP picks the chip)
    make routed_picture eco_picture   # the pictures of doc/images
    make search_views search_gds tukuche_finish tukuche_gds   # release 1.0 layout only

`make signoff` rebuilds both levels of release 1.0 from the sources where
an input's content changed, applies ECO 1 to the routed chip (`eco/eco.mk`:
the patched RTL and testbench under `build/eco`, the patched chip's
synthesis as the equivalence reference, the new logic placed and routed on
the release database), runs `signoff` whole on the partition and then on
`tukuche-eco1`, and runs the project's own checks on the ECO's layout: the
ADC keep-out on the DEF and the filled GDS, the ADC supply's current
density at 12 mA and its separate nets in the DEF and the LVS extraction,
TM2.bR, the IR split of both levels, placed utilization, insertion delay
and skew across both levels, flat timing and the port and ADC timing in
both modes at three corners, the scan shift, the four-state start-up, the
pad list against the routed chip, the hand-off folder built from the ECO's
layout, the unit testbenches on both RTL copies and the break region's
derivation (`python3 -m model.breaks --check`). Each step logs to
`build/signoff-steps/tukuche-eco1/` (`tukuche/` for `make signoff-1.0`).

`make handoff` builds `build/handoff/` from the routed databases: the chip
GDS with seal ring and fill (the partition merged, the ADC an empty cell of
its LEF name), the chip's LEF abstract and Liberty at three corners, both
levels' netlists and SPEF at three corners, each SPEF from an extraction
with its corner's rules, one SDC a mode, the ADC's views, the pad list and
`MANIFEST.tsv` with each file's sha256, the databases and the commit. The
Tukuche-PS Integration Notes (`doc/integration.rst`) describe them for chip
integration and the analog team.

Tools needed: the `signoff` sign-off command, Verilator, OpenROAD, KLayout,
Python 3 with NumPy, GNU make and patch, ImageMagick for the pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.
`build/` is a scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad list, testbench, unit documents, design review |
| `rtl/` | SystemVerilog of release 1.0, locked, one module per file |
| `tb/` | chip testbench, ADC model, analog pad model |
| `model/` | Python reference model and test-vector generators |
| `tests/` | unit benches, test cases, bad inputs of the project's checks |
| `constraints/` | SDC of both levels, by mode |
| `views/` | ADC LEF and Liberty, with their generator |
| `flow/` | layout scripts, one per stage, hand-off and pictures |
| `eco/` | ECO 1: RTL and testbench patches, the new logic, the ECO stages |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, crossings, open items |
| `runs/` | run table, run records and recorded sign-off figures |
