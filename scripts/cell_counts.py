#!/usr/bin/env python3
"""Cell counts of synthesized netlists, in all and by unit."""

import argparse
import collections
import csv
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
LIB_AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
COLUMNS = ["netlist", "unit", "cells", "area_um2", "registers", "clock_gates", "buffers_inverters",
           "ties", "macros", "logic", "slvt_cells", "slvt_pct"]


def read_areas(paths):
    """Area of every library cell, macros included."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIB_AREA.search(text, start, end)
            areas.setdefault(name, float(area.group(1)) if area else 0.0)
        print(f"cell_counts: read {len(starts)} cells from {path}", file=sys.stderr)
    return areas


def kind(cell, areas):
    """The class of a library cell."""
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers_inverters"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    if "_ASAP7_" not in cell and cell in areas:
        return "macros"
    return "logic"


def unit_of(name, expand):
    """The instance of the first level, or of the second inside an expanded one."""
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(own)"
    if parts[0] in expand:
        return parts[0] + ("." + parts[1] if len(parts) > 2 else " (own)")
    return parts[0]


def count(label, path, by_unit, expand, areas):
    """Rows of counts for one netlist."""
    text = Path(path).read_text()
    totals = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in areas:
            unknown[cell] += 1
            continue
        for unit in ("(all)", unit_of(name, expand)) if by_unit else ("(all)",):
            tally = totals[unit]
            tally["cells"] += 1
            tally["area_um2"] += areas[cell]
            tally[kind(cell, areas)] += 1
            tally["slvt_cells"] += cell.endswith("_ASAP7_75t_SL")
    print(f"cell_counts: {label}: {totals['(all)']['cells']} cells in {path}", file=sys.stderr)
    for cell, number in sorted(unknown.items()):
        print(f"cell_counts: {label}: {number} instances of {cell}, which no library has (a black box)", file=sys.stderr)
    rows = []
    for unit in sorted(totals, key=lambda unit: (unit != "(all)", unit)):
        tally = totals[unit]
        row = {"netlist": label, "unit": unit, "area_um2": f"{tally['area_um2']:.1f}",
               "slvt_pct": f"{100.0 * tally['slvt_cells'] / max(tally['cells'], 1):.1f}"}
        row |= {column: tally[column] for column in COLUMNS if column not in row}
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--output", required=True, help="CSV file to write")
    parser.add_argument("--expand", action="append", default=[], help="instance whose own units are counted apart")
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST, or LABEL=NETLIST:units to count by unit")
    args = parser.parse_args()

    areas = read_areas(args.libs.split())
    rows = []
    for item in args.netlists:
        label, _, rest = item.partition("=")
        path, _, mode = rest.partition(":")
        rows += count(label, path, mode == "units", set(args.expand), areas)

    # Write the table and show it
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in COLUMNS}
    print("  ".join(column.rjust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(str(row[column]).rjust(widths[column]) for column in COLUMNS))
    print(f"cell_counts: wrote {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
