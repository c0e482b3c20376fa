#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

# Targets of the specification and the architecture plan
PARTITION_UTILIZATION = 52.0
PARTITION_DIE = (126.792, 105.840)
UTILIZATION_TOLERANCE = 2.0
MIN_HALO = 1.0
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
BAND_COUNT = 3
PARTITION_CHAINS = 8
TOP_CHAINS = {"clk": 6, "apb_pclk": 2}
MAX_CHANNEL = 12.0
SRAM_MASTER = "fakeregfile_*"
NO_CHAIN_END = "*stage1_q*"

PARTITION_SIDES = [
    ("east", ["clk", "rst_n", "in_*", "ft_in_*", "cfg_*", "evt_*", "scan_*"]),
    ("west", ["ft_out_*"]),
    ("north", ["cs_*"]),
    ("south", ["phy_*"]),
]


class Design:
    """What the checks need of one DEF."""

    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.wires = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(value) / scale for value in die.groups())

    # Read the rows
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        width = int(count_x) * int(step_x) / scale
        design.rows.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + 0.27))

    # Read the placed instances
    section = section_of(text, "COMPONENTS")
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale,
                         y=int(place.group(3)) / scale, orient=place.group(4))
        design.components[unescape(name)] = entry

    # Read the pins with their first shape
    section = section_of(text, "PINS")
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        entry = {"layer": None, "x": None, "y": None, "special": special}
        if layer and place:
            entry.update(layer=layer.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale)
        design.pins[unescape(match.group(1))] = entry

    # Read the blockages
    section = section_of(text, "BLOCKAGES")
    for statement in section.split(";"):
        match = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            layer = match.group(2) if match.group(2) else "PLACEMENT"
            box = tuple(int(value) / scale for value in match.groups()[3:])
            design.blockages.append({"layer": layer, "box": box, "soft": "SOFT" in match.group(3)})

    # Read the supply straps
    section = section_of(text, "SPECIALNETS")
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2.0
        xs = sorted([int(x1), int(x2)])
        ys = sorted([int(y1), int(y2)])
        if ys[0] == ys[1]:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        else:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        design.special_shapes.append((layer, tuple(value / scale for value in box)))

    # Read the signal connections
    section = section_of(text, "NETS")
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        design.nets[unescape(name)] = connections

        # Keep each routed segment and via as (layer, box)
        for match in WIRE.finditer(rest):
            layer, x1, y1, x2, y2, via = match.groups()
            x1, y1 = int(x1) / scale, int(y1) / scale
            if via:
                numbers = re.search(r"(?i)via_?(\d)_?(\d)", via)
                if numbers:
                    design.wires.append(("M" + numbers.group(2), (x1, y1, x1, y1)))
                continue
            x2 = x1 if x2 == "*" else int(x2) / scale
            y2 = y1 if y2 == "*" else int(y2) / scale
            design.wires.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return design


WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                  r"(?:\( (\S+) (\S+)(?: -?\d+)? \)|(\S+))")


def section_of(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) ([\w.]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        if not passed:
            self.failures.append(name)
        print("%-5s %-12s %s" % ("ok" if passed else "FAIL", name, detail))


def core_box(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def instance_box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(design, pin):
    left, bottom, right, top = design.die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def expected_side(name, rules):
    for side, patterns in rules:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def check_utilization(report, design, sizes):
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for entry in design.components.values():
        width, height = sizes[entry["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    report.check("utilization", abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.1f%% of %.0f um2 at the start, target %.0f%% within %.0f" %
                 (utilization, core_area, PARTITION_UTILIZATION, UTILIZATION_TOLERANCE))


def sram_entries(design):
    return {name: entry for name, entry in design.components.items()
            if fnmatch.fnmatchcase(entry["master"], SRAM_MASTER)}


def check_srams(report, design, sizes, halo):
    srams = sram_entries(design)
    report.check("sram-count", len(srams) == 9, "%d SRAMs" % len(srams))
    if not srams:
        return
    unfixed = [name for name, entry in srams.items() if entry["status"] not in ("FIXED", "FIRM")]
    report.check("sram-fixed", not unfixed, "%d not fixed" % len(unfixed))

    # Columns alternate MY and R0 from the outer edge, so that pins face each other
    columns = {}
    for name, entry in srams.items():
        columns.setdefault(round(entry["x"], 1), []).append(entry)
    ordered = [columns[x] for x in sorted(columns)]
    orients = [sorted(set(entry["orient"] for entry in column)) for column in ordered]
    expected = [["FN"], ["N"], ["FN"], ["N"], ["FN"]]
    report.check("orientation", orients == expected,
                 "columns from the outer edge %s, expected MY R0 MY R0 MY" % " ".join("/".join(o) for o in orients))
    rows = sorted(set(round(entry["y"], 2) for entry in srams.values()))
    report.check("sram-rows", len(rows) == 2, "rows at %s um" % " ".join("%.2f" % y for y in rows))

    # Keep rows and cells out of the halo
    halo_boxes = []
    for entry in srams.values():
        box = instance_box(entry, sizes)
        halo_boxes.append((box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001))
    rows_inside = sum(1 for row in design.rows for box in halo_boxes if overlap(row, box))
    cells_inside = 0
    for entry in design.components.values():
        if fnmatch.fnmatchcase(entry["master"], SRAM_MASTER) or entry["status"] == "UNPLACED":
            continue
        box = instance_box(entry, sizes)
        cells_inside += sum(1 for halo_box in halo_boxes if overlap(box, halo_box))
    report.check("halo", halo >= MIN_HALO and rows_inside == 0 and cells_inside == 0,
                 "halo %.2f um, %d rows and %d cells inside" % (halo, rows_inside, cells_inside))

    # SRAMs stand in the outer part of the width
    die_width = design.die[2] - design.die[0]
    east_edge = max(instance_box(entry, sizes)[2] for entry in srams.values())
    report.check("sram-half", east_edge <= 0.6 * die_width,
                 "SRAMs end %.1f um from the outer edge of %.1f" % (east_edge, die_width))


def check_pins(report, design, rules, bands):
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = expected_side(name, rules)
        if side is None or pin_side(design, pin) != side:
            wrong.append("%s on %s" % (name, pin_side(design, pin)))
    report.check("pins-placed", not unplaced, "%d of %d without a place" % (len(unplaced), len(design.pins)))
    report.check("pin-sides", not wrong, "%d on a wrong edge%s" % (len(wrong), (", first " + wrong[0]) if wrong else ""))
    in_band = [name for name, pin in design.pins.items()
               if not pin["special"] and pin["layer"] == "M6" and any(low <= pin["y"] <= high for low, high in bands)]
    report.check("band-pins", not in_band, "%d M6 pins inside the bands" % len(in_band))


def check_feedthrough_heights(report, design):
    uneven = []
    count = 0
    for name, pin in design.pins.items():
        if not name.startswith("ft_out_") or pin["y"] is None:
            continue
        partner = design.pins.get("in_" + name[len("ft_out_"):])
        count += 1
        if partner is None or partner["y"] is None or abs(partner["y"] - pin["y"]) > 0.001:
            uneven.append(name)
    report.check("ft-heights", count > 0 and not uneven,
                 "%d ft_out pins, %d not level with their in_ pin" % (count, len(uneven)))


def band_intervals(design, count):
    height = design.die[3] - design.die[1]
    third = height / count
    return [(design.die[1] + k * third + third / 3.0, design.die[1] + k * third + 2.0 * third / 3.0) for k in range(count)]


def check_bands(report, design, count, tolerance=0.2):
    expected = band_intervals(design, count)
    obstructions = sorted((b["box"][1], b["box"][3], b["box"][0], b["box"][2])
                          for b in design.blockages if b["layer"] == "M6")
    width_ok = all(left <= design.die[0] and right >= design.die[2] for _, _, left, right in obstructions)
    matched = len(obstructions) == count and all(
        abs(low - expected_low) <= tolerance and abs(high - expected_high) <= tolerance
        for (low, high, _, _), (expected_low, expected_high) in zip(obstructions, expected))
    report.check("m6-bands", matched and width_ok,
                 "%d M6 blockages %s, expected %s" % (len(obstructions),
                                                     " ".join("%.2f-%.2f" % (o[0], o[1]) for o in obstructions),
                                                     " ".join("%.2f-%.2f" % band for band in expected)))
    straps = [box for layer, box in design.special_shapes
              if layer == "M6" and any(box[1] < high and box[3] > low for low, high in expected)]
    report.check("band-straps", not straps, "%d M6 supply shapes inside the bands" % len(straps))
    return [(o[0], o[1]) for o in obstructions] or expected


def check_routed(report, design, top_layer, bands):
    level = int(top_layer[1:])
    above = [wire for wire in design.wires if int(wire[0][1:]) > level]
    report.check("wire-top", design.wires and not above,
                 "%d signal wires and vias, %d above %s" % (len(design.wires), len(above), top_layer))
    if bands is not None:
        inside = [box for layer, box in design.wires
                  if layer == "M6" and any(box[1] < high and box[3] > low for low, high in bands)]
        report.check("band-wires", not inside, "%d M6 signal wires or vias inside the bands" % len(inside))


def check_layers(report, settings, expected_top):
    top = settings.get("max_routing_layer")
    report.check("top-layer", top == expected_top, "routing up to %s, expected %s" % (top, expected_top))


def trace_chains(design, chains):
    """Follow each chain from its input port through SI and QN to its output port.

    Buffers and inverters that repair put between two links are passed through.
    """
    pins_on_net = {}
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_on_net.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net

    def endpoints(net, depth=0):
        found = []
        for inst, pin in pins_on_net.get(net, []):
            master = design.components.get(inst, {}).get("master", "")
            if pin == "SI" or inst == "PIN":
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 16:
                found.extend(endpoints(net_of.get((inst, "Y")), depth + 1))
        return found

    results = []
    for in_port, out_port in chains:
        members = []
        net = net_of.get(("PIN", in_port))
        reaches = False
        while net is not None and len(members) <= len(design.components):
            ends = endpoints(net)
            if ("PIN", out_port) in ends and members:
                reaches = True
                break
            flops = [inst for inst, pin in ends if pin == "SI"]
            if len(flops) != 1 or flops[0] in members:
                break
            members.append(flops[0])
            net = net_of.get((flops[0], "QN"))
        results.append((in_port, out_port, members, reaches))
    return results


def spare_flops(design, plain):
    """Return the plain flops that are spare cells: named as a spare group's
    flop, with the clock and data pins on the group's tie net."""
    pins = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    spares = []
    for name in plain:
        group = re.fullmatch(r"(spare_\d+)_flop", name)
        tie_net = group.group(1) + "_low" if group else None
        if tie_net and all(pins.get((name, pin)) == tie_net for pin in ("CLK", "D")):
            spares.append(name)
    return spares


def check_scan(report, design, chains, sizes):
    flops = {name for name, entry in design.components.items() if entry["master"].startswith("SDFH")}
    plain = [name for name, entry in design.components.items() if re.match(r"DFF|DHL|DLL", entry["master"])]
    # A spare flop stays off the chains: its clock and data are tied
    spares = spare_flops(design, plain)
    plain = [name for name in plain if name not in spares]
    report.check("scan-flops", not plain and flops, "%d scan flops, %d plain flops, %d tied spare flops" %
                 (len(flops), len(plain), len(spares)))
    results = trace_chains(design, chains)
    covered = set()
    broken = []
    bad_end = []
    for in_port, out_port, members, reaches in results:
        covered.update(members)
        if not members or not reaches:
            broken.append(in_port)
        elif fnmatch.fnmatchcase(members[-1], NO_CHAIN_END):
            bad_end.append(out_port)
    lengths = [len(members) for _, _, members, _ in results]
    report.check("scan-chains", not broken and covered == flops,
                 "%d chains of %s flops, %d of %d flops covered%s" %
                 (len(results), "-".join(str(n) for n in (min(lengths), max(lengths))) if lengths else "0",
                  len(covered & flops), len(flops), (", broken at " + broken[0]) if broken else ""))
    report.check("scan-ends", not bad_end, "%d chains end on a synchronizer's first stage" % len(bad_end))


def partition_checks(report, args, design, start, sizes, settings):
    check_layers(report, settings, PARTITION_TOP_LAYER)
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report.check("outline", abs(width - PARTITION_DIE[0]) < 0.001 and abs(height - PARTITION_DIE[1]) < 0.001,
                 "die %.3f x %.3f um, frozen at %.3f x %.3f" % ((width, height) + PARTITION_DIE))
    report.check("settings", settings.get("band_count") == str(BAND_COUNT), "%s bands" % settings.get("band_count"))
    check_utilization(report, start, sizes)
    check_srams(report, design, sizes, float(settings.get("sram_halo", 0)))
    bands = check_bands(report, design, BAND_COUNT)
    check_pins(report, design, PARTITION_SIDES, bands)
    check_feedthrough_heights(report, design)
    if args.routed:
        check_routed(report, design, PARTITION_TOP_LAYER, bands)
    if args.scan:
        chains = [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(PARTITION_CHAINS)]
        check_scan(report, design, chains, sizes)


def top_checks(report, args, design, sizes, settings):
    check_layers(report, settings, TOP_TOP_LAYER)
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report.check("aspect", 4.5 <= width / height <= 5.5, "die %.1f x %.1f um, %.2f:1" % (width, height, width / height))

    # Partitions in a row, the east pair mirrored, on the routing grid
    names = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
    present = [name for name in names if name in design.components]
    report.check("partitions", present == names, "%d of 4 placed" % len(present))
    if present != names:
        return
    boxes = [instance_box(design.components[name], sizes) for name in names]
    orients = [design.components[name]["orient"] for name in names]
    report.check("orientation", orients == ["N", "N", "FN", "FN"], "u_chan0..3 %s, expected R0 R0 MY MY" % " ".join(orients))
    on_grid = all(abs(box[0] / 0.048 - round(box[0] / 0.048)) < 1e-3 for box in boxes)
    report.check("on-grid", on_grid, "partition origins on the 48 nm M5 pitch")
    channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
    spine = (boxes[1][2], boxes[2][0])
    report.check("channels", all(0 < channel <= MAX_CHANNEL for channel in channels),
                 "channels %s um, at most %.0f" % (" ".join("%.2f" % c for c in channels), MAX_CHANNEL))
    report.check("spine", 70.0 <= spine[1] - spine[0] <= 80.0, "spine %.2f um wide" % (spine[1] - spine[0]))

    # Pins by edge: the band over the spine, scan beside it, links and PHY over their partition
    misplaced = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misplaced.append(name + " unplaced")
            continue
        side = pin_side(design, pin)
        match = re.match(r"(cs|phy)(\d)_", name)
        if match:
            box = boxes[int(match.group(2))]
            wanted = "north" if match.group(1) == "cs" else "south"
            good = side == wanted and box[0] <= pin["x"] <= box[2]
        elif name.startswith("scan_"):
            good = side == "north" and not (spine[0] + 1.0 <= pin["x"] <= spine[1] - 1.0) and \
                spine[0] - 45 <= pin["x"] <= spine[1] + 45
        else:
            good = side == "north" and spine[0] <= pin["x"] <= spine[1] and pin["layer"] in ("M5", "M7")
        if not good:
            misplaced.append("%s on %s at %.1f" % (name, side, pin["x"]))
    report.check("pin-sides", not misplaced, "%d misplaced%s" % (len(misplaced), (", first " + misplaced[0]) if misplaced else ""))

    # Top M5 and M7 straps stay out of the north pin band
    depth = float(settings.get("pin_band_depth", 0))
    band = (spine[0], design.die[3] - depth, spine[1], design.die[3])
    in_band = [box for layer, box in design.special_shapes if layer in ("M5", "M7") and overlap(box, band)]
    report.check("pin-band", depth > 0 and not in_band, "%d M5 or M7 supply shapes in the pin band" % len(in_band))
    mesh = {layer for layer, _ in design.special_shapes}
    report.check("mesh", {"M8", "M9"} <= mesh, "supply layers %s" % " ".join(sorted(mesh)))
    if args.routed:
        check_routed(report, design, TOP_TOP_LAYER, None)
    if args.scan:
        chains = [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(32, 40)]
        check_scan(report, design, chains, sizes)


def run_checks(args, design, start, sizes, settings):
    report = Report()
    if args.top:
        top_checks(report, args, design, sizes, settings)
    else:
        partition_checks(report, args, design, start, sizes, settings)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at the start, for utilization; default --def")
    parser.add_argument("--settings", required=True, help="the block's setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--scan", action="store_true", help="also check stitched chains")
    parser.add_argument("--top", action="store_true", help="check the top level instead of the partition")
    parser.add_argument("--abstract", help="partition abstract LEF, for the top")
    parser.add_argument("--routed", action="store_true", help="also check the signal wires' layers")
    args = parser.parse_args()

    for path in [args.def_file, args.settings, args.start_def or args.def_file]:
        if not os.path.isfile(path):
            print("FAIL  cannot read %s" % path)
            return 1
    sizes = read_lef_sizes(args.lef_dir)
    if args.abstract:
        sizes.update(read_lef_sizes(os.path.dirname(os.path.abspath(args.abstract))))
    if not sizes:
        print("FAIL  no LEF macros in %s" % args.lef_dir)
        return 1
    print("check floorplan: %s" % args.def_file)
    design = read_def(args.def_file)
    start = read_def(args.start_def) if args.start_def else design
    settings = read_settings(args.settings)
    missing = sorted({entry["master"] for entry in list(design.components.values()) + list(start.components.values())} - set(sizes))
    if missing:
        print("FAIL  no size for %s" % ", ".join(missing[:5]))
        return 1

    report = run_checks(args, design, start, sizes, settings)
    print("check floorplan: %d failed" % len(report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
