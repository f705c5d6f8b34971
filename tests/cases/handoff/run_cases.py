#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py : the hand-off check on known good and bad folders
# ----------------------------------------------------------------------------
"""Runs scripts/check_handoff.py on small folders made by the generators
beside this script, and on the finish stage's scaled parasitics of the
routed partition, and flow/rcx_corner_rules.py on the kit's nominal rules
and on broken copies of them, and holds each to its expected exit code and
messages.

The extraction rules and factor of each corner are those of
flow/handoff.mk, read and made through make.  The release case reads
$BUILD/search/final*.spef (BUILD is build by default).  Files that the
cases make go to CASES_OUT (build/tests/handoff).
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CASE = "tests/cases/handoff"
OUT = os.environ.get("CASES_OUT", "build/tests/handoff")

CHECK = "python3 scripts/check_handoff.py"
RULES = " ".join(f"--rules {corner}=$RCX_{corner} --factor {corner}=$RCX_FACTOR_{corner}"
                 for corner in ("slow", "typ", "fast"))
GENERATE = "python3 flow/rcx_corner_rules.py --rules"
SPEFS = "--file search_slow.spef --file search_typ.spef --file search_fast.spef"
GDS = "--adc-lef views/adc_dual10.lef --top tukuche"


def spef_case(case, options=""):
    return f"{CHECK} --folder {OUT}/spef/{case} {SPEFS} {RULES} {options}"


def gds_case(name):
    return f"{CHECK} --folder {OUT}/gds --file {name} --gds {name} {GDS}"


def rules_case(case, factor="$RCX_FACTOR_slow"):
    return f"{GENERATE} {OUT}/rules/{case}.rules --factor {factor} --out {OUT}/rules/{case}_out.rules"


def compare_case(corner, factor):
    return f"python3 {CASE}/rules_cases.py --rules $RCX_NOMINAL --compare $RCX_{corner} --factor {factor}"


def release_case():
    """The partition's parasitics as the finish stage writes them."""
    folder = f"{OUT}/release"
    links = " && ".join(f"ln -sf $(realpath $BUILD/search/{source}) {folder}/search_{corner}.spef"
                        for corner, source in (("slow", "final_slow.spef"), ("typ", "final.spef"),
                                               ("fast", "final_fast.spef")))
    return f"mkdir -p {folder} && {links} && {CHECK} --folder {folder} {SPEFS} {RULES}"


# name, shell line, exit code, texts the output must hold
CASES = [
    ("spef/good", spef_case("good"), 0, ["search_slow.spef: 2 nets, C 0.018 pF", "faults: 0"]),
    ("spef/scaled", spef_case("scaled"), 1,
     ["search_slow.spef: 2 nets, C 0.018 pF", "search_slow.spef: *C_UNIT 1.12 PF scales the extraction",
      "search_typ.spef: no '// extraction corner ... rules ... sha256 ... factor ...' line in the header"]),
    ("spef/scaled_line", spef_case("scaled_line"), 1,
     ["search_slow.spef: *C_UNIT 1.12 PF scales the extraction", "faults: 1"]),
    ("spef/femtofarad", spef_case("femtofarad"), 0, ["search_slow.spef: 2 nets, C 0.018 pF", "faults: 0"]),
    ("spef/relabelled", spef_case("relabelled"), 1,
     ["search: total capacitance at slow (0.016) is not above that at typ (0.016)",
      "search: total capacitance at slow is 1.0000 times that at typ, not 1.1200 as the factors give"]),
    ("spef/wrong_rules", spef_case("wrong_rules"), 1,
     ["search_slow.spef: extracted with IHP_rcx_patterns.rules, not IHP_rcx_patterns_slow.rules"]),
    ("spef/other_rules", spef_case("other_rules"), 1,
     ["search_slow.spef: extracted with another IHP_rcx_patterns_slow.rules than the one given"]),
    ("spef/wrong_corner", spef_case("wrong_corner"), 1, ["search_slow.spef: extracted for corner typ, not slow"]),
    ("spef/wrong_factor", spef_case("wrong_factor"), 1,
     ["search_slow.spef: extracted at capacitance factor 1.1, not 1.12"]),
    ("spef/off_factor", spef_case("off_factor"), 1,
     ["search: total capacitance at slow is 1.1000 times that at typ, not 1.1200 as the factors give"]),
    ("spef/resistance", spef_case("resistance"), 1,
     ["search: total resistance at slow is 1.1000 times that at typ, not the same"]),
    ("spef/kit_corner", spef_case("kit_corner"), 1,
     ["search_slow.spef: extracted with ihp-sg13g2.max.magic.rules, not IHP_rcx_patterns_slow.rules",
      "search: total capacitance at slow is 2.8000 times that at typ, not 1.1200 as the factors give",
      "search: total resistance at slow is 1.0200 times that at typ, not the same"]),
    ("spef/no_factor", spef_case("no_factor"), 1,
     ["search_slow.spef: no '// extraction corner ... rules ... sha256 ... factor ...' line in the header"]),
    ("spef/design", spef_case("design"), 1, ["search_slow.spef: *DESIGN is 'tukuche', not 'search'"]),
    ("spef/short", spef_case("short"), 1, ["search: 1 nets at slow, 2 at typ"]),
    ("spef/unreadable", spef_case("unreadable"), 2, ["cannot check", "unreadable line '*D_NET *2 0.0x1'"]),
    ("spef/no_corner", f"{CHECK} --folder {OUT}/spef/no_corner --file search_nominal.spef {RULES}", 1,
     ["search_nominal.spef: the name gives no level and corner"]),
    ("spef/no_rules", spef_case("good").replace(RULES, "--rules slow=$RCX_slow --factor slow=$RCX_FACTOR_slow"), 1,
     ["search_typ.spef: no extraction rules are given for corner typ"]),
    ("spef/no_factor_given", spef_case("good").replace(" --factor fast=$RCX_FACTOR_fast", ""), 2,
     ["cannot check: --factor is given for ['slow', 'typ'], --rules for ['fast', 'slow', 'typ']"]),

    ("files/missing", spef_case("good", "--file absent.lef"), 1, ["absent.lef is missing"]),
    ("files/empty", f": > {OUT}/spef/good/empty.lib && " + spef_case("good", "--file empty.lib"), 1,
     ["empty.lib is empty"]),

    ("gds/empty", gds_case("adc_empty.gds"), 0, ["cell adc_dual10 in adc_empty.gds is empty", "faults: 0"]),
    ("gds/shape", gds_case("adc_shape.gds"), 1, ["cell adc_dual10 in adc_shape.gds is not empty: shapes 1 on 8/0"]),
    ("gds/unplaced", gds_case("adc_unplaced.gds"), 1, ["cell adc_dual10 is not placed in tukuche"]),
    ("gds/missing", gds_case("adc_missing.gds"), 1, ["adc_missing.gds has no cell adc_dual10"]),
    ("gds/corrupt", f"echo not a layout > {OUT}/gds/corrupt.gds && " + gds_case("corrupt.gds"), 2, ["cannot check"]),

    ("release/scaled", release_case(), 1,
     ["search_slow.spef: *C_UNIT 1.12 PF scales the extraction",
      "search_slow.spef: no '// extraction corner ... rules ... sha256 ... factor ...' line in the header"]),

    ("rules/nominal", f"{GENERATE} $RCX_NOMINAL --factor 1.0 --out {OUT}/rules/nominal.rules && "
                      f"cmp $RCX_NOMINAL {OUT}/rules/nominal.rules", 0, ["capacitance x 1 in 105 tables"]),
    ("rules/slow", compare_case("slow", "$RCX_FACTOR_slow"), 0, ["rows scaled by 1.12, faults: 0"]),
    ("rules/fast", compare_case("fast", "$RCX_FACTOR_fast"), 0, ["rows scaled by 0.88, faults: 0"]),
    ("rules/swapped", compare_case("fast", "$RCX_FACTOR_slow"), 1, ["column 3 0.0001173216 is not 1.12 x 0.00013332"]),
    ("rules/bad_row", rules_case("bad_row"), 1, ["line 77: not a DIST row of four numbers: '0.18 0 0.00013332"]),
    ("rules/bad_number", rules_case("bad_number"), 1, ["line 77: not a DIST row of four numbers: '0.x18"]),
    ("rules/unknown_line", rules_case("unknown_line"), 1, ["line 76: line not understood: 'SIDEWALL 1 0.5'"]),
    ("rules/short_table", rules_case("short_table"), 1, ["line 88: 1 rows fewer than the DIST count"]),
    ("rules/long_table", rules_case("long_table"), 1, ["line 89: more rows than the DIST count"]),
    ("rules/stray_table", rules_case("stray_table"), 1, ["line 75: table outside its group"]),
    ("rules/truncated", rules_case("truncated"), 1, ["the file ends inside a DIST block"]),
    ("rules/no_end", rules_case("no_end"), 1, ["no END DensityModel line"]),
    ("rules/factor", rules_case("bad_row", "0"), 1, ["factor 0.0 is not positive"]),
    ("rules/no_output", f"ls {OUT}/rules/*_out.rules", 2, ["No such file"]),
]


def make_variable(name, environment):
    """A variable of the flow, as make sees it."""
    done = subprocess.run(["make", "-s", "--no-print-directory", "--eval", f"print-{name}: ; @echo $({name})",
                           f"print-{name}"], capture_output=True, text=True, cwd=ROOT, env=environment)
    return done.stdout.strip() if done.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", help="run the cases whose name starts with this")
    args = parser.parse_args()

    environment = dict(os.environ)
    environment.setdefault("BUILD", "build")
    done = subprocess.run(["make", "-s", "--no-print-directory", "handoff_rules"], capture_output=True, text=True,
                          cwd=ROOT, env=environment)
    if done.returncode != 0:
        print(f"FAIL  make handoff_rules\n{done.stdout}{done.stderr}")
        return 1
    for corner in ("slow", "typ", "fast"):
        rules = make_variable(f"RCX_{corner}", environment)
        factor = make_variable(f"RCX_FACTOR_{corner}", environment)
        if not rules or not Path(ROOT / rules).is_file() or not factor:
            print(f"FAIL  no extraction rules or factor for corner {corner} from flow/handoff.mk "
                  f"({rules or 'no rules'}, {factor or 'no factor'})")
            return 1
        environment[f"RCX_{corner}"] = rules
        environment[f"RCX_FACTOR_{corner}"] = factor
    for name in ("RCX_NOMINAL", "RCX_DIR"):
        environment[name] = make_variable(name, environment)
        if not environment[name]:
            print(f"FAIL  no {name} from flow/handoff.mk")
            return 1

    (ROOT / OUT).mkdir(parents=True, exist_ok=True)
    subprocess.run(["bash", "-c", f"rm -rf {OUT}/rules"], cwd=ROOT)
    for line in (f"python3 {CASE}/spef_cases.py --out {OUT}/spef {RULES} "
                 f"--kit-corner $RCX_DIR/ihp-sg13g2.max.magic.rules",
                 f"python3 {CASE}/rules_cases.py --rules $RCX_NOMINAL --out {OUT}/rules",
                 f"python3 {CASE}/black_box_gds.py --out {OUT}/gds"):
        done = subprocess.run(["bash", "-c", line], capture_output=True, text=True, cwd=ROOT, env=environment)
        if done.returncode != 0:
            print(f"FAIL  {line}\n{done.stdout}{done.stderr}")
            return 1

    results = []
    for name, line, code, texts in CASES:
        if args.only and not name.startswith(args.only):
            continue
        done = subprocess.run(["bash", "-c", line], capture_output=True, text=True, cwd=ROOT, env=environment)
        output = done.stdout + done.stderr
        lacking = [text for text in texts if text not in output]
        passed = done.returncode == code and not lacking
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'}  {name}: exit {done.returncode} (expected {code}), "
              f"{'prints all of ' + str(len(texts)) if not lacking else 'lacks ' + repr(lacking[0])}")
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
