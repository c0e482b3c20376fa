#!/usr/bin/env python3
# Copy of an RTL file with one register's reset taken out

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Delete a register's assignment in the reset branches of a file")
    parser.add_argument("--source", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Drop the assignment inside each reset branch
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    kept = []
    removed = []
    in_reset = False
    for number, line in enumerate(Path(args.source).read_text().splitlines(keepends=True), start=1):
        if re.search(r"if\s*\(\s*!\s*\w*rst_n\w*\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            removed.append(f"{number}: {line.strip()}")
            continue
        kept.append(line)
    if not removed:
        sys.exit(f"remove reset: no reset of {args.register} in {args.source}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(kept))
    for line in removed:
        print(f"remove reset: {args.source} line {line} left out of {args.output}")


if __name__ == "__main__":
    main()
