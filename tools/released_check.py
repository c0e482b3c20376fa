#!/usr/bin/env python3
# Released netlist against the patched RTL

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass when the proof of a released netlist against the "
                                     "patched RTL failed at one of the outputs that the change moves.")
    parser.add_argument("report", help="the proof's JSON report")
    parser.add_argument("--output", action="append", required=True, help="an output that the change moves")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"released proof: cannot read {args.report}: {error}")
        return 1

    verdict = report.get("verdict")
    why = report.get("why") or ""
    print(f"released proof: verdict {verdict}: {why}")
    if verdict != "NOT-EQUIVALENT":
        print("released proof: FAIL, the released netlist must differ from the patched RTL")
        return 1
    match = re.search(r"differ at (\S+?)(?:\s|;|$)", why)
    if match is None:
        print("released proof: FAIL, the report names no output where the designs differ")
        return 1
    if match.group(1) not in args.output:
        print(f"released proof: FAIL, the designs differ at {match.group(1)}, which the change does not move")
        return 1
    print(f"released proof: PASS, the designs differ at {match.group(1)} as the change expects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
