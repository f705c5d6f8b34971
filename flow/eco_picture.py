#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py : routed chip with the ECO's added cells marked
# ----------------------------------------------------------------------------
"""Draws the die of the ECO's routed DEF: released cells grey, macros in
their own colours and each cell that the ECO added, from the stage's list,
marked by kind and drawn at least a few pixels wide, so that 434 cells on
a 2.75 mm die can be seen."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from layout_files import ReadError, default_lefs  # noqa: E402
from unit_picture import lef_sizes, read_def, write_png  # noqa: E402

BACKGROUND = (0x10, 0x10, 0x10)
RELEASED = (0x50, 0x50, 0x50)
PAD = (0x80, 0x80, 0x80)
SRAM = (0x9a, 0xe0, 0x7a)
PARTITION = (0x2c, 0x4a, 0x66)
ADC = (0x6a, 0x4a, 0x6a)
ADDED = [
    (r"u_capture_break\.", "break registers", (0xff, 0x30, 0x30)),
    (r"clkbuf_leaf_eco1_", "clock leaf buffers", (0x30, 0xd0, 0xff)),
    (r"eco1_tapbuf_", "buffers on released nets", (0xff, 0xc0, 0x20)),
    (r"eco1_", "break logic", (0xff, 0x80, 0x20)),
    (r"", "repair buffers", (0xff, 0xff, 0x80)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True, help="the ECO stage's list of added cells")
    parser.add_argument("--build", default="build", help="build folder, for the partition's LEF")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(default_lefs(args.build))
        die, components = read_def(args.def_file)
        added = set()
        for line in Path(args.added).read_text().splitlines():
            if line.strip():
                name = line.split("} ")[0].lstrip("{") if line.startswith("{") else line.split()[0]
                added.add(name.replace("\\", ""))
    except (ReadError, OSError, AttributeError) as error:
        print(f"eco picture: {error}")
        return 2
    if not added:
        print(f"eco picture: no added cells in {args.added}")
        return 2

    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    marks = []
    found = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"eco picture: no LEF size for {master} ({name})")
            return 2
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        plain = name.replace("\\", "")
        if plain in added:
            found.add(plain)
            for pattern, label, colour in ADDED:
                if re.match(pattern, plain):
                    marks.append((x + width / 2, y + tall / 2, label, colour))
                    break
            continue
        if master.startswith("RM_IHPSG13"):
            colour = SRAM
        elif master == "search":
            colour = PARTITION
        elif master == "adc_dual10":
            colour = ADC
        elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            colour = PAD
        else:
            colour = RELEASED
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - max(1, int((y + tall - die[1]) * scale))
        bottom = height - int((y - die[1]) * scale)
        image[max(0, top):max(1, bottom), max(0, left):right] = colour

    missing = added - found
    if missing:
        print(f"eco picture: {len(missing)} added cells not in the DEF, such as {sorted(missing)[0]}")
        return 2
    counts = {}
    for x, y, label, colour in marks:
        column = int((x - die[0]) * scale)
        row = height - int((y - die[1]) * scale)
        image[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = colour
        counts[label] = counts.get(label, 0) + 1

    write_png(args.out, image)
    print(f"eco picture: {len(marks)} added cells of {args.def_file} to {args.out}")
    for pattern, label, colour in ADDED:
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {label}: {counts.get(label, 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
