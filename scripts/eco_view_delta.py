#!/usr/bin/env python3
# Timing view differences between two layouts

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)")


def read(path):
    """Return the lines with their numbers taken out, the numbers, and the pin of each line."""
    shapes, numbers, pins = [], [], []
    pin = None
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
            shapes.append(NUMBER.sub("#", line))
            numbers.append([float(value) for value in NUMBER.findall(line)])
            pins.append(pin)
    return shapes, numbers, pins


def main():
    parser = argparse.ArgumentParser(description="Largest change of any number in a Liberty view, by pin, "
                                     "between the view of one layout and that of another.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5, help="pins to list")
    args = parser.parse_args()

    before_shapes, before_numbers, pins = read(args.before)
    after_shapes, after_numbers, _ = read(args.after)
    if before_shapes != after_shapes:
        for index, (old, new) in enumerate(zip(before_shapes, after_shapes)):
            if old != new:
                print(f"view delta: FAIL, the views differ in form at line {index + 1}")
                return 1
        print("view delta: FAIL, the views differ in length")
        return 1

    # Take the largest change on each pin
    largest = {}
    for line, (old, new) in enumerate(zip(before_numbers, after_numbers)):
        for old_value, new_value in zip(old, new):
            delta = abs(new_value - old_value)
            key = pins[line] or "(library)"
            if delta > largest.get(key, (0.0, 0))[0]:
                largest[key] = (delta, line + 1)
    ports = [key for key in largest if key != "(library)"]
    print(f"view delta: {args.before} against {args.after}, same form, {len(ports)} pins with a changed number")
    for key, (delta, line) in sorted(largest.items(), key=lambda item: -item[1][0])[:args.top]:
        print(f"view delta: {key} changes by {delta:g} at line {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
