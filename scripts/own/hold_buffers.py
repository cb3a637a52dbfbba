#!/usr/bin/env python3
"""Hold buffers of the final netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError

LIMIT = 6984
HOLD_BUFFER = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers that repair added to a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, default=LIMIT)
    args = parser.parse_args()

    print(f"Reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL  hold buffers: {error}")
        return 1

    # Repair names each hold buffer holdN, in the clock tree stage and in
    # the routed layout's hold repair alike
    masters = Counter(master for name, (master, _) in netlist.instances.items() if HOLD_BUFFER.match(name))
    count = sum(masters.values())
    for master, number in masters.most_common():
        print(f"  {master:<28} {number:>6}")
    verdict = "PASS" if count <= args.max else "FAIL"
    print(f"{verdict}  hold buffers: {count} in {len(netlist.instances)} instances (at most {args.max})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
