#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_gds.py : test GDS drawn from a case's DEF
# ----------------------------------------------------------------------------
"""Draws a case DEF's wires, vias and pins on the kit's GDS layers, and
optionally the no-fill markers over the ADC and its keep-out and a fill
shape, so that the GDS side of the layout checks can be run on a layout
whose faults are known.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from layout_files import Design, Library  # noqa: E402

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
          "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KEEPOUT = 30.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--markers", action="store_true", help="no-fill markers over the ADC and its keep-out")
    parser.add_argument("--skip-marker", action="append", default=[], help="layer left without a marker")
    parser.add_argument("--fill", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"), help="one fill shape, um")
    parser.add_argument("--cell", nargs=2, type=float, metavar=("X", "Y"), help="a cell with an Activ shape, placed at X Y um")
    parser.add_argument("--ring", action="store_true", help="a cell drawing an Activ ring round the die and its boundary mark, as the seal ring does")
    parser.add_argument("--split-marker", nargs=2, metavar=("LAYER", "GAP"),
                        help="the layer's marker in two halves, GAP um apart")
    args = parser.parse_args()

    design = Design(args.def_file, Library(args.lef))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.name)
    for shape in design.shapes:
        if shape.layer in LAYERS:
            top.shapes(layout.layer(LAYERS[shape.layer], 0)).insert(db.DBox(shape.x1, shape.y1, shape.x2, shape.y2))

    adcs = design.instances_of("adc_dual10")
    if args.markers:
        box = design.component_box(adcs[0])
        zone = db.DBox(box[0] - KEEPOUT, box[1] - KEEPOUT, box[2] + KEEPOUT, box[3] + KEEPOUT)
        for name in FILLED:
            if name in args.skip_marker:
                continue
            if args.split_marker and args.split_marker[0] == name:
                middle = (zone.left + zone.right) / 2
                gap = float(args.split_marker[1])
                top.shapes(layout.layer(LAYERS[name], 23)).insert(db.DBox(zone.left, zone.bottom, middle - gap / 2, zone.top))
                top.shapes(layout.layer(LAYERS[name], 23)).insert(db.DBox(middle + gap / 2, zone.bottom, zone.right, zone.top))
            else:
                top.shapes(layout.layer(LAYERS[name], 23)).insert(zone)
    if args.fill:
        name, *corners = args.fill
        top.shapes(layout.layer(LAYERS[name], 22)).insert(db.DBox(*(float(value) for value in corners)))

    if args.cell:
        cell = layout.create_cell("stray_cell")
        cell.shapes(layout.layer(LAYERS["Activ"], 0)).insert(db.DBox(0.0, 0.0, 1.44, 3.78))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(*args.cell)))

    if args.ring:
        outline = top.dbbox().enlarged(50.0, 50.0)
        ring = layout.create_cell("sealring")
        ring_shapes = ring.shapes(layout.layer(LAYERS["Activ"], 0))
        ring_shapes.insert(db.DBox(outline.left, outline.bottom, outline.right, outline.bottom + 5.0))
        ring_shapes.insert(db.DBox(outline.left, outline.top - 5.0, outline.right, outline.top))
        ring_shapes.insert(db.DBox(outline.left, outline.bottom, outline.left + 5.0, outline.top))
        ring_shapes.insert(db.DBox(outline.right - 5.0, outline.bottom, outline.right, outline.top))
        ring.shapes(layout.layer(39, 4)).insert(outline)
        top.insert(db.DCellInstArray(ring.cell_index(), db.DTrans()))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)


if __name__ == "__main__":
    main()
