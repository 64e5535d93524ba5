#!/usr/bin/env python3
"""Compares the hand-off timing models of mslsu with the block's own timing at the same corner."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
INTERFACES = [
    ("rf", re.compile(r"rf_")),
    ("l1", re.compile(r"l1_")),
    ("l2", re.compile(r"l2_")),
    ("scan", re.compile(r"(scan_in|scan_out|scan_en|test_mode)\b")),
]
FIGURES = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "output_max": "rising_edge",
    "output_min": "rising_edge",
}
RELATIVE_BOUND = 0.01
ABSOLUTE_BOUND = 0.5
SHOWN_FAULTS = 30


class ParseError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(
    r"""\s*(?:
        (?P<comment>/\*.*?\*/)
      | (?P<continuation>\\\n)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<punct>[{}():;,])
      | (?P<word>[^\s{}():;,"\\]+)
    )""",
    re.S | re.X,
)


def tokens(text, name):
    position = 0
    line = 1
    end = len(text)
    while True:
        while position < end and text[position] in " \t\r\n":
            if text[position] == "\n":
                line += 1
            position += 1
        if position >= end:
            return
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ParseError(f"{name}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        line += text.count("\n", position, match.end()) - (value.count("\n") if kind == "string" else 0)
        position = match.end()
        if kind in ("comment", "continuation"):
            continue
        yield kind, value, line


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def read_liberty(path):
    text = path.read_text()
    stream = tokens(text, path.name)

    def take():
        try:
            return next(stream)
        except StopIteration:
            raise ParseError(f"{path.name}: ends inside a group") from None

    def expect(value, got):
        if got[1] != value:
            raise ParseError(f"{path.name}:{got[2]}: expected {value!r}, found {got[1]!r}")

    def arguments():
        args = []
        while True:
            kind, value, line = take()
            if value == ")":
                return args
            if value == ",":
                continue
            if kind not in ("word", "string"):
                raise ParseError(f"{path.name}:{line}: unexpected {value!r} in a list")
            args.append(unquote(value))

    def body(group):
        while True:
            kind, value, line = take()
            if value == "}":
                return
            if kind != "word":
                raise ParseError(f"{path.name}:{line}: unexpected {value!r}")
            following = take()
            if following[1] == ":":
                parts = []
                while True:
                    item = take()
                    if item[1] == ";":
                        break
                    if item[1] in "{}()":
                        raise ParseError(f"{path.name}:{item[2]}: unexpected {item[1]!r} in {value}")
                    parts.append(unquote(item[1]))
                group.attributes[value] = " ".join(parts)
            elif following[1] == "(":
                args = arguments()
                after = take()
                if after[1] == "{":
                    child = Group(value, args, line)
                    body(child)
                    group.groups.append(child)
                elif after[1] == ";":
                    group.complex.setdefault(value, []).append(args)
                else:
                    raise ParseError(f"{path.name}:{after[2]}: expected '{{' or ';' after {value}(...)")
            else:
                raise ParseError(f"{path.name}:{following[2]}: expected ':' or '(' after {value}")

    kind, value, line = take()
    if value != "library":
        raise ParseError(f"{path.name}:{line}: expected library, found {value!r}")
    expect("(", take())
    library = Group("library", arguments(), line)
    expect("{", take())
    body(library)
    rest = next(stream, None)
    if rest is not None:
        raise ParseError(f"{path.name}:{rest[2]}: text after the library")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{where}: not a list of numbers: {text[:60]!r}") from None


class Table:
    """An NLDM table with its axes named by variable, looked up as a timer does."""

    def __init__(self, group, templates, where):
        self.where = where
        template = group.name()
        if template == "scalar":
            self.variables = []
            self.axes = []
        else:
            if template not in templates:
                raise ParseError(f"{where}: unknown template {template}")
            variables, axes = templates[template]
            self.variables = list(variables)
            self.axes = list(axes)
        for index in range(len(self.variables)):
            override = group.complex.get(f"index_{index + 1}")
            if override:
                self.axes[index] = numbers(" ".join(override[0]), where)
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        shape = [len(axis) for axis in self.axes]
        if not shape:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ParseError(f"{where}: scalar table with several values")
        elif len(shape) == 1:
            flat = [value for row in self.values for value in row]
            if len(flat) != shape[0]:
                raise ParseError(f"{where}: {len(flat)} values for an axis of {shape[0]}")
            self.values = [flat]
        elif len(shape) == 2:
            if len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
                raise ParseError(f"{where}: values do not fit the axes {shape}")
        else:
            raise ParseError(f"{where}: tables of more than two axes are not read")

    def lookup(self, **point):
        if not self.axes:
            return self.values[0][0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ParseError(f"{self.where}: no value given for {', '.join(missing)}")
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = bisect.bisect_right(axis, x) - 1
    index = max(0, min(index, len(axis) - 2))
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.time_unit = library.attributes.get("time_unit", "")
        if self.time_unit != "1ps":
            raise ParseError(f"{path.name}: time unit {self.time_unit!r}, expected 1ps")
        cap_unit = library.complex.get("capacitive_load_unit")
        if not cap_unit or cap_unit[0] != ["1", "fF"] and cap_unit[0] != ["1", "ff"]:
            raise ParseError(f"{path.name}: capacitance unit {cap_unit}, expected 1 fF")
        templates = {}
        for template in library.children("lu_table_template"):
            variables = []
            axes = []
            for index in (1, 2, 3):
                variable = template.attributes.get(f"variable_{index}")
                if variable is None:
                    break
                values = template.complex.get(f"index_{index}")
                if not values:
                    raise ParseError(f"{path.name}:{template.line}: template {template.name()} lacks index_{index}")
                variables.append(variable)
                axes.append(numbers(" ".join(values[0]), f"{path.name}:{template.line}"))
            templates[template.name()] = (variables, axes)
        cells = library.children("cell")
        if len(cells) != 1:
            raise ParseError(f"{path.name}: expected one cell, found {len(cells)}")
        self.pins = {}
        self.collect(cells[0], templates)

    def collect(self, group, templates):
        for child in group.groups:
            if child.kind in ("bus", "bundle"):
                self.collect(child, templates)
            elif child.kind == "pin":
                self.pins[child.name()] = Pin(child, templates, self.path.name)


class Pin:
    def __init__(self, group, templates, file_name):
        self.name = group.name()
        self.arcs = []
        for timing in group.children("timing"):
            where = f"{file_name}:{timing.line}"
            tables = {}
            for table in timing.groups:
                tables[table.kind] = Table(table, templates, where)
            self.arcs.append(
                {
                    "clock": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", ""),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                    "where": where,
                }
            )

    def arcs_of(self, timing_type, clock, early=None):
        return [
            arc
            for arc in self.arcs
            if arc["type"] == timing_type and arc["clock"] == clock and (early is None or arc["early"] == early)
        ]


def model_figure(pin, figure, clock, transition, row):
    """The model's value at the block's own slews and load, or None where the model has no such arc."""
    timing_type = FIGURES[figure]
    if figure in ("setup", "hold"):
        arcs = pin.arcs_of(timing_type, clock)
        table_name = f"{transition}_constraint"
        point = {
            "related_pin_transition": row["clock_slew"],
            "constrained_pin_transition": row["data_slew"],
        }
    else:
        arcs = pin.arcs_of(timing_type, clock, early=(figure == "output_min"))
        table_name = f"cell_{transition}"
        point = {
            "input_net_transition": row["clock_slew"],
            "total_output_net_capacitance": row["load"],
        }
    values = []
    for arc in arcs:
        table = arc["tables"].get(table_name)
        if table is None:
            continue
        used = {variable: point[variable] for variable in table.variables if variable in point}
        unknown = [variable for variable in table.variables if variable not in point]
        if unknown:
            raise ParseError(f"{arc['where']}: table of {', '.join(unknown)}, which the block's run does not give")
        values.append(table.lookup(**used))
    if not values:
        return None
    return min(values) if figure == "output_min" else max(values)


# Block figures

COLUMNS = ["port", "direction", "figure", "clock", "transition", "value", "data_slew", "clock_slew", "load", "pin"]


def read_block(path):
    header = {}
    rows = []
    with path.open() as handle:
        lines = handle.read().splitlines()
    body = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            match = re.match(r"#\s*(\w+)\s*=\s*(.*)$", line)
            if not match:
                raise ParseError(f"{path.name}:{number}: cannot read {line!r}")
            header[match.group(1)] = match.group(2).strip()
        elif line.strip():
            body.append((number, line))
    if not body or body[0][1].split(",") != COLUMNS:
        raise ParseError(f"{path.name}: expected the columns {','.join(COLUMNS)}")
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(COLUMNS):
            raise ParseError(f"{path.name}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["direction"] not in ("input", "output"):
            raise ParseError(f"{path.name}:{number}: direction {row['direction']!r}")
        if row["figure"] not in FIGURES and row["figure"] != "untimed":
            raise ParseError(f"{path.name}:{number}: figure {row['figure']!r}")
        try:
            for key in ("value", "data_slew", "clock_slew", "load"):
                row[key] = float(row[key]) if row[key] != "" else None
        except ValueError:
            raise ParseError(f"{path.name}:{number}: not a number in {line!r}") from None
        if row["figure"] != "untimed":
            if row["transition"] not in ("rise", "fall") or row["value"] is None or row["clock_slew"] is None:
                raise ParseError(f"{path.name}:{number}: incomplete row {line!r}")
            if row["direction"] == "input" and row["data_slew"] is None:
                raise ParseError(f"{path.name}:{number}: input without its slew")
            if row["direction"] == "output" and row["load"] is None:
                raise ParseError(f"{path.name}:{number}: output without its load")
        rows.append(row)
    for key in ("corner", "design"):
        if key not in header:
            raise ParseError(f"{path.name}: no '# {key} =' line")
    return header, rows


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def bound(block):
    return max(ABSOLUTE_BOUND, RELATIVE_BOUND * abs(block))


def compare_corner(corner, model, header, rows, report, summary, faults):
    if header["corner"] != corner:
        faults.append(f"{corner}: the block's figures are of corner {header['corner']}")
        return
    ports = {row["port"] for row in rows}
    for port in sorted(ports):
        if interface_of(port) and port not in model.pins:
            faults.append(f"{corner}: port {port} is missing from the model")
    for name, _ in INTERFACES:
        members = {port for port in ports if interface_of(port) == name}
        if not members:
            faults.append(f"{corner}: no port of interface {name} in the block's figures")
            continue

        # Ports that one side times and the other does not
        for port in sorted(members):
            pin = model.pins.get(port)
            if pin is None:
                continue
            block_timed = {(row["figure"], row["clock"]) for row in rows if row["port"] == port and row["figure"] != "untimed"}
            model_timed = set()
            for arc in pin.arcs:
                for figure, timing_type in FIGURES.items():
                    if arc["type"] != timing_type:
                        continue
                    if timing_type == "rising_edge" and arc["early"] != (figure == "output_min"):
                        continue
                    model_timed.add((figure, arc["clock"]))
            for figure, clock in sorted(block_timed ^ model_timed):
                side = "the block" if (figure, clock) in block_timed else "the model"
                faults.append(f"{corner}: {port} {figure} to {clock} is timed by {side} only")

        # Every port, for the summary
        for figure in FIGURES:
            count = 0
            largest = None
            for row in rows:
                if row["port"] not in members or row["figure"] != figure or row["port"] not in model.pins:
                    continue
                value = model_figure(model.pins[row["port"]], figure, row["clock"], row["transition"], row)
                if value is None:
                    continue
                count += 1
                difference = value - row["value"]
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, f"{row['port']} {row['transition']}")
                if abs(difference) > bound(row["value"]):
                    faults.append(
                        f"{corner}: {row['port']} {figure} to {row['clock']}, {row['transition']}: "
                        f"model {value:.2f} ps, block {row['value']:.2f} ps"
                    )
            if count:
                summary.append((corner, name, figure, count, largest[0], largest[1]))

        # Worst ports
        for figure in FIGURES:
            candidates = [row for row in rows if row["port"] in members and row["figure"] == figure]
            if not candidates:
                faults.append(f"{corner}: no port of interface {name} has a {figure} figure in the block")
                continue
            for row in picks(candidates, figure, model):
                pin = model.pins.get(row["port"])
                value = model_figure(pin, figure, row["clock"], row["transition"], row) if pin else None
                label = f"{FIGURES[figure]} {row['clock']} rise, data {row['transition']}"
                if figure.startswith("output"):
                    label = f"{FIGURES[figure]} {row['clock']} rise, out {row['transition']}"
                    label += " early" if figure == "output_min" else " late"
                note = row["why"]
                if value is None:
                    faults.append(f"{corner}: the model has no {figure} arc of {row['port']} to {row['clock']}")
                    report.append((corner, name, row["port"], label, None, row["value"], None, note))
                    continue
                difference = value - row["value"]
                if abs(difference) > bound(row["value"]):
                    note += ", over the bound"
                report.append((corner, name, row["port"], label, value, row["value"], difference, note))


def picks(candidates, figure, model):
    """The block's worst row, and the model's worst where it names another port or edge."""
    smallest = figure == "output_min"
    choose = min if smallest else max
    block_worst = choose(candidates, key=lambda row: row["value"])
    block_worst = dict(block_worst, why="block worst")
    chosen = [block_worst]
    scored = []
    for row in candidates:
        pin = model.pins.get(row["port"])
        if pin is None:
            continue
        value = model_figure(pin, figure, row["clock"], row["transition"], row)
        if value is not None:
            scored.append((value, row))
    if scored:
        model_worst = choose(scored, key=lambda item: item[0])[1]
        same = all(model_worst[key] == block_worst[key] for key in ("port", "clock", "transition"))
        if same:
            chosen[0]["why"] = "worst of both"
        else:
            chosen.append(dict(model_worst, why="model worst"))
    return chosen


def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="folder with mslsu_<corner>.lib")
    parser.add_argument("block", type=Path, help="folder with the block's figures, <corner>.csv")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    report = []
    summary = []
    untimed = set()
    faults = []
    for corner in args.corners:
        try:
            model = Model(args.handoff / f"mslsu_{corner}.lib")
            header, rows = read_block(args.block / f"{corner}.csv")
        except (OSError, ParseError) as error:
            faults.append(f"{corner}: {error}")
            continue
        try:
            compare_corner(corner, model, header, rows, report, summary, faults)
            untimed.update(row["port"] for row in rows if row["figure"] == "untimed")
        except ParseError as error:
            faults.append(f"{corner}: {error}")

    widths = [6, 9, 18, 46, 9, 9, 9]
    heading = ["corner", "interface", "port", "figure", "model", "block", "diff"]
    print("  ".join(title.ljust(width) for title, width in zip(heading, widths)) + "  note")
    for corner, name, port, label, value, block, difference, note in report:
        cells = [corner, name, port, label, number(value), number(block), number(difference)]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + "  " + note)
    print()
    print("Every port and transition")
    widths = [6, 9, 10, 8, 9]
    heading = ["corner", "interface", "figure", "compared", "largest"]
    print("  ".join(title.ljust(width) for title, width in zip(heading, widths)) + "  at")
    for corner, name, figure, count, largest, where in summary:
        cells = [corner, name, figure, str(count), number(largest)]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + "  " + where)
    print()
    print(f"Bound: {RELATIVE_BOUND:.0%} of the block's figure or {ABSOLUTE_BOUND} ps, whichever is larger.")
    if untimed:
        print(f"Untimed in the block and in the model: {', '.join(sorted(untimed))}.")
    if faults:
        for fault in faults[:SHOWN_FAULTS]:
            print(f"FAIL {fault}")
        if len(faults) > SHOWN_FAULTS:
            print(f"FAIL ... and {len(faults) - SHOWN_FAULTS} more")
        print(f"check_abstract: {len(faults)} fault(s)")
        return 1
    print(f"check_abstract: {len(report)} figures agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
