#!/usr/bin/env python3
"""Pin check of the hand-off views"""

import argparse
import re
import sys

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)
VERILOG_PORT = re.compile(
    r"\b(input|output|inout)\b\s*(?:(?:wire|reg|signed)\s+)*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?([^;]*);")
SHOWN = 10


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """Liberty as nested groups with their simple attributes"""
    with open(path) as source:
        tokens = list(liberty_tokens(source.read()))
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                sys.exit(f"pins: {path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end])
                end += 1
            if end >= count:
                sys.exit(f"pins: {path}: unclosed '(' after {token}")
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            sys.exit(f"pins: {path}: unread token '{token}'")
    if len(stack) != 1:
        sys.exit(f"pins: {path}: {len(stack) - 1} groups left open")
    return root


def bus_bits(name, kind, types):
    if kind not in types:
        sys.exit(f"pins: bus {name} has the undefined type {kind}")
    first, last = types[kind]
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def direction_of(text):
    return text.split()[0].lower() if text else ""


def liberty_pins(path, design):
    """Pin names and directions of the design's cell, buses expanded"""
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        sys.exit(f"pins: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [design]]
    if len(cells) != 1:
        sys.exit(f"pins: {path} holds {len(cells)} cells named {design}")
    cell = cells[0]

    types = {}
    for group in library.groups + cell.groups:
        if group.kind == "type":
            try:
                types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                sys.exit(f"pins: {path}: type {group.arguments} has no bit range")

    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                pins[name] = direction_of(group.attributes.get("direction"))
        elif group.kind == "bus":
            name = group.arguments[0]
            direction = direction_of(group.attributes.get("direction"))
            for bit in bus_bits(name, group.attributes.get("bus_type", ""), types):
                pins[bit] = direction
            for member in group.groups:
                if member.kind == "pin":
                    for bit in member.arguments:
                        if bit not in pins:
                            sys.exit(f"pins: {path}: {bit} lies outside bus {name}")
                        pins[bit] = direction_of(member.attributes.get("direction")) or direction
        elif group.kind == "bundle":
            sys.exit(f"pins: {path}: bundle {group.arguments} is not read")
    if not pins:
        sys.exit(f"pins: {path}: cell {design} has no pins")
    return {name: direction for name, direction in pins.items() if direction != "internal"}


def netlist_ports(path, design):
    """Ports of the design's module, buses expanded"""
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+\\?" + re.escape(design) + r"\s*\(", text)
    if not start:
        sys.exit(f"pins: {path} has no module {design}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"pins: {path}: module {design} has no end")
    header_end = text.find(";", start.end())
    if re.search(r"\b(input|output|inout)\b", text[start.end():header_end]):
        sys.exit(f"pins: {path}: ports declared in the module header are not read")
    ports = {}
    for match in VERILOG_PORT.finditer(text, header_end, end):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if high is None:
                ports[name] = direction
            else:
                first, last = int(high), int(low)
                step = 1 if last >= first else -1
                for index in range(first, last + step, step):
                    ports[f"{name}[{index}]"] = direction
    if not ports:
        sys.exit(f"pins: {path}: module {design} has no ports")
    return ports


def lef_pins(path, design):
    """Signal pins of the design's macro"""
    pins = {}
    macro = False
    found = False
    name = None
    use = direction = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1] == design
                found = found or macro
            elif not macro:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                name, use, direction = words[1], "signal", ""
            elif name and words[0] == "DIRECTION" and len(words) > 1:
                direction = words[1].lower()
            elif name and words[0] == "USE" and len(words) > 1:
                use = words[1].lower()
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if use not in ("power", "ground"):
                    pins[name] = direction
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == design:
                macro = False
    if not found:
        sys.exit(f"pins: {path} has no macro {design}")
    if not pins:
        sys.exit(f"pins: {path}: macro {design} has no signal pins")
    return pins


def differences(reference, other):
    """Names missing from either side and names whose directions differ"""
    found = []
    for name in sorted(set(reference) - set(other)):
        found.append(f"{name} missing")
    for name in sorted(set(other) - set(reference)):
        found.append(f"{name} not a port of the netlist")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            found.append(f"{name} is {other[name] or 'without direction'}, the netlist has {reference[name]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.design)
    print(f"pins: {args.netlist} declares {len(ports)} port bits of {args.design}")
    views = [(args.lef, lef_pins(args.lef, args.design))]
    views += [(path, liberty_pins(path, args.design)) for path in args.liberty]

    failed = 0
    for path, pins in views:
        found = differences(ports, pins)
        if found:
            failed += 1
            print(f"pins: {path}: {len(found)} differences from {args.netlist}")
            for item in found[:SHOWN]:
                print(f"pins:   {item}")
        else:
            print(f"pins: {path}: {len(pins)} pins, names and directions equal to the netlist's")
    if failed:
        sys.exit(f"pins: {failed} of {len(views)} views of {args.design} differ from its netlist")
    print(f"pins: every view of {args.design} agrees with its netlist")


if __name__ == "__main__":
    main()
