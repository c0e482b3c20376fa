#!/usr/bin/env python3
"""Layout target check."""

import argparse
import fnmatch
import math
import os
import re
import sys
import textwrap

from check_floorplan import (BAND_COUNT, MAX_CHANNEL, PARTITION_SIDES, PARTITION_UTILIZATION, UTILIZATION_TOLERANCE,
                             core_box, expected_side, overlap, pin_side, read_def, read_lef_sizes, read_settings,
                             section_of, unescape)

# Targets of the specification and the architecture plan
SLVT_LIMIT = 28.0
SPINE_WIDTH = 75.0
SPINE_TOLERANCE = 5.0
NORTH_STRIP = 8.0
SOUTH_STRIP = 4.0
PIN_BAND_MARGIN = 1.5
SCAN_REACH = 45.0
M5_PITCH = 0.048
LINK_PIN_STEP = 4 * M5_PITCH
LINK_PIN_CENTER = 0.65
LINK_PHY_REACH = 20.0
SAME_HEIGHT = 0.001

# Cells that count
STANDARD_CELL = "*_ASAP7_75t_*"
SLVT_CELL = "*_ASAP7_75t_SL"
NOT_CELLS = ["FILLER*", "TAPCELL*", "DECAP*"]
PARTITION_MASTER = "wdb_chan"
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
FEEDTHROUGH_PAIRS = [("u_chan1", "u_chan0"), ("u_chan2", "u_chan3")]

# Pin groups in their order along the edge
INNER_INPUTS = ["in_valid", "in_addr", "in_be", "in_data"]
BAND_PINS = [(0, ["evt_*", "in_credit*"]), (1, ["clk", "rst_n", "scan_*"]), (2, ["cfg_*"])]
LINK_PINS = ["cs_offer_valid", "cs_offer", "cs_offer_ready", "cs_launch_valid", "cs_launch_line", "cs_launch_burst"]
SPINE_ORDER = ["nw0_*", "clocks and resets", "apb_*", "nw1_*"]
CLOCKS_AND_RESETS = ["clk", "rst_n", "apb_pclk", "apb_presetn"]

# Area and power recovery of release 1.2, against release 1.1's layouts
BLOCK_CELL_LIMIT = 172000
HOLD_CELL_LIMITS = {"partition": 1970, "top": 2857}
SLVT_RECOVERY = {"partition": 100.0 * 7631 / 36529, "top": 100.0 * 872 / 38813}
TIE_LIMIT = 80
TIE_FANOUT = 20
SPARE_SHARE = (0.8, 1.5)
HOLD_CELL = re.compile(r"hold\d+$")
SPARE_CELL = re.compile(r"spare_\d+_\w+$")
TIE_MASTERS = ("TIEHI", "TIELO")

# A bus is listed in pieces where two neighboring bits are farther apart than this
BUS_GAP = 5.0

EDGES = [("north", "west to east"), ("east", "south to north"), ("south", "west to east"), ("west", "south to north")]

ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

VIA_LAYERS = re.compile(r"(?i)via_?(\d)_?(\d)")


class Report:
    def __init__(self, pending=None):
        self.failures = []
        self.pending = pending or {}
        self.open = []

    def check(self, name, passed, detail):
        # A listed miss stays open, and a listed check that passes fails, so
        # that its row is taken off the list
        if name in self.pending:
            if passed:
                self.failures.append(name)
                print("%-4s  %-16s %s; listed as pending, so its row must go" % ("FAIL", name, detail), flush=True)
            else:
                self.open.append(name)
                print("%-4s  %-16s %s; pending: %s" % ("OPEN", name, detail, self.pending[name]), flush=True)
            return
        if not passed:
            self.failures.append(name)
        print("%-4s  %-16s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)

    def note(self, name, detail):
        print("%-4s  %-16s %s" % ("INFO", name, detail), flush=True)


class Layout:
    """One DEF: its die and pin shapes at once, the rest when first asked for."""

    def __init__(self, path):
        print("check targets: reading %s" % path, flush=True)
        self.path = path
        self.text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        if not units or not die:
            raise ValueError("%s has no UNITS or DIEAREA line" % path)
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.pins = read_pins(self.text, self.scale)
        self.unknown_vias = set()
        self.parsed = None

    @property
    def design(self):
        if self.parsed is None:
            self.parsed = read_def(self.path)
        return self.parsed

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if not pin["special"]}


def read_pending(path):
    """The project's own rows of a pending list: keys without a colon."""
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and not line.startswith("#") and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def transform(box, orient):
    a, b, c, d = ORIENTS[orient]
    xs = [a * x + b * y for x, y in ((box[0], box[1]), (box[2], box[3]))]
    ys = [c * x + d * y for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(xs), min(ys), max(xs), max(ys))


def place(box, orient, origin, size):
    """A box of a master, in the coordinates of the level that places it."""
    moved = transform(box, orient)
    outline = transform((0.0, 0.0) + tuple(size), orient)
    dx = origin[0] - outline[0]
    dy = origin[1] - outline[1]
    return (moved[0] + dx, moved[1] + dy, moved[2] + dx, moved[3] + dy)


def read_pins(text, scale):
    pins = {}
    for statement in section_of(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not match:
            continue
        shapes = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        where = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        entry = {"special": "+ SPECIAL" in statement, "layer": None, "box": None, "x": None, "y": None}
        if shapes and where and where.group(4) in ORIENTS:
            origin = (int(where.group(2)) / scale, int(where.group(3)) / scale)
            boxes = []
            for layer, *numbers in shapes:
                box = transform(tuple(int(value) / scale for value in numbers), where.group(4))
                boxes.append((layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])))
            first = boxes[0][1]
            entry.update(layer=boxes[0][0], box=first, shapes=boxes,
                         x=(first[0] + first[2]) / 2.0, y=(first[1] + first[3]) / 2.0)
        pins[unescape(match.group(1))] = entry
    return pins


def read_m6_shapes(layout, section, with_vias=True):
    """Every routed M6 shape of one section: wires, patches and vias, as boxes in um."""
    scale = layout.scale
    shapes = []
    token = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")
    for statement in section_of(layout.text, section).split(";"):
        for match in re.finditer(r"\+ RECT M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append(("patch", tuple(int(value) / scale for value in match.groups())))
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)[1:]:
            part = re.split(r"\+ (?!SHAPE|MASK)[A-Z]", part)[0]
            words = token.findall(part)
            if not words:
                continue
            layer = words[0][1]
            width = 0.0
            if len(words) > 1 and words[1][1].isdigit():
                width = int(words[1][1]) / scale
            points = []
            rect = False
            for inside, word in words[1:]:
                if inside:
                    values = inside.split()
                    if rect and len(values) == 4 and points:
                        x, y = points[-1]
                        offsets = [int(value) / scale for value in values]
                        if layer == "M6":
                            shapes.append(("patch", (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
                        rect = False
                        continue
                    x = points[-1][0] if values[0] == "*" and points else int(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" and points else int(values[1]) / scale
                    if points and layer == "M6":
                        (x1, y1), half = points[-1], width / 2.0
                        shapes.append(("wire", (min(x, x1) - half, min(y, y1) - half,
                                                max(x, x1) + half, max(y, y1) + half)))
                    points.append((x, y))
                elif word == "RECT":
                    rect = True
                elif points and re.match(r"(?i)via", word):
                    numbers = VIA_LAYERS.search(word)
                    if not numbers:
                        layout.unknown_vias.add(word)
                        continue
                    if with_vias and "6" in numbers.groups():
                        x, y = points[-1]
                        shapes.append(("via", (x, y, x, y)))
    return shapes


def is_standard_cell(master):
    return fnmatch.fnmatchcase(master, STANDARD_CELL) and \
        not any(fnmatch.fnmatchcase(master, pattern) for pattern in NOT_CELLS)


def count_cells(design):
    cells = 0
    slvt = 0
    unplaced = 0
    for entry in design.components.values():
        if not is_standard_cell(entry["master"]):
            continue
        if entry["status"] == "UNPLACED":
            unplaced += 1
            continue
        cells += 1
        if fnmatch.fnmatchcase(entry["master"], SLVT_CELL):
            slvt += 1
    return cells, slvt, unplaced


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def check_slvt(report, name, cells, slvt, unplaced=0):
    percent = share(slvt, cells)
    report.check(name, cells > 0 and percent <= SLVT_LIMIT,
                 "%d of %d standard cells SLVT, %.1f%%, at most %.0f%%%s" %
                 (slvt, cells, percent, SLVT_LIMIT, (", %d unplaced not counted" % unplaced) if unplaced else ""))


def recovery_counts(design):
    """Placed standard cells without spares, hold cells, spare cells and groups, SLVT cells."""
    counts = {"cells": 0, "hold": 0, "spares": 0, "slvt": 0, "ties": []}
    groups = set()
    for name, entry in design.components.items():
        if not is_standard_cell(entry["master"]) or entry["status"] == "UNPLACED":
            continue
        if SPARE_CELL.match(name):
            counts["spares"] += 1
            groups.add(name.split("_")[1])
            continue
        counts["cells"] += 1
        counts["hold"] += bool(HOLD_CELL.match(name))
        counts["slvt"] += fnmatch.fnmatchcase(entry["master"], SLVT_CELL)
        if entry["master"].startswith(TIE_MASTERS):
            counts["ties"].append(name)
    counts["groups"] = len(groups)
    return counts


def check_recovery(report, level, counts):
    limit = HOLD_CELL_LIMITS[level]
    report.check("hold-cells-" + level, counts["cells"] > 0 and counts["hold"] <= limit,
                 "%s: %d hold cells, at most %d" % (level, counts["hold"], limit))
    percent = share(counts["slvt"], counts["cells"])
    report.check("slvt-" + level, counts["cells"] > 0 and percent <= SLVT_RECOVERY[level] + 1e-9,
                 "%s: %.2f%% SLVT without spares, at most %.2f%%" % (level, percent, SLVT_RECOVERY[level]))
    spare_share = share(counts["spares"], counts["cells"])
    report.check("spares-" + level, SPARE_SHARE[0] <= spare_share <= SPARE_SHARE[1],
                 "%s: %d spare cells in %d groups, %.2f%% of %d cells, from %.1f%% to %.1f%%" %
                 (level, counts["spares"], counts["groups"], spare_share, counts["cells"], SPARE_SHARE[0], SPARE_SHARE[1]))


def tie_fanouts(path, ties):
    """Loads of each tie cell's output net, from the DEF's nets."""
    text = open(path).read()
    section = section_of(text, "NETS")
    wanted = set(ties)
    fanouts = {}
    for statement in section.split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        names = [unescape(inst) for inst, _ in members]
        drivers = [name for name in names if name in wanted]
        if len(drivers) == 1:
            fanouts[drivers[0]] = len(members) - 1
    missing = sorted(wanted - set(fanouts))
    if missing:
        raise ValueError("%s: no net found for tie cell %s" % (path, missing[0]))
    return fanouts


def bands_from_settings(settings):
    """The reserved M6 bands as the partition's settings derive them, in partition coordinates."""
    rows = int(settings["core_rows"])
    height = rows * float(settings["row_height"]) + 2 * float(settings["core_margin"])
    count = int(settings["band_count"])
    grid = float(settings["band_grid"])

    # Round half up, as Tcl's round() does for these positive values
    def snap(value):
        steps = value / grid
        whole = math.floor(steps)
        return (whole + 1 if steps - whole >= 0.5 else whole) * grid

    third = height / count
    return height, [(snap(k * third + third / 3.0), snap(k * third + 2.0 * third / 3.0)) for k in range(count)]


def read_bands(report, settings_path):
    settings = read_settings(settings_path)
    try:
        height, bands = bands_from_settings(settings)
    except (KeyError, ValueError) as error:
        report.check("bands", False, "cannot derive the M6 bands from %s (%s)" % (settings_path, error))
        return None, None
    if len(bands) != BAND_COUNT:
        report.check("bands", False, "%d bands in %s, expected %d" % (len(bands), settings_path, BAND_COUNT))
        return None, None
    return height, bands


def in_band(low, high, bands):
    return any(low <= band_high and high >= band_low for band_low, band_high in bands)


def within_band(low, high, bands):
    return any(band_low <= low and high <= band_high for band_low, band_high in bands)


def bands_text(bands):
    return " ".join("%.3f-%.3f" % band for band in bands)


def utilization(design, sizes):
    """Cells, taps and SRAMs against the core, fillers left out."""
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    cells = 0.0
    macros = 0.0
    for entry in design.components.values():
        master = entry["master"]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in ["FILLER*", "DECAP*"]):
            continue
        width, height = sizes[master]
        if fnmatch.fnmatchcase(master, STANDARD_CELL):
            cells += width * height
        else:
            macros += width * height
    return 100.0 * (cells + macros) / core, cells, macros, core


def missing_sizes(design, sizes):
    return sorted({entry["master"] for entry in design.components.values()} - set(sizes))


# Partition level

def check_partition_utilization(report, stages, sizes):
    for label, design in stages:
        missing = missing_sizes(design, sizes)
        if missing:
            report.check("utilization", False, "no LEF size for %s" % ", ".join(missing[:5]))
            return
        if not design.rows:
            report.check("utilization", False, "no rows in the %s layout" % label)
            return
        percent, cells, macros, core = utilization(design, sizes)
        detail = "%.1f%% %s: %.0f um2 of cells and taps, %.0f um2 of SRAMs in %.0f um2 of core" % (
            percent, label, cells, macros, core)
        if label == "at the start":
            report.check("utilization", abs(percent - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                         "%s, target %.0f%% within %.0f" % (detail, PARTITION_UTILIZATION, UTILIZATION_TOLERANCE))
        else:
            report.note("utilization", detail + ", no target")


def routed(layout, section):
    return "ROUTED" in section_of(layout.text, section)


def check_partition_bands(report, layout, bands, signal, supply):
    if not routed(layout, "NETS") or not routed(layout, "SPECIALNETS"):
        report.check("band-wires", False, "%s holds no routed nets or supply nets" % layout.path)
        return
    wires = [shape for shape in signal if in_band(shape[1][1], shape[1][3], bands)]
    straps = [shape for shape in supply if in_band(shape[1][1], shape[1][3], bands)]
    unknown = sorted(layout.unknown_vias)
    report.check("band-wires", not wires and not unknown,
                 "%d M6 signal shapes, %d inside the bands %s%s%s" %
                 (len(signal), len(wires), bands_text(bands),
                  (", first at y %.3f" % wires[0][1][1]) if wires else "",
                  (", vias of unknown layers %s" % " ".join(unknown[:3])) if unknown else ""))
    report.check("band-straps", supply and not straps,
                 "%d M6 supply shapes, %d inside the bands%s" %
                 (len(supply), len(straps), (", first at y %.3f" % straps[0][1][1]) if straps else ""))


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ordered(pins, names, coordinate):
    return sorted(names, key=lambda name: pins[name][coordinate])


def group_rank(name, groups):
    base, index = bus_key(name)
    for rank, group in enumerate(groups):
        if base == group:
            return (rank, index if index is not None else -1)
    return None


def out_of_order(actual, expected):
    return sum(1 for first, second in zip(actual, expected) if first != second)


def check_partition_pins(report, layout, bands, straps):
    pins = layout.signal_pins()
    die = layout.die
    width = die[2] - die[0]

    # Sides
    unplaced = sorted(name for name, pin in pins.items() if pin["box"] is None)
    wrong = sorted("%s on %s" % (name, pin_side(layout, pin)) for name, pin in pins.items()
                   if pin["box"] is not None and pin_side(layout, pin) != expected_side(name, PARTITION_SIDES))
    report.check("pin-sides", pins and not unplaced and not wrong,
                 "%d pins, %d without a place, %d on a wrong edge%s" %
                 (len(pins), len(unplaced), len(wrong), (", first " + wrong[0]) if wrong else ""))
    placed = {name: pin for name, pin in pins.items() if pin["box"] is not None}

    # Inner edge inputs from south to north
    inputs = [name for name in placed if group_rank(name, INNER_INPUTS) is not None]
    expected = sorted(inputs, key=lambda name: group_rank(name, INNER_INPUTS))
    actual = ordered(placed, inputs, "y")
    off_layer = [name for name in inputs if placed[name]["layer"] != "M4"]
    banded = [name for name in inputs if in_band(placed[name]["box"][1], placed[name]["box"][3], bands)]
    missing = [group for group in INNER_INPUTS if not any(bus_key(name)[0] == group for name in inputs)]
    report.check("inner-order", not missing and actual == expected and not off_layer and not banded,
                 "%d pins %s from south to north, bit 0 first: %d out of order, %d off M4, %d in a band%s" %
                 (len(inputs), ", ".join(INNER_INPUTS), out_of_order(actual, expected), len(off_layer), len(banded),
                  (", missing " + " ".join(missing)) if missing else ""))

    # Feedthrough inputs on M6 beside their own inputs, clear of the bands and straps
    feed = [name for name in placed if name.startswith("ft_in_")]
    unpaired = [name for name in feed if "in_" + name[len("ft_in_"):] not in placed]
    distance = max([abs(placed[name]["y"] - placed["in_" + name[len("ft_in_"):]]["y"])
                    for name in feed if name not in unpaired] or [0.0])
    off_layer = [name for name in feed if placed[name]["layer"] != "M6" or pin_side(layout, placed[name]) != "east"]
    banded = [name for name in feed if in_band(placed[name]["box"][1], placed[name]["box"][3], bands)]
    strap_heights = [(box[1], box[3]) for kind, box in straps if kind == "wire"]
    strapped = [name for name in feed
                if any(low < placed[name]["box"][3] and placed[name]["box"][1] < high for low, high in strap_heights)]
    report.check("feed-in-pins", feed and not unpaired and not off_layer and not banded and not strapped,
                 "%d ft_in_* pins up to %.3f um from their in_* pin: %d without one, %d off M6 or the inner edge, "
                 "%d in a band, %d level with a strap" %
                 (len(feed), distance, len(unpaired), len(off_layer), len(banded), len(strapped)))

    # Fly-over pins inside their band
    misplaced = []
    count = 0
    for band, patterns in BAND_PINS:
        low, high = bands[band]
        members = [name for name in placed if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        count += len(members)
        if not members:
            misplaced.append("no %s" % " ".join(patterns))
        for name in members:
            pin = placed[name]
            inside_band = low <= pin["box"][1] and pin["box"][3] <= high
            if pin_side(layout, pin) != "east" or pin["layer"] != "M4" or not inside_band:
                misplaced.append("%s at y %.3f on %s" % (name, pin["y"], pin["layer"]))
    report.check("band-pins", not misplaced,
                 "%d pins in bands 0 to 2 (events and credits, clock, reset and scan, configuration): %d misplaced%s" %
                 (count, len(misplaced), (", first " + misplaced[0]) if misplaced else ""))

    # Feedthrough outputs level with the inputs
    outputs = [name for name in placed if name.startswith("ft_out_")]
    uneven = [name for name in outputs if placed[name]["layer"] != "M4"
              or "in_" + name[len("ft_out_"):] not in placed
              or abs(placed[name]["y"] - placed["in_" + name[len("ft_out_"):]]["y"]) > SAME_HEIGHT]
    report.check("feed-out-height", outputs and not uneven,
                 "%d ft_out_* pins on M4, %d not level with their in_* pin%s" %
                 (len(outputs), len(uneven), (", first " + uneven[0]) if uneven else ""))

    # Link pins on the north edge
    link = [name for name in placed if group_rank(name, LINK_PINS) is not None]
    expected = sorted(link, key=lambda name: group_rank(name, LINK_PINS))
    actual = ordered(placed, link, "x")
    xs = [placed[name]["x"] for name in actual]
    steps = [second - first for first, second in zip(xs, xs[1:])]
    uneven = [step for step in steps if abs(step - LINK_PIN_STEP) > SAME_HEIGHT]
    center = (xs[0] + xs[-1]) / 2.0 - die[0] if xs else 0.0
    missing = [group for group in LINK_PINS if not any(bus_key(name)[0] == group for name in link)]
    off_layer = [name for name in link if placed[name]["layer"] != "M5"]
    report.check("link-order", link and not missing and actual == expected and not uneven and not off_layer
                 and abs(center - LINK_PIN_CENTER * width) <= LINK_PIN_STEP,
                 "%d cs_* pins west to east in port order, bit 0 first: %d out of order, %d steps not %.3f um, "
                 "centered at %.3f um against %.3f, %d off M5" %
                 (len(link), out_of_order(actual, expected), len(uneven), LINK_PIN_STEP, center,
                  LINK_PIN_CENTER * width, len(off_layer)))

    # PHY pins on the south edge
    faults = []
    phy = [name for name in placed if name.startswith("phy_")]
    for bus in ["phy_wrdata", "phy_wrdata_mask"]:
        bits = [name for name in phy if bus_key(name)[0] == bus]
        if not bits:
            faults.append("no " + bus)
            continue
        if ordered(placed, bits, "x") != sorted(bits, key=lambda name: bus_key(name)[1]):
            faults.append(bus + " not in bit order from the outer edge")
    data = sorted((name for name in phy if bus_key(name)[0] == "phy_wrdata"), key=lambda name: bus_key(name)[1])
    for name in ["phy_wrdata_en", "phy_alert"]:
        if name not in placed:
            faults.append("no " + name)
        elif data and not placed[data[len(data) // 2 - 1]]["x"] < placed[name]["x"] < placed[data[len(data) // 2]]["x"]:
            faults.append("%s not between %s and %s" % (name, data[len(data) // 2 - 1], data[len(data) // 2]))
    faults += ["%s on %s" % (name, placed[name]["layer"]) for name in phy if placed[name]["layer"] != "M5"]
    report.check("phy-order", not faults,
                 "%d phy_* pins, buses in bit order from the outer edge, enable and alert in the middle%s" %
                 (len(phy), (": " + faults[0]) if faults else ""))


def partition_level(args, report):
    sizes = read_lef_sizes(args.lef_dir)
    if not sizes:
        report.check("lef", False, "no LEF macros in %s" % args.lef_dir)
        return
    height, bands = read_bands(report, args.settings)
    final = Layout(args.def_file)
    start = read_def(args.start_def)
    placed = read_def(args.place_def) if args.place_def else None

    # SLVT share
    print("check targets: counting cells", flush=True)
    cells, slvt, unplaced = count_cells(final.design)
    check_slvt(report, "slvt", cells, slvt, unplaced)

    # Utilization at the start and on the way
    print("check targets: measuring utilization", flush=True)
    stages = [("at the start", start)] + ([("after placement", placed)] if placed else []) + [("final", final.design)]
    check_partition_utilization(report, stages, sizes)
    if bands is None:
        return

    # Reserved M6 bands
    print("check targets: reading the M6 shapes", flush=True)
    die_height = final.die[3] - final.die[1]
    report.check("band-height", abs(die_height - height) <= SAME_HEIGHT,
                 "die %.3f um high, settings give %.3f um" % (die_height, height))
    signal = read_m6_shapes(final, "NETS")
    supply = read_m6_shapes(final, "SPECIALNETS")
    check_partition_bands(report, final, bands, signal, supply)

    # Pin sides and order
    print("check targets: checking the pin order", flush=True)
    check_partition_pins(report, final, bands, supply)


def recovery_level(args, report):
    """Recovery targets of release 1.2 on both final layouts."""
    print("check targets: counting cells", flush=True)
    top = read_def(args.def_file)
    partition = read_def(args.partition_def)
    top_counts = recovery_counts(top)
    chan_counts = recovery_counts(partition)
    for level, counts in (("partition", chan_counts), ("top", top_counts)):
        print("check targets: %s" % level, flush=True)
        check_recovery(report, level, counts)
    copies = sum(1 for entry in top.components.values() if entry["master"] == PARTITION_MASTER)
    block = top_counts["cells"] + copies * chan_counts["cells"]
    report.check("block-cells", copies == len(PARTITIONS) and block <= BLOCK_CELL_LIMIT,
                 "%d placed standard cells without spares (%d of the top and %d placements of %d), at most %d" %
                 (block, top_counts["cells"], copies, chan_counts["cells"], BLOCK_CELL_LIMIT))
    fanouts = tie_fanouts(args.def_file, top_counts["ties"])
    widest = max(fanouts.values()) if fanouts else 0
    report.check("ties", len(fanouts) <= TIE_LIMIT and widest <= TIE_FANOUT,
                 "%d tie cells at the top, at most %d, each driving at most %d pins (widest %d); the library gives "
                 "tie cells no fanout or capacitance limit" % (len(fanouts), TIE_LIMIT, TIE_FANOUT, widest))


# Top level

def partition_boxes(design, size):
    boxes = {}
    for name in PARTITIONS:
        entry = design.components.get(name)
        if entry and entry["master"] == PARTITION_MASTER and entry["status"] != "UNPLACED":
            boxes[name] = (place((0.0, 0.0) + tuple(size), entry["orient"], (entry["x"], entry["y"]), size),
                           entry["orient"], (entry["x"], entry["y"]))
    return boxes


def check_channels(report, die, boxes):
    west, near_west, near_east, east = [boxes[name][0] for name in PARTITIONS]
    channels = [near_west[0] - west[2], east[0] - near_east[2]]
    spine = near_east[0] - near_west[2]
    north = min(die[3] - box[3] for box, _, _ in boxes.values())
    south = min(box[1] - die[1] for box, _, _ in boxes.values())
    report.check("channels", all(0 < channel <= MAX_CHANNEL for channel in channels),
                 "u_chan0 to u_chan1 %.3f um, u_chan2 to u_chan3 %.3f um, more than 0 and at most %.0f" %
                 (channels[0], channels[1], MAX_CHANNEL))
    report.check("spine", abs(spine - SPINE_WIDTH) <= SPINE_TOLERANCE,
                 "u_chan1 to u_chan2 %.3f um, target %.0f within %.0f" % (spine, SPINE_WIDTH, SPINE_TOLERANCE))
    report.check("north-strip", north >= NORTH_STRIP,
                 "partitions to the north edge %.3f um, at least %.0f" % (north, NORTH_STRIP))
    report.check("south-strip", south >= SOUTH_STRIP,
                 "south edge to the partitions %.3f um, at least %.0f" % (south, SOUTH_STRIP))


def check_top_bands(report, layout, boxes, size, bands, partition):
    """Every top M6 shape over a partition lies in a band, or in a partition pin it reaches."""
    if not routed(layout, "NETS"):
        report.check("band-use", False, "%s holds no routed nets" % layout.path)
        return
    signal = read_m6_shapes(layout, "NETS")
    supply = read_m6_shapes(layout, "SPECIALNETS", with_vias=False)
    pin_boxes = []
    for name, pin in partition.signal_pins().items():
        for layer, box in pin.get("shapes", []):
            if layer == "M6":
                pin_boxes.append(box)
    over = 0
    outside = []
    for kind, shape in signal + supply:
        for name, (box, orient, origin) in boxes.items():
            if not overlap(shape, box):
                continue
            clipped = (max(shape[0], box[0]), max(shape[1], box[1]), min(shape[2], box[2]), min(shape[3], box[3]))
            over += 1
            local = [place((0.0, low, size[0], high), orient, origin, size) for low, high in bands]
            if within_band(clipped[1], clipped[3], [(band[1], band[3]) for band in local]):
                continue
            pins = [place(pin_box, orient, origin, size) for pin_box in pin_boxes]
            if any(inside(clipped, pin_box) for pin_box in pins):
                continue
            outside.append("%s %s at %.3f %.3f" % (name, kind, clipped[0], clipped[1]))
    unknown = sorted(layout.unknown_vias)
    report.check("band-use", not outside and not unknown,
                 "%d top M6 shapes over the partitions, %d outside the bands and pins%s%s" %
                 (over, len(outside), (", first " + outside[0]) if outside else "",
                  (", vias of unknown layers %s" % " ".join(unknown[:3])) if unknown else ""))


def inside(box, outer, margin=0.05):
    return outer[0] - margin <= box[0] and box[2] <= outer[2] + margin and \
        outer[1] - margin <= box[1] and box[3] <= outer[3] + margin


def spine_group(name):
    if name in CLOCKS_AND_RESETS:
        return "clocks and resets"
    for label in SPINE_ORDER:
        if fnmatch.fnmatchcase(name, label):
            return label
    return None


def check_top_pins(report, layout, boxes, size, partition):
    die = layout.die
    pins = layout.signal_pins()
    placed = {name: pin for name, pin in pins.items() if pin["box"] is not None}
    spine = (boxes["u_chan1"][0][2], boxes["u_chan2"][0][0])
    band = (spine[0] + PIN_BAND_MARGIN, spine[1] - PIN_BAND_MARGIN)

    # Sides
    wrong = ["%s unplaced" % name for name in sorted(pins) if name not in placed]
    for name in sorted(placed):
        pin = placed[name]
        side = pin_side(layout, pin)
        match = re.match(r"(cs|phy)(\d)_", name)
        if match:
            box = boxes["u_chan" + match.group(2)][0]
            good = side == ("north" if match.group(1) == "cs" else "south") and box[0] <= pin["x"] <= box[2]
        elif name == "scan_en" or name.startswith("scan_out"):
            good = side == "north" and pin["layer"] == "M5" and band[1] <= pin["x"] <= spine[1] + SCAN_REACH
        elif name.startswith("scan_in"):
            good = side == "north" and pin["layer"] == "M5" and spine[0] - SCAN_REACH <= pin["x"] <= band[0]
        else:
            # The floorplan puts pin centers on tracks inside the band
            good = side == "north" and pin["layer"] in ("M5", "M7") and band[0] - SAME_HEIGHT <= pin["x"] \
                <= band[1] + SAME_HEIGHT
        if not good:
            wrong.append("%s on %s at x %.3f" % (name, side, pin["x"]))
    report.check("pin-sides", pins and not wrong,
                 "%d pins, %d off their place (spine band %.3f to %.3f um, scan beside it, links above and PHY "
                 "below their partition)%s" % (len(pins), len(wrong), band[0], band[1],
                                               (", first " + wrong[0]) if wrong else ""))

    # Spine band in port order
    spans = []
    faults = []
    groups = {}
    for name in placed:
        label = spine_group(name)
        if label:
            groups.setdefault(label, []).append(placed[name]["x"])
    for label in SPINE_ORDER:
        members = groups.get(label)
        if not members:
            faults.append("no " + label)
            continue
        spans.append((label, min(members), max(members)))
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        if first_end >= second_start:
            faults.append("%s reaches past the start of %s" % (first, second))
    report.check("spine-order", not faults,
                 "west to east %s%s" % (", ".join("%s %.3f to %.3f" % span for span in spans),
                                        (": " + faults[0]) if faults else ""))

    # Links and PHY buses straight above and below the partition pins
    chan_pins = partition.signal_pins()
    worst = 0.0
    faults = []
    count = 0
    for name in sorted(placed):
        match = re.match(r"(cs|phy)(\d)_(.*)$", name)
        if not match:
            continue
        count += 1
        inner = "%s_%s" % (match.group(1), match.group(3))
        box, orient, origin = boxes["u_chan" + match.group(2)]
        target = chan_pins.get(inner)
        if target is None or target["box"] is None:
            faults.append("%s has no partition pin %s" % (name, inner))
            continue
        moved = place(target["box"], orient, origin, size)
        offset = abs((moved[0] + moved[2]) / 2.0 - placed[name]["x"])
        worst = max(worst, offset)
        if offset > LINK_PHY_REACH:
            faults.append("%s %.3f um beside %s" % (name, offset, inner))
    report.check("link-phy-pins", count and not faults,
                 "%d csC_* and phyC_* ports, at most %.3f um beside their partition pin, limit %.0f%s" %
                 (count, worst, LINK_PHY_REACH, (": " + faults[0]) if faults else ""))

    # Feedthrough outputs straight across the channel from the far inputs
    faults = []
    count = 0
    for near, far in FEEDTHROUGH_PAIRS:
        near_box, near_orient, near_origin = boxes[near]
        far_box, far_orient, far_origin = boxes[far]
        facing = near_box[0] if far_box[0] < near_box[0] else near_box[2]
        far_facing = far_box[2] if far_box[0] < near_box[0] else far_box[0]
        for name, pin in chan_pins.items():
            if not name.startswith("ft_out_") or pin["box"] is None:
                continue
            count += 1
            partner = chan_pins.get("in_" + name[len("ft_out_"):])
            if partner is None or partner["box"] is None:
                faults.append("%s has no in_ pin" % name)
                continue
            start = place(pin["box"], near_orient, near_origin, size)
            end = place(partner["box"], far_orient, far_origin, size)
            level = abs((start[1] + start[3]) - (end[1] + end[3])) / 2.0 <= SAME_HEIGHT
            across = min(abs(start[0] - facing), abs(start[2] - facing)) <= SAME_HEIGHT and \
                min(abs(end[0] - far_facing), abs(end[2] - far_facing)) <= SAME_HEIGHT
            if not (level and across):
                faults.append("%s.%s and %s.in_%s" % (near, name, far, name[len("ft_out_"):]))
    report.check("feed-across", count and not faults,
                 "%d ft_out_* pins of the near partitions level with the far in_* pins across the channel, "
                 "%d not%s" % (count, len(faults), (", first " + faults[0]) if faults else ""))


def top_level(args, report):
    height, bands = read_bands(report, args.partition_settings)
    top = Layout(args.def_file)
    partition = Layout(args.partition_def)
    sizes = read_lef_sizes(os.path.dirname(os.path.abspath(args.abstract)))
    size = sizes.get(PARTITION_MASTER)
    chan_die = partition.die
    if size is None:
        report.check("abstract", False, "no %s in %s" % (PARTITION_MASTER, args.abstract))
        return
    report.check("abstract", abs(size[0] - (chan_die[2] - chan_die[0])) <= SAME_HEIGHT
                 and abs(size[1] - (chan_die[3] - chan_die[1])) <= SAME_HEIGHT,
                 "abstract %.3f x %.3f um, partition layout %.3f x %.3f um" %
                 (size[0], size[1], chan_die[2] - chan_die[0], chan_die[3] - chan_die[1]))

    # SLVT share of the top's own cells and of the whole block
    print("check targets: counting cells", flush=True)
    cells, slvt, unplaced = count_cells(top.design)
    check_slvt(report, "slvt", cells, slvt, unplaced)
    copies = sum(1 for entry in top.design.components.values() if entry["master"] == PARTITION_MASTER)
    chan_cells, chan_slvt, _ = count_cells(partition.design)
    check_slvt(report, "slvt-block", cells + copies * chan_cells, slvt + copies * chan_slvt)
    report.note("slvt-block", "top's own cells and %d placements of %d cells each" % (copies, chan_cells))

    # Partitions, channels and spine
    boxes = partition_boxes(top.design, size)
    report.check("partitions", sorted(boxes) == PARTITIONS,
                 "%d of %d placed (%s)" % (len(boxes), len(PARTITIONS),
                                          " ".join("%s %s" % (name, boxes[name][1]) for name in sorted(boxes))))
    if sorted(boxes) != PARTITIONS:
        return
    check_channels(report, top.die, boxes)

    # Top wires over the partitions
    if bands is not None:
        print("check targets: reading the M6 shapes", flush=True)
        report.check("band-height", abs(size[1] - height) <= SAME_HEIGHT,
                     "partition %.3f um high, its settings give %.3f um" % (size[1], height))
        check_top_bands(report, top, boxes, size, bands, partition)

    # Pin sides and order
    print("check targets: checking the pin order", flush=True)
    check_top_pins(report, top, boxes, size, partition)


# Pin order document

def pin_runs(pins, edge):
    """Rows of one edge: each bus cut where its bits leave a wide gap, then into ranges of bit numbers."""
    along = "x" if edge in ("north", "south") else "y"
    buses = {}
    for name, pin in pins.items():
        base, index = bus_key(name)
        buses.setdefault(base, []).append((pin[along], index, pin["layer"]))
    runs = []
    for base, members in buses.items():
        members.sort(key=lambda member: (member[0], -1 if member[1] is None else member[1]))
        pieces = [[members[0]]]
        for member in members[1:]:
            if member[0] - pieces[-1][-1][0] > BUS_GAP or member[1] is None:
                pieces.append([member])
            else:
                pieces[-1].append(member)
        for piece in pieces:
            indices = [member[1] for member in piece]
            steps = {second - first for first, second in zip(indices, indices[1:])}
            if None in indices or len(piece) == 1 or steps in ({1}, {-1}):
                runs.append(make_run(base, piece, True))
            elif sorted(indices) == list(range(min(indices), max(indices) + 1)):
                runs.append(make_run(base, piece, False))
            else:
                run = [piece[0]]
                for member in piece[1:]:
                    step = member[1] - run[-1][1]
                    if step in (1, -1) and (len(run) == 1 or step == run[-1][1] - run[-2][1]):
                        run.append(member)
                    else:
                        runs.append(make_run(base, run, True))
                        run = [member]
                runs.append(make_run(base, run, True))
    return sorted(runs, key=lambda run: (run["start"], run["base"]))


def make_run(base, members, in_order):
    indices = [member[1] for member in members]
    first, last = indices[0], indices[-1]
    if not in_order:
        first, last = min(indices), max(indices)
    return {"base": base, "first": first, "last": last, "count": len(members), "in_order": in_order,
            "start": members[0][0], "end": members[-1][0], "layers": {member[2] for member in members}}


def run_name(run):
    if run["first"] is None:
        return "``%s``" % run["base"]
    if run["count"] == 1:
        return "``%s[%d]``" % (run["base"], run["first"])
    name = "``%s[%d:%d]``" % (run["base"], run["first"], run["last"])
    return name if run["in_order"] else name + " (mixed)"


def edge_table(pins, edge, direction):
    runs = pin_runs(pins, edge)
    rows = [(run_name(run), str(run["count"]), ", ".join(sorted(run["layers"])),
             ("%.3f" % run["start"]) if run["count"] == 1 else "%.3f to %.3f" % (run["start"], run["end"]))
            for run in runs]
    header = ("Pins", "Count", "Layer", "Position (um)")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: %s edge, %s" % (edge.capitalize(), direction), "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines, len(runs)


def level_section(title, layout, lead):
    pins = {name: pin for name, pin in layout.signal_pins().items() if pin["box"] is not None}
    if not pins:
        raise ValueError("%s has no placed signal pins" % layout.path)
    lines = [title, "=" * len(title), "", textwrap.fill(lead, 79, break_on_hyphens=False, break_long_words=False), ""]
    empty = []
    count = 0
    for edge, direction in EDGES:
        members = {name: pin for name, pin in pins.items() if pin_side(layout, pin) == edge}
        if not members:
            empty.append(edge)
            continue
        table, rows = edge_table(members, edge, direction)
        lines += table
        count += rows
    if empty:
        lines += ["The %s edge%s no pins." % (" and ".join(empty), "s carry" if len(empty) > 1 else " carries"), ""]
    return lines, count


def write_pin_order(args):
    partition = Layout(args.partition_def)
    top = Layout(args.def_file)
    chan_size = (partition.die[2] - partition.die[0], partition.die[3] - partition.die[1])
    top_size = (top.die[2] - top.die[0], top.die[3] - top.die[1])
    copies = re.findall(r"^\s*-\s+(\S+)\s+%s\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)" % PARTITION_MASTER,
                        section_of(top.text, "COMPONENTS"), re.M)
    if not copies:
        raise ValueError("%s places no %s" % (top.path, PARTITION_MASTER))
    intro = [
        "This document is generated by ``make pin-order`` (``scripts/check_targets.py``) from the final DEF of the "
        "partition ``wdb_chan`` and of the top ``opuwo_wdb``. Run it again after a new layout rather than editing "
        "the tables.",
        "Each table lists the signal pins of one edge in the order in which you meet them along it. A bus takes one "
        "row while its bits follow each other, and its range is written in that order, so ``cs_offer[0:47]`` starts "
        "with bit 0. A bus is split where two of its neighboring bits lie more than %.0f um apart, as around the "
        "reserved M6 bands. A row marked (mixed) holds a whole range of bits, written lowest first, that are not in "
        "bit order along the edge. Buses can interleave, so the positions of two rows may overlap. Positions are "
        "pin centers in um from the die origin of the level." % BUS_GAP,
        "``make targets`` checks the pin sides and the order rules of *Opuwo-WDB interface*, section Pin sides and "
        "order.",
    ]
    lines = ["=========", "Pin order", "=========", ""]
    for paragraph in intro:
        lines += [textwrap.fill(paragraph, 79, break_on_hyphens=False, break_long_words=False), ""]
    chan_lead = ("``wdb_chan`` is %.3f x %.3f um and is listed as drawn, with its inner edge on the east. In "
                 "``u_chan2`` and ``u_chan3``, which are placed MY, the north and south edges run in the opposite "
                 "order and the east and west edges trade places, with every pin at its own height." % chan_size)
    section, chan_rows = level_section("Partition ``wdb_chan``", partition, chan_lead)
    lines += section
    origins = ["%.3f um (``%s``, %s)" % (int(x) / top.scale, name, {"N": "R0", "FN": "MY"}.get(orient, orient))
               for name, x, _, orient in sorted(copies, key=lambda copy: int(copy[1]))]
    top_lead = ("``opuwo_wdb`` is %.3f x %.3f um. Its partitions are placed %.3f um above the south edge, at x = %s." %
                (top_size + (int(copies[0][2]) / top.scale - top.die[1],
                             ", ".join(origins[:-1]) + (" and " if len(origins) > 1 else "") + origins[-1])))
    section, top_rows = level_section("Top level ``opuwo_wdb``", top, top_lead)
    lines += section
    while lines and lines[-1] == "":
        lines.pop()
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("check targets: wrote %s, %d rows for wdb_chan and %d for opuwo_wdb" % (args.output, chan_rows, top_rows))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top", "recovery", "pin-order"])
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF of the level, the top's for pin-order")
    parser.add_argument("--start-def", help="partition DEF at the start of placement")
    parser.add_argument("--place-def", help="placed partition DEF, reported only")
    parser.add_argument("--settings", help="the partition's setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--partition-def", help="final partition DEF, at the top")
    parser.add_argument("--partition-settings", help="the partition's setup.tcl, at the top")
    parser.add_argument("--abstract", help="partition abstract LEF, at the top")
    parser.add_argument("--output", help="pin order document to write")
    parser.add_argument("--pending", help="pending list whose rows without a colon name open targets")
    args = parser.parse_args(argv)

    needed = {"partition": ["def_file", "start_def", "settings"],
              "top": ["def_file", "partition_def", "partition_settings", "abstract"],
              "recovery": ["def_file", "partition_def"],
              "pin-order": ["def_file", "partition_def", "output"]}[args.level]
    if args.pending and not os.path.isfile(args.pending):
        print("FAIL  inputs           cannot read %s" % args.pending)
        return 1
    report = Report(read_pending(args.pending) if args.pending else None)
    for key in needed:
        path = getattr(args, key)
        if path is None:
            report.check("inputs", False, "--%s is required for %s" % (key.replace("_", "-"), args.level))
        elif key != "output" and not os.path.isfile(path):
            report.check("inputs", False, "cannot read %s" % path)
    if args.place_def and not os.path.isfile(args.place_def):
        report.check("inputs", False, "cannot read %s" % args.place_def)
    if report.failures:
        print("check targets: %d failed" % len(report.failures))
        return 1

    if args.level == "pin-order":
        try:
            write_pin_order(args)
        except (OSError, ValueError) as error:
            print("FAIL  read             %s" % error)
            return 1
        return 0
    print("check targets: %s level" % args.level, flush=True)
    try:
        if args.level == "partition":
            partition_level(args, report)
        elif args.level == "recovery":
            recovery_level(args, report)
        else:
            top_level(args, report)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, ZeroDivisionError) as error:
        report.check("read", False, "cannot read the layout (%s: %s)" % (type(error).__name__, error))
    owned = {name + "-" + level for name in ("hold-cells", "slvt", "spares") for level in HOLD_CELL_LIMITS}
    unused = sorted((set(report.pending) & (owned | {"block-cells", "ties"})) - set(report.open) -
                    set(report.failures))
    if args.level == "recovery" and unused:
        report.check("pending", False, "rows for checks that did not run: %s" % " ".join(unused))
    print("check targets: %d failed, %d open" % (len(report.failures), len(report.open)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
