#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py : files, ADC black box and parasitics of the hand-off
# ----------------------------------------------------------------------------
"""Checks a hand-off folder: every listed file there and not empty, the
ADC's cell placed and empty in the chip's GDS, and every SPEF the extraction
of its own corner with that corner's rules and capacitance factor.

Exits 1 on a fault and 2 on an input that cannot be read.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")       # from the most to the least capacitance
SPEF_NAME = re.compile(r"(\w+)_(slow|typ|fast)\.spef$")
EXTRACTION = re.compile(r"// extraction corner (\S+) rules (\S+) sha256 ([0-9a-f]{64}) factor (\S+)$")
C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
C_TOLERANCE = 1e-4                      # of two corners' ratio of totals
R_TOLERANCE = 1e-5


class ReadError(Exception):
    pass


# ============================================================================
# SPEF
# ============================================================================

def read_spef(path):
    """Header fields, the extraction line, and net count, C (pF), R (ohm)."""
    header = {}
    extraction = None
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            first = words[0]
            try:
                if first.startswith("//"):
                    if nets == 0 and line.startswith("// extraction"):
                        extraction = line.strip()
                elif first == "*D_NET":
                    nets += 1
                    capacitance += float(words[2])
                    section = None
                elif first.startswith("*"):
                    section = first
                    if nets == 0 and len(words) > 1:
                        header[first] = " ".join(words[1:])
                elif section == "*RES":
                    resistance += float(words[3])
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unreadable line {line.strip()[:80]!r}")

    for key, units in (("*C_UNIT", C_UNITS), ("*R_UNIT", R_UNITS)):
        words = header.get(key, "").split()
        if len(words) != 2 or words[1].upper() not in units:
            raise ReadError(f"{path}: header has no readable {key} ({header.get(key, 'none')})")
    c_scale, c_unit = header["*C_UNIT"].split()
    r_scale, r_unit = header["*R_UNIT"].split()
    if nets == 0:
        raise ReadError(f"{path}: no *D_NET")
    return {
        "design": header.get("*DESIGN", "").strip('"'),
        "c_unit": header["*C_UNIT"],
        "r_unit": header["*R_UNIT"],
        "extraction": extraction,
        "nets": nets,
        "capacitance": capacitance * float(c_scale) * C_UNITS[c_unit.upper()],
        "resistance": resistance * float(r_scale) * R_UNITS[r_unit.upper()],
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_spefs(folder, names, rules, factors):
    """Faults of every SPEF among names; each level's corners are compared."""
    faults = []
    digests = {corner: (Path(path).name, sha256(path)) for corner, path in rules.items()}
    levels = {}
    for name in names:
        if not name.endswith(".spef"):
            continue
        found = SPEF_NAME.match(name)
        if not found:
            faults.append(f"{name}: the name gives no level and corner (LEVEL_slow, _typ or _fast)")
            continue
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            continue
        level, corner = found.groups()
        spef = read_spef(path)
        levels.setdefault(level, {})[corner] = spef
        print(f"handoff: {name}: {spef['nets']} nets, C {spef['capacitance']:.3f} pF, "
              f"R {spef['resistance'] / 1e6:.4f} Mohm, {spef['extraction'] or 'no extraction line'}")

        if spef["design"] != level:
            faults.append(f"{name}: *DESIGN is {spef['design']!r}, not {level!r}")
        for key in ("c_unit", "r_unit"):
            if spef[key].split()[0] not in ("1", "1.0"):
                faults.append(f"{name}: *{key.upper()} {spef[key]} scales the extraction")
        if corner not in digests:
            faults.append(f"{name}: no extraction rules are given for corner {corner}")
            continue
        line = EXTRACTION.match(spef["extraction"] or "")
        if not line:
            faults.append(f"{name}: no '// extraction corner ... rules ... sha256 ... factor ...' line in the header")
            continue
        rules_name, digest = digests[corner]
        if line.group(1) != corner:
            faults.append(f"{name}: extracted for corner {line.group(1)}, not {corner}")
        if line.group(2) != rules_name:
            faults.append(f"{name}: extracted with {line.group(2)}, not {rules_name}")
        elif line.group(3) != digest:
            faults.append(f"{name}: extracted with another {rules_name} than the one given "
                          f"(sha256 {line.group(3)[:12]})")
        try:
            factor = float(line.group(4))
        except ValueError:
            factor = None
        if factor is None or abs(factor - factors[corner]) > 1e-9:
            faults.append(f"{name}: extracted at capacitance factor {line.group(4)}, not {factors[corner]:g}")

    # Each level's corners are one layout under rules from the most to the
    # least capacitance.  The corner rules scale capacitance alone, so the
    # totals must follow the factors and resistance must stay.
    for level, spefs in sorted(levels.items()):
        present = [corner for corner in CORNERS if corner in spefs]
        for high, low in zip(present, present[1:]):
            if spefs[high]["nets"] != spefs[low]["nets"]:
                faults.append(f"{level}: {spefs[high]['nets']} nets at {high}, {spefs[low]['nets']} at {low}")
            if not spefs[high]["capacitance"] > spefs[low]["capacitance"]:
                faults.append(f"{level}: total capacitance at {high} ({spefs[high]['capacitance']:.6g}) "
                              f"is not above that at {low} ({spefs[low]['capacitance']:.6g})")
            if not spefs[low]["capacitance"] > 0 or not spefs[low]["resistance"] > 0:
                faults.append(f"{level}: no capacitance or no resistance at {low}")
                continue
            if high in factors and low in factors:
                expected = factors[high] / factors[low]
                ratio = spefs[high]["capacitance"] / spefs[low]["capacitance"]
                if abs(ratio / expected - 1) > C_TOLERANCE:
                    faults.append(f"{level}: total capacitance at {high} is {ratio:.4f} times that at {low}, "
                                  f"not {expected:.4f} as the factors give")
            ratio = spefs[high]["resistance"] / spefs[low]["resistance"]
            if abs(ratio - 1) > R_TOLERANCE:
                faults.append(f"{level}: total resistance at {high} is {ratio:.4f} times that at {low}, not the same")
    return faults


# ============================================================================
# ADC black box
# ============================================================================

def adc_cell(lef):
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            return words[1]
    raise ReadError(f"{lef}: no MACRO")


def check_black_box(path, name, top_name):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ReadError(f"no KLayout module to read {path}: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    top = layout.cell(top_name)
    cell = layout.cell(name)
    if top is None or cell is None:
        return [f"{path.name} has no cell {top_name if top is None else name}"]
    if cell.cell_index() not in top.called_cells():
        return [f"cell {name} is not placed in {top_name} in {path.name}"]
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    instances = cell.child_instances()
    if shapes or instances:
        layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(shapes.items())) or "none"
        return [f"cell {name} in {path.name} is not empty: shapes {layers}, instances {instances}"]
    print(f"handoff: cell {name} in {path.name} is empty")
    return []


# ============================================================================
# Folder
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--file", action="append", default=[], help="file the folder must hold")
    parser.add_argument("--gds", help="the chip's GDS among the files, whose ADC cell must be empty")
    parser.add_argument("--adc-lef", help="ADC abstract; its MACRO names the ADC's cell")
    parser.add_argument("--top", default="tukuche", help="top cell of the GDS")
    parser.add_argument("--rules", action="append", default=[], metavar="CORNER=FILE",
                        help="extraction rules of a corner (slow, typ, fast)")
    parser.add_argument("--factor", action="append", default=[], metavar="CORNER=FACTOR",
                        help="capacitance factor of a corner's rules, one for each --rules")
    args = parser.parse_args()

    folder = Path(args.folder)
    faults = []
    try:
        rules = {}
        for entry in args.rules:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not Path(path).is_file():
                raise ReadError(f"--rules {entry}: not a corner of {CORNERS} and a rules file")
            rules[corner] = path
        factors = {}
        for entry in args.factor:
            corner, _, value = entry.partition("=")
            try:
                factors[corner] = float(value)
            except ValueError:
                raise ReadError(f"--factor {entry}: not a corner and a number")
            if not factors[corner] > 0:
                raise ReadError(f"--factor {entry}: not a positive number")
        if set(factors) != set(rules):
            raise ReadError(f"--factor is given for {sorted(factors)}, --rules for {sorted(rules)}")
        if args.gds and not args.adc_lef:
            raise ReadError("--gds needs --adc-lef")

        for name in args.file:
            path = folder / name
            if not path.exists():
                faults.append(f"{name} is missing")
            elif path.stat().st_size == 0:
                faults.append(f"{name} is empty")

        if args.gds and (folder / args.gds).is_file() and (folder / args.gds).stat().st_size:
            faults += check_black_box(folder / args.gds, adc_cell(args.adc_lef), args.top)
        faults += check_spefs(folder, args.file, rules, factors)
    except (ReadError, OSError) as error:
        print(f"handoff: cannot check: {error}")
        return 2

    for fault in faults:
        print(f"handoff: FAIL  {fault}")
    print(f"handoff: {folder}: {len(args.file)} files checked, faults: {len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
