#!/usr/bin/env python3
"""Hand-off netlist without fill and tap cells"""

import argparse
import re
import sys

PHYSICAL_CELL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s")
EMPTY_INSTANCE = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layout", required=True, help="layout folder, named in the header")
    args = parser.parse_args()

    print(f"netlist: reading {args.netlist}")
    with open(args.netlist) as source:
        lines = source.readlines()

    # Drop the physical-only cells
    # They have no pins, so each stands alone on one line. One that does not is
    # a format change that this filter must not pass over.
    kept = []
    dropped = 0
    for number, line in enumerate(lines, 1):
        if PHYSICAL_CELL.match(line):
            if not EMPTY_INSTANCE.match(line):
                sys.exit(f"netlist: {args.netlist}:{number}: physical cell with connections: {line.strip()}")
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        print(f"netlist: no fill or tap cell found in {args.netlist}")

    # Write with a header that names the source
    with open(args.output, "w") as output:
        output.write(f"// Written by scripts/handoff_netlist.py from the layout in {args.layout},\n")
        output.write("// without fill and tap cells\n")
        output.writelines(kept)
    print(f"netlist: wrote {args.output}, {dropped} fill and tap cells left out")


if __name__ == "__main__":
    main()
