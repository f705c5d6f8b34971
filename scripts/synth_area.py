#!/usr/bin/env python3
"""Standard-cell area of a synthesized netlist, every flop at its scan twin's area.

Reads a flat gate-level Verilog netlist and the cell Liberty, and sums the
area of the standard cells in it.  Macros (SRAMs, the ADC, the partition),
pads and corner cells are left out.  Each plain flop that the scan step
swaps is counted at the area of its scan twin, as it stands after scan
insertion.  Flops are also counted by the unit that their register name
names (the first level of the instance path).

With --baseline and --cut it also judges the total of every netlist given
against a goal: the total must lie at least CUT percent below BASELINE.

It fails on a netlist with no cells, on a cell that the Liberty does not
list, on an instance line that it cannot read, and on a missed goal.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

# Scan twin of each plain flop that synthesis uses (the scan step's table)
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

LEFT_OUT = re.compile(r"^(RM_IHPSG13_|adc_dual10$|search$|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as lib:
        for line in lib:
            m = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if m:
                cell = m.group(1)
                continue
            m = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
            if m and cell is not None and cell not in areas:
                areas[cell] = float(m.group(1))
    return areas


def instances(path):
    """Yields (cell, instance) of each instance in a flat netlist."""
    text = open(path).read()
    for module in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        body = module.group(1)
        # statements end in ';'; an instance is 'CELL NAME ( ... );'
        for stmt in body.split(";"):
            stmt = stmt.strip()
            if not stmt or stmt.split()[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"):
                continue
            if stmt.startswith("(") or stmt.startswith("//"):
                continue
            m = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", stmt)
            if not m:
                if re.match(r"\w+\s*\(", stmt) or stmt.startswith(")"):
                    # the module header's port list
                    continue
                raise SystemExit(f"synth_area: cannot read the statement: {stmt[:120]}")
            yield m.group(1), m.group(2).lstrip("\\")


def unit_of(name):
    first = re.split(r"[./]", name, 1)[0]
    return first if first.startswith("u_") else "(top)"


def measure(netlist, areas):
    total = 0.0
    flops = 0
    flop_area = 0.0
    cells = 0
    left_out = defaultdict(int)
    unit_flops = defaultdict(int)
    for cell, inst in instances(netlist):
        if LEFT_OUT.match(cell):
            left_out[cell] += 1
            continue
        master = SCAN_TWIN.get(cell, cell)
        if master not in areas:
            raise SystemExit(f"synth_area: {inst}: cell {cell} is not in the Liberty")
        cells += 1
        total += areas[master]
        if cell in SCAN_TWIN:
            flops += 1
            flop_area += areas[master]
            unit_flops[unit_of(inst)] += 1
    if cells == 0:
        raise SystemExit(f"synth_area: no standard cells in {netlist}")
    return {"netlist": netlist, "cells": cells, "area_um2": round(total, 3), "flops": flops,
            "flop_area_um2": round(flop_area, 3), "left_out": dict(left_out), "unit_flops": dict(unit_flops)}


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--netlist", required=True, action="append")
    ap.add_argument("--lib", required=True, help="the cell Liberty (any corner: areas are equal)")
    ap.add_argument("--json", help="write the figures to this file")
    ap.add_argument("--units", action="store_true", help="print the flops of each unit")
    ap.add_argument("--baseline", type=float, help="area of the baseline in um2")
    ap.add_argument("--cut", type=float, help="least cut below the baseline in percent")
    args = ap.parse_args()
    if (args.baseline is None) != (args.cut is None):
        raise SystemExit("synth_area: --baseline and --cut go together")

    areas = liberty_areas(args.lib)
    results = [measure(netlist, areas) for netlist in args.netlist]
    for r in results:
        print(f"{r['netlist']}: standard cells {r['cells']}, area after scan {r['area_um2']:.1f} um2")
        print(f"  flops {r['flops']} at {r['flop_area_um2']:.1f} um2, other cells {r['area_um2'] - r['flop_area_um2']:.1f} um2")
        for cell, n in sorted(r["left_out"].items()):
            print(f"  left out: {n} x {cell}")
        if args.units:
            for unit, n in sorted(r["unit_flops"].items(), key=lambda kv: -kv[1]):
                print(f"  flops {unit:28s} {n:6d}")
    total = sum(r["area_um2"] for r in results)
    summary = {"levels": results, "total_um2": round(total, 3)}
    verdict = 0
    if len(results) > 1:
        print(f"total {total:.1f} um2")
    if args.baseline is not None:
        limit = args.baseline * (1.0 - args.cut / 100.0)
        cut = 100.0 * (1.0 - total / args.baseline)
        summary.update({"baseline_um2": args.baseline, "limit_um2": round(limit, 3), "cut_pct": round(cut, 2)})
        if total <= limit:
            print(f"synth_area: pass, {cut:.2f}% below the baseline of {args.baseline:.0f} um2 (goal {args.cut:g}%, at most {limit:.0f} um2)")
        else:
            print(f"synth_area: FAIL, {cut:.2f}% below the baseline of {args.baseline:.0f} um2 (goal {args.cut:g}%, at most {limit:.0f} um2)")
            verdict = 1
    if args.json:
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
