#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : port traces of the chip bench runs, and their comparison
# ----------------------------------------------------------------------------
"""Runs the chip testbench with compare_tb's trace once per plusargs entry of
design.json's bench, and compares two sets of traces clock for clock.

    compare.py files --rtl FOLDER
    compare.py run --bench BINARY --out FOLDER [--jobs N] [--timeout S] [--banner TEXT]
    compare.py diff --reference FOLDER --trace FOLDER
"""

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
DESIGN = ROOT / "design.json"
MANIFEST = "runs.txt"

# Letters of compare_tb.sv's trace, with the port names and widths
PORTS = {
    "V": ("det_valid", 1), "C": ("det_channel", 3), "T": ("det_tag", 9), "B": ("det_bin", 3),
    "P": ("det_peak", 16), "M": ("det_mean", 16), "H": ("sts_hyp_count", 32),
    "O": ("sts_task_overflow", 1), "v": ("smp_valid", 1), "c": ("smp_channel", 3),
    "t": ("smp_tag", 9), "i": ("smp_i", 8), "q": ("smp_q", 8),
}
INCREMENTS = {"H"}


class TraceError(Exception):
    pass


def bench():
    with open(DESIGN) as f:
        return json.load(f)["bench"]


def bench_digest():
    """One sha256 over the bench's own files and data, the models and the
    trace top, which a committed trace holds only for the bench it came from."""
    names = bench()["files"] + ["tb/adc_dual10_model.sv", "tb/analog_pad_model.sv", "tests/compare/pad_models.sv",
                                "tests/compare/compare_tb.sv", "design.json"]
    paths = [ROOT / name for name in names]
    for folder in bench()["data"]:
        paths += sorted(path for path in (ROOT / folder).rglob("*") if path.is_file())
    total = hashlib.sha256()
    for path in paths:
        total.update(f"{path.relative_to(ROOT)} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())
    return total.hexdigest()


def runs():
    """(name, plusargs) of every run, with the first clock's period added
    last as the sign-off command does."""
    with open(DESIGN) as f:
        design = json.load(f)
    period = design["clocks"][0]["period_ns"]
    out = []
    for entry in design["bench"]["plusargs"]:
        words = []
        for token in shlex.split(entry):
            key, _, value = token.lstrip("+").partition("=")
            words.append(value.replace(",", "+") if key == "test" else key + value)
        out.append(("_".join(words), shlex.split(entry) + [f"+period_ns={period}"]))
    names = [name for name, _ in out]
    if len(set(names)) != len(names):
        raise SystemExit("compare: two runs of design.json share a name")
    return out


# ============================================================================
# Sources
# ============================================================================

def files(rtl):
    """Bench files of design.json, the chip's RTL from rtl without the ADC's
    port-only stub, the ADC and pad models, and the trace top."""
    done = subprocess.run([sys.executable, str(ROOT / "flow/rtl_files.py"), "--top", "tukuche", str(rtl)],
                          capture_output=True, text=True)
    rtl_files = [name for name in done.stdout.split() if Path(name).name != "adc_dual10.sv"]
    if done.returncode != 0 or not rtl_files:
        raise SystemExit(f"compare: no RTL of tukuche in {rtl}: {done.stderr.strip()}")
    models = ["tb/adc_dual10_model.sv", "tb/analog_pad_model.sv", "tests/compare/pad_models.sv"]
    return bench()["files"] + rtl_files + models + ["tests/compare/compare_tb.sv"]


# ============================================================================
# Runs
# ============================================================================

def run_one(binary, out, name, plusargs, timeout, banner):
    """Runs one bench run; returns its manifest row or raises TraceError."""
    raw = out / f"{name}.trace"
    log = out / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as f:
            done = subprocess.run([str(binary)] + plusargs + [f"+trace={raw}"], cwd=ROOT, stdout=f,
                                  stderr=subprocess.STDOUT, timeout=timeout)
        code = done.returncode
    except subprocess.TimeoutExpired:
        raise TraceError(f"{name}: still running after {timeout} s")
    seconds = time.time() - start
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if code != 0:
        raise TraceError(f"{name}: the bench exited with {code}, see {log}")
    if len(verdicts) != 1:
        raise TraceError(f"{name}: {len(verdicts)} verdict lines in {log}")
    verdict = verdicts[0].split()[1]

    if not raw.is_file():
        raise TraceError(f"{name}: no trace written")
    text = raw.read_text()
    body = [line for line in text.splitlines() if not line.startswith("#")]
    if len(body) < 2 or not body[-1].startswith("end "):
        raise TraceError(f"{name}: the trace has no end line, so the run did not finish")
    clocks = int(body[-1].split()[1])
    if clocks <= 0:
        raise TraceError(f"{name}: the trace ends at clock {clocks}")

    content = "".join(f"# {line}\n" for line in banner) + f"# run {' '.join(plusargs)}\n" + text + \
        f"verdict {verdict}\n"
    with gzip.GzipFile(out / f"{name}.trace.gz", "wb", compresslevel=9, mtime=0) as f:
        f.write(content.encode())
    raw.unlink()
    digest = hashlib.sha256(content.encode()).hexdigest()
    return name, verdict, clocks, len(body) - 1, digest, seconds, " ".join(plusargs)


def run_all(binary, out, jobs, timeout, banner):
    out.mkdir(parents=True, exist_ok=True)
    for path in [out / MANIFEST] + list(out.glob("*.trace.gz")) + list(out.glob("*.trace")) + list(out.glob("*.log")):
        path.unlink(missing_ok=True)
    rows = []
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_one, binary, out, name, plusargs, timeout, banner): name
                   for name, plusargs in runs()}
        for future in concurrent.futures.as_completed(futures):
            try:
                row = future.result()
            except TraceError as fault:
                faults.append(str(fault))
                print(f"compare: {fault}")
                continue
            rows.append(row)
            print(f"compare: {row[0]:58s} BENCH {row[1]}  {row[2]:8d} clocks {row[3]:8d} lines {row[5]:6.1f} s")
    order = [name for name, _ in runs()]
    rows.sort(key=lambda row: order.index(row[0]))
    with open(out / MANIFEST, "w") as f:
        for line in banner:
            f.write(f"# {line}\n")
        f.write(f"# bench {bench_digest()}\n")
        f.write("# run, verdict, clocks, trace lines, sha256 of the uncompressed trace, plusargs\n")
        for name, verdict, clocks, lines, digest, _, plusargs in rows:
            f.write(f"{name} {verdict} {clocks} {lines} {digest} {plusargs}\n")
    failed = [row[0] for row in rows if row[1] != "PASS"]
    for name in failed:
        print(f"compare: {name}: BENCH FAIL")
    print(f"compare: {len(rows)} of {len(order)} runs traced, {len(failed)} of them failing the bench")
    return 1 if faults or failed else 0


# ============================================================================
# Comparison
# ============================================================================

def read_manifest(folder):
    path = folder / MANIFEST
    if not path.is_file():
        raise TraceError(f"{path} is missing")
    rows = {}
    digest = None
    for line in path.read_text().splitlines():
        if line.startswith("# bench "):
            digest = line.split()[2]
        if line.startswith("#") or not line.strip():
            continue
        words = line.split(" ", 5)
        if len(words) != 6:
            raise TraceError(f"{path}: unread line: {line}")
        rows[words[0]] = dict(verdict=words[1], clocks=int(words[2]), lines=int(words[3]), digest=words[4],
                              plusargs=words[5])
    if digest != bench_digest():
        raise TraceError(f"{path} was made with another bench, its data or design.json's runs; "
                         f"make compare-trace renews the committed traces")
    return rows


def read_trace(folder, name, row):
    """Changes of every port as lists of (clock, value), the last clock and
    the bench verdict."""
    path = folder / f"{name}.trace.gz"
    if not path.is_file():
        raise TraceError(f"{path} is missing")
    try:
        with gzip.open(path, "rb") as f:
            content = f.read()
    except (OSError, EOFError) as error:
        raise TraceError(f"{path} cannot be read: {error}")
    if hashlib.sha256(content).hexdigest() != row["digest"]:
        raise TraceError(f"{path} does not match its sha256 in {folder / MANIFEST}")
    changes = {letter: [] for letter in PORTS}
    clock = 0
    end = None
    verdict = None
    values = {}
    for number, line in enumerate(content.decode().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "end":
                end = int(words[1])
                continue
            if words[0] == "verdict":
                verdict = words[1]
                continue
            if end is not None:
                raise ValueError("line after the end line")
            clock += int(words[0])
            for word in words[1:]:
                letter, value = word[0], int(word[1:], 16)
                name_width = PORTS[letter]
                if letter in INCREMENTS and letter in values:
                    value = (values[letter] + value) & ((1 << name_width[1]) - 1)
                values[letter] = value
                changes[letter].append((clock, value))
        except (IndexError, KeyError, ValueError) as error:
            raise TraceError(f"{path}, line {number}: unread ({error}): {line}")
    if end is None or verdict is None:
        raise TraceError(f"{path} has no end or verdict line")
    missing = [PORTS[letter][0] for letter in PORTS if not changes[letter]]
    if missing:
        raise TraceError(f"{path} has no value of {', '.join(missing)}")
    return changes, end, verdict


def first_difference(a, b):
    """First clock at which two change lists give different values, with
    both values, or None."""
    i = j = 0
    value_a = value_b = None
    while i < len(a) or j < len(b):
        clock = min(a[i][0] if i < len(a) else float("inf"), b[j][0] if j < len(b) else float("inf"))
        while i < len(a) and a[i][0] == clock:
            value_a = a[i][1]
            i += 1
        while j < len(b) and b[j][0] == clock:
            value_b = b[j][1]
            j += 1
        if value_a != value_b:
            return clock, value_a, value_b
    return None


def compare_run(reference, trace, name, rows_reference, rows_trace, labels):
    ref_changes, ref_end, ref_verdict = read_trace(reference, name, rows_reference[name])
    new_changes, new_end, new_verdict = read_trace(trace, name, rows_trace[name])
    if ref_verdict != "PASS":
        raise TraceError(f"{name}: the {labels[0]} run failed its bench, so it is no reference")
    found = []
    for letter, (port, width) in PORTS.items():
        difference = first_difference(ref_changes[letter], new_changes[letter])
        if difference is not None:
            found.append((difference[0], port, width, difference[1], difference[2]))
    lines = []
    if found:
        clock, port, width, old, new = min(found)
        digits = (width + 3) // 4
        lines.append(f"{name}: first difference at clock {clock}, {port} {labels[0]} {old:0{digits}x}, "
                     f"{labels[1]} {new:0{digits}x}")
        others = sorted({item[1] for item in found if item[1] != port})
        if others:
            lines.append(f"{name}: later differences also in {', '.join(others)}")
    if ref_end != new_end:
        lines.append(f"{name}: the run ends at clock {ref_end} in {labels[0]} and {new_end} in {labels[1]}")
    if new_verdict != ref_verdict:
        lines.append(f"{name}: BENCH {new_verdict} in {labels[1]}, BENCH {ref_verdict} in {labels[0]}")
    return lines, ref_end


def diff(reference, trace, labels):
    faults = []
    equal = 0
    clocks = 0
    try:
        rows_reference = read_manifest(reference)
        rows_trace = read_manifest(trace)
    except TraceError as fault:
        print(f"compare: {fault}")
        return 1
    for name, plusargs in runs():
        wanted = " ".join(plusargs)
        problems = []
        for folder, rows in ((reference, rows_reference), (trace, rows_trace)):
            if name not in rows:
                problems.append(f"{name}: no trace in {folder}")
            elif rows[name]["plusargs"] != wanted:
                problems.append(f"{name}: {folder} holds it with {rows[name]['plusargs']}")
        if not problems:
            try:
                problems, run_clocks = compare_run(reference, trace, name, rows_reference, rows_trace, labels)
            except TraceError as fault:
                problems = [str(fault)]
        if problems:
            faults += problems
        else:
            equal += 1
            clocks += run_clocks
            print(f"compare: {name}: equal over {run_clocks} clocks")
    for name in sorted(set(rows_reference) - {name for name, _ in runs()}):
        faults.append(f"{name}: traced in {reference} but not a run of design.json")
    for fault in faults:
        print(f"compare: {fault}")
    total = len(runs())
    print(f"compare: {equal} of {total} runs equal over {clocks} clocks, {labels[1]} against {labels[0]}")
    return 0 if equal == total and not faults else 1


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="port traces of the chip bench and their comparison")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("files", help="the bench's source files for an RTL folder")
    listing.add_argument("--rtl", type=Path, required=True)
    running = commands.add_parser("run", help="run every bench run with its trace")
    running.add_argument("--bench", type=Path, required=True)
    running.add_argument("--out", type=Path, required=True)
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--timeout", type=float, default=600.0)
    running.add_argument("--banner", action="append", default=[])
    comparing = commands.add_parser("diff", help="compare the traces of two folders")
    comparing.add_argument("--reference", type=Path, required=True)
    comparing.add_argument("--trace", type=Path, required=True)
    comparing.add_argument("--labels", nargs=2, default=["release 1.1", "new"])
    args = parser.parse_args(argv)

    if args.command == "files":
        print(" ".join(files(args.rtl)))
        return 0
    if args.command == "run":
        if not os.access(args.bench, os.X_OK):
            print(f"compare: no bench at {args.bench}")
            return 1
        return run_all(args.bench.resolve(), args.out.resolve(), args.jobs, args.timeout, args.banner)
    return diff(args.reference, args.trace, args.labels)


if __name__ == "__main__":
    sys.exit(main())
