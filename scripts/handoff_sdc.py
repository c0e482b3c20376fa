#!/usr/bin/env python3
"""Stand-alone constraints for the hand-off"""

import argparse
import os
import re
import sys
import textwrap

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
MEAN_ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
EXPANDED = re.compile(r"\{\*\}\$(\w+)")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|\{\*\}|^\s*source\b")


def read_figures(paths):
    """Reference registers and latencies that the clock sessions wrote"""
    references = {}
    latencies = {}
    for path in paths:
        with open(path) as figures:
            for number, line in enumerate(figures, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "reference" and len(words) == 3:
                    clock, pin = words[1:]
                    if references.setdefault(clock, pin) != pin:
                        sys.exit(f"sdc: {path}:{number}: {clock} has the reference {pin}, "
                                 f"another session {references[clock]}")
                elif words[0] == "latency" and len(words) == 5:
                    clock, corner, mean, arrival = words[1], words[2], float(words[3]), float(words[4])
                    latencies.setdefault(clock, {})[corner] = (mean, arrival)
                else:
                    sys.exit(f"sdc: {path}:{number}: unread line: {line.strip()}")
    for clock in references:
        missing = [corner for corner in CORNER_NAMES if corner not in latencies.get(clock, {})]
        if missing:
            sys.exit(f"sdc: no {' or '.join(missing)} latency of {clock} in {' '.join(paths)}")
    return references, latencies


def listing(values):
    return ", ".join(values[:-1]) + " and " + values[-1]


def comment(text):
    return textwrap.wrap(text, width=80, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)


def reference_block(clock, pin, latency, layout):
    """Comment and command that fix a clock's reference register"""
    means = [f"{latency[corner][0]:.1f} ps at {name}" for corner, name in CORNER_NAMES.items()]
    arrivals = [f"{latency[corner][1]:.1f}" for corner in CORNER_NAMES]
    text = (f"{clock} reaches its registers at a mean of {listing(means)} after the edge at its port's "
            f"driving cell, in the layout in {layout}. "
            f"Its port delays count from the register below, the one nearest that mean at SS and FF, "
            f"which {clock} reaches at {listing(arrivals)} ps.")
    return [""] + comment(text) + [f"set {clock}_reference [get_pins {{{pin}}}]"]


def views_block(master):
    """Derate reset on the partitions' timing views"""
    return ["", "# Take the top's derate off the partitions' timing views"] + comment(
        "A view's arcs already carry the partition's own derates. Timed with the "
        "partitions' netlists instead, the design has no such cells and nothing changes.") + [
        f"set partition_views [get_lib_cells -quiet */{master}]",
        "if {[llength $partition_views]} {",
        "    set_timing_derate -early -cell_delay 1.0 $partition_views",
        "    set_timing_derate -late -cell_delay 1.0 $partition_views",
        "}",
    ]


class Writer:
    def __init__(self, references, latencies, layout, helper):
        self.references = references
        self.latencies = latencies
        self.layout = layout
        self.helper = helper
        self.clocks = {}
        self.written = set()
        self.lines = []

    def convert(self, path, depth=0):
        """Copy one constraint file, inlining what it sources"""
        with open(path) as constraints:
            text = constraints.read().splitlines()
        for number, line in enumerate(text, 1):
            place = f"{path}:{number}"
            source = SOURCE.match(line)
            arrival = MEAN_ARRIVAL.match(line)
            if source and source.group(1) == self.helper:
                self.lines.append("set_propagated_clock [all_clocks]")
                continue
            if source:
                included = source.group(1)
                if os.path.isabs(included) or not os.path.exists(included):
                    sys.exit(f"sdc: {place}: sources {included}, which is not a constraint file of the project")
                self.convert(included, depth + 1)
                continue
            if arrival:
                variable, clock = arrival.groups()
                if clock not in self.references:
                    sys.exit(f"sdc: {place}: no reference register for {clock}")
                self.clocks[variable] = clock
                if clock not in self.written:
                    self.written.add(clock)
                    self.lines.extend(reference_block(clock, self.references[clock], self.latencies[clock],
                                                      self.layout))
                continue
            line = EXPANDED.sub(lambda match: self.expand(match.group(1), place), line)
            if LEFTOVER.search(line):
                sys.exit(f"sdc: {place}: cannot resolve: {line.strip()}")
            self.lines.append(line)

    def expand(self, variable, place):
        if variable not in self.clocks:
            sys.exit(f"sdc: {place}: ${variable} is not a clock reference")
        clock = self.clocks[variable]
        return f"-clock {clock} -reference_pin ${clock}_reference"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's constraint file")
    parser.add_argument("--figures", action="append", required=True, help="output of handoff_clock.tcl")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl", help="the sign-off helper that the SDC sources")
    parser.add_argument("--views", help="master of the partitions whose timing views the level instantiates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Resolve the reference registers and inline the sourced files
    references, latencies = read_figures(args.figures)
    writer = Writer(references, latencies, args.layout, args.helper)
    writer.convert(args.sdc)
    unused = sorted(set(references) - writer.written)
    if unused:
        print(f"sdc: {args.sdc} takes no port budget from {' '.join(unused)}")

    # Keep the top's derate off the partitions' timing views, as the flow does
    if args.views:
        writer.lines.extend(views_block(args.views))

    # Write below the title of the source file
    title, body = writer.lines[0], writer.lines[1:]
    header = [title] + comment(
        f"Written by scripts/handoff_sdc.py from {args.sdc} for the layout in {args.layout}, "
        "with the files it sources inlined and each clock's reference register named.")
    with open(args.output, "w") as output:
        output.write("\n".join(header + body) + "\n")
    for clock in sorted(writer.written):
        print(f"sdc: {clock} counts from {references[clock]}")
    print(f"sdc: wrote {args.output}")


if __name__ == "__main__":
    main()
