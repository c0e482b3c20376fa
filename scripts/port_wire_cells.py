#!/usr/bin/env python3
"""Cells on the top's wires between its ports and the partitions' pins."""

import argparse
import collections
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    for section in ("COMPONENTS", "NETS"):
        if "\n%s " % section not in text or "END %s" % section not in text:
            raise ValueError("%s has no %s section" % (path, section))
    components = {}
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) ", body, re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split(None, 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--partition", default="wdb_chan", help="master of the partitions")
    parser.add_argument("--ports", nargs="+", default=["cs*", "phy*"], help="port name patterns, as regular globs")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.ports]

    # Map each buffer's input and output nets
    driver_of = {}
    input_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("Y",):
                driver_of[net] = instance
            elif pin == "A":
                input_of[instance] = net

    # Follow each port's wire through buffers to a partition pin
    counts = collections.Counter()
    hold = collections.Counter()
    walked = 0
    print("port wires: reading %s" % args.def_file, flush=True)
    for net, pins in nets.items():
        ports = [pin for instance, pin in pins if instance == "PIN" and any(p.match(pin) for p in patterns)]
        if not ports:
            continue
        # Outputs of the top: walk back from the port to a partition pin
        chain = []
        current = net
        partition_pin = None
        for _ in range(64):
            found = [(instance, pin) for instance, pin in nets[current]
                     if instance != "PIN" and components.get(instance) == args.partition]
            if found:
                partition_pin = found[0]
                break
            driver = driver_of.get(current)
            loads = [instance for instance, pin in nets[current] if instance != "PIN" and pin == "A"]
            if driver and re.match(r"(BUF|HB)", components[driver]) and driver not in chain:
                chain.append(driver)
                current = input_of.get(driver)
            elif len(loads) == 1 and re.match(r"(BUF|HB)", components[loads[0]]) and loads[0] not in chain:
                chain.append(loads[0])
                current = [n for n, p in nets.items() if (loads[0], "Y") in p][0]
            else:
                break
            if current is None:
                break
        if partition_pin is None:
            continue
        walked += 1
        counts[len(chain)] += 1
        hold[sum(1 for cell in chain if cell.startswith("hold"))] += 1
    if walked == 0:
        print("port wires: no port reaches a partition pin through buffers")
        return 1
    print("port wires: %d ports reach a partition pin through buffers" % walked)
    for size in sorted(counts):
        print("port wires: %5d with %d cells" % (counts[size], size))
    for size in sorted(hold):
        print("port wires: %5d with %d hold cells" % (hold[size], size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
