#!/usr/bin/env python3
# Content stamp of a set of inputs

import argparse
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write STAMP with the hash of the inputs' names and contents, "
        "but only when that hash changed, so that make sees a new date only then.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    # Refuse a missing input rather than stamp a partial set
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"content stamp: {args.stamp}: missing input {missing[0]}", file=sys.stderr)
        return 1

    # Keep the old stamp and its date while the contents are the same
    inputs = sorted(set(args.inputs))
    line = f"{digest(inputs)} {len(inputs)}\n"
    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return 0
    except FileNotFoundError:
        pass

    # Write the new stamp through a temporary file
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w") as handle:
        handle.write(line)
    os.replace(temporary, args.stamp)
    print(f"content stamp: {args.stamp} changed ({len(inputs)} inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
