#!/usr/bin/env python3
"""Hold-repair cells of a routed netlist, counted by the kind of path they delay."""

import argparse
import collections
import re
import sys

from netlist import _text
from pending import pending_row

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*$", re.S)
MACRO = re.compile(r"^fake")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^BUF")

# Causes, in the order in which a cell whose output reaches several kinds of path end is counted. A cell on a
# scan step or before an SRAM input counts there even when its source is an input port.
CAUSES = ("sram_inputs", "scan_steps", "ports", "other")


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def read(path):
    """Ports by direction, and (cell, name, {pin: [nets]}) for every instance of the one flat module."""
    text = _text(path)
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise ValueError(f"{path}: no module found")
    ports = {"input": set(), "output": set()}
    cells = []
    for statement in module.group(1).split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[direction].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            continue
        head = STATEMENT.match(statement)
        if head is None or head.group(1) in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: nets_of(expression) for pin, expression in PIN.findall(head.group(3))}
        cells.append((head.group(1), head.group(2).strip(), pins))
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold-repair cells")
    parser.add_argument("--max", type=int, help="largest number of hold-repair cells")
    parser.add_argument("--pending", help="open-items file whose row under --key lets a miss stand as open")
    parser.add_argument("--key", default="hold_repair_cells", help="key of this figure's row in --pending")
    args = parser.parse_args()

    ports, cells = read(args.netlist)
    if not cells:
        print(f"hold_repair_count: {args.netlist} holds no instance", file=sys.stderr)
        return 1

    # Loads and driven nets of every instance, and the input and output nets of each repair cell
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    repair = {}
    for cell, name, pins in cells:
        if name.startswith(args.prefix):
            if set(pins) != {"A", "Y"}:
                print(f"hold_repair_count: {name} ({cell}) is not a buffer: pins {sorted(pins)}", file=sys.stderr)
                return 1
            repair[name] = (cell, pins["A"][0], pins["Y"][0])
        for pin, nets in pins.items():
            if pin in OUTPUTS or (MACRO.match(cell) and pin.endswith("_out")):
                outputs[name].extend(nets)
            else:
                for net in nets:
                    loads[net].append((cell, name, pin))
    if not repair:
        print(f"hold_repair_count: no instance named {args.prefix}* in {args.netlist}")

    # Source of each chain, through the repair cells and other buffers before it
    buffers = {pins["Y"][0]: pins["A"][0] for cell, name, pins in cells if BUFFER.match(cell) and set(pins) == {"A", "Y"}}

    def source(name):
        net = repair[name][1]
        while net in buffers:
            net = buffers[net]
        return net

    # Ends of the paths through a net: SRAM inputs, scan inputs, output ports or other register inputs, found
    # through the logic after it
    ends = {}

    def ends_of(net):
        if net in ends:
            return ends[net]
        ends[net] = set()
        found = {"ports"} if net in ports["output"] else set()
        for cell, load, pin in loads[net]:
            if MACRO.match(cell):
                found.add("sram_inputs")
            elif SEQUENTIAL.match(cell):
                found.add("scan_steps" if pin == "SI" else "other")
            else:
                for output in outputs[load]:
                    found |= ends_of(output)
        ends[net] = found
        return found

    sys.setrecursionlimit(1000000)
    counts = collections.Counter()
    by_cell = collections.defaultdict(collections.Counter)
    for name, (cell, _, output) in repair.items():
        found = ends_of(output)
        if source(name) in ports["input"]:
            found = found | {"ports"}
        cause = next((cause for cause in CAUSES if cause in found), "other")
        counts[cause] += 1
        by_cell[cause][cell] += 1

    total = sum(counts.values())
    print(f"{'cause':12} {'cells':>7}  cells by type")
    for cause in CAUSES:
        kinds = ", ".join(f"{cell} {number}" for cell, number in sorted(by_cell[cause].items()))
        print(f"{cause:12} {counts[cause]:7d}  {kinds}")
    print(f"{'total':12} {total:7d}  of {len(cells)} instances")
    if args.max is not None and total > args.max:
        row = pending_row(args.pending, args.key) if args.pending else None
        if row is not None:
            print(f"hold_repair_count: OPEN, {total} hold-repair cells, above {args.max}; listed in {args.pending}: {row}")
            return 0
        print(f"hold_repair_count: FAIL, {total} hold-repair cells, above {args.max}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
