#!/usr/bin/env python3
"""Cells of the synthesized mslsu netlist by part of the design."""

import argparse
import fnmatch
import glob
import gzip
import re
import sys
from collections import Counter, defaultdict, deque

# Parts, first match wins
# Registers and macros name their part. Port registers start no walk, so the converters and selects in front
# of them are counted with the logic that feeds them, as the floorplan does.
PARTS = [
    ("SRAM wrappers and macros", ["*.held_rdata*", "*.u_macro"], True),
    ("register-file port registers", ["u_front_end.u_request_skid.*", "u_back_end.u_return_path.u_port.*"], False),
    ("L1 port registers", ["u_back_end.u_l1_request.u_port.*"], False),
    ("L2 port registers", ["u_l2_link.u_fabric_side.l2_req_*", "u_l2_link.u_fabric_side.return_data*"], False),
    ("per-pixel dirty bits and their select", ["u_mask_cache.u_tags.dirty_bits*"], True),
    ("valid and LRU bits", ["u_mask_cache.u_tags.*"], True),
    ("L2 link reset handshake", ["u_l2_link.u_core_handshake.*", "u_l2_link.u_fabric_handshake.*"], True),
    ("L2 link FIFOs, retention and fabric side", ["u_l2_link.*"], True),
    ("reset synchronizers", ["u_core_reset.*", "u_fabric_reset.*"], True),
    ("descriptor table", ["u_front_end.u_descriptor_table.*"], True),
    ("store merge and pack converters", ["u_front_end.u_store_merge.*"], True),
    ("front end: tile address, split, replay, credits", ["u_front_end.*"], True),
    ("write buffer", ["u_mask_cache.u_write_buffer.*"], True),
    ("mask pipeline T3 to W, rewrite, miss handler", ["u_mask_cache.*"], True),
    ("return path and unpack converters", ["u_back_end.u_return_path.*"], True),
    ("reorder buffer", ["u_back_end.u_reorder_buffer.*"], True),
    ("L1 request queue", ["u_back_end.u_l1_request.*"], True),
    ("store-data queue", ["u_back_end.u_store_queue.*"], True),
]
REGISTER_CELLS = ("DFF", "SDF", "ICG")

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(r"\bdirection\s*:\s*(\w+)")


def directions(lib_dir):
    """{cell: {pin: direction}} from every Liberty file of the platform."""
    found = {}
    for path in glob.glob(f"{lib_dir}/*.lib") + glob.glob(f"{lib_dir}/*.lib.gz"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(LIB_CELL.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            pins = found.setdefault(cell.group(1), {})
            headers = list(LIB_PIN.finditer(text, cell.end(), end))
            for number, header in enumerate(headers):
                stop = headers[number + 1].start() if number + 1 < len(headers) else end
                direction = LIB_DIRECTION.search(text, header.end(), stop)
                if direction:
                    pins[header.group(1)] = direction.group(1)
    return found


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+mslsu\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit("cell_budget: no module mslsu in the netlist")
    outputs = set()
    cells = []
    for statement in body.group(1).split(";"):
        declaration = re.match(r"\s*output\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.*)", statement, re.S)
        if declaration:
            for name in declaration.group(2).split(","):
                outputs.add(name.strip())
            continue
        head = INSTANCE.match(statement)
        if not head or head.group(1) in ("input", "wire", "assign", "module", "output"):
            continue
        pins = {pin: [bit.strip() for bit in net.strip().strip("{}").split(",")]
                for pin, net in CONNECTION.findall(head.group(3))}
        cells.append((head.group(1), head.group(2).strip().lstrip("\\"), pins))
    return cells, outputs


def part_of(name):
    for part, patterns, walks in PARTS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return part, walks
    return None, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lib-dir", required=True, help="folder of the platform's Liberty files")
    args = parser.parse_args()

    pin_directions = directions(args.lib_dir)
    cells, outputs = read_netlist(args.netlist)
    missing = sorted({cell for cell, _, _ in cells if cell not in pin_directions})
    if missing:
        sys.exit(f"cell_budget: no Liberty view of {', '.join(missing[:5])}")

    # Drivers of each net
    driver = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            direction = pin_directions[cell].get(pin)
            if direction is None:
                sys.exit(f"cell_budget: {cell} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    driver[net] = index
                else:
                    loads[net].append(index)

    # Each gate joins the part of the nearest register or macro that it feeds, by a walk backwards from all of
    # them at once.
    label = {}
    queue = deque()
    for index, (cell, name, pins) in enumerate(cells):
        part, walks = part_of(name)
        is_storage = cell.startswith(REGISTER_CELLS) or cell.startswith("fake")
        if part and is_storage:
            label[index] = part
            if walks:
                queue.append(index)
    while queue:
        index = queue.popleft()
        cell, _, pins = cells[index]
        for pin, nets in pins.items():
            if pin_directions[cell][pin] == "output":
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in label:
                    label[source] = label[index]
                    queue.append(source)

    # Gates that feed only port registers or ports, such as the unpack converters, join the part of the
    # nearest register or macro that drives them.
    queue = deque(label)
    while queue:
        index = queue.popleft()
        cell, _, pins = cells[index]
        for pin, nets in pins.items():
            if pin_directions[cell][pin] != "output":
                continue
            for net in nets:
                for sink in loads[net]:
                    if sink not in label:
                        label[sink] = label[index]
                        queue.append(sink)

    registers = Counter()
    gates = Counter()
    kinds = Counter()
    macros = 0
    for index, (cell, name, pins) in enumerate(cells):
        part = label.get(index, "gates driven by ports only or constants")
        if cell.startswith("fake"):
            macros += 1
        elif cell.startswith(REGISTER_CELLS):
            registers[part] += 1
            kinds[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
        else:
            gates[part] += 1

    order = [part for part, _, _ in PARTS] + ["gates driven by ports only or constants"]
    print(f"{'part':48s} {'registers':>9s} {'gates':>7s} {'cells':>7s}")
    for part in order:
        if registers[part] or gates[part]:
            print(f"{part:48s} {registers[part]:9d} {gates[part]:7d} {registers[part] + gates[part]:7d}")
    total_registers = sum(registers.values())
    total_gates = sum(gates.values())
    print(f"{'standard cells':48s} {total_registers:9d} {total_gates:7d} {total_registers + total_gates:7d}")
    print(f"macros {macros}")
    print("register kinds: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))


if __name__ == "__main__":
    main()
