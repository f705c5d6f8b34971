#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed levels against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Holds the placed chip and partition to the floorplan and scan targets,
and to the outline numbers of flow/outline.tcl.

Exits with 1 on any miss and with 2 on a file that is missing or unreadable.
"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

FLAT_UTILIZATION = 52.0      # %, all cells of both levels and all macros over the chip's core
LEVEL_UTILIZATION = 60.0     # %, each level's own cells and macros over its own core, the partition's
                             # footprint left out of the chip level's
ADC_KEEPOUT = 30.0           # um around u_adc
CLOCK_CHANNEL = 60.0         # um along the chip's west core edge
SRAM_GAP = 40.0              # um between neighbouring SRAMs
CHAIN_COUNT = 4
CHAIN_SPREAD = 0.01          # longest minus shortest chain, as a share of the longest
TOP_SIGNAL_LAYER = "TopMetal1"

PADS_A_SIDE = 16
PAD_SITE_GRID = 1.0          # um, pad sites are placed on this grid
CORE_SITE = "CoreSite"
BOND_PAD = "bondpad_70x70"

# Numbers that the outline file must give
OUTLINE_NUMBERS = ("die_side", "core_width", "core_height", "seal_offset", "bond_pad", "pad_height",
                   "band_north", "band_east", "band_south", "band_west", "pad_pitch",
                   "partition_core_width", "partition_core_height", "partition_margin_x", "partition_margin_y")
SIDES = ("north", "east", "south", "west")

CHIP_TOP = "tukuche"
PARTITION = "search"
PARTITION_INSTANCE = "u_search"
ADC_MASTER = "adc_dual10"
HISTORY_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
ACCUMULATOR_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MASTERS = "RM_IHPSG13_*"
SCAN_FLOPS = "sg13g2_sdf*"

# Cells that count as standard cells; physical cells (fill, taps, diodes) do not
CELL_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

TOLERANCE = 1e-3             # um

SIDE_VECTORS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}

# Each DEF orientation as a map of a vector (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class InputError(Exception):
    """A file that is missing or holds something this script cannot read."""


def turned(side, orientation):
    if orientation not in ORIENTATIONS:
        raise InputError(f"unknown orientation {orientation}")
    vector = ORIENTATIONS[orientation](*SIDE_VECTORS[side])
    return next(name for name, other in SIDE_VECTORS.items() if other == vector)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} does not exist")
    return path.read_text(errors="replace")


# ============================================================================
# Boxes
# ============================================================================

def overlaps(a, b):
    """Whether two boxes share some area."""
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(a, b):
    return a[0] >= b[0] - TOLERANCE and a[1] >= b[1] - TOLERANCE and a[2] <= b[2] + TOLERANCE and a[3] <= b[3] + TOLERANCE


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clipped(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def separation(a, b):
    """The widest straight channel between two boxes: 0 where they overlap in both directions."""
    across = max(0.0, b[0] - a[2], a[0] - b[2])
    along = max(0.0, b[1] - a[3], a[1] - b[3])
    return max(across, along)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def covered(region, boxes):
    """Whether the boxes together cover the region, by cutting it at every box edge."""
    xs = sorted({region[0], region[2], *(x for box in boxes for x in (box[0], box[2]) if region[0] < x < region[2])})
    ys = sorted({region[1], region[3], *(y for box in boxes for y in (box[1], box[3]) if region[1] < y < region[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left < TOLERANCE or top - bottom < TOLERANCE:
                continue
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False, middle
    return True, None


# ============================================================================
# Outline numbers
# ============================================================================

def read_outline(path):
    """{name: value} of an outline file, which holds only 'set NAME NUMBER' lines and comments."""
    numbers = {}
    for number, line in enumerate(read_text(path, "outline file").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+(-?[0-9]+(?:\.[0-9]*)?)", text)
        if not found:
            raise InputError(f"{path}:{number}: cannot read '{text}' (set NAME NUMBER)")
        numbers[found.group(1)] = float(found.group(2))
    missing = [name for name in OUTLINE_NUMBERS if name not in numbers]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return numbers


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


class Outline:
    """The chip's and the partition's boxes as the floorplan scripts derive them from the numbers."""

    def __init__(self, numbers, site):
        self.numbers = numbers
        site_width, row_height = site
        pad_edge = numbers["seal_offset"] + numbers["bond_pad"] + numbers["pad_height"]
        self.margin = {side: pad_edge + numbers[f"band_{side}"] for side in SIDES}
        left = math.ceil(self.margin["west"] / site_width - 1e-6) * site_width
        bottom = math.ceil(self.margin["south"] / row_height - 1e-6) * row_height
        self.core = (left, bottom, left + numbers["core_width"], bottom + numbers["core_height"])
        self.least_die = math.ceil(max(self.core[2] + self.margin["east"], self.core[3] + self.margin["north"]) - 1e-6)
        self.grid_faults = [f"{name} {numbers[name]:g} um is off the {step:g} um grid"
                            for name, step in (("core_width", site_width), ("core_height", row_height),
                                               ("partition_core_width", site_width), ("partition_core_height", row_height),
                                               ("partition_margin_x", site_width), ("partition_margin_y", row_height))
                            if not on_grid(numbers[name], step)]
        margin_x, margin_y = numbers["partition_margin_x"], numbers["partition_margin_y"]
        self.partition_core = (margin_x, margin_y, margin_x + numbers["partition_core_width"],
                               margin_y + numbers["partition_core_height"])
        self.partition_die = (0.0, 0.0, self.partition_core[2] + margin_x, self.partition_core[3] + margin_y)


# ============================================================================
# LEF
# ============================================================================

def tokens_of(text):
    """Words of a LEF text, with comments removed and quoted strings kept whole."""
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|[^\s;]+|;', text) if not word.startswith("#")]


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}           # name -> (use, [boxes])


# Statements inside a MACRO, PIN or PORT that this script reads past
MACRO_WORDS = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_WORDS = {"DIRECTION", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "PROPERTY", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
             "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
PORT_WORDS = {"CLASS", "WIDTH", "POLYGON", "VIA", "PATH"}
# Top-level blocks that end with END and their own name, or with a fixed word
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
FIXED_BLOCKS = {"UNITS": "UNITS", "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS", "SPACING": "SPACING",
                "MAXVIASTACK": None, "BEGINEXT": None}
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK"}


def statement(words, at):
    """The words up to the next ';' and the position after it."""
    end = words.index(";", at)
    return words[at:end], end + 1


def skip_to(words, at, *ends):
    """The position after the words END and one of ends (or END alone if ends is empty)."""
    while at < len(words):
        if words[at].upper() == "END" and (not ends or (at + 1 < len(words) and words[at + 1] in ends)):
            return at + (2 if ends else 1)
        at += 1
    raise InputError(f"no END {' '.join(ends)}")


def read_lef(path, masters, layers, sites):
    words = tokens_of(read_text(path, "LEF"))
    at = 0
    while at < len(words):
        word = words[at].upper()
        if word == "END" and at + 1 < len(words) and words[at + 1].upper() == "LIBRARY":
            break
        if word == "MACRO":
            at = read_macro(words, at + 1, masters, path)
        elif word == "LAYER":
            name = words[at + 1]
            end = skip_to(words, at + 2, name)
            body = words[at + 2:end]
            keys = [part.upper() for part in body]
            kind = keys[keys.index("TYPE") + 1] if "TYPE" in keys else ""
            if kind == "ROUTING":
                layers.append(name)
            at = end
        elif word == "SITE":
            name = words[at + 1]
            end = skip_to(words, at + 2, name)
            body = words[at + 2:end]
            keys = [part.upper() for part in body]
            if "SIZE" in keys:
                size = keys.index("SIZE")
                sites[name] = (float(body[size + 1]), float(body[size + 3]))
            at = end
        elif word in NAMED_BLOCKS:
            at = skip_to(words, at + 2, words[at + 1])
        elif word in FIXED_BLOCKS:
            if word == "BEGINEXT":
                at = [part.upper() for part in words].index("ENDEXT", at) + 1
            elif FIXED_BLOCKS[word]:
                at = skip_to(words, at + 1, FIXED_BLOCKS[word])
            else:
                _, at = statement(words, at)
        elif word in TOP_STATEMENTS:
            _, at = statement(words, at)
        else:
            raise InputError(f"{path}: cannot read the LEF statement '{word}'")


def read_macro(words, at, masters, path):
    master = Master(words[at])
    at += 1
    while True:
        word = words[at].upper()
        if word == "END" and words[at + 1] == master.name:
            masters[master.name] = master
            return at + 2
        if word == "CLASS":
            part, at = statement(words, at)
            master.kind = " ".join(part[1:]).upper()
        elif word == "SIZE":
            part, at = statement(words, at)
            master.size = (float(part[1]), float(part[3]))
        elif word == "PIN":
            at = read_pin(words, at + 1, master, path)
        elif word == "OBS":
            at = skip_to(words, at + 1)
        elif word == "DENSITY":
            at = skip_to(words, at + 1)
        elif word in MACRO_WORDS:
            _, at = statement(words, at)
        else:
            raise InputError(f"{path}: cannot read '{word}' in MACRO {master.name}")


def read_pin(words, at, master, path):
    name, at = words[at], at + 1
    use, boxes = "SIGNAL", []
    while True:
        word = words[at].upper()
        if word == "END" and words[at + 1] == name:
            master.pins[name] = (use, boxes)
            return at + 2
        if word == "USE":
            part, at = statement(words, at)
            use = part[1].upper()
        elif word == "PORT":
            at += 1
            while words[at].upper() != "END":
                key = words[at].upper()
                if key == "LAYER":
                    _, at = statement(words, at)
                elif key == "RECT":
                    part, at = statement(words, at)
                    numbers = [float(value) for value in (part[3:] if part[1].upper() == "MASK" else part[1:])]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: cannot read a RECT of pin {name} in {master.name}")
                    boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                elif key in PORT_WORDS:
                    _, at = statement(words, at)
                else:
                    raise InputError(f"{path}: cannot read '{words[at]}' in a PORT of pin {name} in {master.name}")
            at += 1
        elif word in PIN_WORDS:
            _, at = statement(words, at)
        else:
            raise InputError(f"{path}: cannot read '{word}' in PIN {name} of {master.name}")


def pin_side(master):
    """The edge of the master, unturned, on which most of its signal pins lie."""
    width, height = master.size
    count = dict.fromkeys(SIDE_VECTORS, 0)
    for use, boxes in master.pins.values():
        if use in ("POWER", "GROUND"):
            continue
        for box in boxes:
            gaps = {"west": box[0], "south": box[1], "east": width - box[2], "north": height - box[3]}
            count[min(gaps, key=gaps.get)] += 1
    if not any(count.values()):
        raise InputError(f"{master.name} has no signal pin shapes")
    return max(count, key=count.get)


# ============================================================================
# DEF
# ============================================================================

class Component:
    def __init__(self, name, master, status, location, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.location = location
        self.orientation = orientation
        self.box = None


class Layout:
    """What this script reads of one placed DEF."""

    def __init__(self, path):
        self.path = Path(path)
        self.design = ""
        self.scale = None
        self.die = None
        self.rows = []            # (site, x, y, count_x, count_y, step_x, step_y)
        self.components = {}
        self.pins = {}            # name -> (x, y)
        self.placement_blockages = []   # (kind, box)
        self.scan_chains = None


# Sections read past whole, by their closing words
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SLOTS",
                    "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                      "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class LineOf:
    """The line number of a place in a text, counted only when printed."""

    def __init__(self, text, position):
        self.text, self.position = text, position

    def __str__(self):
        return str(self.text.count("\n", 0, self.position) + 1)


def read_def(path):
    text = read_text(path, "DEF")
    layout = Layout(path)
    at = 0
    while True:
        match = re.compile(r"\S+").search(text, at)
        if not match:
            raise InputError(f"{path}: no END DESIGN")
        word = match.group(0)
        line = LineOf(text, match.start())
        if word.startswith("#"):
            at = text.index("\n", match.start()) + 1 if "\n" in text[match.start():] else len(text)
            continue
        if word == "END":
            follow = re.compile(r"\S+").search(text, match.end())
            if follow and follow.group(0) == "DESIGN":
                return layout
            raise InputError(f"{path}:{line}: an END outside any section")
        if word in SKIPPED_SECTIONS:
            closing = "ENDEXT" if word == "BEGINEXT" else f"END {word}"
            found = re.compile(rf"^\s*{closing}\b", re.M).search(text, match.end())
            if not found:
                raise InputError(f"{path}:{line}: {word} has no {closing}")
            at = found.end()
            continue
        if word in ("COMPONENTS", "PINS", "BLOCKAGES", "SCANCHAINS"):
            found = re.compile(rf"^\s*END {word}\b", re.M).search(text, match.end())
            if not found:
                raise InputError(f"{path}:{line}: {word} has no END {word}")
            body = text[match.end():found.start()]
            read_section(layout, word, body, path, line)
            at = found.end()
            continue
        end = text.find(";", match.end())
        if end < 0:
            raise InputError(f"{path}:{line}: '{word}' has no ';'")
        words = text[match.start():end].split()
        at = end + 1
        if word == "DESIGN":
            layout.design = words[1]
        elif word == "UNITS":
            layout.scale = float(words[3])
        elif word == "DIEAREA":
            points = [float(value) for value in words[1:] if value not in "()"]
            if len(points) != 4:
                raise InputError(f"{path}:{line}: the die is not a rectangle")
            layout.die = tuple(points)
        elif word == "ROW":
            read_row(layout, words, path, line)
        elif word not in SKIPPED_STATEMENTS:
            raise InputError(f"{path}:{line}: cannot read the DEF statement '{word}'")


def read_row(layout, words, path, line):
    try:
        site, x, y = words[2], float(words[3]), float(words[4])
        count_x = count_y = 1
        step_x = step_y = 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]), float(words[at + 2])
    except (ValueError, IndexError):
        raise InputError(f"{path}:{line}: cannot read ROW") from None
    layout.rows.append((site, x, y, count_x, count_y, step_x, step_y))


def read_section(layout, section, body, path, line):
    entries = body.split(";")
    head, entries = entries[0].split(), entries[1:]
    if len(head) != 1 or not head[0].isdigit():
        raise InputError(f"{path}:{line}: cannot read the count of {section}")
    entries = [entry.split() for entry in entries]
    if entries and not entries[-1]:
        entries.pop()
    if any(not entry or entry[0] != "-" for entry in entries):
        raise InputError(f"{path}:{line}: an entry of {section} does not start with '-'")
    if len(entries) != int(head[0]):
        raise InputError(f"{path}:{line}: {section} announces {head[0]} entries and holds {len(entries)}")
    if section == "SCANCHAINS":
        layout.scan_chains = {}
    for words in entries:
        if section == "COMPONENTS":
            read_component(layout, words, path)
        elif section == "PINS":
            read_def_pin(layout, words, path)
        elif section == "BLOCKAGES":
            read_blockage(layout, words, path)
        else:
            read_def_chain(layout, words, path)


def options(words, start):
    """The '+' options of an entry as (keyword, words) pairs."""
    found, current = [], None
    for word in words[start:]:
        if word == "+":
            current = []
            found.append(current)
        elif current is None:
            raise InputError(f"cannot read '{word}' ahead of the first '+'")
        else:
            current.append(word)
    return [(option[0], option[1:]) for option in found if option]


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise InputError(f"cannot read a point at '{' '.join(words[at:at + 4])}'")
    return float(words[at + 1]), float(words[at + 2])


COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY", "MASKSHIFT"}


def read_component(layout, words, path):
    name, master = plain_name(words[1]), words[2]
    status, location, orientation = "UNPLACED", None, None
    try:
        for keyword, rest in options(words, 3):
            if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                status, location, orientation = keyword, point(rest, 0), rest[4]
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword not in COMPONENT_OPTIONS:
                raise InputError(f"cannot read the option '{keyword}'")
    except (InputError, IndexError, ValueError) as fault:
        raise InputError(f"{path}: component {name}: {fault}") from None
    layout.components[name] = Component(name, master, status, location, orientation)


PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
               "LAYER", "POLYGON", "VIA", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
               "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
               "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


def read_def_pin(layout, words, path):
    name = plain_name(words[1])
    try:
        for keyword, rest in options(words, 2):
            if keyword in ("PLACED", "FIXED", "COVER"):
                if name not in layout.pins:
                    layout.pins[name] = point(rest, 0)
            elif keyword not in PIN_OPTIONS:
                raise InputError(f"cannot read the option '{keyword}'")
    except (InputError, IndexError, ValueError) as fault:
        raise InputError(f"{path}: pin {name}: {fault}") from None


def read_blockage(layout, words, path):
    try:
        kind = words[1]
        if kind not in ("PLACEMENT", "LAYER"):
            raise InputError(f"cannot read the blockage kind '{kind}'")
        # Shapes follow the options; every RECT is two points
        shapes = [at for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
        if not shapes:
            raise InputError("a blockage has no shape")
        flavour = "hard"
        for keyword, rest in options(words[:shapes[0]], 2 + (kind == "LAYER")):
            if keyword in ("SOFT", "PARTIAL"):
                flavour = keyword.lower()
            elif keyword not in ("COMPONENT", "PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET", "SPACING",
                                 "DESIGNRULEWIDTH", "MASK"):
                raise InputError(f"cannot read the option '{keyword}'")
        if kind == "PLACEMENT":
            for at in shapes:
                if words[at] != "RECT":
                    raise InputError("a placement blockage is a polygon")
                first, second = point(words, at + 1), point(words, at + 5)
                layout.placement_blockages.append((flavour, (min(first[0], second[0]), min(first[1], second[1]),
                                                             max(first[0], second[0]), max(first[1], second[1]))))
    except (InputError, IndexError, ValueError) as fault:
        raise InputError(f"{path}: blockage {' '.join(words[:4])}: {fault}") from None


def read_def_chain(layout, words, path):
    name = words[1]
    members = []
    for keyword, rest in options(words, 2):
        if keyword in ("FLOATING", "ORDERED"):
            members += [plain_name(word) for word in rest if word not in "()" and not word.isupper()]
        elif keyword not in ("START", "STOP", "COMMONSCANPINS", "PARTITION"):
            raise InputError(f"{path}: scan chain {name}: cannot read the option '{keyword}'")
    layout.scan_chains[name] = members


# ============================================================================
# Levels
# ============================================================================

class Level:
    """A placed DEF with its boxes in microns."""

    def __init__(self, layout, masters, sites, extra_sizes):
        self.name = layout.design
        self.layout = layout
        if layout.scale is None or layout.die is None:
            raise InputError(f"{layout.path}: no UNITS or DIEAREA")
        scale = layout.scale
        self.die = tuple(value / scale for value in layout.die)
        if not layout.rows:
            raise InputError(f"{layout.path}: no ROW, so no core area")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
            if site not in sites:
                raise InputError(f"{layout.path}: no LEF gives the site {site}")
            width, height = sites[site]
            right = x / scale + (count_x - 1) * step_x / scale + width
            top = y / scale + (count_y - 1) * step_y / scale + height
            boxes.append((x / scale, y / scale, right, top))
        self.core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        self.masters = masters
        self.cells, self.macros, self.others = [], [], []
        unknown = sorted({c.master for c in layout.components.values() if c.master not in masters and c.master not in extra_sizes})
        if unknown:
            raise InputError(f"{layout.path}: no LEF gives the masters {', '.join(unknown[:5])}")
        for component in layout.components.values():
            if component.status == "UNPLACED" or component.location is None:
                raise InputError(f"{layout.path}: {component.name} is not placed")
            master = masters.get(component.master)
            size = master.size if master else extra_sizes[component.master]
            kind = master.kind if master else "BLOCK"
            if size is None:
                raise InputError(f"{component.master} has no SIZE")
            width, height = size if component.orientation in ("N", "S", "FN", "FS") else (size[1], size[0])
            x, y = component.location[0] / scale, component.location[1] / scale
            component.box = (x, y, x + width, y + height)
            if kind in CELL_CLASSES:
                self.cells.append(component)
            elif kind.split()[0] == "BLOCK":
                self.macros.append(component)
            else:
                self.others.append(component)
        self.blockages = [(kind, tuple(v / scale for v in box)) for kind, box in layout.placement_blockages]
        self.pins = {name: (x / scale, y / scale) for name, (x, y) in layout.pins.items()}

    def matching(self, master_pattern, name_pattern=None):
        return sorted((c for c in self.macros if fnmatch.fnmatchcase(c.master, master_pattern)
                       and (name_pattern is None or re.search(name_pattern, c.name))), key=lambda c: c.name)

    def cell_area(self):
        return sum(area(c.box) for c in self.cells)


class Report:
    def __init__(self):
        self.misses = 0

    def result(self, passed, label, figure):
        self.misses += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {label:<34} {figure}")

    def note(self, label, figure):
        print(f"NOTE  {label:<34} {figure}")


def names(components, most=5):
    listed = [c.name for c in components]
    return ", ".join(listed[:most]) + (f" and {len(listed) - most} more" if len(listed) > most else "")


# ============================================================================
# Checks
# ============================================================================

def check_utilization(report, chip, partition, block):
    partition_macros = sum(area(c.box) for c in partition.macros)
    chip_macros = sum(area(c.box) for c in chip.macros if c is not block)
    flat = 100 * (chip.cell_area() + chip_macros + partition.cell_area() + partition_macros) / area(chip.core)
    report.result(flat <= FLAT_UTILIZATION, "utilization, chip flat",
                  f"{flat:.1f}% (at most {FLAT_UTILIZATION:g}%): cells {chip.cell_area() + partition.cell_area():.0f} um2, "
                  f"macros {chip_macros + partition_macros:.0f} um2, core {area(chip.core):.0f} um2")
    # The chip level's own figure leaves the partition out of both sides
    for level, held in ((chip, block), (partition, None)):
        used = level.cell_area() + sum(area(c.box) for c in level.macros if c is not held)
        free = area(level.core) - (area(clipped(held.box, level.core)) if held else 0.0)
        own = 100 * used / free
        report.result(own <= LEVEL_UTILIZATION, f"utilization, {level.name} own",
                      f"{own:.1f}% (at most {LEVEL_UTILIZATION:g}%): {used:.0f} um2 over {free:.0f} um2")


def check_adc(report, chip):
    adcs = chip.matching(ADC_MASTER, r"(^|\.)u_adc$")
    if len(adcs) != 1:
        report.result(False, "ADC keep-out", f"{len(adcs)} instances u_adc of {ADC_MASTER} (one expected)")
        return
    adc = adcs[0]
    report.result(adc.orientation == "N", "ADC orientation", f"{adc.name} {adc.orientation} (N expected)")
    zone = grown(adc.box, ADC_KEEPOUT)
    intruders = [c for c in chip.cells + chip.macros if c is not adc and overlaps(c.box, zone)]
    report.result(not intruders, "ADC keep-out, cells", f"{len(intruders)} within {ADC_KEEPOUT:g} um of {adc.name}"
                  + (f": {names(intruders)}" if intruders else ""))
    hard = [box for kind, box in chip.blockages if kind == "hard"]
    whole, hole = covered(clipped(zone, chip.core), hard + [adc.box])
    report.result(whole, "ADC keep-out, placement blockage",
                  "hard placement blockages cover the keep-out inside the core" if whole
                  else f"the keep-out is open at ({hole[0]:.1f}, {hole[1]:.1f}) um")
    # The keep-out lies in the core, so the core ring passes outside it
    report.result(inside(zone, chip.core), "ADC keep-out inside the core",
                  f"keep-out {box_text(zone)}, core {box_text(chip.core)}")


def same_box(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


def box_text(box):
    return "({:.2f} {:.2f} {:.2f} {:.2f})".format(*box)


def check_outline(report, chip, partition, outline):
    numbers = outline.numbers
    report.result(not outline.grid_faults, "outline, numbers",
                  "core and partition sizes on the site and row grid" if not outline.grid_faults
                  else "; ".join(outline.grid_faults))

    die = numbers["die_side"]
    wanted = (0.0, 0.0, die, die)
    fits = abs(die - outline.least_die) <= TOLERANCE
    report.result(same_box(chip.die, wanted) and fits, "outline, chip die",
                  f"die {box_text(chip.die)}, outline {die:g} um square"
                  + ("" if fits else f", but the core and its margins give {outline.least_die:g} um"))

    margins = {"north": chip.die[3] - chip.core[3], "east": chip.die[2] - chip.core[2],
               "south": chip.core[1] - chip.die[1], "west": chip.core[0] - chip.die[0]}
    narrow = [side for side in SIDES if margins[side] < outline.margin[side] - TOLERANCE]
    report.result(same_box(chip.core, outline.core) and not narrow, "outline, chip core",
                  f"core {box_text(chip.core)}, outline {box_text(outline.core)}; margins N E S W "
                  + " ".join(f"{margins[side]:.2f}" for side in SIDES)
                  + (f", under {' '.join(f'{outline.margin[side]:g}' for side in narrow)} um on the {', '.join(narrow)}" if narrow else ""))

    report.result(same_box(partition.die, outline.partition_die) and same_box(partition.core, outline.partition_core),
                  "outline, partition",
                  f"die {box_text(partition.die)} and core {box_text(partition.core)}, outline "
                  f"{box_text(outline.partition_die)} and {box_text(outline.partition_core)}")


def pad_side(box, die):
    gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    return min(gaps, key=gaps.get)


def check_pad_ring(report, chip, outline):
    numbers = outline.numbers
    die = chip.die
    pads = [c for c in chip.others if chip.masters[c.master].kind.startswith("PAD")
            and chip.masters[c.master].kind != "PAD SPACER"]
    bonds = [c for c in chip.others if c.master == BOND_PAD]
    ring_offset = numbers["seal_offset"] + numbers["bond_pad"]
    pad_edge = ring_offset + numbers["pad_height"]
    pitch = numbers["pad_pitch"]

    faults = []
    row_length = (die[2] - die[0]) - 2 * pad_edge
    if abs(PADS_A_SIDE * pitch - row_length) > 0.01:
        faults.append(f"{PADS_A_SIDE} pads at {pitch:g} um do not fill the {row_length:.2f} um between the corners")
    by_side = {side: [] for side in SIDES}
    for pad in pads:
        by_side[pad_side(pad.box, die)].append(pad)
    worst = 0.0
    for side, members in by_side.items():
        if len(members) != PADS_A_SIDE:
            faults.append(f"{len(members)} pad cells on the {side} side")
        across = 1 if side in ("south", "north") else 0
        for index, pad in enumerate(sorted(members, key=lambda c: c.box[1 - across])):
            box = pad.box
            outer = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}[side]
            inner = {"south": box[3] - die[1], "north": die[3] - box[1], "west": box[2] - die[0], "east": die[2] - box[0]}[side]
            if abs(outer - ring_offset) > TOLERANCE or abs(inner - pad_edge) > TOLERANCE:
                faults.append(f"{pad.name} spans {outer:.2f} to {inner:.2f} um from the {side} edge")
            centre = (box[1 - across] + box[3 - across]) / 2 - die[1 - across]
            off = abs(centre - (pad_edge + (index + 0.5) * pitch))
            worst = max(worst, off)
            if off > PAD_SITE_GRID / 2 + TOLERANCE:
                faults.append(f"{pad.name}, site {index + 1} of the {side} side, {off:.2f} um off its pitch")
    report.result(not faults and pads != [], "pad ring, sites",
                  f"{len(pads)} pad cells, {PADS_A_SIDE} a side at {pitch:g} um (within {worst:.2f} um), "
                  f"{ring_offset:g} to {pad_edge:g} um from the die edge" if not faults and pads
                  else "no pad cell" if not pads else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    # Each pad cell has its bond pad against its outer edge, clear of the seal-ring offset
    loose = []
    for pad in pads:
        side = pad_side(pad.box, die)
        along = (0, 2) if side in ("south", "north") else (1, 3)
        found = False
        for bond in bonds:
            box = bond.box
            touching = {"south": abs(box[3] - pad.box[1]), "north": abs(box[1] - pad.box[3]),
                        "west": abs(box[2] - pad.box[0]), "east": abs(box[0] - pad.box[2])}[side] <= TOLERANCE
            beside = box[along[0]] >= pad.box[along[0]] - TOLERANCE and box[along[1]] <= pad.box[along[1]] + TOLERANCE
            clear = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) >= numbers["seal_offset"] - TOLERANCE
            if touching and beside and clear:
                found = True
                break
        if not found:
            loose.append(pad)
    report.result(not loose and pads != [], "pad ring, bond pads",
                  f"{len(pads)} pad cells each with a bond pad on its outer edge, {numbers['seal_offset']:g} um "
                  f"or more from the die edge" if not loose and pads
                  else "no pad cell" if not pads else f"{len(loose)} of {len(pads)} pad cells have none: {names(loose)}")


def check_partition_pins(report, partition, block):
    orientation = block.orientation if block else "N"
    wanted = {"smp_*": "south", "det_*": "north", "clk": "west"}
    for pattern, side in wanted.items():
        found = {name: position for name, position in partition.pins.items() if fnmatch.fnmatchcase(name, pattern)}
        if not found:
            report.result(False, f"partition pins {pattern}", "no placed pin")
            continue
        wrong = []
        for name, (x, y) in found.items():
            gaps = {"west": x - partition.die[0], "south": y - partition.die[1],
                    "east": partition.die[2] - x, "north": partition.die[3] - y}
            edge = min(gaps, key=gaps.get)
            if turned(edge, orientation) != side:
                wrong.append(f"{name} ({turned(edge, orientation)})")
        report.result(not wrong, f"partition pins {pattern}",
                      f"{len(found)} on the {side} edge, partition {orientation} at the chip level" if not wrong
                      else f"{len(wrong)} of {len(found)} off the {side} edge: {', '.join(wrong[:5])}")


def facing(component, masters, *orientations):
    side = pin_side(masters[component.master])
    for orientation in orientations:
        side = turned(side, orientation)
    return side


def check_orientations(report, chip, partition, block):
    accumulators = partition.matching(ACCUMULATOR_SRAM, r"(^|\.)u_acc[01](\.|$)")
    if len(accumulators) != 2:
        report.result(False, "accumulator SRAMs face south", f"{len(accumulators)} of u_acc0 and u_acc1 found")
    else:
        sides = {c.name: facing(c, partition.masters, c.orientation, block.orientation if block else "N") for c in accumulators}
        report.result(all(side == "south" for side in sides.values()), "accumulator SRAMs face south",
                      ", ".join(f"{name} pins {side}" for name, side in sides.items()))

    history = chip.matching(HISTORY_SRAM, r"(^|\.)u_hist[0-3](\.|$)")
    if len(history) != 4:
        report.result(False, "history SRAM pairs face a channel", f"{len(history)} of u_hist0..3 found")
        return
    sides = {c.name: facing(c, chip.masters, c.orientation) for c in history}
    verdicts = []
    for low_side, high_side, axis in (("north", "south", 1), ("east", "west", 0)):
        ordered = sorted(history, key=lambda c: c.box[axis] + c.box[axis + 2])
        low, high = ordered[:2], ordered[2:]
        channel = min(c.box[axis] for c in high) - max(c.box[axis + 2] for c in low)
        if all(sides[c.name] == low_side for c in low) and all(sides[c.name] == high_side for c in high) and channel > 0:
            verdicts.append(f"{'rows' if axis else 'columns'} facing a {channel:.1f} um channel")
    report.result(bool(verdicts), "history SRAM pairs face a channel",
                  verdicts[0] if verdicts else ", ".join(f"{name} pins {side}" for name, side in sides.items()))


def check_sram_gaps(report, level):
    srams = level.matching(SRAM_MASTERS)
    close = []
    for at, one in enumerate(srams):
        for other in srams[at + 1:]:
            gap = separation(one.box, other.box)
            if gap < SRAM_GAP - TOLERANCE:
                close.append(f"{one.name} and {other.name} {gap:.1f} um")
    narrowest = min((separation(a.box, b.box) for at, a in enumerate(srams) for b in srams[at + 1:]), default=None)
    report.result(not close, f"SRAM gaps, {level.name}",
                  f"{len(srams)} SRAMs, narrowest gap {narrowest:.1f} um (at least {SRAM_GAP:g})" if not close and narrowest is not None
                  else f"{len(srams)} SRAMs" if not close else "; ".join(close[:4]))


def check_clock_channel(report, chip, allowed):
    channel = (chip.core[0], chip.core[1], chip.core[0] + CLOCK_CHANNEL, chip.core[3])
    inside_channel = [c for c in chip.cells + chip.macros if overlaps(c.box, channel)
                      and not any(fnmatch.fnmatchcase(c.name, pattern) for pattern in allowed)]
    report.result(not inside_channel, "west clock channel empty",
                  f"{len(inside_channel)} placed within {CLOCK_CHANNEL:g} um of the west core edge"
                  + (f": {names(inside_channel)}" if inside_channel else ""))


def check_macros_inside(report, level):
    outside = [c for c in level.macros if not inside(c.box, level.core)]
    report.result(not outside, f"macros inside the core, {level.name}",
                  f"{len(level.macros)} macros" + (f", outside: {names(outside)}" if outside else ""))


def read_chain_list(path):
    """{chain: [instance]} of flops in shift order, and {chain: lock-up latches}."""
    chains, latches = {}, {}
    for number, line in enumerate(read_text(path, "chain list").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not (words[1].isdigit() or words[1] == "-"):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}' (chain, position, cell, instance)")
        chain = int(words[0])
        if words[1] == "-":
            latches.setdefault(chain, []).append(words[3])
        else:
            chains.setdefault(chain, []).append((int(words[1]), words[2], words[3]))
    return chains, latches


def check_chains(report, level, path, partition=None):
    label = f"scan chains, {level.name}"
    if path is None:
        report.note(label, "no chain list beside the DEF, so count and balance are not checked")
        return
    chains, latches = read_chain_list(path)
    lengths = {chain: len(members) for chain, members in chains.items()}
    report.result(sorted(chains) == list(range(CHAIN_COUNT)), f"{label}, count", f"{len(chains)} chains (chains 0 to {CHAIN_COUNT - 1} expected)")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        allowed = max(1, int(CHAIN_SPREAD * longest))
        report.result(longest - shortest <= allowed, f"{label}, balance",
                      f"{shortest} to {longest} flops (spread at most {allowed}): "
                      + ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items())))
    missing, plain = [], []
    for chain, members in chains.items():
        if [position for position, _, _ in members] != list(range(len(members))):
            report.result(False, f"{label}, order", f"chain {chain} positions are not 0 to {len(members) - 1}")
        for _, cell, name in members:
            own, holder = (name.split("/", 1)[1], partition) if name.startswith(PARTITION_INSTANCE + "/") else (name, level)
            component = holder.layout.components.get(own) if holder else None
            if component is None:
                missing.append(name)
            elif not fnmatch.fnmatchcase(component.master, SCAN_FLOPS):
                plain.append(name)
    report.result(not missing and not plain, f"{label}, members",
                  "every listed flop is a placed scan flop" if not missing and not plain
                  else f"{len(missing)} not placed ({', '.join(missing[:3])}), {len(plain)} not scan flops ({', '.join(plain[:3])})")
    lacking = [chain for chain in chains if not latches.get(chain)]
    report.result(not lacking, f"{label}, lock-up latches", "each chain has its lock-up latch" if not lacking
                  else f"chains {', '.join(map(str, lacking))} have none")


ROUTING_PATTERNS = [
    (re.compile(r"\bset_routing_layers\b"), re.compile(r"-(signal|clock)\s+(\S+)-(\S+)")),
    (re.compile(r"\b(MIN|MAX)_ROUTING_LAYER\b"), re.compile(r"\b(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)")),
    (re.compile(r"-(bottom|top)_routing_layer\b"), re.compile(r"-(bottom|top)_routing_layer\s+(\S+)")),
]


def check_routing_layers(report, settings, layers):
    found = []
    for path in settings:
        for number, line in enumerate(read_text(path, "settings file").splitlines(), 1):
            text = line.split("#", 1)[0]
            for trigger, reader in ROUTING_PATTERNS:
                if not trigger.search(text):
                    continue
                hits = reader.findall(text)
                if not hits:
                    raise InputError(f"{path}:{number}: cannot read the routing layers in '{line.strip()}'")
                for hit in hits:
                    if len(hit) == 3:
                        found += [(f"{path}:{number}", hit[1], "bottom"), (f"{path}:{number}", hit[2], "top")]
                    else:
                        found.append((f"{path}:{number}", hit[1], "bottom" if hit[0] in ("MIN", "bottom") else "top"))
    tops = [(where, layer) for where, layer, end in found if end == "top"]
    if not tops:
        report.result(False, "routing layers", f"no top signal layer set in {', '.join(map(str, settings))}")
        return
    wrong = []
    for where, layer in tops:
        if layer not in layers:
            wrong.append(f"{where} names {layer}, no routing layer")
        elif layers.index(layer) > layers.index(TOP_SIGNAL_LAYER):
            wrong.append(f"{where} routes signals up to {layer}")
    report.result(not wrong, "routing layers",
                  f"signals up to {', '.join(sorted({layer for _, layer in tops}))} (at most {TOP_SIGNAL_LAYER}) in {len(tops)} settings"
                  if not wrong else "; ".join(wrong[:4]))


# ============================================================================
# Main
# ============================================================================

def default_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    return [kit / "sg13g2_stdcell/lef/sg13g2_tech.lef", kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / "sg13g2_io/lef/sg13g2_io.lef", platform / "lef/bondpad_70x70.lef",
            kit / f"sg13g2_sram/lef/{HISTORY_SRAM}.lef", kit / f"sg13g2_sram/lef/{ACCUMULATOR_SRAM}.lef",
            ROOT / "views" / f"{ADC_MASTER}.lef"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chip", default=f"build/{CHIP_TOP}/5_global.def", help="placed DEF of the chip level")
    parser.add_argument("--partition", default=f"build/{PARTITION}/5_global.def", help="placed DEF of the partition")
    parser.add_argument("--chip-chains", help="chain list of the chip level (default: scan_chains.txt beside its DEF, if there)")
    parser.add_argument("--partition-chains", help="chain list of the partition (default: beside its DEF, if there)")
    parser.add_argument("--outline", default=str(ROOT / "flow" / "outline.tcl"), help="outline numbers (default: flow/outline.tcl)")
    parser.add_argument("--settings", nargs="+", help="flow files that set the routing layers (default: flow/*.tcl and the Makefile)")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files read after the kit's and the ADC's")
    parser.add_argument("--kit-lefs", action=argparse.BooleanOptionalAction, default=True,
                        help="read the kit's technology, cell, pad and SRAM LEFs and the ADC's own")
    parser.add_argument("--channel-allow", nargs="+", default=[], metavar="PATTERN",
                        help="instances allowed in the west clock channel, such as the trunk's buffers")
    return parser.parse_args()


def chain_list(given, def_path):
    if given:
        if not Path(given).is_file():
            raise InputError(f"chain list {given} does not exist")
        return given
    beside = Path(def_path).with_name("scan_chains.txt")
    return str(beside) if beside.is_file() else None


def run(options):
    masters, layers, sites = {}, [], {}
    for path in (default_lefs() if options.kit_lefs else []) + [Path(p) for p in options.lef]:
        try:
            read_lef(path, masters, layers, sites)
        except (ValueError, IndexError) as fault:
            raise InputError(f"{path}: cannot read it ({fault or 'cut short'})") from None
    if TOP_SIGNAL_LAYER not in layers:
        raise InputError(f"no LEF gives the layer {TOP_SIGNAL_LAYER}")

    layouts = []
    for path in (options.partition, options.chip):
        try:
            layouts.append(read_def(path))
        except (ValueError, IndexError) as fault:
            raise InputError(f"{path}: cannot read it ({fault or 'cut short'})") from None
    partition_layout, chip_layout = layouts
    partition = Level(partition_layout, masters, sites, {})
    if partition.name != PARTITION or chip_layout.design != CHIP_TOP:
        raise InputError(f"the DEFs hold {chip_layout.design} and {partition.name}, not {CHIP_TOP} and {PARTITION}")
    outline = (partition.die[2] - partition.die[0], partition.die[3] - partition.die[1])
    extra = {} if PARTITION in masters else {PARTITION: outline}
    chip = Level(chip_layout, masters, sites, extra)
    blocks = [c for c in chip.macros if c.master == PARTITION]
    if len(blocks) != 1:
        raise InputError(f"{chip_layout.path}: {len(blocks)} instances of {PARTITION} (one expected)")
    block = blocks[0]

    if CORE_SITE not in sites:
        raise InputError(f"no LEF gives the site {CORE_SITE}")
    outline = Outline(read_outline(options.outline), sites[CORE_SITE])

    settings = options.settings or sorted(glob.glob(str(ROOT / "flow" / "*.tcl"))) + [str(ROOT / "Makefile")]

    report = Report()
    print(f"chip {chip_layout.path}, partition {partition_layout.path}, outline {options.outline}")
    check_outline(report, chip, partition, outline)
    check_pad_ring(report, chip, outline)
    check_utilization(report, chip, partition, block)
    check_adc(report, chip)
    check_partition_pins(report, partition, block)
    check_orientations(report, chip, partition, block)
    for level in (chip, partition):
        check_sram_gaps(report, level)
    check_clock_channel(report, chip, options.channel_allow)
    for level in (chip, partition):
        check_macros_inside(report, level)
    check_chains(report, chip, chain_list(options.chip_chains, options.chip), partition)
    check_chains(report, partition, chain_list(options.partition_chains, options.partition))
    check_routing_layers(report, settings, layers)
    print(f"{report.misses} misses" if report.misses else "floorplan and scan targets met")
    return 1 if report.misses else 0


def main():
    options = arguments()
    try:
        return run(options)
    except InputError as fault:
        print(f"check_floorplan: {fault}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
