#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py : flat timing on good and bad parasitics
# ----------------------------------------------------------------------------
"""Makes bad copies of the sign-off's parasitics and runs the flat timing
script on each, holding it to its expected exit code and message.

The layout and parasitics come from BUILD (default build), the copies go to
CASES_OUT (default /tmp/flat_timing_cases), and the timer's command is TIMER
of the tool layer (tools/tools.mk).
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
EDIT = "python3 tests/cases/flat_timing/edit_spef.py"
FLAT = "FLAT_MODE=func FLAT_CORNER=slow $TIMER scripts/flat_timing.tcl"
CHIP = "$BUILD/signoff/tukuche/parasitics/slow_1p08V_125C.spef"
PARTITION = "$BUILD/signoff/search/parasitics/slow_1p08V_125C.spef"
ROUTER = "$BUILD/tukuche/final_slow.spef"

# name, shell line, exit code, text the output must hold
CASES = [
    ("good", FLAT, 0, "48 drivers without parasitics, 0 partly without"),
    ("dropped", f"{EDIT} --spef {CHIP} --out $OUT/chip_dropped.spef --drop core_clk_south_net "
     f"--drop 'u_channelizer\\.u_dft\\.pass_mode\\[1\\]' && CHIP_SPEF=$OUT/chip_dropped.spef {FLAT}",
     1, "no parasitics, not listed: core_clk_south/X (net core_clk_south_net)"),
    ("boundary", f"{EDIT} --spef {CHIP} --out $OUT/chip_boundary.spef --drop core_clk_partition_net && "
     f"CHIP_SPEF=$OUT/chip_boundary.spef {FLAT}", 1, "partly without parasitics: core_clk_partition/X"),
    ("cut", f"{EDIT} --spef {PARTITION} --out $OUT/partition_cut.spef --keep-nets 1000 && "
     f"PARTITION_SPEF=$OUT/partition_cut.spef {FLAT}", 1, "unlisted drivers without parasitics: "),
    ("stale", f"{EDIT} --spef {CHIP} --out $OUT/chip_stale.spef --add-from {ROUTER} --add core_clk && "
     f"CHIP_SPEF=$OUT/chip_stale.spef {FLAT}", 1, "listed, but no driver without parasitics matches: net core_clk"),
]


def timer_command():
    """The timer's command, as make sees it."""
    if os.environ.get("TIMER"):
        return os.environ["TIMER"]
    done = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "THREADS=4",
                           "--eval", "print-timer: ; @echo $(TIMER)", "print-timer"],
                          capture_output=True, text=True, cwd=ROOT)
    return done.stdout.strip() if done.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", help="run the cases whose name starts with this")
    args = parser.parse_args()

    environment = dict(os.environ)
    environment["TIMER"] = timer_command()
    if not environment["TIMER"]:
        print("no timer command: TIMER is unset and tools/tools.mk gives none")
        return 1
    environment.setdefault("BUILD", "build")
    environment["OUT"] = environment.get("CASES_OUT", "/tmp/flat_timing_cases")
    Path(environment["OUT"]).mkdir(parents=True, exist_ok=True)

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
        shown = [row for row in output.splitlines() if "not listed" in row or "partly without" in row
                 or "listed, but" in row or row.startswith("Error")]
        print("\n".join("      | " + row for row in (shown if passed else output.splitlines())[-15:]))
    if not results:
        print("no case matches")
        return 1
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
