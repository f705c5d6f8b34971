#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rcx_corner_rules.py : corner extraction rules from the nominal ones
# ----------------------------------------------------------------------------
# In the capacitance tables (OVER, UNDER, DIAGUNDER, OVERUNDER) a DIST row
# is "distance coupling fringe resistance", and only coupling and fringe
# are scaled.  The RESOVER tables and every other line are copied as they
# are.  A line of any other form stops the script, so that a change in the
# kit's format cannot pass unscaled.

import argparse
import os
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
PREAMBLE = [re.compile(pattern) for pattern in (
    r"Extraction Rules for OpenRCX",
    r"DIAGMODEL (?:ON|OFF)",
    rf"LayerCount \d+",
    rf"DensityRate {NUMBER}\s+{NUMBER}",
    rf"DensityModel \d+",
)]
GROUP = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")
WIDTHS = re.compile(rf"WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)\s*")
TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)|Metal (\d+) OVER (\d+) UNDER (\d+)")
DIST = re.compile(rf"DIST count (\d+) width {NUMBER}")
ROW = re.compile(rf"(\s*)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s*)")
END_DIST = re.compile(r"END DIST")
END_MODEL = re.compile(r"END DensityModel \d+")
CAPACITANCE = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}


class RulesError(Exception):
    pass


def scaled(token, factor):
    return format(float(token) * factor, ".9g")


def corner_rules(lines, factor):
    """The lines with capacitance scaled, and the counts of what was done."""
    out = []
    group = None            # metal and kind of the open group
    table = False           # a table header has been read in the group
    rows = None             # rows still due in the open DIST block
    preamble = True
    ended = False
    counts = {"capacitance tables": 0, "rows scaled": 0, "resistance tables": 0}

    for number, line in enumerate(lines, 1):
        text = line.rstrip("\r\n")
        where = f"line {number}"

        def fail(reason):
            raise RulesError(f"{where}: {reason}: {text[:80]!r}")

        if ended and text.strip():
            fail("text after END DensityModel")

        # Rows of an open DIST block
        if rows is not None:
            if END_DIST.fullmatch(text):
                if rows:
                    fail(f"{rows} rows fewer than the DIST count")
                rows = None
                out.append(line)
                continue
            found = ROW.fullmatch(text)
            if not found:
                fail("not a DIST row of four numbers")
            if rows == 0:
                fail("more rows than the DIST count")
            rows -= 1
            if group[1] in CAPACITANCE:
                parts = list(found.groups())
                parts[3] = scaled(parts[3], factor)
                parts[5] = scaled(parts[5], factor)
                line = "".join(parts) + line[len(text):]
                counts["rows scaled"] += 1
            out.append(line)
            continue

        if not text.strip():
            out.append(line)
            continue

        if preamble and any(pattern.fullmatch(text) for pattern in PREAMBLE):
            out.append(line)
            continue

        found = GROUP.fullmatch(text)
        if found:
            preamble = False
            group = found.groups()
            table = False
            out.append(line)
            continue

        found = WIDTHS.fullmatch(text)
        if found:
            if group is None or table:
                fail("WIDTH table outside a group header")
            if len(found.group(2).split()) != int(found.group(1)):
                fail("WIDTH table count and entries differ")
            out.append(line)
            continue

        found = TABLE.fullmatch(text)
        if found:
            if found.group(1):
                metal, kind = found.group(1), found.group(2)
            else:
                metal, kind = found.group(4), "OVERUNDER"
            if group is None or (metal, kind) != group:
                fail(f"table outside its group (open group {group})")
            table = True
            counts["resistance tables" if kind == "RESOVER" else "capacitance tables"] += 1
            out.append(line)
            continue

        found = DIST.fullmatch(text)
        if found:
            if not table:
                fail("DIST block before a table header")
            rows = int(found.group(1))
            out.append(line)
            continue

        if END_MODEL.fullmatch(text) and group is not None:
            ended = True
            out.append(line)
            continue

        fail("line not understood")

    if rows is not None:
        raise RulesError("the file ends inside a DIST block")
    if not ended:
        raise RulesError("no END DensityModel line")
    if not counts["capacitance tables"] or not counts["rows scaled"]:
        raise RulesError("no capacitance table found")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="Corner extraction rules from the nominal ones.")
    parser.add_argument("--rules", required=True, help="nominal rules (the kit's IHP_rcx_patterns.rules)")
    parser.add_argument("--factor", required=True, type=float, help="capacitance factor of the corner")
    parser.add_argument("--out", required=True, help="rules file to write")
    args = parser.parse_args()

    if not args.factor > 0:
        print(f"rcx corner rules: factor {args.factor} is not positive")
        return 1
    try:
        with open(args.rules, newline="") as stream:
            lines = stream.readlines()
        out, counts = corner_rules(lines, args.factor)
    except (OSError, UnicodeDecodeError, RulesError) as error:
        print(f"rcx corner rules: {args.rules}: {error}")
        return 1

    # Written beside the target and moved, so that a failed run leaves none
    target = Path(args.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".new")
    with open(partial, "w", newline="") as stream:
        stream.writelines(out)
    os.replace(partial, target)
    print(f"rcx corner rules: {target}, capacitance x {args.factor:g} in {counts['capacitance tables']} tables "
          f"({counts['rows scaled']} rows), {counts['resistance tables']} resistance tables as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
