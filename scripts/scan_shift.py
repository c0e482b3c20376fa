#!/usr/bin/env python3
# Scan shift check of a stitched netlist

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

WIDTH = 64
CLOCK_PORTS = ("clk", "apb_pclk")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")


def say(text):
    print(f"scan shift: {text}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def statements_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement + [token] if statement else [token]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join(d * 4 if d in "xz" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), bits[0] if bits[0] in "xz" else "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if CONSTANT.fullmatch(token):
        return constant_bits(token), position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{msb}]"], position + 4
    return module.bits(token), position + 1


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements_of(Path(path).read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1], [t for t in statement[2:] if t not in "(),"])
            modules[module.name] = module
        elif head == "endmodule" or module is None:
            module = None
        elif head in ("input", "output", "inout", "wire"):
            names = statement[1:]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.width[name] = width
                if head != "wire":
                    module.direction[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, equal + 1, module)
            module.assigns.extend(zip(left, right))
        else:
            instance = Instance(statement[0], statement[1])
            if statement[2] != "(":
                raise ValueError(f"{path}: {instance.name} has parameters, which are not read")
            position = 3
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise ValueError(f"{path}: {instance.name} is connected by order")
                pin = statement[position + 1]
                position += 3
                bits = []
                if statement[position] != ")":
                    bits, position = parse_expression(statement, position, module)
                instance.pins[pin] = bits
                position += 1
            module.instances.append(instance)
    return modules


def model_ports(paths):
    """Port order and directions of the modules in cell and macro models."""
    ports = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", names)
                for port in names.split(","):
                    if port.strip():
                        direction[port.strip()] = kind
            for kind, port in re.findall(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                direction[port] = kind
            order = [re.split(r"\s+", part.strip())[-1] for part in header.split(",") if part.strip()]
            ports[name] = {"order": order, "direction": direction}
    return ports


def base_cell(cell):
    return FLAVOR.sub("_ASAP7_75t_R", cell)


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.buffers = 0
        self.clock = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)


class Level:
    """Connectivity of one module, with its blocks' chains already traced."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        for port, kind in module.direction.items():
            if kind == "input":
                for bit in module.bits(port):
                    self.driver[self.find(bit)] = ("port", bit)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                count = len(bits)
                for position, bit in enumerate(bits):
                    name = pin if count == 1 and not self.is_bus(instance.cell, pin) else f"{pin}[{count - 1 - position}]"
                    self.driver[self.find(bit)] = (instance, name)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def is_bus(self, cell, pin):
        if cell in self.blocks:
            return pin in self.blocks[cell].module.width
        return False

    def pin_direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.direction.get(pin)
        model = self.cells.get(base_cell(cell))
        if model is None:
            raise ValueError(f"no model for cell {cell}")
        return model["direction"].get(pin)

    def input_bit(self, instance, pin):
        if "[" in pin:
            name, index = pin[:-1].split("[")
            bits = instance.pins.get(name, [])
            width = self.blocks[instance.cell].module.width[name]
            position = max(width) - int(index) if width[0] >= width[1] else int(index) - min(width)
            return self.find(bits[position]) if position < len(bits) else None
        bits = instance.pins.get(pin, [])
        return self.find(bits[0]) if bits else None

    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None:
                return None
            owner, pin = self.driver.get(net, (None, None))
            if owner == "port":
                return pin
            if owner is None:
                return None
            cell = base_cell(owner.cell)
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.input_bit(owner, "A")
            elif cell.startswith("ICG"):
                net = self.input_bit(owner, "CLK")
            else:
                return None
        return None

    def trace(self, index, in_port="scan_in", out_port="scan_out"):
        chain = Chain(index)
        target = f"{in_port}[{index}]"
        net = self.find(f"{out_port}[{index}]")
        seen = set()
        while True:
            if net in seen:
                chain.error = f"loop at net {net}"
                return chain
            seen.add(net)
            if net.startswith("1'b"):
                chain.error = f"tied to {net} after {chain.length} flops"
                return chain
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                chain.error = f"net {net} has no driver after {chain.length} flops"
                return chain
            if owner == "port":
                if pin != target:
                    chain.error = f"reaches port {pin} after {chain.length} flops"
                return chain
            cell = base_cell(owner.cell)
            if owner.cell in self.blocks:
                block_chain = self.blocks[owner.cell].chains.get(pin)
                if block_chain is None or block_chain.error:
                    chain.error = f"meets {owner.name}.{pin}, which is no chain output"
                    return chain
                chain.flops.extend(f"{owner.name}.{flop}" for flop in block_chain.flops)
                chain.inversions += block_chain.inversions
                chain.buffers += block_chain.buffers
                net = self.input_bit(owner, pin.replace(out_port, in_port))
                clock = self.clock_root(self.input_bit(owner, block_chain.clock)) if block_chain.clock else None
                self.note_clock(chain, clock, owner.name)
            elif re.match(r"(BUF|HB)", cell):
                chain.buffers += 1
                net = self.input_bit(owner, "A")
            elif re.match(r"(INV|CKINV)", cell):
                chain.buffers += 1
                chain.inversions += 1
                net = self.input_bit(owner, "A")
            elif cell.startswith("SDF") and pin == "QN":
                chain.flops.append(owner.name)
                chain.inversions += 1
                self.note_clock(chain, self.clock_root(self.input_bit(owner, "CLK")), owner.name)
                net = self.input_bit(owner, "SI")
            else:
                chain.error = f"meets {owner.cell} {owner.name}.{pin} after {chain.length} flops"
                return chain
            if net is None:
                chain.error = f"open input behind {owner.name} after {chain.length} flops"
                return chain

    def note_clock(self, chain, clock, where):
        if chain.clock is None:
            chain.clock = clock
        elif clock != chain.clock and not chain.error:
            chain.error = f"changes clock from {chain.clock} to {clock} at {where}"

    def scan_flops(self):
        flops = []
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                flops.extend(f"{instance.name}.{flop}" for flop in self.blocks[instance.cell].flops)
            elif re.match(r"(SDF|DFF)", instance.cell):
                flops.append(instance.name)
        return flops


def analyse(module, cells, blocks):
    level = Level(module, cells, blocks)
    width = module.width.get("scan_out")
    if width is None:
        raise ValueError(f"{module.name} has no scan_out bus")
    level.chains = {}
    for index in range(min(width), max(width) + 1):
        level.chains[f"scan_out[{index}]"] = level.trace(index)
    level.flops = level.scan_flops()
    return level


# Simulation files

def write_wrappers(path, cells_used, cells):
    lines = ["// Cell flavors on their RVT models", "`timescale 1ns/10ps", ""]
    for cell in sorted(cells_used):
        if not FLAVOR.search(cell):
            continue
        model = cells[base_cell(cell)]
        order = model["order"]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {model['direction'][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {base_cell(cell)} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_harness(path, module, chain_count):
    connections = []
    for port in module.ports:
        kind = module.direction[port]
        if port in CLOCK_PORTS:
            connections.append(f".{port}(clock[{CLOCK_PORTS.index(port)}])")
        elif port == "scan_en":
            connections.append(f".{port}(scan_en)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in[{chain_count - 1}:0])")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out[{chain_count - 1}:0])")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = [
        "// Scan harness",
        "`timescale 1ns/1ps",
        "",
        "module scan_harness (",
        "  input  logic [1:0]  clock,",
        "  input  logic        scan_en,",
        f"  input  logic [{WIDTH - 1}:0] scan_in,",
        f"  output logic [{WIDTH - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    if chain_count < WIDTH:
        text.append(f"  assign scan_out[{WIDTH - 1}:{chain_count}] = '0;")
        text.append("")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


def read_log(path):
    samples = {0: [], 1: []}
    for line in Path(path).read_text().splitlines():
        clock, count, outputs, inputs = line.split()
        samples[int(clock)].append((int(count), outputs[::-1], inputs[::-1]))
    return samples


def measure(samples, index, overlap):
    """Smallest delay and polarity at which the output repeats the input."""
    outputs = [sample[1][index] for sample in samples]
    inputs = [sample[2][index] for sample in samples]
    total = len(samples)
    for delay in range(1, total - overlap + 1):
        window = outputs[delay - 1:]
        source = inputs[:total - delay + 1]
        if any(bit not in "01" for bit in window):
            continue
        for invert in (0, 1):
            if all((o == i) != bool(invert) for o, i in zip(window, source)):
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}, plusargs follow")
    parser.add_argument("--patterns", type=int, default=128)
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the cell models and netlists
    for path in [args.netlist] + [block.split("=", 1)[1] for block in args.block]:
        if not Path(path).is_file():
            say(f"netlist {path} not found")
            say("FAIL")
            return 1
    cell_files = sorted(Path(args.cells).glob("*.v"))
    cells = model_ports([p for p in cell_files if p.name.startswith("asap7sc7p5t")] + args.macro)
    blocks = {}
    try:
        for block in args.block:
            name, path = block.split("=", 1)
            say(f"read block {name} from {path}")
            modules = parse_netlist(path)
            if name not in modules:
                raise ValueError(f"no module {name} in {path}")
            blocks[name] = analyse(modules[name], cells, {})
        say(f"read {args.top} from {args.netlist}")
        modules = parse_netlist(args.netlist)
        if args.top not in modules:
            raise ValueError(f"no module {args.top} in {args.netlist}")
        level = analyse(modules[args.top], cells, blocks)
    except ValueError as error:
        say(str(error))
        say("FAIL")
        return 1
    blocks_used = {i.cell for i in level.module.instances if i.cell in blocks}
    cells_used = {i.cell for i in level.module.instances}
    for name in blocks_used:
        cells_used |= {i.cell for i in blocks[name].module.instances}

    # Stop on cells without a model
    unknown = sorted(cell for cell in cells_used if cell not in blocks and base_cell(cell) not in cells)
    if unknown:
        say(f"no model for {len(unknown)} cells: {' '.join(unknown[:6])}{' ...' if len(unknown) > 6 else ''}")
        say("FAIL")
        return 1
    failures = []

    # Check the chains in the netlist
    on_chain = {}
    for chain in level.chains.values():
        if chain.error:
            failures.append(f"chain {chain.index}: {chain.error}")
            say(f"chain {chain.index}: broken, {chain.error}")
        for flop in chain.flops:
            if flop in on_chain:
                failures.append(f"{flop} is on chains {on_chain[flop]} and {chain.index}")
            on_chain[flop] = chain.index
    # Leave out the spare flops, which have no scan input and a tied clock
    spares = [flop for flop in level.flops if flop not in on_chain and re.fullmatch(r"(.+[./])?spare_\d+_flop", flop)]
    off_chain = [flop for flop in level.flops if flop not in on_chain and flop not in spares]
    say(f"{len(level.flops)} flops in the netlist, {len(on_chain)} reached from the scan outputs, "
        f"{len(spares)} spare flops")
    say(f"{sum(chain.buffers for chain in level.chains.values())} buffers and inverters on the chains")
    if off_chain:
        failures.append(f"{len(off_chain)} flops are on no chain, first {off_chain[0]}")
    if any(chain.clock not in (None,) + CLOCK_PORTS for chain in level.chains.values() if not chain.error):
        failures.append("a chain runs on a clock that the harness does not drive")

    # Write the harness, wrappers and file list
    chain_count = len(level.chains)
    write_wrappers(work / "cell_flavors.v", cells_used, cells)
    write_harness(work / "scan_harness.sv", level.module, chain_count)
    files = [str(p) for p in cell_files if p.name.startswith("asap7sc7p5t")]
    files += [str(Path(p).resolve()) for p in args.macro]
    files += [str((work / "cell_flavors.v").resolve())]
    files += [str(Path(block.split("=", 1)[1]).resolve()) for block in args.block if block.split("=")[0] in blocks_used]
    files += [str(Path(args.netlist).resolve()), str((work / "scan_harness.sv").resolve()), str(Path(args.bench).resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Shift the pattern on both clocks
    select = 0
    for chain in level.chains.values():
        if chain.clock == "apb_pclk":
            select |= 1 << chain.index
    longest = max([chain.length for chain in level.chains.values()] + [1])
    cycles = longest + args.patterns
    log = (work / "shift.log").resolve()
    command = args.simulator.format(files=(work / "files.f").resolve(), top="scan_shift_tb")
    clocks = 2 if select else 1
    command += f" +cycles={cycles} +clocks={clocks} +clock_select={select:x} +log={log}"
    say(f"simulate {chain_count} chains for {cycles} cycles")
    log.unlink(missing_ok=True)
    with open(work / "sim.log", "w") as output:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan shift:"):
                print(line, end="", flush=True)
        process.wait()
    if process.returncode != 0 or not log.is_file():
        say(f"simulation failed with exit code {process.returncode}, see {work / 'sim.log'}")
        print("".join(open(work / "sim.log").readlines()[-15:]), end="")
        say("FAIL")
        return 1
    samples = read_log(log)

    # Compare each chain's delay and polarity with its flops
    rows = []
    for chain in level.chains.values():
        clock = 1 if chain.clock == "apb_pclk" else 0
        delay, invert = measure(samples[clock], chain.index, args.patterns)
        expected = chain.inversions % 2
        good = chain.error is None and delay == chain.length and invert == expected
        rows.append((chain, delay, invert, good))
        if not good:
            failures.append(f"chain {chain.index}: {chain.length} flops, inversion {expected}, "
                            f"shift gives delay {delay} and inversion {invert}")
    say(f"{'chain':>5} {'clock':>8} {'flops':>6} {'delay':>6} {'inverts':>7}  result")
    for chain, delay, invert, good in rows:
        print(f"scan shift: {chain.index:>5} {str(chain.clock):>8} {chain.length:>6} {str(delay):>6} "
              f"{str(invert):>7}  {'ok' if good else 'FAIL'}", flush=True)
    say(f"{time.time() - started:.0f} s")
    for failure in failures:
        say(failure)
    if failures:
        say(f"FAIL ({len(failures)} {'error' if len(failures) == 1 else 'errors'})")
        return 1
    say(f"PASS ({chain_count} chains, {len(on_chain)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
