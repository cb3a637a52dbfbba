#!/usr/bin/env python3
"""Netlist copy for simulation."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist whose cells all name the RVT models.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Map LVT and SLVT cells to the RVT models, which have the same function
    # and pins. The kit ships behavioural models for RVT alone.
    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        print(f"FAIL  netlist copy: {error}")
        return 1
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    if "module" not in text or count == 0:
        print(f"FAIL  netlist copy: {args.netlist} holds no ASAP7 LVT or SLVT cells")
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    print(f"Mapped {count} cell references to RVT models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
