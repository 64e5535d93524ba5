#!/usr/bin/env python3
"""Checks the hand-off views of mslsu against each other: files, pins, clocks and corner order."""

import gzip
import re
import statistics
import sys
from pathlib import Path

TOP = "mslsu"
CORNERS = ["SS", "TT", "FF"]
CLOCKS = {"clk_core", "clk_fabric"}
FILES = ["mslsu.v", "mslsu.lef", "mslsu.spef", "mslsu.gds", "func.sdc", "scan_shift.sdc", "memory_map.csv", "scan_chains.txt"] + [
    f"mslsu_{corner}.lib" for corner in CORNERS
]


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def netlist_ports(text):
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {TOP} in the netlist")
    body = match.group(1)
    ports = set()
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M
    ):
        for name in names.split(","):
            ports.update(bits(name.strip().lstrip("\\"), msb or None, lsb or None))
    return ports


def lef_pins(text):
    match = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {TOP} in the LEF")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        pins[name] = use.group(1) if use else "SIGNAL"
    return {name for name, use in pins.items() if use not in ("POWER", "GROUND")}, pins


def groups(text, kind):
    """Yields (name, body) of every Liberty group of one kind, by brace matching."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced group {kind}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end() : position - 1]


def liberty_view(text):
    cells = list(groups(text, "cell"))
    if len(cells) != 1 or cells[0][0] != TOP:
        raise ValueError(f"expected one cell {TOP}, found {[name for name, _ in cells]}")
    body = cells[0][1]
    widths = {}
    for name, type_body in groups(text, "type"):
        width = re.search(r"\bbit_width\s*:\s*(\d+)", type_body)
        start = re.search(r"\bbit_from\s*:\s*(\d+)", type_body)
        end = re.search(r"\bbit_to\s*:\s*(\d+)", type_body)
        if not (width and start and end):
            raise ValueError(f"bus type {name} without bit_width, bit_from and bit_to")
        widths[name] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    for name, bus_body in groups(body, "bus"):
        bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", bus_body)
        if not bus_type or bus_type.group(1) not in widths:
            raise ValueError(f"bus {name} without a known bus_type")
        for bit in bits(name, *widths[bus_type.group(1)]):
            pins[bit] = bus_body
    for name, pin_body in groups(body, "pin"):
        name = name.strip()
        if "[" in name or name not in pins:
            pins[name] = pin_body
    return pins


def clock_to_output(pins):
    """Mean of every rising-edge arc's delay table, over all output pins."""
    values = []
    for body in pins.values():
        if not re.search(r"\bdirection\s*:\s*output", body):
            continue
        for _, arc in groups(body, "timing"):
            if not re.search(r"\btiming_type\s*:\s*\"?rising_edge", arc):
                continue
            for kind in ("cell_rise", "cell_fall"):
                for _, table in groups(arc, kind):
                    numbers = re.search(r"\bvalues\s*\((.*?)\)\s*;", table, re.S)
                    if numbers:
                        values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", numbers.group(1))]
    return statistics.mean(values) if values else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_handoff.py HANDOFF_DIR")
    folder = Path(sys.argv[1])
    errors = []

    missing = [name for name in FILES if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        print("FAIL: missing or empty: " + ", ".join(missing))
        sys.exit(1)

    # Pins of the netlist, the abstract and every timing view
    ports = netlist_ports(read_text(folder / "mslsu.v"))
    lef_signal, lef_all = lef_pins(read_text(folder / "mslsu.lef"))
    power = sorted(set(lef_all) - lef_signal)
    print(f"netlist ports {len(ports)}, LEF signal pins {len(lef_signal)}, LEF supply pins {power}")
    if lef_signal != ports:
        errors.append(f"LEF and netlist differ: {sorted(lef_signal ^ ports)[:10]}")
    if len(power) < 2:
        errors.append("LEF has fewer than two supply pins")

    delays = {}
    for corner in CORNERS:
        pins = liberty_view(read_text(folder / f"mslsu_{corner}.lib"))
        print(f"{corner}: {len(pins)} pins", end="")
        if set(pins) != ports:
            errors.append(f"{corner} view and netlist differ: {sorted(set(pins) ^ ports)[:10]}")
        for clock in sorted(CLOCKS):
            if not re.search(r"\bclock\s*:\s*true", pins.get(clock, "")):
                errors.append(f"{corner} view: {clock} is not a clock pin")
        delays[corner] = clock_to_output(pins)
        if delays[corner] is None:
            errors.append(f"{corner} view has no clock-to-output arc")
            print()
        else:
            print(f", mean clock-to-output {delays[corner]:.4f}")

    # Corner order: each view carries its own corner's delays
    if None not in delays.values() and not delays["FF"] < delays["TT"] < delays["SS"]:
        errors.append(f"clock-to-output is not FF < TT < SS: {delays}")

    # Parasitics and layout
    spef_head = (folder / "mslsu.spef").open().read(2000)
    if not re.search(rf'^\*DESIGN\s+"?{TOP}"?', spef_head, re.M):
        errors.append("SPEF does not name the design")
    if (folder / "mslsu.gds").open("rb").read(4) != b"\x00\x06\x00\x02":
        errors.append("GDS does not start with a header record")

    for error in errors:
        print("FAIL: " + error)
    if errors:
        sys.exit(1)
    print("hand-off views: pass")


if __name__ == "__main__":
    main()
