# Tukuche-PS

Tukuche-PS is an eight-channel IEEE 802.15.4 (2.4 GHz O-QPSK) preamble
searcher and despreader in IHP SG13G2 at 120 MHz. It channelizes a 40 MHz
slice sampled by an on-chip dual 10-bit ADC, searches every channel and
sample phase against eight frequency-offset bins, and despreads the frames
that it finds into records on a byte-wide output port. Registers are reached
over a serial register ring. The chip holds about 53,000 standard cells at
synthesis, six SRAMs, the ADC as a black box and 64 pads, and is built at two
levels: `tukuche` (the chip) and the hardened partition `search`.

![Routed chip](doc/images/tukuche_routed.png)

The picture is the routed chip level of run route-t16, with the routed
partition as a block.

## Status

**Both levels are signed off.** `signoff run` ended in `SIGNOFF PASS` on
`search` (28 checks passed) and then on `tukuche` (30 checks passed), each run
whole on a clean checkout of commit 156a033 (runs signoff-s3 and
signoff-t16 of `runs/whole-signoff.rst`). Their figures are recorded in
`runs/signoff.csv`. `signoff/pending` is empty.

The RTL is frozen at commit dfdbfb4 (no RTL change since). The core outline
that 52% flat utilization of the routed chip gives is 1,991.52 x 1,988.28 um,
in a die of 2,752 x 2,752 um (7,573,504 um2).

## Targets and results

Figures come from the whole sign-off runs of commit 156a033 unless a row
names another run; `runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | 0 ns or more, 5% OCV, 250 ps uncertainty | search +0.675 ns, tukuche +0.940 ns (func); shift +3.03 / +1.34 ns | signoff-s3, signoff-t16 |
| Hold, every corner | 0 ns or more | search +0.098 ns, tukuche +0.049 ns (fast corner, both modes) | signoff-s3, signoff-t16 |
| Hypothesis rate | at least 256 Mhyp/s | 256 Mhyp/s (`FIGURE mhyp_per_s 256`) | signoff-t16 bench |
| Bench | every run passes | 12 of 12 runs, RTL and both netlists from four starts | signoff-t16 bench, gatesim |
| Coverage | 90% of lines and branches | chip 99.1% / 98.8%, partition 98.8% / 97.7% | signoff-t16, signoff-s3 |
| Mutants | 26 of 30; 14 of 20 control | chip 28 / 17, partition 26 / 18 | signoff-t16, signoff-s3 |
| Insertion delay, core_clk | at most 3.5 ns from the pad | 2.492 ns, both levels flat, slow corner | signoff-make |
| Skew, core_clk | at most 0.6 ns | 0.379 ns between registers of both levels; SRAM clock pins 1.956 to 2.099 ns | signoff-make |
| Flat timing, both levels | 0 ns or more | func: setup +0.798 ns slow, hold +0.021 ns fast; shift: setup +1.244 ns, hold +0.021 ns | signoff-make |
| Utilization, flat | 52% | 51.9% routed, 50.9% placed; search own 58.5% placed | route-t16 |
| Static IR | 2% chip, 1% partition, 3% in all | chip VDD 0.416%, VSS 0.305%; partition VDD 0.034%, VSS 0.024% | signoff-t16, signoff-s3 |
| Power, workload | - | chip 98.8 mW (pads 36.5 mW), partition 23.0 mW, typical corner | signoff-t16, signoff-s3 |
| ADC supply EM, 12 mA | DC current limits | 0 faults | route-t16 |
| ADC keep-out | empty of other nets, cells and fill | 0 faults on the DEF and the filled GDS | route-t16 |
| TM2.bR | 5 um beside wide TopMetal2 | 0 places closer | route-t16 |
| DRC, density, LVS | no marker | pass at both levels (chip: 863 rules and density) | signoff-s3, signoff-t16 |

Static IR rests on ideal supplies at the pads, and the ADC's power on its
own views only, so IR drop and chip power are estimates. Paths through the
analog pads are timed on their typical-only views.

## Open and not judged

- The raw resets' reach past the synchronizers' test-mode bypass gates is
  listed in the chip's crossings as `other`, which sign-off takes on its
  reason and does not verify (synthesis adds a consensus term to each bypass
  that the check cannot drop).
- Mutant survivors: the despreader's early/late agreement bit, scan_en at
  its pad, and the lane and window paths that only an overloaded queue
  reaches (unreachable at LANES = 3); reasons in `runs/whole-signoff.rst`.
- Playbacks that do not start from a chip reset keep looser checks (exact
  frames, DETECT peaks within 15%), and FALSE_ALARMS is not compared with
  the model.
- At the chip level the partition is checked as a black box on the strength
  of its own clean run; its inner layout is checked by the partition's run.
- The flat timing session leaves 59 drivers without parasitics (nets that
  the sign-off extraction does not list); their paths are timed without
  wire load.
- The clock-path slew script measures nothing, since the constraints set no
  clock-path slew limit; sign-off's clocks check holds clock pins to 150 ps
  at the typical corner (worst 56.5 ps at the chip).

## Build and test

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, both
flows through global placement, `signoff --early` on both levels, the
floorplan check and the equivalence check of the partition. A run of
`.ci/run` on a clean clone of commit 0d16ad4 with an empty HOME gave
`9 passed, 0 failed` in 21.6 minutes.

    make ci                      # CI
    make signoff                 # both levels to GDS, sign-off whole, the project's checks
    make search_views search_gds tukuche_finish tukuche_gds   # layout only

`make signoff` rebuilds both levels from the sources, runs `signoff` whole
on the partition and then on the chip, and runs the project's own checks on
the final layouts; each step logs to `build/signoff-steps/`. Its run on a
clean checkout of commit a02c441 (signoff-make) passed all 18 steps in 62
minutes: sign-off PASS on search (29 checks, record included) and on tukuche
(31 checks), then the keep-out, ADC supply EM and nets (DEF and LVS
extraction), TM2.bR, IR split (VDD 0.450%, VSS 0.329% in all), placed
utilization, clock report, flat timing in both modes at three corners, scan
shift and four-state start-up.

Tools needed: the `signoff` sign-off command, Verilator, OpenROAD, KLayout,
Python 3 with NumPy, GNU make, ImageMagick for the picture, the IHP SG13G2
kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions. `build/` is a
scratch folder and starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit documents, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench, ADC model, analog pad model |
| `model/` | Python reference model and test-vector generators |
| `tests/` | unit benches, test cases, bad inputs of the project's checks |
| `constraints/` | SDC of both levels, by mode |
| `views/` | ADC LEF and Liberty, with their generator |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, crossings, open items |
| `runs/` | run table, run records and recorded sign-off figures |
