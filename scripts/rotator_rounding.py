#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rotator_rounding.py : half-mode rounding constants of the rotator
# ----------------------------------------------------------------------------
"""Shows whether two rounding constants give the same half-mode outputs.

In the half mode the rotator rounds (difference * 2896 + C) >> 12, where
difference = in_imag - in_real spans 15 bits (twiddle_rotator.sv).  The
script reads the multiplier's shifts from the RTL, tries every difference
and reports the first input where constants C1 and C2 round differently.
It exits 0 only when none does.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def half_multiplier(rtl):
    text = Path(rtl).read_text()
    line = re.search(r"assign\s+difference_half\s*=\s*(.*?);", text, re.S)
    if not line:
        sys.exit(f"rotator_rounding: no difference_half in {rtl}")
    factor = 0
    for sign, shift in re.findall(r"([+-]?)\s*\(difference\s*<<<\s*(\d+)\)", line.group(1)):
        factor += (-1 if sign == "-" else 1) << int(shift)
    if factor == 0:
        sys.exit(f"rotator_rounding: cannot read the shifts of difference_half in {rtl}")
    return factor


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl/twiddle_rotator.sv"))
    parser.add_argument("--first", type=int, default=2048)
    parser.add_argument("--second", type=int, required=True)
    args = parser.parse_args()
    factor = half_multiplier(args.rtl)
    for difference in range(-(1 << 14), 1 << 14):
        product = difference * factor
        if (product + args.first) >> 12 != (product + args.second) >> 12:
            print(f"rotator_rounding: differ at difference {difference} (factor {factor}): "
                  f"{(product + args.first) >> 12} against {(product + args.second) >> 12}")
            return 1
    print(f"rotator_rounding: constants {args.first} and {args.second} round every difference alike (factor {factor})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
