#!/usr/bin/env python3
"""Scan chain list traced through the hand-off netlists"""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[][(){}.,;:=#])
""", re.VERBOSE | re.DOTALL)

STITCH_LINE = re.compile(r"scan stitch: (\S+) (scan_in\[\d+\]) -> (scan_out\[\d+\]): (\d+) flops")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")
MAX_DEPTH = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    yield "end", ""


class Parser:
    """Structural Verilog as the layout tool writes it"""

    def __init__(self, text, path):
        self.stream = tokens(text)
        self.path = path
        self.advance()

    def advance(self):
        self.kind, self.value = next(self.stream)

    def expect(self, value):
        if self.value != value:
            sys.exit(f"scan: {self.path}: expected '{value}', found '{self.value}'")
        self.advance()

    def modules(self):
        found = {}
        while self.kind != "end":
            if self.value != "module":
                sys.exit(f"scan: {self.path}: expected a module, found '{self.value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.advance()
        module = Module(self.value)
        self.advance()
        while self.value != ";":
            self.advance()
        self.advance()
        while self.value != "endmodule":
            if self.kind == "end":
                sys.exit(f"scan: {self.path}: module {module.name} has no end")
            if self.value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif self.value == "assign":
                sys.exit(f"scan: {self.path}: assign statements are not traced")
            else:
                self.instance(module)
        self.advance()
        return module

    def range(self):
        if self.value != "[":
            return None
        self.advance()
        high = int(self.value)
        self.advance()
        self.expect(":")
        low = int(self.value)
        self.advance()
        self.expect("]")
        return high, low

    def declaration(self, module):
        direction = self.value
        self.advance()
        bits = self.range()
        while True:
            name = self.value
            self.advance()
            if bits:
                module.ranges[name] = bits
            if direction != "wire":
                module.ports[name] = direction
            if self.value == ",":
                self.advance()
                continue
            self.expect(";")
            return

    def instance(self, module):
        cell = self.value
        self.advance()
        name = self.value
        self.advance()
        self.expect("(")
        connections = {}
        while self.value != ")":
            self.expect(".")
            pin = self.value
            self.advance()
            self.expect("(")
            connections[pin] = self.expression(module) if self.value != ")" else []
            self.expect(")")
            if self.value == ",":
                self.advance()
        self.advance()
        self.expect(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        if self.value == "{":
            self.advance()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.value == ",":
                    self.advance()
                    continue
                self.expect("}")
                return bits
        if self.kind == "constant":
            value = self.value
            self.advance()
            return [f"'{value}"]
        name = self.value
        self.advance()
        if self.value == "[":
            self.advance()
            index = int(self.value)
            self.advance()
            self.expect("]")
            return [f"{name}[{index}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


def pin_bits(module, pin):
    if pin in module.ranges:
        high, low = module.ranges[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]
    return [pin]


class Design:
    """Connectivity of one module, with cells and other modules as leaves"""

    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.modules = modules
        self.cell_pins = cell_pins
        self.loads = {}
        self.driver = {}
        self.nets = []
        for index, (cell, name, connections) in enumerate(module.instances):
            pins = {}
            for pin, bits in connections.items():
                names = self.pin_names(cell, pin)
                if len(names) != len(bits):
                    sys.exit(f"scan: {name}.{pin} has {len(bits)} bits for {len(names)} pins")
                for pin_name, net in zip(names, bits):
                    pins[pin_name] = net
                    if self.direction(cell, pin_name) == "input":
                        self.loads.setdefault(net, []).append((index, pin_name))
                    else:
                        self.driver[net] = (index, pin_name)
            self.nets.append(pins)

    def pin_names(self, cell, pin):
        """Bits of a pin, most significant first"""
        if cell in self.modules:
            return pin_bits(self.modules[cell], pin)
        pins = self.cell_pins.get(cell, {})
        if pin in pins:
            return [pin]
        bits = [name for name in pins if name.startswith(pin + "[")]
        return sorted(bits, key=port_index, reverse=True) or [pin]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin.split("[")[0]]
        if cell not in self.cell_pins or pin not in self.cell_pins[cell]:
            sys.exit(f"scan: no direction for {cell}/{pin}; pass the cell's LEF")
        return self.cell_pins[cell][pin]

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def is_scan_flop(self, index):
        pins = self.nets[index]
        return "SI" in pins and "SE" in pins and self.cell(index) not in self.modules

    def clock_port(self, net):
        """Trace a clock net back through buffers and clock gates to an input port"""
        for _ in range(MAX_DEPTH):
            if self.module.ports.get(net.split("[")[0]) == "input" and net not in self.driver:
                return net
            if net not in self.driver:
                return None
            index, _pin = self.driver[net]
            cell = self.cell(index)
            pins = self.nets[index]
            if BUFFER_CELL.match(cell) and "A" in pins:
                net = pins["A"]
            elif "GCLK" in pins and "CLK" in pins:
                net = pins["CLK"]
            else:
                return None
        return None

    def successors(self, net, chains):
        """Scan inputs and ports reached from a net through buffers and inverters"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.ports.get("scan_out") == "output":
                found.append(("port", net))
            for index, pin in self.loads.get(net, []):
                cell = self.cell(index)
                pins = self.nets[index]
                if cell in chains and pin in chains[cell]:
                    found.append(("chain", index, pin))
                elif pin == "SI" and self.is_scan_flop(index):
                    found.append(("flop", index))
                elif BUFFER_CELL.match(cell) and "Y" in pins:
                    pending.append(pins["Y"])
        return found

    def trace(self, scan_in, chains):
        """Follow one chain from its input port to its output port"""
        length = 0
        clocks = set()
        visited = set()
        net = scan_in
        while True:
            found = self.successors(net, chains)
            if len(found) != 1:
                places = ", ".join(str(item) for item in found[:4]) or "nothing"
                sys.exit(f"scan: {self.module.name} {scan_in}: net {net} reaches {len(found)} scan inputs ({places})")
            step = found[0]
            if step[0] == "port":
                return length, clocks, step[1]
            if step[0] == "flop":
                index = step[1]
                if index in visited:
                    sys.exit(f"scan: {self.module.name} {scan_in}: {self.name(index)} is reached twice")
                visited.add(index)
                pins = self.nets[index]
                clock = self.clock_port(pins["CLK"])
                if clock is None:
                    sys.exit(f"scan: {self.module.name}: no clock port found for {self.name(index)}")
                clocks.add(clock)
                length += 1
                net = pins.get("QN") or pins.get("Q")
                if net is None:
                    sys.exit(f"scan: {self.module.name}: {self.name(index)} drives no net")
                continue
            index, pin = step[1], step[2]
            inner_length, inner_clock, inner_out = chains[self.cell(index)][pin]
            pins = self.nets[index]
            clock = self.clock_port(pins[inner_clock])
            if clock is None:
                sys.exit(f"scan: {self.module.name}: no clock port found for {self.name(index)}/{inner_clock}")
            clocks.add(clock)
            length += inner_length
            net = pins[inner_out]


def port_index(name):
    return int(name[name.index("[") + 1:-1])


def trace_module(name, modules, cell_pins, chains):
    """Trace every chain of a module from its scan_in bits"""
    module = modules[name]
    if module.ports.get("scan_in") != "input":
        sys.exit(f"scan: {name} has no scan_in port")
    design = Design(module, modules, cell_pins)
    found = {}
    for scan_in in sorted(pin_bits(module, "scan_in"), key=port_index):
        length, clocks, scan_out = design.trace(scan_in, chains)
        if len(clocks) != 1:
            sys.exit(f"scan: {name} {scan_in} mixes the clocks {sorted(clocks)}")
        found[scan_in] = (length, clocks.pop(), scan_out)
        print(f"scan: {name} {scan_in} -> {scan_out}: {length} flops on {found[scan_in][1]}")
    return found


def check_stitch_log(module, path, traced):
    """Compare the traced chains with the lengths that stitching printed"""
    entries = []
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.search(line)
            if match:
                entries.append(match.groups())
    if not entries:
        sys.exit(f"scan: {path} has no chain lengths")
    faults = 0
    for clock, scan_in, scan_out, length in entries:
        if traced.get(scan_in) != (int(length), clock, scan_out):
            print(f"scan: {module} {scan_in}: stitching gave {length} flops on {clock} to {scan_out}, "
                  f"the netlist {traced.get(scan_in)}")
            faults += 1
    if faults:
        sys.exit(f"scan: {faults} chains of {module} differ from {path}")
    print(f"scan: {len(entries)} chains of {module} agree with {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="hand-off netlists, the partition's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions")
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cells' pin directions and every module
    cell_pins = read_lef_directions(args.lef)
    modules = {}
    for path in args.netlists:
        print(f"scan: reading {path}")
        with open(path) as netlist:
            modules.update(Parser(netlist.read(), path).modules())
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(args.netlists)}")

    # Trace the inner modules first, then the top through them
    chains = {}
    for name in modules:
        if name == args.top:
            continue
        traced = trace_module(name, modules, cell_pins, chains)
        chains[name] = {scan_in: traced[scan_in] for scan_in in traced}
    traced = {args.top: trace_module(args.top, modules, cell_pins, chains)}
    traced.update(chains)

    # Hold the chains to the stitch logs
    for item in args.stitch_log:
        module, _, path = item.partition("=")
        if module not in traced:
            sys.exit(f"scan: no module {module} for {path}")
        check_stitch_log(module, path, traced[module])

    # Write the list
    top_chains = traced[args.top]
    if len(top_chains) != args.chains:
        sys.exit(f"scan: {args.top} has {len(top_chains)} chains, {args.chains} expected")
    with open(args.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["chain", "clock", "length", "scan_in", "scan_out"])
        for scan_in, (length, clock, scan_out) in top_chains.items():
            writer.writerow([port_index(scan_in), clock, length, scan_in, scan_out])
    total = sum(length for length, _, _ in top_chains.values())
    print(f"scan: wrote {args.output}, {len(top_chains)} chains of {total} flops in all")


if __name__ == "__main__":
    main()
