#!/usr/bin/env python3
"""Equivalence job for a synthesized netlist against its RTL reference."""

import argparse
import sys
from pathlib import Path

# Findings of the reference that leave values open
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock inputs, separated by blanks")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the check")
    parser.add_argument("--findings", required=True, help="findings file of the reference")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # Read what the reference leaves open
    kinds = set()
    for line in Path(args.findings).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & OPEN_VALUES else "free"
    print(f"eqcheck job: {args.top}, reference findings {sorted(kinds) or 'none'}, golden_x {golden_x}", file=sys.stderr)

    clocks = args.clocks.split()
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "log_file: eqcheck.log",
        "report_json: eqcheck.json",
    ]

    # Leave crossings unchecked where several clocks run
    # The checker's pulse rule then has no single clock to hold them to; the
    # crossings check of sign-off covers them instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
