#!/usr/bin/env python3
"""Port slack of one layout against another, from the hand-off timing sessions.

Each input holds the lines that the hand-off timing session writes, among
them 'max port NAME SLACK' and 'min port NAME SLACK' (in ps, the time unit
of the constraints, the worst of SS and FF). The script lists the ports whose setup or hold slack moved most,
and fails on a line that it cannot read or where the two layouts have
different ports.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(max|min) (worst|tns|inputs|outputs) (slow|fast) (\S+)$")
PORT = re.compile(r"^(max|min) port (\S+) (\S+)$")


def read(path):
    """Return {(side, port): slack or None} and the worst slacks by (side, corner), in ps."""
    ports, worst = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = PORT.match(line)
            if match:
                side, port, value = match.groups()
                ports[(side, port)] = None if value in ("INF", "-INF", "none") else float(value)
                continue
            match = LINE.match(line)
            if match:
                side, kind, corner, value = match.groups()
                if kind == "worst":
                    worst[(side, corner)] = float(value)
                continue
            raise SystemExit(f"port delta: FAIL, {path}:{number} cannot be read: {line!r}")
    if not ports:
        raise SystemExit(f"port delta: FAIL, {path} names no port")
    return ports, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--name", required=True, help="level and mode, for the output")
    parser.add_argument("--top", type=int, default=3, help="ports to list on each side")
    args = parser.parse_args()

    before, worst_before = read(args.before)
    after, worst_after = read(args.after)
    if set(before) != set(after):
        extra = sorted(set(before) ^ set(after))[:5]
        print(f"port delta: FAIL, {args.name}: the layouts have different ports, such as {extra}")
        return 1

    for side, label in (("max", "setup"), ("min", "hold")):
        moves = []
        for key in before:
            if key[0] != side:
                continue
            old, new = before[key], after[key]
            if (old is None) != (new is None):
                print(f"port delta: FAIL, {args.name}: {key[1]} is timed in one layout only ({label})")
                return 1
            if old is not None:
                moves.append((abs(new - old), key[1], old, new))
        moves.sort(reverse=True)
        largest = moves[0][0] if moves else 0.0
        least_before = min((old for _, _, old, _ in moves), default=None)
        least_after = min((new for _, _, _, new in moves), default=None)
        print(f"port delta: {args.name} {label}: {len(moves)} timed ports, largest change {largest:.2f} ps, "
              f"least port slack {least_before:.1f} -> {least_after:.1f} ps")
        for delta, port, old, new in moves[:args.top]:
            print(f"port delta: {args.name} {label}: {port} {old:.2f} -> {new:.2f} ps")
    for key in sorted(worst_before):
        if key in worst_after:
            side, corner = key
            label = "setup" if side == "max" else "hold"
            print(f"port delta: {args.name} worst {label} at {corner}: "
                  f"{worst_before[key]:.1f} -> {worst_after[key]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
