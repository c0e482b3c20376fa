#!/usr/bin/env python3
# CRC bits that the start value change inverts

import argparse
import importlib.util
import random
import sys


def load_model(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(
        description="Find the constant that the patched model's CRC adds to the released one, and check "
        "that it is the same for every burst, so that the change is an inversion of some CRC bits.")
    parser.add_argument("--released", required=True, help="reference model of the released design")
    parser.add_argument("--patched", required=True, help="reference model after the change")
    parser.add_argument("--bursts", type=int, default=2000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    released = load_model(args.released, "released_model")
    patched = load_model(args.patched, "patched_model")

    # Take the difference on the all-zero burst
    size = released.BURST_BYTES
    mask = patched.crc8(bytes(size)) ^ released.crc8(bytes(size))
    print("crc flip: all-zero burst gives 0x%02x" % mask)

    # Check that every burst gives the same difference
    generator = random.Random(1)
    for index in range(args.bursts):
        data = bytes(generator.randrange(256) for _ in range(size))
        difference = patched.crc8(data) ^ released.crc8(data)
        if difference != mask:
            print("crc flip: FAIL, burst %d gives 0x%02x, not 0x%02x; the change is not a constant inversion"
                  % (index, difference, mask))
            return 1
    print("crc flip: %d random bursts give the same difference" % args.bursts)

    with open(args.output, "w") as output:
        output.write("%02x\n" % mask)
    bits = [bit for bit in range(8) if (mask >> bit) & 1]
    print("crc flip: bits %s inverted, written to %s" % (" ".join(map(str, bits)), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
