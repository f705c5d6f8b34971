# ----------------------------------------------------------------------------
# fill_active.py : Activ, GatPoly and extra metal fill of the chip
# ----------------------------------------------------------------------------

import multiprocessing
import sys

import pya

# ============================================================================
# Layers and tile
# ============================================================================

ACTIV, GATPOLY, EDGE_SEAL = 1, 5, 39
FILL, NO_FILL = 22, 23

# Front-end layers of the kit: a cell that draws any of them is kept clear
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (44, 0), (46, 21)]

# Every front-end cell outline is grown by 1.5 um, which covers the widest
# fill spacing rule (AFil.i), since the outline already holds the wells.
KEEP_CLEAR = 1.5

# A tile of 8.6 x 5.0 um holds one Activ square and one GatPoly bar, which
# stand 1.1 um apart (AFil.c, GFil.d) within the tile and from the next
# tile's Activ.  Activ keeps 1.0 um to the next tile's, GatPoly 0.8 um
# (GFil.c).  Activ takes 41% of a tile and GatPoly 20%: a tile of 8.0 um
# with a bar of 1.4 um left the chip's GatPoly at 14.9%, under its 15%.
TILE = (8.6, 5.0)
TILE_ACTIV = (0.5, 0.5, 4.9, 4.5)
TILE_GATPOLY = (6.0, 0.4, 8.0, 4.6)

# Fill stays this far inside the seal ring's inner edge
SEAL_MARGIN = 5.0


def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


def microns(layout, value):
    return int(round(value / layout.dbu))


# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.read(globals()["input"])
tops = [cell for cell in layout.top_cells() if cell.name == globals().get("top", "")]
if len(tops) != 1:
    fail(f"no single top cell {globals().get('top', '')} in {globals()['input']}")
top = tops[0]


def layer(number, datatype):
    return layout.layer(number, datatype)


# ============================================================================
# Area to fill
# ============================================================================

# Inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layer(EDGE_SEAL, 0)))
seal.merge()
if seal.is_empty():
    fail("no seal ring (EdgeSeal) in the layout")
inside = seal.holes()
inside.merge()
if inside.is_empty():
    fail("the seal ring encloses no area")
inside.size(-microns(layout, SEAL_MARGIN))

# Outlines of every cell that draws front-end layers, and the no-fill marks.
# The seal ring's own cell spans the die, and the ring is kept clear by the
# margin above instead.
front_end = [layer(number, datatype) for number, datatype in FRONT_END]
edge_seal = layer(EDGE_SEAL, 0)
drawn = {}
for cell in layout.each_cell():
    drawn[cell.cell_index()] = cell.bbox(edge_seal).empty() and any(not cell.bbox(other).empty() for other in front_end)

keep_clear = pya.Region()
outlines = 0
for instance in top.each_inst():
    if drawn[instance.cell_index]:
        keep_clear.insert(instance.bbox())
        outlines += 1
for number, datatype in FRONT_END:
    keep_clear.insert(pya.Region(top.shapes(layer(number, datatype))))
keep_clear.merge()
keep_clear.size(microns(layout, KEEP_CLEAR))

no_fill = pya.Region(top.begin_shapes_rec(layer(ACTIV, NO_FILL)))
no_fill += pya.Region(top.begin_shapes_rec(layer(GATPOLY, NO_FILL)))
no_fill.merge()
if no_fill.is_empty():
    fail("no Activ or GatPoly no-fill marks in the layout")

area = inside - keep_clear - no_fill
print(f"fill: {outlines} cell outlines kept clear, {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 to fill")

# ============================================================================
# Tiles
# ============================================================================

tile = layout.create_cell("active_fill_tile")
tile.shapes(layer(ACTIV, FILL)).insert(pya.DBox(*TILE_ACTIV).to_itype(layout.dbu))
tile.shapes(layer(GATPOLY, FILL)).insert(pya.DBox(*TILE_GATPOLY).to_itype(layout.dbu))
footprint = pya.Box(0, 0, microns(layout, TILE[0]), microns(layout, TILE[1]))

top.fill_region(area, tile.cell_index(), footprint, pya.Point(0, 0))
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"fill: {tiles} tiles of {TILE[0]} x {TILE[1]} um, "
      f"{tiles * (TILE_ACTIV[2] - TILE_ACTIV[0]) * (TILE_ACTIV[3] - TILE_ACTIV[1]) / 1e6:.3f} mm2 of Activ and "
      f"{tiles * (TILE_GATPOLY[2] - TILE_GATPOLY[0]) * (TILE_GATPOLY[3] - TILE_GATPOLY[1]) / 1e6:.3f} mm2 of GatPoly")
if tiles == 0:
    fail("no tile fits")

# ============================================================================
# Metal1 to Metal5
# ============================================================================

# The kit's metal fill, one grid of 3.5 um squares 1.5 um apart, left Metal2
# at 33.8% of the die, under its 35% (M2.j), and Metal2 to Metal5 near 22%
# over routed logic, under the 25% of every 800 um window (MxFil.h).  This
# fill replaces it on these layers.  Each gap between the routes takes the
# largest shapes that fit, then smaller ones, down to 1 um squares
# (MxFil.a1), each placed on the gap's own best grid, 0.42 um from every
# shape of the layer and every other fill shape (MxFil.b, MxFil.c) and 1 um
# from transistors (MxFil.d).  Over routed logic the 2 um squares stand
# 0.42 um apart, which fills 68% of an open area; where a tile's own metal
# already covers 35% (the pads), they stand 0.8 um apart (51%), since the
# closer grid took the windows over the pad ring to 75.6%, over the 75% that
# a window allows (MxFil.k).  The die is taken in tiles, each layer in a
# process of its own.
METALS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
SHAPES = ((2.0, 2.0), (1.0, 4.0), (4.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0))
SPACE = 0.42
SPARSE_SPACE = 0.8
DENSE_TILE = 0.35
GRID = 0.005
TRANSISTOR = 1.0
METAL_TILE = 100.0

tile_side = microns(layout, METAL_TILE)
reach = microns(layout, max(SPACE, TRANSISTOR) + 1.0)
bounds = inside.bbox()
transistor_index = layout.find_layer(26, 0)
shape_cells = {}
for name, number in METALS:
    for width, height in SHAPES:
        for space in sorted({SPACE, SPARSE_SPACE if (width, height) == SHAPES[0] else SPACE}):
            cell = layout.create_cell(f"{name.lower()}_fill_{width:g}x{height:g}_{round(space * 100)}")
            inset = space / 2 + GRID
            cell.shapes(layer(number, FILL)).insert(pya.DBox(inset, inset, inset + width, inset + height).to_itype(layout.dbu))
            shape_cells[(name, width, height, space)] = cell


def shapes_near(index, box):
    region = pya.Region(top.begin_shapes_rec_touching(index, box))
    return region & pya.Region(box)


def metal_fill(metal):
    """Shape and lower-left corner of every fill shape that fits on one metal layer"""
    name, number = metal
    scratch = layout.create_cell(f"{name.lower()}_fill_scratch")
    no_fill_index = layout.find_layer(number, NO_FILL)
    indexes = [index for index in (layout.find_layer(number, datatype) for datatype in (0, 2, FILL, 24))
               if index is not None]
    x = bounds.left
    while x < bounds.right:
        y = bounds.bottom
        while y < bounds.top:
            tile_box = pya.Box(x, y, x + tile_side, y + tile_side)
            wide_box = tile_box.enlarged(reach, reach)
            area = inside & pya.Region(tile_box)
            if not area.is_empty():
                taken = pya.Region()
                for index in indexes:
                    taken += shapes_near(index, wide_box)
                taken.merge()
                own = (taken & pya.Region(tile_box)).area() / tile_box.area()
                taken.size(microns(layout, SPACE / 2))
                area -= taken
                if no_fill_index is not None:
                    area -= shapes_near(no_fill_index, wide_box)
                if transistor_index is not None:
                    area -= shapes_near(transistor_index, wide_box).sized(microns(layout, TRANSISTOR))
                for width, height in SHAPES:
                    if area.is_empty():
                        break
                    space = SPARSE_SPACE if (width, height) == SHAPES[0] and own >= DENSE_TILE else SPACE
                    footprint = pya.DBox(0, 0, width + space + 2 * GRID, height + space + 2 * GRID).to_itype(layout.dbu)
                    left = pya.Region()
                    scratch.fill_region(area, shape_cells[(name, width, height, space)].cell_index(), footprint, None,
                                        left, pya.Point(0, 0), None)
                    area = left
            y += tile_side
        x += tile_side
    # Each gap's own grid starts anywhere; every shape goes to the nearest
    # point of the kit's 5 nm drawing grid, which its footprint's margin of
    # one grid step allows for
    step = microns(layout, GRID)
    placed = []
    for instance in scratch.each_inst():
        for trans in instance.cell_inst.each_trans():
            placed.append((instance.cell.name, step * round(trans.disp.x / step), step * round(trans.disp.y / step)))
    return name, placed


# Each layer in a process of its own, forked with the layout as read
with multiprocessing.get_context("fork").Pool(len(METALS)) as pool:
    found = dict(pool.map(metal_fill, METALS))
# Inserted between start_changes and end_changes, and with no bounding box
# asked for, so that the top cell's instance tree is sorted once
shape_area = {cell.name: width * height for (name, width, height, space), cell in shape_cells.items()}
shape_index = {cell.name: cell.cell_index() for cell in shape_cells.values()}
layout.start_changes()
for name, number in METALS:
    area = 0.0
    for cell_name, x, y in found[name]:
        top.insert(pya.CellInstArray(shape_index[cell_name], pya.Trans(x, y)))
        area += shape_area[cell_name]
    print(f"fill: {len(found[name])} {name} shapes, {area / 1e6:.3f} mm2", flush=True)
layout.end_changes()

# ============================================================================
# Densities
# ============================================================================

# Over the die, from each cell's own Activ and GatPoly area times its
# placements; the kit's density rules judge the result
die = top.bbox()
die_area = die.area() * layout.dbu ** 2
for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    total = 0.0
    for datatype in (0, FILL):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        total += pya.Region(top.begin_shapes_rec(index)).area() * layout.dbu ** 2
    print(f"fill: {name} density {100.0 * total / die_area:.1f}% of the die")

writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(globals()["output"], writer)
print(f"fill: wrote {globals()['output']}")
