#!/usr/bin/env python3
"""Timing with the hand-off constraints against the flow's"""

import argparse
import math
import sys

TOLERANCE_PS = 1.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SUMMARY_NAMES = {"worst": "worst slack", "tns": "total negative slack",
                 "inputs": "worst slack from inputs", "outputs": "worst slack to outputs"}


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"compare: {path}:{number}: unread line: {line.strip()}")
            side, kind, place, value = words
            figures[(side, kind, place)] = value
    if not figures:
        sys.exit(f"compare: {path} holds no figures")
    return figures


def number(value):
    if value == "none":
        return None
    if value.upper() in ("INF", "-INF"):
        return math.inf if value[0] != "-" else -math.inf
    return float(value)


def difference(flow, handoff):
    """Gap between two figures in ps, 0 where both are absent or unbounded alike"""
    flow, handoff = number(flow), number(handoff)
    if flow is None or handoff is None:
        return 0.0 if flow is handoff else math.inf
    if math.isinf(flow) or math.isinf(handoff):
        return 0.0 if flow == handoff else math.inf
    return abs(flow - handoff)


def show(value):
    value = number(value)
    if value is None:
        return "no path"
    return "unbounded" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=FLOW,HANDOFF",
                        help="a mode and its two figure files from handoff_timing.tcl")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for item in args.mode:
        mode, _, paths = item.partition("=")
        flow_path, _, handoff_path = paths.partition(",")
        flow, handoff = read_figures(flow_path), read_figures(handoff_path)
        print(f"compare: {args.design} {mode}: {flow_path} against {handoff_path}")

        # Both runs must report the same figures
        for key in sorted(set(handoff) - set(flow)):
            faults.append(f"{mode} {' '.join(key)} only in {handoff_path}")
        for key in sorted(set(flow) - set(handoff)):
            faults.append(f"{mode} {' '.join(key)} only in {flow_path}")

        # Compare the summary figures, setup first
        for side in ("max", "min"):
            for corner, corner_name in CORNER_NAMES.items():
                for kind, kind_name in SUMMARY_NAMES.items():
                    key = (side, kind, corner)
                    if key not in flow or key not in handoff:
                        faults.append(f"{mode} {' '.join(key)} missing")
                        continue
                    gap = difference(flow[key], handoff[key])
                    check = "setup" if side == "max" else "hold"
                    rows.append((mode, f"{check} {kind_name}, {corner_name}", show(flow[key]),
                                 show(handoff[key]), "" if math.isinf(gap) else f"{gap:.3f}"))
                    if gap > TOLERANCE_PS:
                        faults.append(f"{mode} {check} {kind_name} at {corner_name}: flow {flow[key]}, "
                                      f"hand-off {handoff[key]}")

        # Compare every port's worst slack
        ports = [key for key in flow if key[1] == "port" and key in handoff]
        widest = 0.0
        for key in ports:
            gap = difference(flow[key], handoff[key])
            if gap > TOLERANCE_PS:
                faults.append(f"{mode} port {key[2]} {key[0]}: flow {flow[key]}, hand-off {handoff[key]}")
            widest = max(widest, gap)
        if not ports:
            faults.append(f"{mode}: no port figures")
        count = len({key[2] for key in ports})
        rows.append((mode, f"setup and hold slack of each of {count} ports", "", "",
                     "unmatched" if math.isinf(widest) else f"{widest:.3f}"))

    # Write the record, beside the target if the check fails
    record = args.output if not faults else args.output + ".failed"
    widths = [max(len(str(row[column])) for row in rows + [("Mode", "Figure", "Flow", "Hand-off", "Gap")])
              for column in range(5)]
    with open(record, "w") as output:
        output.write(f"Timing of {args.design} in {args.layout} with the hand-off SDC alone against\n")
        output.write(f"the flow's SDC, slack in ps, each gap at most {TOLERANCE_PS:.0f} ps\n\n")
        for row in [("Mode", "Figure", "Flow", "Hand-off", "Gap")] + rows:
            output.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        output.write("\n")
        if faults:
            output.write(f"FAIL: {len(faults)} figures differ\n")
            output.writelines(f"  {fault}\n" for fault in faults)
        else:
            output.write("PASS: every figure within the tolerance\n")
    for row in rows:
        print("compare: " + "  ".join(str(cell) for cell in row))
    if faults:
        for fault in faults[:20]:
            print(f"compare: differs: {fault}")
        sys.exit(f"compare: {len(faults)} figures of {args.design} differ, see {record}")
    print(f"compare: {args.design} passed, record in {args.output}")


if __name__ == "__main__":
    main()
