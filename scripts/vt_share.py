#!/usr/bin/env python3
"""Share of standard cells per threshold flavour in an ASAP7 netlist; fails above the SLVT limit."""

import argparse
import collections
import re
import sys

from netlist import instances

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    others = collections.Counter()
    for cell, _ in instances(args.netlist, args.top):
        flavour = FLAVOUR.search(cell)
        if flavour is None:
            others[cell] += 1
        elif not PHYSICAL.match(cell):
            counts[NAMES[flavour.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: {args.netlist} holds no ASAP7 standard cell", file=sys.stderr)
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[name]:
            print(f"{name:8} {counts[name]:8d} {100.0 * counts[name] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    if others:
        print("not counted: " + ", ".join(f"{cell} {number}" for cell, number in sorted(others.items())))

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"vt_share: FAIL, SLVT is {share:.2f}% of {total} cells, above {args.max_slvt:g}%")
        return 1
    print(f"vt_share: PASS, SLVT is {share:.2f}% of {total} cells, limit {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
