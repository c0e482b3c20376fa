#!/usr/bin/env python3
"""Copy a flat netlist without some of its top module's output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="*")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        # Drop the port from the header list and turn its declaration into a wire
        header, count_header = re.subn(r",\s*%s\s*\)" % re.escape(port), ")", text, count=1)
        if not count_header:
            header, count_header = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", text, count=1)
        text, count_declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                                       lambda match: "wire%s %s;" % (match.group(1) or "", port), header, count=1)
        if not (count_header and count_declared):
            print("drop_ports: port %s not found in %s" % (port, args.netlist), file=sys.stderr)
            return 1
        print("drop_ports: took %s off the top of %s" % (port, args.netlist))

    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
