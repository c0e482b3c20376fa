#!/usr/bin/env python3
"""Added layout cells by cause."""

import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

from cell_counts import kind
from cell_counts_placed import ADDED, FILL, STANDARD_CELL, TAPS, CountError, read_components, read_netlist, \
    read_outputs

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INDEX = re.compile(r"\[\d+\]$")
DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
DEF_ITEM = re.compile(r"-\s+(\S+)([^;]*);")
DEF_PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

REPAIR_REASONS = [
    ("setup", re.compile(r"(rebuffer|split|clone|remap)\d+$")),
    ("slew", re.compile(r"load_slew\d+$")),
    ("capacitance", re.compile(r"max_cap\d+$")),
    ("long_wire", re.compile(r"(max_length|wire)\d+$")),
]
HOLD_GROUPS = ["scan", "sram_inputs", "crossbar", "far_partitions", "network_inputs", "register_to_register",
               "other"]
COLUMNS = ["class", "group", "count", "layout", "endpoints", "buffers_per_endpoint", "masters", "detail",
           "min_slack_ps", "median_slack_ps", "mean_distance_um"]


class Masters(set):
    def __contains__(self, cell):
        return set.__contains__(self, cell) or (cell.startswith(TAPS + FILL) and STANDARD_CELL in cell)


class Layout:
    def __init__(self, name, netlist, outputs, blocks, near):
        self.name = name
        self.outputs = outputs
        self.blocks = blocks
        self.near = near
        text = Path(netlist).read_text()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise CountError(f"{netlist}: {len(modules)} modules, expected exactly one")
        self.design = modules[0]

        # Ports, by bit
        self.ports = {}
        for direction, high, low, names in PORT.findall(text):
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
            for base in (name.strip() for name in names.split(",")):
                self.ports.update({base if bit is None else f"{base}[{bit}]": (direction, base) for bit in bits})
        if not self.ports:
            raise CountError(f"{netlist}: no port declarations")

        # Instances and their nets
        cells = read_netlist(netlist, Masters(set(outputs) | set(blocks)))
        self.cells = {name: value for name, value in cells.items() if not value[0].startswith(TAPS + FILL)}
        if not self.cells:
            raise CountError(f"{netlist}: only fill and tap cells")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins:
                if pin in self.output_pins(cell):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.positions = None

    def output_pins(self, cell):
        return self.blocks[cell] if cell in self.blocks else self.outputs.get(cell, set())

    def is_block(self, cell):
        return cell in self.blocks or (STANDARD_CELL not in cell and not cell.startswith("fakeregfile"))

    def nets(self, name, outputs):
        cell, pins = self.cells[name]
        return [net for pin, net in pins if (pin in self.output_pins(cell)) == outputs]

    def is_chain(self, name):
        cell = self.cells[name][0]
        return cell.startswith(("BUF", "HB")) and STANDARD_CELL in cell

    def read_def(self, path):
        design, components = read_components(path)
        if design != self.design:
            raise CountError(f"{path}: design {design}, but the netlist holds {self.design}")
        text = Path(path).read_text()
        units = DEF_UNITS.search(text)
        if not units:
            raise CountError(f"{path}: no UNITS DISTANCE line")
        scale = float(units.group(1))
        self.positions = {}
        for section in ("COMPONENTS", "PINS"):
            start = re.compile(rf"^\s*{section}\s+\d+\s*;", re.M).search(text)
            end = re.compile(rf"^\s*END\s+{section}", re.M).search(text, start.end()) if start else None
            if not end:
                raise CountError(f"{path}: no complete {section} section")
            for item in DEF_ITEM.finditer(text, start.end(), end.start()):
                place = DEF_PLACE.search(item.group(2))
                if place:
                    name = item.group(1).replace("\\", "")
                    self.positions[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        print(f"added_cells: {self.name}: {len(self.positions)} locations in {path} "
              f"({len(components)} components)", file=sys.stderr)

    # Pin classes
    def load_class(self, name, pin):
        cell = self.cells[name][0]
        if self.is_block(cell):
            return "partition_input_near" if name in self.near else "partition_input_far"
        if cell.startswith("fakeregfile"):
            return "sram_input"
        if kind(cell, self.outputs) in ("registers", "clock_gates"):
            if pin in ("SI", "SE"):
                return "scan"
            return "other" if pin in ("CLK", "GCLK") else "register"
        return "other"

    def source_class(self, name):
        cell = self.cells[name][0]
        if self.is_block(cell):
            return "partition_output"
        if cell.startswith("fakeregfile"):
            return "sram_output"
        if kind(cell, self.outputs) in ("registers", "clock_gates"):
            return "register"
        return "logic"

    def forward(self, start):
        """Endpoints past the buffers that follow an instance, as (class, net)."""
        endpoints = []
        stack = [start]
        seen = {start}
        while stack:
            for net in self.nets(stack.pop(), True):
                if self.ports.get(net, ("",))[0] == "output":
                    endpoints.append(("output_port", net))
                for load, pin in self.loads.get(net, []):
                    if self.is_chain(load):
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        endpoints.append((self.load_class(load, pin), net))
        return endpoints or [("other", None)]

    def backward(self, start):
        """Source ahead of the buffers that lead to an instance, as (class, port)."""
        name = start
        seen = {start}
        while True:
            nets = self.nets(name, False)
            if len(nets) != 1:
                return "logic", None
            driver = self.drivers.get(nets[0])
            if driver is None:
                port = self.ports.get(nets[0])
                return ("input_port", port[1]) if port and port[0] == "input" else ("undriven", None)
            if not self.is_chain(driver[0]) or driver[0] in seen:
                return self.source_class(driver[0]), None
            name = driver[0]
            seen.add(name)

    def distance(self, name):
        """Mean distance in um from the driver of a cell's input to its loads."""
        if self.positions is None:
            return None
        nets = self.nets(name, False)
        source = self.drivers.get(nets[0], (nets[0] if nets[0] in self.ports else None,))[0] if nets else None
        driver = self.positions.get(source)
        loads = [load for net in self.nets(name, True)
                 for load in [load for load, _ in self.loads.get(net, [])] + ([net] if net in self.ports else [])]
        lengths = [abs(self.positions[load][0] - driver[0]) + abs(self.positions[load][1] - driver[1])
                   for load in loads if load in self.positions and driver]
        return statistics.mean(lengths) if lengths else None


def hold_group(load, source, port, quiet):
    if load == "scan" or (source == "input_port" and port.startswith("scan_in")):
        return "scan"
    if load == "sram_input":
        return "sram_inputs"
    if load == "partition_input_near":
        return "crossbar"
    if load == "partition_input_far":
        return "far_partitions"
    if source == "input_port" and port not in quiet:
        return "network_inputs"
    if source == "register" and load == "register":
        return "register_to_register"
    return "other"


def masters_text(counter):
    return " ".join(f"{cell}:{number}" for cell, number in counter.most_common())


def role(name, cell):
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    return next((role for role, pattern in ADDED if pattern.match(name)), None)


def hold_rows(layout, quiet):
    buffers = collections.defaultdict(list)
    endpoints = collections.defaultdict(set)
    pairs = collections.Counter()
    for name, (cell, _) in layout.cells.items():
        if role(name, cell) != "hold_buffers":
            continue
        source, port = layout.backward(name)
        reached = [(hold_group(load, source, port, quiet), load, net) for load, net in layout.forward(name)]
        chosen = min((group for group, _, _ in reached), key=HOLD_GROUPS.index)
        buffers[chosen].append(cell)
        endpoints[chosen].update(net for group, _, net in reached if group == chosen)
        pairs.update({f"{source}>{load}" for _, load, _ in reached})
    rows = [{"class": "hold", "group": group, "count": len(buffers[group]), "endpoints": len(endpoints[group]),
             "buffers_per_endpoint": f"{len(buffers[group]) / len(endpoints[group]):.2f}" if endpoints[group] else "",
             "masters": masters_text(collections.Counter(buffers[group]))} for group in HOLD_GROUPS]
    rows += [{"class": "hold_pair", "group": pair, "count": count, "detail": "buffers by source>load"}
             for pair, count in sorted(pairs.items())]
    return rows


def repair_rows(layout):
    cells = collections.defaultdict(list)
    lengths = collections.defaultdict(list)
    for name, (cell, _) in layout.cells.items():
        if role(name, cell) != "repair_cells":
            continue
        reason = next((reason for reason, pattern in REPAIR_REASONS if pattern.match(name)), None)
        if reason is None:
            raise CountError(f"{layout.name}: repair cell {name} of no known reason")
        cells[reason].append(cell)
        length = layout.distance(name) if reason in ("slew", "long_wire") else None
        lengths[reason] += [] if length is None else [length]
    return [{"class": "repair", "group": reason, "count": len(cells[reason]),
             "masters": masters_text(collections.Counter(cells[reason])),
             "mean_distance_um": f"{statistics.mean(lengths[reason]):.1f}" if lengths[reason] else "",
             "detail": f"{len(lengths[reason])} cells measured" if lengths[reason] else ""}
            for reason, _ in REPAIR_REASONS]


def port_rows(layout):
    groups = collections.defaultdict(list)
    for name, (cell, _) in layout.cells.items():
        if role(name, cell) != "port_buffers":
            continue
        direction = "output" if name.startswith("output") else "input"
        if direction == "input":
            port = layout.backward(name)[1]
        else:
            port = next((layout.ports[net][1] for load, net in layout.forward(name) if load == "output_port"), None)

        # Fall back on the name, as in ft_in_data_3__input1
        port = port or re.sub(r"_\d+_$", "", re.sub(r"_input\d*$", "", name))
        groups[(direction, INDEX.sub("", port))].append(cell)
    return [{"class": f"port_{direction}", "group": port, "count": len(cells),
             "masters": masters_text(collections.Counter(cells))}
            for (direction, port), cells in sorted(groups.items())]


def other_rows(layout):
    cells = collections.defaultdict(list)
    for name, (cell, _) in layout.cells.items():
        if role(name, cell) in ("clock_buffers", "scan_cells"):
            cells[(role(name, cell), re.sub(r"(_?\d+)+(_\w*)?$", "", name))].append(cell)
    return [{"class": kind_name, "group": prefix, "count": len(masters),
             "masters": masters_text(collections.Counter(masters))}
            for (kind_name, prefix), masters in sorted(cells.items())]


def tie_rows(layout):
    groups = collections.defaultdict(lambda: [set(), 0, collections.Counter()])
    rows = []
    for name, (cell, _) in sorted(layout.cells.items()):
        if role(name, cell) != "ties":
            continue
        nets = layout.nets(name, True)
        loads = [load for net in nets for load in layout.loads.get(net, [])]
        loads += [(layout.ports[net][1], None) for net in nets if net in layout.ports]
        for load, pin in loads:
            master = layout.cells[load][0] if pin else ""
            target = "ports" if not pin else load if layout.is_block(master) else \
                "sram" if master.startswith("fakeregfile") else "cells"
            groups[target][0].add(name)
            groups[target][1] += 1
            groups[target][2][f"{pin or load}={'1' if cell.startswith('TIEHI') else '0'}"] += 1
        rows.append({"class": "tie_instance", "group": name, "count": len(loads), "masters": cell})
    summary = [{"class": "tie", "group": target, "count": len(ties), "endpoints": loads,
                "detail": " ".join(f"{pin}:{number}" for pin, number in sorted(pins.items()))}
               for target, (ties, loads, pins) in sorted(groups.items())]
    fanouts = collections.Counter(row["count"] for row in rows)
    summary += [{"class": "tie_fanout", "group": fanout, "count": number} for fanout, number in sorted(fanouts.items())]
    return summary + rows


def resolve(layout, text, where):
    """Port or (instance, pin) of a timing report's pin name."""
    text = text.replace("\\", "")
    if "/" not in text:
        if text not in layout.ports:
            raise CountError(f"{where}: {text} is no port of {layout.design}")
        return layout.ports[text][0], layout.ports[text][1], None
    instance, pin = text.rsplit("/", 1)
    for name in (instance, instance.replace("/", ".")):
        if name in layout.cells:
            return "pin", name, INDEX.sub("", pin)
    top = instance.split("/")[0]
    if top in layout.cells and layout.is_block(layout.cells[top][0]):
        return "pin", top, None
    raise CountError(f"{where}: no instance {instance} in {layout.design}")


def slack_rows(layout, path, quiet):
    slacks = collections.defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if not line.strip() or line.startswith("#"):
            continue
        try:
            slack = float(fields[2]) if len(fields) == 3 else math.nan
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            raise CountError(f"{where}: expected endpoint, startpoint and slack in ps, tab separated: {line.strip()}")
        kind_end, end_name, end_pin = resolve(layout, fields[0], where)
        kind_start, start_name, _ = resolve(layout, fields[1], where)
        if kind_end == "input" or kind_start == "output":
            raise CountError(f"{where}: the endpoint or startpoint runs the wrong way: {line.strip()}")
        load = "output_port" if kind_end != "pin" else layout.load_class(end_name, end_pin)
        source = "input_port" if kind_start == "input" else \
            layout.source_class(start_name) if kind_start == "pin" else "logic"
        slacks[hold_group(load, source, start_name if kind_start == "input" else "", quiet)].append(slack)
    if not slacks:
        raise CountError(f"{path}: no endpoints")
    print(f"added_cells: {layout.name}: {sum(map(len, slacks.values()))} hold endpoints in {path}", file=sys.stderr)
    return [{"class": "hold_slack", "group": group, "count": len(slacks[group]),
             "detail": f"{sum(value < 0 for value in slacks[group])} violating",
             "min_slack_ps": f"{min(slacks[group]):.1f}", "median_slack_ps": f"{statistics.median(slacks[group]):.1f}"}
            for group in HOLD_GROUPS if slacks[group]]


def show(name, rows):
    def pick(kind_name):
        return [row for row in rows if row["class"] == kind_name]

    def top(text, number=3):
        return " ".join(text.split()[:number]) + (" ..." if len(text.split()) > number else "")

    print(f"== {name}")
    for kind_name, title in (("hold", "Hold buffers"), ("repair", "Repair cells")):
        print(f"{title}: {sum(row['count'] for row in pick(kind_name))}")
        for row in pick(kind_name):
            numbers = f"{row.get('endpoints', '')!s:>6} {row.get('buffers_per_endpoint', '')!s:>5}" \
                if kind_name == "hold" else f"{row.get('mean_distance_um') or '-':>8} um"
            print(f"  {row['group']:22s} {row['count']:6d} {numbers}  {top(row.get('masters', ''))}")
    for direction in ("input", "output"):
        ports = sorted(pick(f"port_{direction}"), key=lambda row: -row["count"])
        groups = ", ".join(f"{row['group']} {row['count']}" for row in ports[:5])
        print(f"Port buffers, {direction}s: {sum(row['count'] for row in ports)} on {len(ports)} ports ({groups})")
    ties = [row["count"] for row in pick("tie_instance")]
    print(f"Ties: {len(ties)}" + (f", largest fanout {max(ties)}" if ties else ""))
    for row in pick("tie"):
        print(f"  {row['group']:22s} {row['count']:6d} ties {row['endpoints']:6d} loads  {top(row['detail'], 6)}")
    print(f"Clock buffers: {sum(row['count'] for row in pick('clock_buffers'))}, "
          f"scan cells: {sum(row['count'] for row in pick('scan_cells'))}")
    for row in pick("hold_slack"):
        print(f"Hold slack of {row['group']}: {row['count']} endpoints ({row['detail']}), "
              f"min {row['min_slack_ps']} ps, median {row['median_slack_ps']} ps")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--output", required=True, help="CSV file to write")
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar="NAME NETLIST [DEF]",
                        help="a final netlist and optionally its DEF; partitions go ahead of the top")
    parser.add_argument("--hold-slack", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="hold slacks before repair of a layout: endpoint, startpoint, slack in ps")
    parser.add_argument("--near", default="u_chan1 u_chan2", help="partition instances next to the crossbar")
    parser.add_argument("--quiet-ports", default="clk apb_pclk rst_n apb_presetn scan_en",
                        help="input ports that are no network inputs")
    args = parser.parse_args(argv)

    try:
        outputs = read_outputs(args.libs.split())
        blocks = {}
        rows = []
        quiet = set(args.quiet_ports.split())
        unknown = {name for name, _ in args.hold_slack} - {item[0] for item in args.layout}
        if unknown:
            raise CountError(f"--hold-slack {' '.join(sorted(unknown))}: no such layout")
        for name, *files in args.layout:
            netlists = [path for path in files if not path.endswith(".def")]
            definitions = [path for path in files if path.endswith(".def")]
            if len(netlists) != 1 or len(definitions) > 1:
                raise CountError(f"--layout {name}: give exactly one netlist and at most one DEF")
            layout = Layout(name, netlists[0], outputs, blocks, set(args.near.split()))
            if definitions:
                layout.read_def(definitions[0])

            # Classify each kind of added cell
            layout_rows = hold_rows(layout, quiet) + repair_rows(layout) + port_rows(layout) + tie_rows(layout) + \
                other_rows(layout)
            for slack_name, path in args.hold_slack:
                if slack_name == name:
                    layout_rows += slack_rows(layout, path, quiet)
            for row in layout_rows:
                row["layout"] = name
            show(name, layout_rows)
            rows += layout_rows

            # Let the next layout place this one as a block
            blocks[layout.design] = {base for direction, base in layout.ports.values() if direction == "output"}
    except (CountError, OSError, UnicodeDecodeError) as error:
        print(f"added_cells: FAIL: {error}", file=sys.stderr)
        return 1

    # Write the table
    sources = " ".join(path for item in args.layout + args.hold_slack for path in item[1:])
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/added_cells.py from {sources}; do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    print(f"added_cells: wrote {args.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
