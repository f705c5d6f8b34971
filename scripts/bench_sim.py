#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_sim.py : chip bench runs in the four-state simulator
# ----------------------------------------------------------------------------
"""Runs every run of a design description's bench in the simulator.

The sign-off command runs the bench in Verilator.  This script runs the same
runs (each plusargs entry of the description's bench, with its RTL, bench
files, the ADC model, the analog pad model and the kit's cell and SRAM
models) in the simulator that SIMULATE_BENCH names, four states from X.  A
run passes only on its BENCH PASS line with no BENCH FAIL, no MISMATCH and
a clean exit within the time limit.  Every run is tried; the script fails if
any run did not pass.

With --plusargs it runs the given plusargs in place of the description's
runs, with --top-file it adds a top of its own above the bench (whose
command --simulator names), with --binary it runs a Verilator build of the
bench in place of the simulator, and with --require a run passes only if
its output holds a line with that text as well.
"""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KIT_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Stand-ins for the black boxes, as the chip's sign-off configuration names
MODELS = ["tb/adc_dual10_model.sv", "tb/analog_pad_model.sv"]


def run_one(command, files, plusargs, folder, name, timeout, binary=None, required=None):
    if binary:
        argv = [str(binary)] + shlex.split(plusargs)
    else:
        listing = folder / f"{name}.f"
        listing.write_text("\n".join([str(path) for path in files] + shlex.split(plusargs)) + "\n")
        argv = shlex.split(command) + [str(listing)]
    start = time.time()
    try:
        done = subprocess.run(argv, capture_output=True, text=True, cwd=ROOT, timeout=timeout)
        output = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    seconds = time.time() - start
    (folder / f"{name}.log").write_text(output)
    lines = output.splitlines()
    if code is None:
        verdict = f"failed, timed out after {timeout} s"
    elif any("BENCH FAIL" in line for line in lines):
        verdict = "failed, BENCH FAIL"
    elif any(line.startswith("MISMATCH") for line in lines):
        verdict = "failed, MISMATCH"
    elif code != 0:
        verdict = f"failed, exit {code}"
    elif "BENCH PASS" not in [line.strip() for line in lines]:
        verdict = "failed, no BENCH PASS line"
    elif required and not any(required in line for line in lines):
        verdict = f"failed, no line with {required!r}"
    else:
        verdict = "passed"
    return name, plusargs, verdict, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run may take")
    parser.add_argument("--only", help="run only the runs whose plusargs hold this text")
    parser.add_argument("--plusargs", action="append",
                        help="run these plusargs in place of the description's runs (repeatable)")
    parser.add_argument("--binary", help="a Verilator build of the bench, run in place of the simulator")
    parser.add_argument("--require", help="a run passes only with a line that holds this text")
    parser.add_argument("--top-file", help="a source file with a top above the bench, read last")
    parser.add_argument("--simulator", default="SIMULATE_BENCH",
                        help="the environment variable that holds the simulator's command")
    args = parser.parse_args()

    command = os.environ.get(args.simulator)
    if args.binary:
        if not Path(args.binary).is_file():
            sys.exit(f"bench_sim: no bench build {args.binary}")
    elif not command:
        sys.exit(f"bench_sim: {args.simulator} is not set; make passes it from the tool layer")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [kit / name for name in KIT_MODELS]
    files += [ROOT / name for name in MODELS]
    files += [ROOT / name for name in design["files"] if Path(name).name != "adc_dual10.sv"]
    files += [ROOT / name for name in bench["files"]]
    if args.top_file:
        files.append(ROOT / args.top_file)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"bench_sim: missing inputs: {', '.join(missing)}")

    listed = args.plusargs if args.plusargs else bench["plusargs"]
    runs = [(index, plusargs) for index, plusargs in enumerate(listed)
            if not args.only or args.only in plusargs]
    if not runs:
        sys.exit("bench_sim: no run to do")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, command, files, plusargs, folder.resolve(), f"run{index:02d}", args.timeout,
                               args.binary, args.require)
                   for index, plusargs in runs]
        for future in futures:
            results.append(future.result())

    failed = 0
    with open(folder / "results.txt", "w") as table:
        for name, plusargs, verdict, seconds in results:
            line = f"{name}  {seconds:7.0f} s  {verdict:32s}  {plusargs}"
            print(f"bench_sim: {line}")
            table.write(line + "\n")
            failed += verdict != "passed"
    print(f"bench_sim: {len(results) - failed} of {len(results)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
