#!/usr/bin/env python3
"""Checks a synthesized netlist against the memory map (flow/memory_map.csv)."""

import argparse
import csv
import fnmatch
import gzip
import os
import re
import sys

from netlist import instances

WITHDRAWN = "fakeram7_256x256"
MOST_MACROS = 14
COLUMNS = ["array", "words", "bits", "macro", "count", "organization", "instances"]
ORGANIZATION = re.compile(r"^\s*(\d+)\s+deep\s+x\s+(\d+)\s+wide\b")


def macro_shapes(platform):
    """{macro: (words, bits)} from the memory groups of the platform's macro Liberty."""
    shapes = {}
    folder = os.path.join(platform, "lib", "NLDM")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lib"):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        memory = re.search(r"memory\s*\(\s*\)\s*\{(.*?)\}", text, re.S)
        if memory is None:
            continue
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        address = int(re.search(r"address_width\s*:\s*(\d+)", memory.group(1)).group(1))
        width = int(re.search(r"word_width\s*:\s*(\d+)", memory.group(1)).group(1))
        shapes[cell] = (2 ** address, width)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--map", default="flow/memory_map.csv")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--top")
    args = parser.parse_args()

    faults = []
    shapes = macro_shapes(args.platform)

    with open(args.map, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            print(f"check_memory_map: {args.map} must have the columns {','.join(COLUMNS)}", file=sys.stderr)
            return 2
        rows = list(reader)

    # The map itself
    for row in rows:
        array, macro = row["array"], row["macro"]
        words, bits, count = int(row["words"]), int(row["bits"]), int(row["count"])
        if macro == WITHDRAWN:
            faults.append(f"{array}: the map names the withdrawn {WITHDRAWN}")
        if macro not in shapes:
            faults.append(f"{array}: {macro} is not a macro of the platform")
            continue
        shape = ORGANIZATION.match(row["organization"])
        if shape is None:
            faults.append(f"{array}: organization must begin with 'D deep x W wide'")
            continue
        deep, wide = int(shape.group(1)), int(shape.group(2))
        macro_words, macro_bits = shapes[macro]
        if deep * wide != count:
            faults.append(f"{array}: {deep} deep x {wide} wide is not {count} macros")
        if deep * macro_words < words:
            faults.append(f"{array}: {deep} x {macro_words} words of {macro} do not cover {words} words")
        if wide * macro_bits < bits:
            faults.append(f"{array}: {wide} x {macro_bits} bits of {macro} do not cover {bits} bits")
    planned = sum(int(row["count"]) for row in rows)
    if planned > MOST_MACROS:
        faults.append(f"the map plans {planned} macros, more than {MOST_MACROS}")

    # The netlist
    opener = gzip.open if args.netlist.endswith(".gz") else open
    with opener(args.netlist, "rt", errors="replace") as handle:
        text = handle.read()
    if WITHDRAWN in text:
        faults.append(f"the netlist mentions {WITHDRAWN}")
    leaves = instances(args.netlist, args.top)
    placed = [(cell, name) for cell, name in leaves if cell in shapes or cell == WITHDRAWN]
    for cell, name in placed:
        if cell == WITHDRAWN:
            faults.append(f"{name} is a {WITHDRAWN}")
    if len(placed) > MOST_MACROS:
        faults.append(f"the netlist holds {len(placed)} macros, more than {MOST_MACROS}")

    claimed = {}
    for row in rows:
        patterns = row["instances"].split()
        found = [(cell, name) for cell, name in placed if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        for cell, name in found:
            if cell != row["macro"]:
                faults.append(f"{row['array']}: {name} is a {cell}, not a {row['macro']}")
            if name in claimed:
                faults.append(f"{name} belongs to both {claimed[name]} and {row['array']}")
            claimed[name] = row["array"]
        if len(found) != int(row["count"]):
            faults.append(f"{row['array']}: {len(found)} instances in the netlist, {row['count']} in the map")
    for cell, name in placed:
        if name not in claimed:
            faults.append(f"{name} ({cell}) belongs to no array of the map")

    print(f"{'array':24} {'macro':20} {'map':>4} {'netlist':>8}")
    for row in rows:
        used = sum(1 for owner in claimed.values() if owner == row["array"])
        print(f"{row['array']:24} {row['macro']:20} {row['count']:>4} {used:8d}")
    print(f"{'total':45} {planned:4d} {len(placed):8d}")

    if faults:
        for fault in faults:
            print(f"check_memory_map: {fault}")
        print(f"check_memory_map: FAIL, {len(faults)} faults")
        return 1
    print("check_memory_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
