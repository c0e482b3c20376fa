#!/usr/bin/env python3
"""Top-level feed points for the drop analysis."""

import argparse
import re
import sys

PAD_WIDTH = 16.0
POINT_STEP = 2.0
FEED_PITCH = 48.0
BEGIN = "# Feed points, written by scripts/power_sources.py from the top's grid"
END = "# End of feed points"


def read_straps(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("power sources: no SPECIALNETS section in %s" % path)
    straps = {}
    net = None
    pattern = re.compile(r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)" % layer)
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        match = pattern.search(line)
        if match and net in ("VDD", "VSS"):
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            if x1 != x2:
                continue
            straps.setdefault(net, set()).add((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return die, {net: sorted(found) for net, found in straps.items()}


def feed_points(die, straps, first):
    # Take every second strap of the net, so that each rail's pads stand
    # FEED_PITCH apart and the two rails' pads alternate along the die.
    height = die[3] - die[1]
    rows = []
    y = die[1] + height / 2.0
    while y - PAD_WIDTH / 2 >= die[1]:
        y -= FEED_PITCH
    y += FEED_PITCH
    while y + PAD_WIDTH / 2 <= die[3]:
        rows.append(y)
        y += FEED_PITCH
    points = []
    for x, low, high in straps[first::2]:
        for center in rows:
            steps = int(round(PAD_WIDTH / POINT_STEP))
            for k in range(steps + 1):
                point_y = center - PAD_WIDTH / 2 + k * POINT_STEP
                if low <= point_y <= high:
                    points.append((x, point_y))
    return rows, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF with its grid")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if len(straps.get(net, [])) < 2:
            sys.exit("power sources: fewer than two %s straps of %s in %s" % (args.layer, net, args.def_file))

    # Offset the rails by one strap
    vdd_first = 0
    vss_first = 1 if straps["VSS"][0][0] > straps["VDD"][0][0] else 0
    lines = [BEGIN, "# (%.0f um pads, feed points of each rail %.0f um apart)" % (PAD_WIDTH, FEED_PITCH)]
    for net, first in (("VDD", vdd_first), ("VSS", vss_first)):
        rows, points = feed_points(die, straps[net], first)
        columns = len(straps[net][first::2])
        print("power sources: %s %d pads in %d columns and %d rows, %d points" %
              (net, columns * len(rows), columns, len(rows), len(points)))
        lines.append("sources.%s = [" % net)
        for x, y in points:
            lines.append('  ["%s", %.3f, %.3f],' % (args.layer, x, y))
        lines.append("]")
    lines.append(END)

    # Replace the block under [power]
    text = open(args.config).read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            sys.exit("power sources: %s has the block's start and no end" % args.config)
        tail = rest.split(END, 1)[1].lstrip("\n")
        text = head + "\n".join(lines) + "\n" + tail
    else:
        if "\n[power]\n" not in text:
            sys.exit("power sources: %s has no [power] table" % args.config)
        text = text.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n", 1)
    open(args.config, "w").write(text)
    print("power sources: wrote %s" % args.config)


if __name__ == "__main__":
    main()
