#!/usr/bin/env python3
"""Placed cell counts by unit and role."""

import argparse
import collections
import csv
import gzip
import re
import sys
from pathlib import Path

from cell_counts import INSTANCE, KEYWORDS, kind, unit_of

LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LIB_DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")
BODY = re.compile(r"\((.*?)\);", re.S)
UNNAMED = re.compile(r"^_\d+_$")

STANDARD_CELL = "_ASAP7_75t_"
TAPS = ("TAPCELL",)
FILL = ("FILLER", "DECAP")

# Cells that layout adds, by instance name
ADDED = [
    ("hold_buffers", re.compile(r"hold\d+$")),
    ("scan_cells", re.compile(r"scan_en_buffer_\d+_\d+$|scan_in_\d+_delay_\d+$|scan_in_\d+__(input|repeat_\d+)$|scan_delay\d*$|"
                             r"scan_enable_drive\d*$")),
    ("port_buffers", re.compile(r"(input|output)\d+$|\w+_input\d*$")),
    ("clock_buffers", re.compile(r"clkbuf_\w+$|clkload\d+$|delaybuf_\d+$|\w+_clock_delay\d*$|clock_trunk_\w+$")),
    ("repair_cells", re.compile(r"(rebuffer|split|load_slew|wire|remap|clone|max_cap|max_length)\d+$")),
]

SYNTHESIZED = ["registers", "clock_gates", "logic", "ties"]
ROLES = SYNTHESIZED + [role for role, _ in ADDED]
COLUMNS = ["layout", "unit", "synthesized", "removed", "resized", "placed"] + ROLES + \
          ["hb_cells", "spare_cells", "srams", "blocks", "taps", "fill"]

# Spare cell groups, counted apart from the placed cells
SPARE = re.compile(r"spare_\d+_\w+$")


class CountError(Exception):
    pass


def read_outputs(paths):
    """Output pins of every library cell."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        if not starts:
            raise CountError(f"{path}: no cells")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = set()
            for match in LIB_PIN.finditer(text, start, end):
                direction = LIB_DIRECTION.search(text, match.end(), end)
                if direction and direction.group(1) == "output":
                    pins.add(match.group(1))
            outputs.setdefault(name, pins)
        print(f"cell_counts_placed: read {len(starts)} cells from {path}", file=sys.stderr)
    return outputs


def read_components(path):
    """Design name and components of a DEF, as name: (master, status)."""
    design = None
    declared = None
    components = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise CountError(f"{path}: bad COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 4 or parts[0] != "-":
                raise CountError(f"{path}: cannot read component: {' '.join(parts)}")
            status = next((word for word in ("PLACED", "FIXED", "COVER", "UNPLACED") if word in parts[3:]), None)
            if status is None and parts[3:] != [";"]:
                raise CountError(f"{path}: cannot read component: {' '.join(parts)}")
            components[parts[1].replace("\\", "")] = (parts[2], status or "UNPLACED")
        else:
            raise CountError(f"{path}: no complete COMPONENTS section")
    if design is None:
        raise CountError(f"{path}: no DESIGN line")
    if statement.strip() or len(components) != declared:
        raise CountError(f"{path}: {len(components)} components read, {declared} declared")
    print(f"cell_counts_placed: {len(components)} components of {design} in {path}", file=sys.stderr)
    return design, components


def read_netlist(path, known):
    """Cells of a flat netlist as name: (cell, [(pin, net)])."""
    text = Path(path).read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell in KEYWORDS:
            continue
        if cell not in known:
            raise CountError(f"{path}: instance {name} of {cell}, which no library or layout has")
        body = BODY.match(text, match.end() - 1)
        if not body:
            raise CountError(f"{path}: cannot read the pins of {name}")
        pins = [(pin, net.strip()) for pin, expression in PIN.findall(body.group(1))
                for net in NET.findall(expression) if "'" not in net]
        cells[name.replace("\\", "").strip()] = (cell, pins)
    if not cells:
        raise CountError(f"{path}: no cells")
    print(f"cell_counts_placed: {len(cells)} cells in {path}", file=sys.stderr)
    return cells


def named_unit(name):
    return name.split(".")[0] if "." in name else "(own)"


def assign_units(cells, outputs):
    """Unit of every cell of a netlist.

    Synthesis names the registers, clock gates and SRAMs after their unit but
    not the logic, which it merged across units. A logic cell goes with the
    unit whose named cells it feeds, by majority. One that feeds only ports or
    blocks goes with the unit that drives it, and the rest with the level's own.
    """
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            (drivers if pin in outputs.get(cell, ()) else loads)[net].append(name)
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net, sources in drivers.items():
        for source in sources:
            fanout[source] += loads.get(net, [])
            for load in loads.get(net, []):
                fanin[load].append(source)

    labels = {name: named_unit(name) for name, (cell, _) in cells.items()
              if not UNNAMED.match(name) and cell in outputs}

    # Vote along the fan-out, then the fan-in, without recursion
    def vote(graph):
        result = {}
        for start in cells:
            if start in labels or start in result:
                continue
            stack = [start]
            result[start] = None
            while stack:
                name = stack[-1]
                waiting = [other for other in graph[name] if other not in labels and other not in result]
                for other in waiting:
                    result[other] = None
                if waiting:
                    stack += waiting
                    continue
                stack.pop()
                tally = collections.Counter(labels.get(other) or result.get(other) for other in graph[name])
                tally.pop(None, None)
                result[name] = tally.most_common(1)[0][0] if tally else None
        return result

    forward = vote(fanout)
    backward = vote(fanin)
    return {name: labels.get(name) or forward.get(name) or backward.get(name) or "(own)" for name in cells}


def role_of_added(name, master):
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    for role, pattern in ADDED:
        if pattern.match(name):
            return role
    return None


def count(label, def_path, netlist_path, outputs, blocks):
    """Rows of counts for one layout and the netlist it was built from."""
    design, components = read_components(def_path)
    known = set(outputs) | blocks
    cells = read_netlist(netlist_path, known)
    units = assign_units(cells, outputs)
    tallies = collections.defaultdict(collections.Counter)

    # Synthesized standard cells, kept or not
    for name, (cell, _) in cells.items():
        if STANDARD_CELL not in cell:
            continue
        tally = tallies[units[name]]
        tally["synthesized"] += 1
        if name not in components:
            tally["removed"] += 1
        elif components[name][0] != cell:
            tally["resized"] += 1

    # Placed components
    unknown = []
    unplaced = []
    for name, (master, status) in components.items():
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        if master.startswith(TAPS) and STANDARD_CELL in master:
            tallies["(added)"]["taps"] += 1
            continue
        if master.startswith(FILL) and STANDARD_CELL in master:
            tallies["(added)"]["fill"] += 1
            continue
        if master in blocks:
            tallies["(own)"]["blocks"] += 1
            continue
        if SPARE.match(name) and name not in cells:
            tallies["(added)"]["spare_cells"] += 1
            continue
        if master not in outputs:
            unknown.append(f"{name} ({master})")
            continue
        if STANDARD_CELL not in master:
            tallies[units.get(name, "(own)")]["srams"] += 1
            continue
        if name in cells:
            role = kind(master, outputs)
            role = "logic" if role == "buffers_inverters" else role
            unit = units[name]
        else:
            role = role_of_added(name, master)
            unit = "(added)"
        if role not in ROLES:
            unknown.append(f"{name} ({master})")
            continue
        tallies[unit][role] += 1
        tallies[unit]["placed"] += 1
        tallies[unit]["hb_cells"] += master.startswith("HB")
    if unknown:
        raise CountError(f"{def_path}: {len(unknown)} cells of no known role, first {', '.join(unknown[:5])}")
    if unplaced:
        raise CountError(f"{def_path}: {len(unplaced)} cells not placed, first {', '.join(unplaced[:5])}")

    # Check the sums
    total = collections.Counter()
    for tally in tallies.values():
        total.update(tally)
    kept = total["synthesized"] - total["removed"]
    added = sum(tallies["(added)"][role] for role in ROLES)
    if kept + added != total["placed"]:
        raise CountError(f"{def_path}: {kept} kept and {added} added cells, but {total['placed']} placed")
    print(f"cell_counts_placed: {label}: {total['placed']} placed standard cells ({total['synthesized']} synthesized, "
          f"{total['removed']} removed, {added} added), {total['spare_cells']} spare cells, {total['taps']} taps, "
          f"{total['fill']} fill", file=sys.stderr)

    order = sorted(unit for unit in tallies if unit != "(added)")
    rows = []
    for unit, tally in [(unit, tallies[unit]) for unit in order + ["(added)"]] + [("(all)", total)]:
        row = {"layout": label, "unit": unit}
        row |= {column: tally[column] for column in COLUMNS if column not in row}
        rows.append(row)
    return design, rows


def compare(path, outputs):
    """Units by the rule against those of a netlist whose logic keeps its unit names."""
    cells = read_netlist(path, set(outputs))

    # Strip the unit from the logic's names
    stripped = {}
    kept = {}
    for index, (name, value) in enumerate(cells.items()):
        unit = unit_of(name, {"u_chan0"})
        new_name = f"_{index}_" if UNNAMED.match(name.split(".")[-1]) else unit.replace(".", ":") + "." + name
        stripped[new_name] = value
        kept[new_name] = unit

    # Assign them again and compare
    units = assign_units(stripped, outputs)
    standard = [name for name, (cell, _) in stripped.items() if STANDARD_CELL in cell]
    by_name = collections.Counter(kept[name] for name in standard)
    by_rule = collections.Counter(units[name].replace(":", ".") for name in standard)
    print(f"Units of {path}, by name and by the rule")
    for unit in sorted(by_name | by_rule):
        change = 100.0 * (by_rule[unit] - by_name[unit]) / max(by_name[unit], 1)
        print(f"  {unit:28s} {by_name[unit]:7d} {by_rule[unit]:7d} {change:+7.1f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--output", required=True, help="CSV file to write")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "DEF", "NETLIST"),
                        help="a final layout and the synthesized netlist it was built from")
    parser.add_argument("--compare", help="netlist whose logic keeps its unit names, to show the rule against")
    args = parser.parse_args(argv)

    try:
        outputs = read_outputs(args.libs.split())

        # Partitions first, so that the top knows their masters
        blocks = set()
        rows = []
        for label, def_path, netlist_path in args.layout:
            design, layout_rows = count(label, def_path, netlist_path, outputs, blocks)
            blocks.add(design)
            rows += layout_rows
        if args.compare:
            compare(args.compare, outputs)
    except (CountError, OSError) as error:
        print(f"cell_counts_placed: FAIL: {error}", file=sys.stderr)
        return 1

    # Write the table and show it
    sources = ", ".join(f"{def_path} ({netlist_path})" for _, def_path, netlist_path in args.layout)
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/cell_counts_placed.py (make counts-placed) from {sources}; "
                     "do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in COLUMNS}
    print("  ".join(column.rjust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(str(row[column]).rjust(widths[column]) for column in COLUMNS))
    print(f"cell_counts_placed: wrote {args.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
