#!/usr/bin/env python3
"""Copy the kit's cell models for Icarus with a clock-to-output delay on every flip-flop."""

import argparse
import re
import sys
from pathlib import Path

# The kit's flops switch Q in the same time step as the clock. A flop behind a clock gate
# sees its edge a few delta cycles later than its neighbours and would take their new value,
# so every flop output gets a small delay.
CLOCK_TO_Q_NS = 0.1

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
FLOP = re.compile(r"^\s*ihp_dff\w*\s*\(", re.M)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_models", help="sg13g2_stdcell.v of the kit")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.kit_models).read_text()
    flops = 0
    pieces = []
    last = 0
    for module in MODULE.finditer(text):
        body = module.group(0)
        if FLOP.search(body):
            body, count = OUTPUT_BUFFER.subn(rf"\1buf #({CLOCK_TO_Q_NS}) (\2,", body)
            if count == 0:
                print(f"FAIL cell models: flop {module.group(1)} has no output buffer to delay")
                return 1
            flops += 1
        pieces.append(text[last:module.start()])
        pieces.append(body)
        last = module.end()
    pieces.append(text[last:])
    if flops == 0:
        print(f"FAIL cell models: no flop found in {args.kit_models}")
        return 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(pieces))
    print(f"{flops} flop models with a {CLOCK_TO_Q_NS} ns clock-to-output delay in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
