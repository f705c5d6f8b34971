#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_keepout.py : shapes and fill within the ADC keep-out
# ----------------------------------------------------------------------------
"""Lists every shape within 30 um of the ADC with its net, from the routed DEF
and, when given, from the final GDS.

Fails on any cell there, on any wire of a net other than the ADC's own pin
nets, on any wire over the macro beyond its own pin, and in the GDS on any
fill in the footprint or keep-out and on a no-fill marker that does not
cover them on every layer the kit fills.  Exits 1 on a miss and 2 on an
input that cannot be read.
"""

import argparse
import sys

from layout_files import Design, Library, ReadError, default_lefs, grown, overlap, within

KEEPOUT = 30.0                       # um around the ADC, the specification's
ADC_MASTER = "adc_dual10"

# Kit layers (GDS layer numbers): drawn metals and cuts, and the layers that
# the kit's fill script fills, with their fill (22) and no-fill (23) datatypes
GDS_LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
              "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125,
              "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DRAWING, PIN, FILL, NO_FILL = 0, 2, 22, 23
MARK_GAP = 0.7                       # um, the kit's narrowest fill shape (GatPoly filler width)
SEAL_BOUNDARY = (39, 4)              # EdgeSeal boundary, a mark over the whole die


def clipped(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def box_text(box):
    return "({:.2f} {:.2f} {:.2f} {:.2f})".format(*box)


# ============================================================================
# DEF
# ============================================================================

def check_def(design, library):
    adcs = design.instances_of(ADC_MASTER)
    if len(adcs) != 1:
        raise ReadError(f"expected one {ADC_MASTER} in {design.path}, found {len(adcs)}")
    adc = adcs[0]
    macro = design.component_box(adc)
    zone = grown(macro, KEEPOUT)
    pins = library.macros[ADC_MASTER]["pins"]
    own = design.nets_on_pins(adc, set(pins))

    # Pin shapes of each ADC net, where its wires may end over the macro
    landing = {}
    for pin in pins:
        for net in design.nets_on_pins(adc, {pin}):
            landing.setdefault(net, []).extend(design.pin_boxes(adc, pin))

    faults = []
    print(f"ADC {adc.name} at {box_text(macro)}, keep-out {box_text(zone)}")
    print(f"ADC pin nets: {len(own)}")

    for component in design.components.values():
        if component is adc:
            continue
        if component.status == "UNPLACED":
            faults.append(f"{component.name} is not placed, so it cannot be held to the keep-out")
            continue
        box = design.component_box(component)
        if overlap(box, zone) > 0:
            print(f"  cell  {component.name:40s} {component.master:24s} {box_text(box)}")
            faults.append(f"cell {component.name} ({component.master}) in the keep-out at {box_text(box)}")

    listed = 0
    for shape in design.shapes:
        box = (shape.x1, shape.y1, shape.x2, shape.y2)
        if overlap(box, zone) <= 0:
            continue
        listed += 1
        if shape.kind != "via":
            print(f"  {shape.kind:5s} {shape.net:40s} {shape.layer:10s} {box_text(box)}")
        if shape.net not in own:
            faults.append(f"{shape.kind} of {shape.net} on {shape.layer} in the keep-out at {box_text(box)}")
        elif overlap(box, macro) > 0 and not any(layer == shape.layer and within(clipped(box, macro), pin)
                                                 for layer, *pin in landing.get(shape.net, [])):
            faults.append(f"{shape.kind} of {shape.net} on {shape.layer} over the ADC at {box_text(box)}")
    for via in design.placed_vias:
        if not (zone[0] < via.x < zone[2] and zone[1] < via.y < zone[3]):
            continue
        print(f"  via   {via.net:40s} {via.name:10s} at ({via.x:.2f} {via.y:.2f})")
    print(f"DEF: {listed} shapes (via cuts and enclosures included) within {KEEPOUT:g} um of the ADC")
    return faults, adc, macro, zone, own


# ============================================================================
# GDS
# ============================================================================

def check_gds(path, design, macro, zone, own):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"GDS {path}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == design.name] or layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"GDS {path} has {len(tops)} top cells and none named {design.name}")
    top = tops[0]
    scale = 1.0 / layout.dbu

    def region_of(box):
        return db.Region(db.Box(*(round(value * scale) for value in box)))

    zone_region, macro_region = region_of(zone), region_of(macro)
    adc_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name == ADC_MASTER]
    faults = []

    def drawn(layer, datatype, skip_adc=True):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, index, zone_region.bbox(), True)
        if skip_adc and adc_cells:
            shapes.unselect_cells(adc_cells)
        return db.Region(shapes) & zone_region

    # Cells: instances that draw anything but wiring inside the zone (vias
    # are instances too).  Their shapes count, not their outlines, since the
    # seal ring's cell spans the die.  Fill and no-fill marks are judged below.
    wiring = {(GDS_LAYERS[name], datatype) for name in WIRING for datatype in (DRAWING, PIN)}
    other_layers = [index for index in layout.layer_indexes()
                    if (layout.get_info(index).layer, layout.get_info(index).datatype) not in wiring
                    and layout.get_info(index).datatype not in (FILL, NO_FILL)
                    and (layout.get_info(index).layer, layout.get_info(index).datatype) != SEAL_BOUNDARY]
    found_cells = {}
    for index in other_layers:
        shapes = db.RecursiveShapeIterator(layout, top, index, zone_region.bbox(), True)
        if adc_cells:
            shapes.unselect_cells(adc_cells)
        while not shapes.at_end():
            path = shapes.path()
            polygon = shapes.shape().polygon
            if path and polygon is not None and not (db.Region(polygon.transformed(shapes.trans())) & zone_region).is_empty():
                instance = path[0].inst()
                found_cells.setdefault((instance.cell.name, str(instance.trans)), instance)
            shapes.next()
    for (name, _), instance in sorted(found_cells.items()):
        box = instance.dbbox()
        faults.append(f"GDS cell {name} in the keep-out at {box_text((box.left, box.bottom, box.right, box.top))}")

    # Drawn wiring against the DEF's shapes of the ADC's own nets
    by_net = {}
    for shape in design.shapes:
        if shape.net in own:
            by_net.setdefault((shape.net, shape.layer), db.Region()).insert(
                db.Box(*(round(value * scale) for value in (shape.x1, shape.y1, shape.x2, shape.y2))))
    listed = 0
    for name in WIRING:
        found = drawn(GDS_LAYERS[name], DRAWING) + drawn(GDS_LAYERS[name], PIN)
        found.merge()
        allowed = db.Region()
        for (net, layer), region in by_net.items():
            if layer == name:
                allowed += region
        for polygon in found.each():
            listed += 1
            piece = db.Region(polygon)
            nets = [net for (net, layer), region in by_net.items() if layer == name and not (piece & region).is_empty()]
            box = polygon.bbox().to_dtype(layout.dbu)
            print(f"  gds   {','.join(nets) or '(no ADC net)':40s} {name:10s} {box_text((box.left, box.bottom, box.right, box.top))}")
        stray = found - allowed
        if not stray.is_empty():
            box = stray.bbox().to_dtype(layout.dbu)
            faults.append(f"GDS {name}: {stray.count()} shapes in the keep-out are no wire of an ADC net, within {box_text((box.left, box.bottom, box.right, box.top))}")
        over = (found & macro_region) - allowed
        if not over.is_empty():
            faults.append(f"GDS {name}: {over.count()} shapes over the ADC")
    print(f"GDS: {listed} drawn shapes within {KEEPOUT:g} um of the ADC")

    # Fill and no-fill markers on every layer the kit fills
    for name in FILLED:
        fill = drawn(GDS_LAYERS[name], FILL, skip_adc=False)
        if not fill.is_empty():
            box = fill.bbox().to_dtype(layout.dbu)
            faults.append(f"GDS {name} fill: {fill.count()} shapes in the ADC footprint or keep-out, within "
                          f"{box_text((box.left, box.bottom, box.right, box.top))}")
        # A mark may come in pieces (the kit bounds a GatPoly mark to 400 um),
        # with gaps under the narrowest fill shape (0.7 um) between them
        marker = drawn(GDS_LAYERS[name], NO_FILL, skip_adc=False)
        marker.merge()
        closing = round(MARK_GAP / 2 / layout.dbu)
        marker = marker.sized(closing).sized(-closing)
        if not (zone_region - marker).is_empty():
            faults.append(f"GDS {name}: no no-fill marker ({GDS_LAYERS[name]}/{NO_FILL}) covers the whole footprint and keep-out")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip level")
    parser.add_argument("--gds", help="final GDS of the chip level")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's, the views and the partition's)")
    parser.add_argument("--build", default="build", help="build folder that holds search/search.lef")
    args = parser.parse_args()

    try:
        library = Library(args.lef or default_lefs(args.build))
        design = Design(args.def_file, library)
        faults, _, macro, zone, own = check_def(design, library)
        if args.gds:
            faults += check_gds(args.gds, design, macro, zone, own)
    except (ReadError, KeyError, ValueError, IndexError) as error:
        print(f"keep-out: cannot check: {error}")
        return 2

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"keep-out: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
