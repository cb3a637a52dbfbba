#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import re
import sys
from collections import Counter

from layout import Def, LayoutError, is_filler, is_tap

LIMIT = 0.28
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a placed or routed layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    print(f"Reading {args.def_path}")
    try:
        layout = Def(args.def_path)
    except (OSError, LayoutError) as error:
        print(f"FAIL  SLVT share: {error}")
        return 1

    # Count standard-cell instances by threshold voltage, leaving out taps,
    # fill and decap, which have no threshold of their own, and the macros
    counts = Counter()
    left_out = Counter()
    unknown = []
    for name, master, x, y, orient in layout.components:
        match = THRESHOLD.search(master)
        if master.startswith("fake"):
            left_out["macros"] += 1
        elif is_tap(master):
            left_out["taps"] += 1
        elif is_filler(master):
            left_out["fill and decap"] += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            unknown.append(master)
    if unknown:
        print(f"FAIL  SLVT share: {len(unknown)} instances of cells of no known threshold, first {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL  SLVT share: no standard cells")
        return 1

    for vt, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        if counts[vt]:
            print(f"{label:<5} {counts[vt]:>7} instances  {100.0 * counts[vt] / total:5.1f}%")
    print(f"Left out: {', '.join(f'{count} {kind}' for kind, count in sorted(left_out.items())) or 'nothing'}")
    share = counts["SL"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict}  SLVT share: {counts['SL']} of {total} standard cells are SLVT, {100.0 * share:.1f}% "
          f"(limit {100.0 * LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
