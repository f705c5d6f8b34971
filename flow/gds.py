# ----------------------------------------------------------------------------
# gds.py : layout stream of one level with its cells' layouts
# ----------------------------------------------------------------------------

import re
import sys

import pya

# The kit's no-fill marks, one for every layer that its fill scripts fill
NOFILL_LAYERS = {
    "Activ": (1, 23),
    "GatPoly": (5, 23),
    "Metal1": (8, 23),
    "Metal2": (10, 23),
    "Metal3": (30, 23),
    "Metal4": (50, 23),
    "Metal5": (67, 23),
    "TopMetal1": (126, 23),
    "TopMetal2": (134, 23),
}


def words(name):
    return globals().get(name, "").split()


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ============================================================================
# Routed design from its DEF
# ============================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = words("lefs")
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
top_index = top.cell_index()
print(f"gds: {top.name} from {globals()['def']}")

# ============================================================================
# No-fill marks
# ============================================================================

# Drawn over each instance's outline, the SIZE of its LEF macro, since a
# black box's cell holds no shapes to take the outline from
def macro_size(name):
    for path in words("lefs"):
        with open(path) as stream:
            found = re.search(rf"^MACRO {re.escape(name)}\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", stream.read(), re.M | re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    fail(f"no LEF macro {name}")


# The kit bounds a GatPoly no-fill mark to 400 x 400 um (GFil.i), so over a
# larger macro that mark is drawn as pieces within that size, 0.5 um apart
# so that they stay separate shapes.  No fill tile fits in such a gap.
NOFILL_LIMITED = {"GatPoly"}
NOFILL_PIECE = 400.0
NOFILL_GAP = 0.5


def nofill_pieces(box):
    limit = int(round(NOFILL_PIECE / layout.dbu))
    gap = int(round(NOFILL_GAP / layout.dbu))
    columns = -(-box.width() // limit)
    rows = -(-box.height() // limit)
    pieces = []
    for column in range(columns):
        x1 = box.left + column * box.width() // columns
        x2 = box.left + (column + 1) * box.width() // columns - (gap if column < columns - 1 else 0)
        for row in range(rows):
            y1 = box.bottom + row * box.height() // rows
            y2 = box.bottom + (row + 1) * box.height() // rows - (gap if row < rows - 1 else 0)
            # On the 5 nm drawing grid
            grid = int(round(0.005 / layout.dbu))
            x1, x2, y1, y2 = (grid * round(v / grid) for v in (x1, x2, y1, y2))
            if x2 - x1 > limit or y2 - y1 > limit:
                fail(f"a no-fill piece of {(x2 - x1) * layout.dbu} x {(y2 - y1) * layout.dbu} um exceeds {NOFILL_PIECE} um")
            pieces.append(pya.Box(x1, y1, x2, y2))
    return pieces


for entry in words("nofill"):
    name, margin = entry.split(":")
    width, height = macro_size(name)
    outline = pya.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    grow = int(round(float(margin) / layout.dbu))
    found = 0
    for instance in top.each_inst():
        if instance.cell.name != name:
            continue
        box = outline.transformed(instance.trans).enlarged(grow, grow)
        for layer_name, (number, datatype) in NOFILL_LAYERS.items():
            pieces = nofill_pieces(box) if layer_name in NOFILL_LIMITED else [box]
            for piece in pieces:
                top.shapes(layout.layer(number, datatype)).insert(piece)
        found += 1
        print(f"gds: no-fill over {name} grown by {margin} um: {box.to_dtype(layout.dbu)}")
    if found == 0:
        fail(f"no instance of {name} for the no-fill marks")

# Cells of the LEF views lose their abstracts; vias stay
macros = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        cell.clear()
        macros.add(cell.name)

# ============================================================================
# Cell layouts
# ============================================================================

# A later file replaces a cell of the same name, so each cell appears once
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in words("cells"):
    layout.read(path, reader)
    print(f"gds: read {path}")

# Cells that no instance uses go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_index:
        cell.prune_cell()

# Every cell has a layout, but for the black boxes
empty = []
for name in sorted(macros):
    cell = layout.cell(name)
    if cell is None or (cell.is_empty() and cell.child_cells() == 0):
        if name not in words("blackboxes"):
            empty.append(name)
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# No time stamps, so the same design streams to the same file
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(output, writer)
print(f"gds: wrote {output}, {layout.cells()} cells")
