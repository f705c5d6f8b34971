#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py : layout, timing and simulation checks on known inputs
# ----------------------------------------------------------------------------
"""Runs each check of the project on the good and bad inputs beside this
script and holds it to its expected exit code and message.

Each case is one shell line, run from the repository's root.  The router's
and the simulator's commands come from the tool layer (ROUTE and SIMULATE
in tools/tools.mk).  The simulation cases cut one pin in a copy of the
chip's netlist, so they need the built netlists and chain list: CHIP_NETLIST,
PARTITION_NETLIST and SCAN_CHAINS, by default those under build/.  Files
that the cases make go to CASES_OUT (build/tests/checks).
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CASE = "tests/cases/checks"
OUT = os.environ.get("CASES_OUT", "build/tests/checks")

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
TECH = f"--lef {KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef"
LEFS = (f"{TECH} --lef {KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef {KIT}/sg13g2_io/lef/sg13g2_io.lef "
        f"--lef $FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --lef views/adc_dual10.lef")
TINY = "CHIP_TOP=tiny_chip CHIP_SDC={d}/chip.sdc CHIP_NETLIST={d}/chip.v PARTITION_NETLIST={d}/search.v " \
       "CHIP_SPEF={d}/chip.spef PARTITION_SPEF={d}/search.spef"


def tiny(name, options, script):
    folder = f"{OUT}/{name}"
    return (f"python3 {CASE}/tiny_design.py --out {folder} {options} && "
            f"{TINY.format(d=folder)} $ROUTE scripts/{script}")


def keepout_gds(name, options, source="good"):
    """Draws a GDS from a keep-out case's DEF, then checks the good DEF with it."""
    return (f"python3 {CASE}/make_gds.py --def {CASE}/keepout/{source}.def {LEFS} --out {OUT}/keepout_{name}.gds {options} && "
            f"python3 scripts/check_keepout.py --def {CASE}/keepout/good.def --gds {OUT}/keepout_{name}.gds {LEFS}")


# name, shell line, exit code, text the output must hold
CASES = [
    ("keepout/good", f"python3 scripts/check_keepout.py --def {CASE}/keepout/good.def {LEFS}", 0, "keep-out: 0 faults"),
    ("keepout/wire", f"python3 scripts/check_keepout.py --def {CASE}/keepout/wire.def {LEFS}", 1, "wire of VDD on Metal5 in the keep-out"),
    ("keepout/cell", f"python3 scripts/check_keepout.py --def {CASE}/keepout/cell.def {LEFS}", 1, "cell u_capture.spare"),
    ("keepout/over_macro", f"python3 scripts/check_keepout.py --def {CASE}/keepout/over_macro.def {LEFS}", 1, "over the ADC"),
    ("keepout/unparsed", f"python3 scripts/check_keepout.py --def {CASE}/keepout/unparsed.def {LEFS}", 2, "unknown net keyword SHIELDNET"),
    ("keepout/gds_good", keepout_gds("gds_good", "--markers"), 0, "keep-out: 0 faults"),
    ("keepout/gds_fill", keepout_gds("gds_fill", "--markers --fill Metal3 1200 500 1210 510"), 1, "GDS Metal3 fill"),
    ("keepout/gds_marker", keepout_gds("gds_marker", "--markers --skip-marker TopMetal1"), 1, "no no-fill marker (126/23)"),
    ("keepout/gds_cell", keepout_gds("gds_cell", "--markers --cell 1300 740"), 1, "GDS cell stray_cell in the keep-out"),
    ("keepout/gds_ring", keepout_gds("gds_ring", "--markers --ring"), 0, "keep-out: 0 faults"),
    ("keepout/gds_split", keepout_gds("gds_split", "--markers --split-marker GatPoly 0.5"), 0, "keep-out: 0 faults"),
    ("keepout/gds_gap", keepout_gds("gds_gap", "--markers --split-marker GatPoly 1.0"), 1, "no no-fill marker (5/23)"),
    ("keepout/gds_wire", keepout_gds("gds_wire", "--markers", source="wire"), 1,
     "GDS Metal5: 1 shapes in the keep-out are no wire of an ADC net"),

    ("em/good", f"python3 scripts/check_adc_supply_em.py --def {CASE}/em/good.def {TECH}", 0, "0 faults"),
    ("em/narrow", f"python3 scripts/check_adc_supply_em.py --def {CASE}/em/narrow.def {TECH}", 1, "is 5.00 um wide: 10.0 mA"),
    ("em/few_cuts", f"python3 scripts/check_adc_supply_em.py --def {CASE}/em/few_cuts.def {TECH}", 1, "has 25 cuts"),

    ("net/good", f"python3 scripts/check_adc_supply_net.py --def {CASE}/net/good.def {LEFS}", 0, "ADC supply nets: 0 faults"),
    ("net/short", f"python3 scripts/check_adc_supply_net.py --def {CASE}/net/short.def {LEFS}", 1, "AVDD reaches u_pad_s01_vdd/vdd"),
    ("net/lvs_good", f"python3 scripts/check_adc_supply_net.py --def {CASE}/net/good.def --lvs {CASE}/net/lvs_good {LEFS}",
     0, "ADC supply nets: 0 faults"),
    ("net/lvs_short", f"python3 scripts/check_adc_supply_net.py --def {CASE}/net/good.def --lvs {CASE}/net/lvs_short {LEFS}",
     1, "AVDD is joined to the rail pin i3/vdd"),

    ("tm2/good", f"python3 scripts/check_tm2.py --def {CASE}/tm2/good.def {TECH}", 0, "TM2.bR: 0 places"),
    ("tm2/close", f"python3 scripts/check_tm2.py --def {CASE}/tm2/close.def {TECH}", 1, "lines 4.00 um apart"),
    ("tm2/gds_close", f"python3 {CASE}/make_gds.py --def {CASE}/tm2/close.def {TECH} --out {OUT}/tm2_close.gds && "
     f"python3 scripts/check_tm2.py --gds {OUT}/tm2_close.gds", 1, "lines 4.00 um apart"),

    ("ir/good", f"python3 scripts/check_ir_split.py --chip {CASE}/ir/good/tukuche.json --partition {CASE}/ir/good/search.json",
     0, "IR split: 0 faults"),
    ("ir/over", f"python3 scripts/check_ir_split.py --chip {CASE}/ir/over/tukuche.json --partition {CASE}/ir/over/search.json",
     1, "VDD drops 3.040% across both levels"),
    ("ir/missing", f"python3 scripts/check_ir_split.py --chip {CASE}/ir/missing/tukuche.json "
     f"--partition {CASE}/ir/missing/search.json", 2, "holds no ir check"),

    ("clock/good", tiny("clock_good", "--clock-buffers 2", "clock_report.tcl"), 0, "clock report: pass"),
    ("clock/late", tiny("clock_late", "--clock-buffers 40", "clock_report.tcl"), 1, "insertion delay 4."),
    ("clock/slew", tiny("clock_slew", "--clock-slew-limit 0.001", "clock_report.tcl"), 1, "over the clock-path slew limit"),
    ("flat/good", tiny("flat_good", "", "flat_timing.tcl"), 0, "flat timing: func slow pass"),
    ("flat/setup", tiny("flat_setup", "--data-buffers 150", "flat_timing.tcl"), 1, "FAIL  func slow: setup WNS"),

    ("scan/cut", f"python3 {CASE}/cut_pin.py --netlist $CHIP_NETLIST --out {OUT}/scan_cut/chip.v --pin SCD "
     f"--chains $SCAN_CHAINS --chain 2 --position 100 && python3 scripts/scan_shift.py --netlist {OUT}/scan_cut/chip.v "
     f"--netlist $PARTITION_NETLIST --chains $SCAN_CHAINS --out {OUT}/scan_cut", 1, "chain 2 does not pass scan_in[2]"),
    ("startup/cut", f"python3 {CASE}/cut_pin.py --netlist $CHIP_NETLIST --out {OUT}/startup_cut/chip.v --pin c2p "
     f"--instance u_pad_e16_irq && python3 scripts/startup_sim.py --netlist {OUT}/startup_cut/chip.v "
     f"--netlist $PARTITION_NETLIST --out {OUT}/startup_cut", 1, "irq is unknown"),
]


def tool_command(name):
    """A command of the tool layer, as make sees it."""
    if os.environ.get(name):
        return os.environ[name]
    done = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "THREADS=1",
                           "--eval", f"print-{name}: ; @echo $({name})", f"print-{name}"],
                          capture_output=True, text=True, cwd=ROOT)
    return done.stdout.strip() if done.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", help="run the cases whose name starts with this")
    args = parser.parse_args()

    environment = dict(os.environ)
    for name in ("ROUTE", "SIMULATE"):
        environment[name] = tool_command(name)
    environment.setdefault("CHIP_NETLIST", "build/tukuche/final.v")
    environment.setdefault("PARTITION_NETLIST", "build/search/final.v")
    environment.setdefault("SCAN_CHAINS", "build/tukuche/scan_chains.txt")
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)

    results = []
    for name, line, code, text in CASES:
        if args.only and not name.startswith(args.only):
            continue
        done = subprocess.run(["bash", "-c", line], capture_output=True, text=True, cwd=ROOT, env=environment)
        output = done.stdout + done.stderr
        passed = done.returncode == code and text in output
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'}  {name}: exit {done.returncode} (expected {code}), "
              f"{'prints' if text in output else 'lacks'} '{text}'")
        print(f"      {line}")
        if not passed:
            print("\n".join("      | " + row for row in output.splitlines()[-15:]))
    if not results:
        print("no case matches")
        return 1
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
