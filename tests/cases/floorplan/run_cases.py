#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_cases.py : floorplan check on its good and bad cases
# ----------------------------------------------------------------------------
"""Runs scripts/check_floorplan.py on each case folder beside this script.

A case holds the files that differ from good/ and a file 'expect': the exit
code, a line the check must print, and optionally more arguments.
"""

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FILES = {"--chip": "tukuche.def", "--partition": "search.def", "--chip-chains": "tukuche_chains.txt",
         "--partition-chains": "search_chains.txt", "--settings": "settings.tcl", "--outline": "outline.tcl"}


def run_case(case):
    expect = (case / "expect").read_text().splitlines()
    code, text = int(expect[0]), expect[1]
    words = []
    for option, name in FILES.items():
        words += [option, str((case / name) if (case / name).exists() else HERE / "good" / name)]
    for extra in expect[2:]:
        option, value = extra.split(maxsplit=1)
        at = words.index(option)
        words[at + 1] = str(ROOT / value)
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), *words],
                          capture_output=True, text=True, cwd=ROOT)
    output = done.stdout + done.stderr
    passed = done.returncode == code and text in output
    print(f"{'pass' if passed else 'FAIL'}  {case.name}: exit {done.returncode} (expected {code}), "
          f"{'prints' if text in output else 'lacks'} '{text}'")
    if not passed:
        print(output)
    return passed


def main():
    cases = sorted(path.parent for path in HERE.glob("*/expect"))
    if not cases:
        print("no case found")
        return 1
    results = [run_case(case) for case in cases]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
