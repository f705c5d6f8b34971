#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_cases.py : small corner parasitics for the hand-off's SPEF check
# ----------------------------------------------------------------------------
"""Writes one folder a case, each with the three corner SPEF files of a small
level named search: extracted at each corner with its own rules (good), and
copies that break one rule each."""

import argparse
import hashlib
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def spef(design="search", scale=1.0, line=None, c_unit="1 PF", bad_net=False, nets=2, r_scale=1.0):
    """Nets of a driver and one load each, C times scale and R times r_scale."""
    unit = 1000.0 if c_unit == "1 FF" else 1.0
    header = ['*SPEF "ieee 1481-1999"']
    if line:
        header.append(line)
    header += [f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "cases"', '*VERSION "1"',
               '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
               "*BUS_DELIMITER []", "*T_UNIT 1 NS", f"*C_UNIT {c_unit}", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY",
               "", "*NAME_MAP", "*1 data_a", "*2 data_b", "*3 u_driver", "*4 u_load", ""]
    body = []
    for index, (cap, res) in enumerate(((0.004, 120.0), (0.012, 310.0), (0.002, 80.0))[:nets], 1):
        cap *= unit
        res *= r_scale
        total = "0.0x1" if bad_net and index == 2 else f"{cap * scale:.6g}"
        body += [f"*D_NET *{index} {total}", "*CONN", f"*I *3:Y{index} O *D sg13g2_buf_1",
                 f"*I *4:A{index} I *D sg13g2_buf_1", "*CAP", f"1 *3:Y{index} {cap * scale * 0.4:.6g}",
                 f"2 *{index}:1 {cap * scale * 0.6:.6g}", "*RES", f"1 *3:Y{index} *{index}:1 {res * 0.5:.6g}",
                 f"2 *{index}:1 *4:A{index} {res * 0.5:.6g}", "*END", ""]
    return "\n".join(header + body)


def extraction(corner, rules, factor, rules_sum=None):
    return f"// extraction corner {corner} rules {Path(rules).name} sha256 {rules_sum or digest(rules)} factor {factor}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("--rules", action="append", required=True, metavar="CORNER=FILE",
                        help="extraction rules of a corner, as the check is given them")
    parser.add_argument("--factor", action="append", required=True, metavar="CORNER=FACTOR",
                        help="capacitance factor of a corner's rules, as the check is given it")
    parser.add_argument("--kit-corner", required=True, help="the kit's magic-derived slow rules")
    args = parser.parse_args()
    rules = dict(entry.split("=", 1) for entry in args.rules)
    factors = dict(entry.split("=", 1) for entry in args.factor)
    scale = {corner: float(factors[corner]) for corner in CORNERS}

    def line(corner, rules_corner=None, factor=None):
        return extraction(corner, rules[rules_corner or corner], factor or factors[corner])

    good = {corner: spef(scale=scale[corner], line=line(corner)) for corner in CORNERS}
    cases = {
        "good": good,
        # The finish stage's way: one extraction, the header's C_UNIT scaled
        "scaled": {"slow": spef(c_unit="1.12 PF"), "typ": spef(), "fast": spef(c_unit="0.88 PF")},
        "scaled_line": dict(good, slow=spef(c_unit="1.12 PF", line=line("slow"))),
        "femtofarad": {corner: spef(scale=scale[corner], line=line(corner), c_unit="1 FF") for corner in CORNERS},
        "relabelled": {corner: spef(line=line(corner)) for corner in CORNERS},
        "wrong_rules": dict(good, slow=spef(scale=scale["slow"], line=line("slow", rules_corner="typ"))),
        "other_rules": dict(good, slow=spef(scale=scale["slow"],
                                            line=extraction("slow", rules["slow"], factors["slow"], "0" * 64))),
        "wrong_corner": dict(good, slow=spef(scale=scale["slow"], line=line("typ", rules_corner="slow"))),
        "wrong_factor": dict(good, slow=spef(scale=scale["slow"], line=line("slow", factor="1.1"))),
        "off_factor": dict(good, slow=spef(scale=1.1, line=line("slow"))),
        "resistance": dict(good, slow=spef(scale=scale["slow"], line=line("slow"), r_scale=1.1)),
        # The kit's magic-derived corner rules, named in the line with their own sum
        "kit_corner": dict(good, slow=spef(scale=2.8, r_scale=1.02,
                                           line=extraction("slow", args.kit_corner, factors["slow"]))),
        "no_factor": dict(good, slow=spef(scale=scale["slow"], line=line("slow").rsplit(" factor ", 1)[0])),
        "design": dict(good, slow=spef(design="tukuche", scale=scale["slow"], line=line("slow"))),
        "short": dict(good, slow=spef(scale=scale["slow"], line=line("slow"), nets=1)),
        "unreadable": dict(good, typ=spef(line=line("typ"), bad_net=True)),
        "no_corner": {"nominal": good["typ"]},
    }
    for case, files in cases.items():
        folder = Path(args.out) / case
        folder.mkdir(parents=True, exist_ok=True)
        for corner, text in files.items():
            (folder / f"search_{corner}.spef").write_text(text)
        print(f"spef cases: wrote {folder}")


if __name__ == "__main__":
    main()
