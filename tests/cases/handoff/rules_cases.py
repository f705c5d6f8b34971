#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rules_cases.py : broken and scaled corner rules for their generator
# ----------------------------------------------------------------------------
"""Writes copies of the kit's nominal extraction rules that break one rule of
their format each (--out), or holds a generated corner file to the nominal
one (--compare)."""

import argparse
import re
import sys
from pathlib import Path

FIRST_TABLE = "Metal 1 OVER 0"
ROW = re.compile(r"\s*[-+.0-9eE]+(?:\s+[-+.0-9eE]+){3}\s*")
GROUP = re.compile(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")


def broken(lines):
    """Name and lines of each broken copy."""
    table = lines.index(FIRST_TABLE)
    row = table + 2                                 # after the DIST line
    end = next(index for index, line in enumerate(lines) if line.startswith("END DensityModel"))
    return {
        "bad_row": lines[:row] + [lines[row] + " 7"] + lines[row + 1:],
        "bad_number": lines[:row] + [lines[row].replace("0.", "0.x", 1)] + lines[row + 1:],
        "unknown_line": lines[:table + 1] + ["SIDEWALL 1 0.5"] + lines[table + 1:],
        "short_table": lines[:row] + lines[row + 1:],
        "long_table": lines[:row] + [lines[row]] + lines[row:],
        "stray_table": lines[:table] + ["Metal 2 OVER 0"] + lines[table + 1:],
        "truncated": lines[:row + 2],
        "no_end": lines[:end] + lines[end + 1:],
    }


def compare(nominal, scaled, factor):
    """Faults of a corner file against the nominal one, and its scaled rows."""
    faults = []
    rows = 0
    if len(nominal) != len(scaled):
        return [f"{len(scaled)} lines, not {len(nominal)}"], rows
    kind = None
    for number, (old, new) in enumerate(zip(nominal, scaled), 1):
        found = GROUP.match(old)
        if found:
            kind = found.group(1)
        if kind == "RESOVER" or not ROW.fullmatch(old):
            if new != old:
                faults.append(f"line {number}: {new!r} is not {old!r}")
            continue
        before, after = old.split(), new.split()
        if len(after) != 4 or after[0] != before[0] or after[3] != before[3]:
            faults.append(f"line {number}: {new!r} changes distance or resistance of {old!r}")
            continue
        for column in (1, 2):
            want = float(before[column]) * factor
            if abs(float(after[column]) - want) > 1e-9 * abs(want):
                faults.append(f"line {number}: column {column + 1} {after[column]} is not {factor:g} x {before[column]}")
        rows += new != old
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rules", required=True, help="the kit's nominal rules")
    parser.add_argument("--out", help="folder for the broken copies")
    parser.add_argument("--compare", help="generated corner file to hold to the nominal one")
    parser.add_argument("--factor", type=float, help="capacitance factor of the corner file")
    args = parser.parse_args()
    nominal = Path(args.rules).read_text().splitlines()

    if args.out:
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        for name, lines in broken(nominal).items():
            (folder / f"{name}.rules").write_text("\n".join(lines) + "\n")
        print(f"rules cases: wrote {folder}")

    if args.compare:
        faults, rows = compare(nominal, Path(args.compare).read_text().splitlines(), args.factor)
        for fault in faults[:10]:
            print(f"rules cases: FAIL  {fault}")
        print(f"rules cases: {args.compare}: {rows} rows scaled by {args.factor:g}, faults: {len(faults)}")
        if faults or not rows:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
