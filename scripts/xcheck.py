#!/usr/bin/env python3
# Four-state reset check of the control outputs

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402


def say(text):
    print(f"xcheck: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run a reset and idle stimulus in four states and look for X on control outputs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--sources", nargs="*", default=[], help="RTL files, package first")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of FILE")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist in place of the sources")
    parser.add_argument("--cells", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or cell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}, plusargs follow")
    parser.add_argument("--cycles", type=int, default=400)
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design files
    files = []
    replaced = dict(item.split("=", 1) for item in args.replace)
    if args.netlist:
        cell_files = sorted(Path(args.cells).glob("asap7sc7p5t*.v"))
        cells = scan_shift.model_ports(cell_files)
        used = set()
        for netlist in args.netlist:
            if not Path(netlist).is_file():
                say(f"netlist {netlist} not found")
                say("FAIL")
                return 1
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", Path(netlist).read_text(), re.M))
            say(f"netlist {netlist}")
        scan_shift.write_wrappers(work / "cell_flavors.v", used, cells)
        files += [str(path) for path in cell_files] + [str((work / "cell_flavors.v").resolve())]
        files += [str(Path(netlist).resolve()) for netlist in args.netlist]
    for source in args.sources:
        if source in replaced:
            say(f"{replaced[source]} is read in place of {source}")
            source = replaced.pop(source)
        files.append(str(Path(source).resolve()))
    if replaced:
        say(f"no source to replace by {', '.join(replaced.values())}")
        say("FAIL")
        return 1
    files += [str(Path(model).resolve()) for model in args.model]
    files.append(str(Path(args.bench).resolve()))
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        say(f"missing {', '.join(missing)}")
        say("FAIL")
        return 1
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run the bench and pass its report on
    command = args.simulator.format(files=(work / "files.f").resolve(), top=args.top)
    command += f" +cycles={args.cycles}"
    say(f"simulate {args.top} on {len(files)} files")
    verdict = None
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            if line.startswith("xcheck:") or "ERROR" in line or "rror:" in line:
                print(line, end="", flush=True)
            if "xcheck: PASS" in line:
                verdict = "PASS"
            elif "xcheck: FAIL" in line:
                verdict = "FAIL"
        process.wait()
    say(f"{time.time() - started:.0f} s, exit code {process.returncode}, log {work / 'sim.log'}")
    if process.returncode != 0 or verdict != "PASS":
        say("FAIL" if verdict else "FAIL (the bench gave no verdict)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
