#!/usr/bin/env python3
"""Worst static IR drop of one supply net and how it divides over the grid's conductors."""

import argparse
import heapq
import io
import os
import re
import sys
import time

import numpy as np

from pending import pending_row

# Sign-off resistance settings for ASAP7: ohm per square on metal, ohm per cut on vias
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401,
              "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}

# ASAP7 routing layers: track pitch in DBU, preferred direction
PITCH = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}
HORIZONTAL = {"M2", "M4", "M6", "M8"}

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEVEL = {name: level for level, name in enumerate(METALS, 1)}
CONDUCTORS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# The solver thins the nodes of a shape to no closer than ten tracks, or 10 um where that is less.
NODE_PITCH_TRACKS = 10
NODE_PITCH_LIMIT = 10000

# Model check limit
ERROR_LIMIT = 0.05

# The current file gives four significant digits, so a resistor's drop is known to about 0.1 %.
AGREEMENT_VOLTS = 1e-6
AGREEMENT_SHARE = 1e-3

DBU = 1000
COORDINATE_BITS = 20
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


def node_pitch(layer):
    return min(NODE_PITCH_LIMIT, NODE_PITCH_TRACKS * PITCH[layer])


def require_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not np.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# Sign-off IR files

def read_current(path):
    require_file(path, "current file")
    with open(path, "rb") as handle:
        data = handle.read()
    # Header
    header_end = data.find(b"\n")
    header = data[:header_end if header_end >= 0 else len(data)].decode(errors="replace").rstrip("\r")
    if header != CURRENT_HEADER:
        raise InputError(f"{path}: header is '{header}', expected '{CURRENT_HEADER}'")
    body = data[header_end + 1:] if header_end >= 0 else b""
    if not body.strip():
        raise InputError(f"{path} holds no resistor")

    # Field counts and layer names are checked on the raw bytes: splitting 1.3 M lines in Python takes
    # several times longer than the whole numeric read.
    raw = np.frombuffer(body, dtype=np.uint8)
    ends = np.flatnonzero(raw == ord("\n"))
    if len(ends) == 0 or ends[-1] != len(raw) - 1:
        ends = np.append(ends, len(raw))
    starts = np.concatenate([[0], ends[:-1] + 1])
    commas = np.flatnonzero(raw == ord(","))
    first = np.searchsorted(commas, starts)
    fields = np.searchsorted(commas, ends) - first + 1
    wrong = np.flatnonzero(fields != 7)
    if len(wrong):
        raise InputError(f"{path}:{wrong[0] + 2}: {fields[wrong[0]]} fields, expected 7")
    padded = np.append(raw, np.zeros(4, dtype=np.uint8))
    layers = []
    for field_start in (starts, commas[first + 2] + 1):
        digit = padded[field_start + 1].astype(np.int64) - ord("0")
        good = (padded[field_start] == ord("M")) & (padded[field_start + 2] == ord(","))
        good &= (digit >= 1) & (digit <= len(METALS))
        if not good.all():
            raise InputError(f"{path}:{np.argmin(good) + 2}: layer field is not one of {', '.join(METALS)}")
        layers.append(digit - 1)

    # Numbers
    try:
        table = np.loadtxt(io.BytesIO(body), delimiter=",", usecols=(1, 2, 4, 5, 6), dtype=np.float64, ndmin=2)
    except ValueError as error:
        found = re.search(r"string '(.*)' to \w+ at row (\d+), column (\d+)", str(error))
        if not found:
            raise InputError(f"{path}: {error}") from None
        text, row, column = found.group(1), int(found.group(2)), found.group(3)
        raise InputError(f"{path}:{row + 2}: field {column}, '{text}', is not a number") from None
    if len(table) != len(starts):
        raise InputError(f"{path}: {len(table)} numeric rows for {len(starts)} lines")
    bad = ~np.isfinite(table).all(axis=1)
    if bad.any():
        raise InputError(f"{path}:{int(np.argmax(bad)) + 2}: value is not a finite number")
    if (table[:, 4] < 0).any():
        raise InputError(f"{path}:{int(np.argmax(table[:, 4] < 0)) + 2}: negative current in an unsigned file")
    coordinates = np.rint(table[:, :4] * DBU).astype(np.int64)
    return {
        "layer0": layers[0], "x0": coordinates[:, 0], "y0": coordinates[:, 1],
        "layer1": layers[1], "x1": coordinates[:, 2], "y1": coordinates[:, 3],
        "current": table[:, 4],
    }


def read_voltage(path):
    require_file(path, "voltage file")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header is '{header}', expected '{VOLTAGE_HEADER}'")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            where = f"{path}:{line_number}"
            if len(fields) != 6:
                raise InputError(f"{where}: {len(fields)} fields, expected 6")
            if not fields[0]:
                raise InputError(f"{where}: no instance name")
            if fields[2] not in LEVEL:
                raise InputError(f"{where}: layer '{fields[2]}' is not one of {', '.join(METALS)}")
            rows.append((fields[0], fields[1], fields[2], number(fields[3], where), number(fields[4], where),
                         number(fields[5], where)))
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


# Macro LEF

def lef_dbu(text, where):
    return int(round(number(text, where) * DBU))


def read_lef(paths):
    macros = {}
    for path in paths:
        require_file(path, "LEF")
        tokens = []
        with open(path) as handle:
            for line in handle:
                tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
        found = 0
        position = 0
        macro = pin = layer = None
        while position < len(tokens):
            token = tokens[position]
            where = f"{path}, macro {macro['name'] if macro else '-'}"
            if token == "PROPERTYDEFINITIONS":
                while position < len(tokens) and tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    position += 1
                position += 2
            elif token == "MACRO":
                macro = {"name": tokens[position + 1], "size": None, "origin": (0, 0), "pins": {}}
                macros[macro["name"]] = macro
                found += 1
                position += 2
            elif macro is None:
                position += 1
            elif token == "END" and tokens[position + 1:position + 2] == [macro["name"]]:
                macro = pin = None
                position += 2
            elif token == "SIZE":
                macro["size"] = (lef_dbu(tokens[position + 1], where), lef_dbu(tokens[position + 3], where))
                position += 4
            elif token == "ORIGIN" and pin is None:
                macro["origin"] = (lef_dbu(tokens[position + 1], where), lef_dbu(tokens[position + 2], where))
                position += 3
            elif token == "PIN":
                pin = macro["pins"].setdefault(tokens[position + 1], [])
                layer = None
                position += 2
            elif token == "LAYER" and pin is not None:
                layer = tokens[position + 1]
                position += 2
            elif token == "RECT" and pin is not None:
                position += 1
                if tokens[position] == "MASK":
                    position += 2
                x0, y0, x1, y1 = (lef_dbu(text, where) for text in tokens[position:position + 4])
                pin.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 4
            elif token == "POLYGON" and pin is not None and layer in LEVEL:
                raise InputError(f"{where}: polygon pin shapes on {layer} are not supported")
            elif token == "OBS":
                pin = None
                position += 1
            else:
                position += 1
        if not found:
            raise InputError(f"{path} defines no macro")
    for macro in macros.values():
        if macro["size"] is None:
            raise InputError(f"macro {macro['name']} has no SIZE")
    return macros


def place(x, y, orient, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    return height - y, width - x


def place_rect(rect, orient, width, height, at):
    x0, y0 = place(rect[0], rect[1], orient, width, height)
    x1, y1 = place(rect[2], rect[3], orient, width, height)
    return (min(x0, x1) + at[0], min(y0, y1) + at[1], max(x0, x1) + at[0], max(y0, y1) + at[1])


# Routed DEF

def def_statements(handle):
    tokens = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END ") and not tokens:
            return
        for token in stripped.split():
            if token == ";":
                if tokens:
                    yield tokens
                tokens = []
            elif token.endswith(";") and token[0] not in "()":
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise InputError("DEF ends inside a section")


def points(tokens, position, where):
    found = []
    while position < len(tokens) and tokens[position] == "(":
        if ")" not in tokens[position:position + 5]:
            raise InputError(f"{where}: unclosed point")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in (2, 3):
            raise InputError(f"{where}: bad point {' '.join(tokens[position:end + 1])}")
        point = []
        for axis, text in enumerate(values):
            if text == "*":
                if not found or axis == 2:
                    raise InputError(f"{where}: '*' without a previous point")
                point.append(found[-1][axis])
            else:
                point.append(int(round(number(text, where))))
        found.append((point[0], point[1], point[2] if len(point) == 3 else 0))
        position = end + 1
    return found, position


def corners_rect(corners, where):
    if len(corners) != 2:
        raise InputError(f"{where}: a rectangle needs two points")
    (x0, y0, _), (x1, y1, _) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def parse_via(tokens, where):
    fields = {}
    rects = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        key = tokens[position + 1]
        if key == "RECT":
            layer = tokens[position + 2]
            corners, position = points(tokens, position + 3, where)
            rects.append((layer, corners_rect(corners, where)))
        elif key == "POLYGON":
            raise InputError(f"{where}: polygon via shapes are not supported")
        else:
            end = position + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[key] = tokens[position + 2:end]
            position = end

    metals, cuts = [], []
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise InputError(f"{where}: via cut patterns are not supported")
        try:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise InputError(f"{where}: incomplete generated via") from None
        if bottom not in LEVEL or top not in LEVEL:
            raise InputError(f"{where}: via between {bottom} and {top}")
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        left, low = origin_x - width // 2, origin_y - height // 2
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + space_x)
                y = low + row * (cut_height + space_y)
                cuts.append((x, y, x + cut_width, y + cut_height))
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            metals.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                                   left + width + enclose_x + shift_x, low + height + enclose_y + shift_y)))
    else:
        for layer, rect in rects:
            if layer in LEVEL:
                metals.append((layer, rect))
            elif re.fullmatch(r"V\d", layer):
                cuts.append(rect)
            else:
                raise InputError(f"{where}: via shape on layer {layer}")
        layers = sorted({layer for layer, _ in metals}, key=LEVEL.get)
        if len(layers) != 2 or not cuts:
            raise InputError(f"{where}: via does not join two metal layers through cuts")
        bottom, top = layers
    if LEVEL[top] != LEVEL[bottom] + 1:
        raise InputError(f"{where}: via joins {bottom} to {top}")
    return {"metals": metals, "cuts": cuts, "bottom": bottom, "top": top}


TECHNOLOGY_VIA = re.compile(r"VIA(\d)(\d)(?:_\w*)?", re.IGNORECASE)


def technology_via(name):
    match = TECHNOLOGY_VIA.fullmatch(name)
    if not match:
        return None
    bottom, top = f"M{match.group(1)}", f"M{match.group(2)}"
    if bottom not in LEVEL or top not in LEVEL or LEVEL[top] != LEVEL[bottom] + 1:
        return None
    return {"metals": [], "cuts": [(0, 0, 0, 0)], "bottom": bottom, "top": top}


def segment_rect(start, end, width, where):
    # Special wires end flush with their points unless a point gives an extension.
    half = width // 2
    (x0, y0, extend0), (x1, y1, extend1) = start, end
    if y0 == y1:
        if x0 > x1:
            (x0, extend0), (x1, extend1) = (x1, extend1), (x0, extend0)
        return (x0 - extend0, y0 - half, x1 + extend1, y0 + width - half)
    if x0 == x1:
        if y0 > y1:
            (y0, extend0), (y1, extend1) = (y1, extend1), (y0, extend0)
        return (x0 - half, y0 - extend0, x0 + width - half, y1 + extend1)
    raise InputError(f"{where}: diagonal special wire")


def parse_special_net(tokens, vias, where):
    wires, placed, connections = [], [], []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(tuple(tokens[position + 1:end]))
        position = end + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[position + 1]
            width = int(number(tokens[position + 2], where))
            position += 3
            while tokens[position:position + 1] == ["+"] and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[position + 1] == "STYLE":
                    raise InputError(f"{where}: wire styles are not supported")
                position += 3
            previous = None
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                if tokens[position] == "(":
                    found, position = points(tokens, position, where)
                    for point in found:
                        if previous is not None and previous[:2] != point[:2] and layer in LEVEL:
                            wires.append((layer, segment_rect(previous, point, width, where)))
                        previous = point
                elif tokens[position] == "MASK":
                    position += 2
                else:
                    name = tokens[position]
                    if vias.get(name) is None and technology_via(name) is None:
                        raise InputError(f"{where}: via {name} is not defined")
                    if previous is None:
                        raise InputError(f"{where}: via {name} has no location")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    position += 1
                    if tokens[position:position + 1] == ["DO"]:
                        columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                        step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            placed.append((name, previous[0] + column * step_x, previous[1] + row * step_y))
        elif token == "+" and tokens[position + 1:position + 2] == ["RECT"]:
            layer = tokens[position + 2]
            corners, position = points(tokens, position + 3, where)
            if layer in LEVEL:
                wires.append((layer, corners_rect(corners, where)))
        elif token == "+" and tokens[position + 1:position + 2] == ["POLYGON"]:
            raise InputError(f"{where}: polygon wires are not supported")
        else:
            position += 1
    return wires, placed, connections


def pin_rects(tokens, where):
    ports = [[]]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "PORT" and ports[-1]:
            ports.append([])
        if token == "LAYER":
            layer = tokens[position + 1]
            position += 2
            while position < len(tokens) and tokens[position] != "(":
                position += 2
            corners, position = points(tokens, position, where)
            ports[-1].append(("shape", layer, corners_rect(corners, where)))
            continue
        if token == "POLYGON":
            raise InputError(f"{where}: polygon pins are not supported")
        if token in ("PLACED", "FIXED", "COVER"):
            corners, after = points(tokens, position + 1, where)
            if not corners or after >= len(tokens) or tokens[after] not in ORIENTS:
                raise InputError(f"{where}: bad pin placement")
            ports[-1].append(("place", corners[0][0], corners[0][1], tokens[after]))
            position = after + 1
            continue
        position += 1

    rects = []
    for port in ports:
        shapes = [item for item in port if item[0] == "shape"]
        placements = [item for item in port if item[0] == "place"]
        if shapes and not placements:
            raise InputError(f"{where}: pin shapes without a placement")
        for _, x, y, orient in placements:
            for _, layer, rect in shapes:
                if layer in LEVEL:
                    rects.append((layer, place_rect(rect, orient, 0, 0, (x, y))))
    return rects


def read_def(path, net, macros):
    require_file(path, "DEF")
    layout = {"dbu": None, "vias": {}, "components": {}, "pins": [], "wires": [], "placed": [], "connections": [],
              "use": None}
    seen = set()
    found_net = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and len(words) > 3:
                layout["dbu"] = int(number(words[3], f"{path}, UNITS"))
            elif keyword == "VIAS":
                for tokens in def_statements(handle):
                    layout["vias"][tokens[1]] = parse_via(tokens, f"{path}, via {tokens[1]}")
            elif keyword == "COMPONENTS":
                seen.add(keyword)
                for tokens in def_statements(handle):
                    if len(tokens) < 3 or tokens[2] not in macros:
                        continue
                    for position, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            orient = tokens[position + 5]
                            if orient not in ORIENTS:
                                raise InputError(f"{path}: component {tokens[1]} has orientation {orient}")
                            at = (int(tokens[position + 2]), int(tokens[position + 3]))
                            layout["components"][tokens[1]] = (tokens[2], at, orient)
                            break
            elif keyword == "PINS":
                seen.add(keyword)
                for tokens in def_statements(handle):
                    if "NET" in tokens and tokens[tokens.index("NET") + 1] == net:
                        layout["pins"].extend(pin_rects(tokens, f"{path}, pin {tokens[1]}"))
            elif keyword == "SPECIALNETS":
                seen.add(keyword)
                for tokens in def_statements(handle):
                    if tokens[1] != net:
                        continue
                    found_net = True
                    if "USE" in tokens:
                        layout["use"] = tokens[tokens.index("USE") + 1]
                    wires, placed, connections = parse_special_net(tokens, layout["vias"], f"{path}, net {net}")
                    layout["wires"].extend(wires)
                    layout["placed"].extend(placed)
                    layout["connections"].extend(connections)
            if {"COMPONENTS", "PINS", "SPECIALNETS"} <= seen:
                break
    if layout["dbu"] != DBU:
        raise InputError(f"{path}: DEF units are {layout['dbu']} per micron, expected {DBU}")
    if not found_net:
        raise InputError(f"{path}: no special net {net}")
    if not layout["wires"] and not layout["placed"]:
        raise InputError(f"{path}: special net {net} has no wire")
    if not layout["pins"]:
        raise InputError(f"{path}: net {net} has no block pin")
    return layout


# Shapes of one layer

def merged_intervals(starts, ends):
    order = np.argsort(starts, kind="stable")
    result = []
    for start, end in zip(starts[order].tolist(), ends[order].tolist()):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        else:
            result.append([start, end])
    return result


# Groups that cannot touch
def separate_groups(rects):
    pending = [np.arange(len(rects))]
    axis = 1
    quiet = 0
    while quiet < 2:
        split = []
        for members in pending:
            low, high = rects[members, axis], rects[members, axis + 2]
            order = np.argsort(low, kind="stable")
            reach = np.maximum.accumulate(high[order])
            breaks = np.flatnonzero(low[order][1:] > reach[:-1]) + 1
            split.extend(np.split(members[order], breaks))
        quiet = quiet + 1 if len(split) == len(pending) else 0
        pending = split
        axis = 1 - axis
    return pending


def decompose(rects, horizontal):
    if len(rects) == 0:
        return np.zeros((0, 4), dtype=np.int64)
    if not horizontal:
        return decompose(rects[:, [1, 0, 3, 2]], True)[:, [1, 0, 3, 2]]
    pieces = []
    for members in separate_groups(rects):
        group = rects[members]
        if len(group) == 1:
            pieces.append(tuple(group[0].tolist()))
            continue
        levels = np.unique(np.concatenate([group[:, 1], group[:, 3]])).tolist()
        open_pieces = {}
        for low, high in zip(levels[:-1], levels[1:]):
            active = group[(group[:, 1] <= low) & (group[:, 3] >= high)]
            spans = {tuple(span) for span in merged_intervals(active[:, 0], active[:, 2])}
            for span in [span for span in open_pieces if span not in spans]:
                pieces.append((span[0], open_pieces.pop(span), span[1], low))
            for span in spans:
                open_pieces.setdefault(span, low)
        for span, start in open_pieces.items():
            pieces.append((span[0], start, span[1], levels[-1]))
    return np.array(pieces, dtype=np.int64).reshape(-1, 4)


class ShapeIndex:
    BUCKET = 2000

    def __init__(self, pieces):
        self.pieces = pieces
        column0, row0 = pieces[:, 0] // self.BUCKET, pieces[:, 1] // self.BUCKET
        columns = pieces[:, 2] // self.BUCKET - column0 + 1
        counts = columns * (pieces[:, 3] // self.BUCKET - row0 + 1)
        owner = np.repeat(np.arange(len(pieces)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        span = np.repeat(columns, counts)
        keys = ((np.repeat(column0, counts) + offset % span) << 32) | (np.repeat(row0, counts) + offset // span)
        order = np.argsort(keys, kind="stable")
        self.keys, self.owner = keys[order], owner[order]

    def containing(self, xs, ys):
        empty = np.zeros(0, dtype=np.int64)
        if len(self.pieces) == 0 or len(xs) == 0:
            return empty, empty
        keys = ((xs // self.BUCKET) << 32) | (ys // self.BUCKET)
        start = np.searchsorted(self.keys, keys, "left")
        stop = np.searchsorted(self.keys, keys, "right")
        point = np.arange(len(xs))
        found_points, found_pieces = [empty], [empty]
        step = 0
        while True:
            live = start + step < stop
            if not live.any():
                break
            candidate = self.owner[start[live] + step]
            rect = self.pieces[candidate]
            px, py = xs[live], ys[live]
            inside = (rect[:, 0] <= px) & (px <= rect[:, 2]) & (rect[:, 1] <= py) & (py <= rect[:, 3])
            found_points.append(point[live][inside])
            found_pieces.append(candidate[inside])
            step += 1
        return np.concatenate(found_points), np.concatenate(found_pieces)


# Grid model

def pack(layer, xs, ys):
    return (layer << (2 * COORDINATE_BITS)) | (xs << COORDINATE_BITS) | ys


class Grid:
    def __init__(self, current, layout, macros):
        self.current = current
        self.layout = layout
        # Final nodes
        limit = 1 << COORDINATE_BITS
        for axis in ("x0", "y0", "x1", "y1"):
            if (current[axis] < 0).any() or (current[axis] >= limit).any():
                raise InputError(f"current file: a node lies outside 0 .. {limit / DBU:.0f} um")
        keys0 = pack(current["layer0"], current["x0"], current["y0"])
        keys1 = pack(current["layer1"], current["x1"], current["y1"])
        self.keys, inverse = np.unique(np.concatenate([keys0, keys1]), return_inverse=True)
        self.node0, self.node1 = inverse[:len(keys0)], inverse[len(keys0):]
        self.layer = self.keys >> (2 * COORDINATE_BITS)
        self.x = (self.keys >> COORDINATE_BITS) & (limit - 1)
        self.y = self.keys & (limit - 1)

        # Shapes of the net
        raw = {layer: [] for layer in METALS}
        self.terminals = self.macro_terminals(macros, raw)
        for layer, rect in layout["wires"] + layout["pins"]:
            raw[layer].append(rect)
        for name, x, y in layout["placed"]:
            via = layout["vias"].get(name) or technology_via(name)
            for layer, rect in via["metals"]:
                raw[layer].append((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))

        # Pieces and their node order
        self.pieces, self.index, self.entries = {}, {}, {}
        self.outside = 0
        for layer in METALS:
            rects = np.array(raw[layer], dtype=np.int64).reshape(-1, 4)
            self.pieces[layer] = decompose(rects, layer in HORIZONTAL)
            self.index[layer] = ShapeIndex(self.pieces[layer])
            self.entries[layer] = self.thinning_order(layer)

    def macro_terminals(self, macros, raw):
        connections = self.layout["connections"]
        every = {item[1] for item in connections if len(item) == 2 and item[0] == "*"}
        named = {item for item in connections if len(item) == 2}
        terminals = {}
        for instance, (master, at, orient) in self.layout["components"].items():
            macro = macros[master]
            shapes = []
            for pin, geometry in macro["pins"].items():
                if pin not in every and (instance, pin) not in named:
                    continue
                for layer, rect in geometry:
                    if layer not in LEVEL:
                        continue
                    shifted = (rect[0] - macro["origin"][0], rect[1] - macro["origin"][1],
                               rect[2] - macro["origin"][0], rect[3] - macro["origin"][1])
                    placed = place_rect(shifted, orient, macro["size"][0], macro["size"][1], at)
                    raw[layer].append(placed)
                    shapes.append((layer, placed))
            if shapes:
                terminals[instance] = (master, shapes)
        return terminals

    def thinning_order(self, layer):
        # Each shape thins its nodes taking first those shared with another shape, then those on its centre
        # lines, then the rest, each set by x then y. A node absorbs every unabsorbed node within half the node
        # pitch, so a node the solver dropped went to the first final node in this order that lies that close.
        nodes = np.flatnonzero(self.layer == LEVEL[layer] - 1)
        point, piece = self.index[layer].containing(self.x[nodes], self.y[nodes])
        count = np.bincount(point, minlength=len(nodes))
        self.outside += int((count == 0).sum())
        rects = self.pieces[layer][piece]
        xs, ys = self.x[nodes[point]], self.y[nodes[point]]
        central = (xs == (rects[:, 0] + rects[:, 2]) // 2) | (ys == (rects[:, 1] + rects[:, 3]) // 2)
        group = np.where(count[point] > 1, 0, np.where(central, 1, 2))
        keys = ((piece * 4 + group) << (2 * COORDINATE_BITS)) | (xs << COORDINATE_BITS) | ys
        order = np.argsort(keys, kind="stable")
        return {"keys": keys[order], "node": nodes[point][order]}

    def keeper(self, layer, xs, ys):
        xs = np.asarray(xs, dtype=np.int64)
        ys = np.asarray(ys, dtype=np.int64)
        keys = pack(np.int64(LEVEL[layer] - 1), xs, ys)
        found = np.minimum(np.searchsorted(self.keys, keys), len(self.keys) - 1)
        result = np.where(self.keys[found] == keys, found, -1)
        table, owners = self.entries[layer]["keys"], self.entries[layer]["node"]
        size = len(table)
        waiting = np.flatnonzero(result < 0)
        if len(waiting) == 0 or size == 0:
            return result

        # Shape of each point
        point, piece = self.index[layer].containing(xs[waiting], ys[waiting])
        alone = np.bincount(point, minlength=len(waiting))[point] == 1
        targets, piece = waiting[point[alone]], piece[alone]

        radius = node_pitch(layer) // 2
        mask = (1 << COORDINATE_BITS) - 1
        for group in range(3):
            unresolved = result[targets] < 0
            if not unresolved.any():
                break
            members = targets[unresolved]
            prefix = (piece[unresolved] * 4 + group) << (2 * COORDINATE_BITS)
            px, py = xs[members], ys[members]
            low_y = np.maximum(py - radius, 0)
            position = np.searchsorted(table, prefix | (np.maximum(px - radius, 0) << COORDINATE_BITS))
            live = np.ones(len(members), dtype=bool)
            while live.any():
                at = np.minimum(position, size - 1)
                column_x = (table[at] >> COORDINATE_BITS) & mask
                live &= (position < size) & ((table[at] >> (2 * COORDINATE_BITS)) == prefix >> (2 * COORDINATE_BITS))
                live &= column_x <= px + radius
                if not live.any():
                    break
                column = prefix | (column_x << COORDINATE_BITS)
                hit = np.minimum(np.searchsorted(table, column | low_y), size - 1)
                good = live & ((table[hit] >> COORDINATE_BITS) == column >> COORDINATE_BITS)
                good &= (table[hit] & mask) <= py + radius
                result[members[good]] = owners[hit[good]]
                live &= ~good
                position = np.searchsorted(table, column + (1 << COORDINATE_BITS))
        return result


def via_connections(grid):
    layout = grid.layout
    spots_by_name = {}
    for name, x, y in layout["placed"]:
        spots_by_name.setdefault(name, []).append((x, y))
    pair_keys, pair_cuts = [], []
    lost = 0
    for name, spots in spots_by_name.items():
        via = layout["vias"].get(name) or technology_via(name)
        spots = np.array(spots, dtype=np.int64)
        cuts = np.array(via["cuts"], dtype=np.int64)
        shapes = np.array([rect for _, rect in via["metals"]] + via["cuts"], dtype=np.int64)
        extent = max(shapes[:, 2].max() - shapes[:, 0].min(), shapes[:, 3].max() - shapes[:, 1].min())
        # A via smaller than the node pitch is one connection at its origin holding all its cuts; a larger one
        # (rail arrays, the 1 um wide stacks under the straps) is one connection per cut, at the cut's centre.
        if extent < min(node_pitch(via["bottom"]), node_pitch(via["top"])):
            xs, ys = spots[:, 0], spots[:, 1]
            counts = np.full(len(spots), len(cuts), dtype=np.int64)
        else:
            xs = (2 * spots[:, 0:1] + (cuts[:, 0] + cuts[:, 2])[None, :]).ravel() // 2
            ys = (2 * spots[:, 1:2] + (cuts[:, 1] + cuts[:, 3])[None, :]).ravel() // 2
            counts = np.ones(len(xs), dtype=np.int64)
        bottom = grid.keeper(via["bottom"], xs, ys)
        top = grid.keeper(via["top"], xs, ys)
        kept = (bottom >= 0) & (top >= 0)
        lost += int(counts[~kept].sum())
        pair_keys.append(bottom[kept] * len(grid.keys) + top[kept])
        pair_cuts.append(counts[kept])
    if not pair_keys:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64), lost
    keys, inverse = np.unique(np.concatenate(pair_keys), return_inverse=True)
    cuts = np.bincount(inverse, weights=np.concatenate(pair_cuts)).astype(np.int64)
    return keys, cuts, lost


def resistances(grid):
    current = grid.current
    count = len(current["current"])
    ohms = np.full(count, np.nan)
    length = np.zeros(count, dtype=np.int64)
    cuts = np.zeros(count, dtype=np.int64)

    # Via connections
    rows = np.flatnonzero(current["layer0"] != current["layer1"])
    upward = current["layer0"][rows] < current["layer1"][rows]
    low = np.where(upward, grid.node0[rows], grid.node1[rows])
    high = np.where(upward, grid.node1[rows], grid.node0[rows])
    adjacent = np.abs(current["layer0"][rows] - current["layer1"][rows]) == 1
    pair_keys, pair_cuts, lost = via_connections(grid)
    if len(pair_keys):
        wanted = low * len(grid.keys) + high
        at = np.minimum(np.searchsorted(pair_keys, wanted), len(pair_keys) - 1)
        matched = (pair_keys[at] == wanted) & adjacent
        lower = np.minimum(current["layer0"][rows], current["layer1"][rows])[matched]
        per_cut = np.array([CUT_OHMS[f"V{level + 1}"] for level in lower.tolist()])
        cuts[rows[matched]] = pair_cuts[at[matched]]
        ohms[rows[matched]] = per_cut / pair_cuts[at[matched]]

    # Wire pieces
    for level, layer in enumerate(METALS):
        rows = np.flatnonzero((current["layer0"] == level) & (current["layer1"] == level))
        if len(rows) == 0:
            continue
        dx = np.abs(current["x1"][rows] - current["x0"][rows])
        dy = np.abs(current["y1"][rows] - current["y0"][rows])
        along_x = dx > dy
        length[rows] = np.where(along_x, dx, dy)
        index = grid.index[layer]
        point0, piece0 = index.containing(current["x0"][rows], current["y0"][rows])
        point1, piece1 = index.containing(current["x1"][rows], current["y1"][rows])
        pieces = max(len(grid.pieces[layer]), 1)
        # Pieces holding both ends
        shared = np.intersect1d(point0 * pieces + piece0, point1 * pieces + piece1)
        point, piece = shared // pieces, shared % pieces
        rects = grid.pieces[layer][piece]
        across = np.where(along_x[point], rects[:, 3] - rects[:, 1], rects[:, 2] - rects[:, 0])
        width = np.bincount(point, weights=across, minlength=len(rows))
        known = (width > 0) & (length[rows] > 0)
        ohms[rows[known]] = SHEET_OHMS[layer] * length[rows[known]] / width[known]
    return ohms, length, cuts, lost


# Drop from the sources

def shortest_drops(node_count, node0, node1, weight, sources):
    tail = np.concatenate([node0, node1])
    order = np.argsort(tail, kind="stable")
    head = np.concatenate([node1, node0])[order].tolist()
    edge = np.concatenate([np.arange(len(node0))] * 2)[order].tolist()
    step = np.concatenate([weight, weight])[order].tolist()
    start = np.searchsorted(tail[order], np.arange(node_count + 1)).tolist()
    drop = [float("inf")] * node_count
    through = [-1] * node_count
    queue = []
    for source in sources.tolist():
        drop[source] = 0.0
        queue.append((0.0, source))
    heapq.heapify(queue)
    pop, push = heapq.heappop, heapq.heappush
    while queue:
        distance, node = pop(queue)
        if distance > drop[node]:
            continue
        for k in range(start[node], start[node + 1]):
            other = head[k]
            reach = distance + step[k]
            if reach < drop[other]:
                drop[other] = reach
                through[other] = edge[k]
                push(queue, (reach, other))
    return np.array(drop), np.array(through, dtype=np.int64)


def instance_nodes(grid, voltages):
    nodes = [[] for _ in voltages]
    cells = {}
    for row, record in enumerate(voltages):
        if record[0] in grid.terminals:
            for layer, rect in grid.terminals[record[0]][1]:
                middle = grid.keeper(layer, [(rect[0] + rect[2]) // 2], [(rect[1] + rect[3]) // 2])[0]
                if middle >= 0:
                    nodes[row].append(int(middle))
        else:
            cells.setdefault(record[2], []).append(row)
    for layer, rows in cells.items():
        xs = np.rint(np.array([voltages[row][3] for row in rows]) * DBU).astype(np.int64)
        ys = np.rint(np.array([voltages[row][4] for row in rows]) * DBU).astype(np.int64)
        for row, node in zip(rows, grid.keeper(layer, xs, ys).tolist()):
            if node >= 0:
                nodes[row].append(node)
    return nodes


def path_of(grid, node, through):
    edges = []
    while through[node] >= 0:
        edge = int(through[node])
        edges.append(edge)
        node = int(grid.node0[edge] if grid.node1[edge] == node else grid.node1[edge])
    return node, edges[::-1]


# Report

def point_text(grid, node):
    return f"{METALS[grid.layer[node]]} ({grid.x[node] / DBU:.3f}, {grid.y[node] / DBU:.3f})"


def breakdown_lines(grid, edges, weight, length, cuts, total):
    drops = dict.fromkeys(CONDUCTORS, 0.0)
    metal = dict.fromkeys(METALS, 0)
    via_cuts = {name: [] for name in CONDUCTORS if name.startswith("V")}
    for edge in edges:
        layer0, layer1 = int(grid.current["layer0"][edge]), int(grid.current["layer1"][edge])
        name = f"V{min(layer0, layer1) + 1}" if layer0 != layer1 else METALS[layer0]
        drops[name] += weight[edge]
        if name in metal:
            metal[name] += int(length[edge])
        else:
            via_cuts[name].append(str(int(cuts[edge])))
    lines = [f"  {'conductor':<10}{'drop mV':>10}{'share':>9}{'length um':>12}  cuts of each via, pin to load"]
    for name in CONDUCTORS:
        share = 100.0 * drops[name] / total if total > 0 else 0.0
        text = f"  {name:<10}{drops[name] * 1000:>10.3f}{share:>8.1f}%"
        if name in metal:
            lines.append(f"{text}{metal[name] / DBU:>12.3f}")
        else:
            lines.append(f"{text}{'':>12}  {' '.join(via_cuts[name]) or '-'}")
    summed = sum(drops.values())
    lines.append(f"  {'total':<10}{summed * 1000:>10.3f}{100.0 * summed / total if total > 0 else 0.0:>8.1f}%"
                 f"{sum(metal.values()) / DBU:>12.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", required=True, help="the sign-off's ir/NET.current.csv")
    parser.add_argument("--voltage", required=True, help="the sign-off's ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="a macro LEF; repeat for each")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--top", type=int, default=10, help="worst instances to list")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--max-percent", type=float, help="largest drop allowed, in % of the supply")
    parser.add_argument("--pending", help="open-items file whose row under --key lets a miss stand as open")
    parser.add_argument("--key", help="key of this figure's row in --pending (default ir_drop_ and the net)")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"ir_breakdown: {error}", file=sys.stderr)
        return 1


def run(args):
    started = time.time()
    if not args.supply > 0:
        raise InputError("--supply must be positive")
    if args.top < 1:
        raise InputError("--top must be at least 1")
    current = read_current(args.current)
    voltages = read_voltage(args.voltage)
    macros = read_lef(args.lef)
    layout = read_def(args.def_file, args.net, macros)
    ground = layout["use"] == "GROUND" if layout["use"] else args.net == "VSS"

    # Resistors and their drops
    grid = Grid(current, layout, macros)
    ohms, length, cuts, lost_cuts = resistances(grid)
    missing = np.isnan(ohms)
    carrying = missing & (current["current"] > 0)
    # A resistor the layout cannot size costs nothing here, so that a path through it shows up and fails
    # rather than being avoided silently.
    weight = np.where(missing, 0.0, current["current"] * np.nan_to_num(ohms))

    # Sources and Dijkstra
    sources = np.zeros(len(grid.keys), dtype=bool)
    for layer, rect in layout["pins"]:
        sources |= ((grid.layer == LEVEL[layer] - 1) & (grid.x >= rect[0]) & (grid.x <= rect[2])
                    & (grid.y >= rect[1]) & (grid.y <= rect[3]))
    if not sources.any():
        raise InputError(f"no node of the current file lies inside a block pin of {args.net}")
    drop, through = shortest_drops(len(grid.keys), grid.node0, grid.node1, weight, np.flatnonzero(sources))
    unreached = int(np.isinf(drop).sum())
    finite = np.where(np.isinf(drop), np.nan, drop)
    residual = np.abs(np.abs(finite[grid.node0] - finite[grid.node1]) - weight)
    disagree = int((residual > AGREEMENT_VOLTS + AGREEMENT_SHARE * weight).sum())

    # Instances
    nodes = instance_nodes(grid, voltages)
    count = len(voltages)
    computed = np.full(count, np.nan)
    reached = np.full(count, -1, dtype=np.int64)
    for row, pins in enumerate(nodes):
        if pins:
            # Pin middles of a macro are tied together through its terminal; the path goes to the least
            # dropped, the one the grid feeds.
            node = min(pins, key=lambda pin: drop[pin])
            computed[row], reached[row] = drop[node], node
    signoff = np.array([record[5] if ground else args.supply - record[5] for record in voltages])
    is_macro = np.array([record[0] in grid.terminals for record in voltages])
    mapped = np.isfinite(computed)
    if not mapped.any():
        raise InputError("no instance terminal of the voltage file lies on a node of the grid")
    order = np.lexsort((-signoff, -np.where(mapped, computed, -np.inf)))
    order = order[mapped[order]]
    worst = int(order[0])
    logic = order[~is_macro[order]]
    worst_logic = int(logic[0]) if len(logic) else None

    def kind(row):
        return f"macro {grid.terminals[voltages[row][0]][0]}" if is_macro[row] else "logic"

    # Summary and worst instances
    lines = [f"IR drop breakdown, net {args.net}: supply {args.supply:.3f} V, block pins at "
             f"{0.0 if ground else args.supply:.3f} V"]
    lines.append("Inputs")
    lines.append(f"  current file  {args.current}: {len(current['current'])} resistors")
    lines.append(f"  voltage file  {args.voltage}: {count} instance terminals")
    lines.append(f"  layout        {args.def_file}: {len(layout['pins'])} pin shapes, {len(layout['wires'])} wires, "
                 f"{len(layout['placed'])} vias; {len(grid.terminals)} macros on the net")
    lines.append("Grid model")
    pin_layers = ", ".join(sorted({layer for layer, _ in layout["pins"]}))
    lines.append(f"  {len(grid.keys)} nodes; {int(sources.sum())} sources ({pin_layers} nodes inside the block pins)")
    lines.append(f"  resistors the layout gives no width or cuts for: {int(missing.sum())}, "
                 f"{int(carrying.sum())} of them carrying current")
    lines.append(f"  nodes outside the net's shapes: {grid.outside}; via cuts tied to no node: {lost_cuts}; "
                 f"nodes no source reaches: {unreached}")
    lines.append(f"  resistors whose drop differs from their nodes' drops by more than 1 uV + 0.1 %: {disagree} "
                 f"(largest {np.nanmax(residual) * 1e6:.2f} uV)")

    lines.append("")
    lines.append("Worst instances (model drop from the grid; sign-off drop from the voltage file)")
    lines.append(f"  {'rank':>4}{'drop mV':>10}{'supply %':>10}{'sign-off mV':>13}  {'kind':<26}{'location um':<22}"
                 f"instance")
    for rank, row in enumerate(order[:args.top].tolist(), 1):
        record = voltages[row]
        location = f"({record[3]:.3f}, {record[4]:.3f})"
        lines.append(f"  {rank:>4}{computed[row] * 1000:>10.3f}{100 * computed[row] / args.supply:>10.2f}"
                     f"{signoff[row] * 1000:>13.3f}  {kind(row):<26}{location:<22}{record[0]}")

    # Breakdowns
    failures = []
    reported = [("worst instance", worst), ("worst logic instance", worst_logic)]
    for title, row in reported:
        if row is None:
            continue
        record = voltages[row]
        source, edges = path_of(grid, int(reached[row]), through)
        lines.append("")
        lines.append(f"Breakdown, {title}: {record[0]} ({kind(row)})")
        lines.append(f"  drop {computed[row] * 1000:.3f} mV ({100 * computed[row] / args.supply:.2f} % of supply) "
                     f"over {len(edges)} resistors, from the pin node {point_text(grid, source)} "
                     f"to {point_text(grid, int(reached[row]))}")
        if is_macro[row]:
            pin_drops = [drop[node] * 1000 for node in nodes[row]]
            lines.append(f"  {len(pin_drops)} pin-middle nodes, {min(pin_drops):.3f} .. {max(pin_drops):.3f} mV")
        else:
            sharing = [voltages[other][0] for other in np.flatnonzero(reached == reached[row]).tolist()
                       if other != row]
            if sharing:
                shown = ", ".join(sharing[:4]) + (f" and {len(sharing) - 4} more" if len(sharing) > 4 else "")
                lines.append(f"  same rail node, same drop: {shown}")
        lines.extend(breakdown_lines(grid, edges, weight, length, cuts, computed[row]))
        unsized = [edge for edge in edges if missing[edge]]
        if unsized:
            failures.append(f"{len(unsized)} resistors on the path to {record[0]} have no width or cut count in the "
                            f"layout, the first between {point_text(grid, int(grid.node0[unsized[0]]))} and "
                            f"{point_text(grid, int(grid.node1[unsized[0]]))}")

    # Check against the sign-off
    error = computed - signoff
    lines.append("")
    lines.append("Check against the sign-off voltage file")
    lines.append(f"  instances compared: {int(mapped.sum())} of {count}; {count - int(mapped.sum())} have no grid node")
    largest = int(np.nanargmax(np.abs(error)))
    lines.append(f"  largest absolute error: {error[largest] * 1000:+.4f} mV at {voltages[largest][0]} "
                 f"(model {computed[largest] * 1000:.3f} mV, sign-off {signoff[largest] * 1000:.3f} mV)")
    floor = 0.1 * signoff[mapped].max()
    judged = mapped & (signoff >= floor) & (signoff > 0)
    if judged.any():
        relative = np.where(judged, np.abs(error) / np.where(judged, signoff, 1.0), -1.0)
        top = int(np.argmax(relative))
        lines.append(f"  largest relative error: {100 * relative[top]:.3f} % at {voltages[top][0]}, over the "
                     f"{int(judged.sum())} instances with at least {floor * 1000:.3f} mV (10 % of the worst)")
    for title, row in reported:
        if row is None:
            continue
        share = abs(error[row]) / signoff[row] if signoff[row] > 0 else np.inf
        lines.append(f"  {title}: model {computed[row] * 1000:.3f} mV, sign-off {signoff[row] * 1000:.3f} mV, "
                     f"error {100 * share:.3f} %")
        if not share <= ERROR_LIMIT:
            failures.append(f"{title} {voltages[row][0]}: model drop {computed[row] * 1000:.3f} mV is more than "
                            f"{100 * ERROR_LIMIT:.0f} % from the sign-off's {signoff[row] * 1000:.3f} mV; the model "
                            f"does not match the solver's grid")
    hidden = np.flatnonzero(~mapped & (signoff > computed[worst] * (1 + ERROR_LIMIT)))
    if len(hidden):
        failures.append(f"{len(hidden)} instances with no grid node have more sign-off drop than the reported worst, "
                        f"{voltages[hidden[0]][0]} among them; the breakdown would miss them")
    worst_signoff = int(np.argmax(signoff))
    lines.append(f"  the voltage file's own worst: {voltages[worst_signoff][0]}, "
                 f"{signoff[worst_signoff] * 1000:.3f} mV")
    lines.append(f"  run time {time.time() - started:.1f} s")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)

    # Bound on the sign-off's worst drop
    if args.max_percent is not None:
        percent = 100 * signoff[worst_signoff] / args.supply
        verdict = f"{args.net} drop {percent:.2f} % of the supply at {voltages[worst_signoff][0]}"
        key = args.key or f"ir_drop_{args.net.lower()}"
        row = pending_row(args.pending, key) if args.pending and percent > args.max_percent else None
        if percent <= args.max_percent:
            print(f"ir_breakdown: PASS, {verdict}, at most {args.max_percent:.2f} %", file=sys.stderr)
        elif row is not None:
            print(f"ir_breakdown: OPEN, {verdict}, above {args.max_percent:.2f} %; listed in {args.pending}: {row}",
                  file=sys.stderr)
        else:
            failures.append(f"FAIL, {verdict}, above {args.max_percent:.2f} %")
    for failure in failures:
        print(f"ir_breakdown: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
