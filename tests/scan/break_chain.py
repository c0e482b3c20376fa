#!/usr/bin/env python3
# Copy of a netlist with one scan link cut

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of one flop in a chain to 0")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the flop halfway along the chain
    models = sorted(Path(args.cells).glob("asap7sc7p5t*.v")) + sorted((ROOT / "rtl" / "models").glob("*.sv"))
    cells = scan_shift.model_ports(models)
    blocks = {}
    for block in args.block:
        name, path = block.split("=", 1)
        blocks[name] = scan_shift.analyse(scan_shift.parse_netlist(path)[name], cells, {})
    module = scan_shift.parse_netlist(args.netlist)[args.top]
    level = scan_shift.Level(module, cells, blocks)
    chain = level.trace(args.chain)
    if chain.error or not chain.flops:
        sys.exit(f"break chain: chain {args.chain} is already broken: {chain.error}")
    flop = chain.flops[len(chain.flops) // 2]
    if "." in flop and flop.split(".", 1)[0] in {i.name for i in module.instances if i.cell in blocks}:
        sys.exit(f"break chain: {flop} lies inside a block, so break the block's own netlist")

    # Tie its scan input low
    text = Path(args.netlist).read_text()
    name = re.escape(flop if re.fullmatch(r"\w+", flop) else "\\" + flop + " ")
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"break chain: no SI pin found on {flop}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"break chain: {flop} (flop {len(chain.flops) // 2 + 1} from scan_out[{args.chain}]) "
          f"has SI tied to 0 in {args.output}")


if __name__ == "__main__":
    main()
