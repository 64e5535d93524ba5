#!/usr/bin/env python3
"""Copies a flat Verilog netlist without the named output ports (they become wires) and without instances of
the named cells, for an equivalence check against a reference that lacks them."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--ports", nargs="*", default=[])
parser.add_argument("--cells", nargs="*", default=[])
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
statements = text.split(";")
kept = []
removed_ports = 0
removed_cells = 0

for statement in statements:
    body = statement.strip()

    # Module header: drop the ports from the list
    header = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", body, re.S)
    if header:
        names = [name.strip() for name in header.group(2).split(",")]
        left = [name for name in names if name not in args.ports]
        removed_ports += len(names) - len(left)
        statement = f"\nmodule {header.group(1)} ({', '.join(left)})"

    # Port declaration: turn it into a wire
    declaration = re.match(r"output\s+(\[[^\]]+\]\s*)?(\S+)$", body)
    if declaration and declaration.group(2) in args.ports:
        statement = f"\n wire {declaration.group(1) or ''}{declaration.group(2)}"

    # Instances of dropped cells
    instance = re.match(r"(\S+)\s+\S+\s*\(", body)
    if instance and any(fnmatch.fnmatch(instance.group(1), pattern) for pattern in args.cells):
        removed_cells += 1
        continue

    kept.append(statement)

if args.ports and removed_ports != len(args.ports):
    sys.exit(f"netlist_without: {removed_ports} of the ports {args.ports} found in the module header")

open(args.output, "w").write(";".join(kept))
print(f"netlist_without: {removed_ports} ports and {removed_cells} cells removed")
