"""Map of the static IR drop on both supply nets, from the sign-off's voltage files, for the documents."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import lef_sizes, sections  # noqa: E402

# Colour scale
# Eight steps up to the release 1.2 target of 1.5% of the supply; a bin above it is drawn in the last colour.
STEPS = ["#2c7bb6", "#4f9fc9", "#80bfd9", "#b7dbe4", "#e9f0c9", "#fdd58b", "#f9a65a", "#e9673b", "#b2182b"]
TARGET_PCT = 1.5
BIN_UM = 2.16
GAP_UM = 12.0
TEXT_SIZE = 5.0


def read_drops(path, net, supply):
    drops = []
    with open(path) as voltages:
        reader = csv.reader(voltages)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} does not start with the voltage file's header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"ir_map: {path} line {number} has {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"ir_map: {path} line {number} does not parse")
            drop = supply - volts if net == "VDD" else volts
            drops.append((row[0].replace("\\", ""), x, y, 1000 * drop))
    if not drops:
        sys.exit(f"ir_map: {path} holds no instance")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("output", help="PNG file")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, _, components, _, _, _, _ = sections(args.routed)
    left, bottom, right, top_edge = (value / units for value in die)
    die_width = right - left
    macros = {}
    for name, component in components.items():
        if component["master"].startswith("fake") and component["place"] is not None:
            width, height = sizes[component["master"]]
            x0, y0, _ = component["place"]
            macros[name.replace("\\", "")] = (x0 / units, y0 / units, x0 / units + width, y0 / units + height)
    if not macros:
        sys.exit("ir_map: no macro in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    layers = []

    def layer(name, fill, frame, width=1, dither=0):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, fill, frame, width, dither))
        return index

    step_layers = [layer(f"step {number}", colour, colour) for number, colour in enumerate(STEPS)]
    outline_layer = layer("outline", "#ffffff", "#000000", width=2, dither=1)
    macro_layer = layer("macros", "#ffffff", "#000000", width=1, dither=1)
    text_layer = layer("labels", "#000000", "#000000")
    step_mv = TARGET_PCT / 100 * args.supply * 1000 / (len(STEPS) - 1)

    def step(drop_mv):
        return min(len(STEPS) - 1, int(drop_mv / step_mv))

    def label(words, x, y, halign=db.HAlign.HAlignCenter):
        text = db.DText(words, db.DTrans(0, False, x, y))
        text.size = TEXT_SIZE
        text.halign = halign
        text.valign = db.VAlign.VAlignBottom
        top.shapes(text_layer).insert(text)

    # One panel a net
    for panel, net in enumerate(("VDD", "VSS")):
        shift = panel * (die_width + GAP_UM)
        drops = read_drops(Path(args.ir) / f"{net}.voltage.csv", net, args.supply)
        bins = {}
        macro_drops = {}
        for name, x, y, drop in drops:
            if name in macros:
                macro_drops[name] = max(drop, macro_drops.get(name, 0.0))
                continue
            key = (math.floor((x - left) / BIN_UM), math.floor((y - bottom) / BIN_UM))
            bins[key] = max(drop, bins.get(key, 0.0))
        for (column, row), drop in bins.items():
            x0 = left + column * BIN_UM + shift
            y0 = bottom + row * BIN_UM
            top.shapes(step_layers[step(drop)]).insert(db.DBox(x0, y0, x0 + BIN_UM, y0 + BIN_UM))
        for name, box in macros.items():
            if name not in macro_drops:
                sys.exit(f"ir_map: no {net} voltage for macro {name}")
            moved = db.DBox(box[0] + shift, box[1], box[2] + shift, box[3])
            top.shapes(step_layers[step(macro_drops[name])]).insert(moved)
            top.shapes(macro_layer).insert(moved)
        top.shapes(outline_layer).insert(db.DBox(left + shift, bottom, right + shift, top_edge))
        worst = max(drop for _, _, _, drop in drops)
        label(f"{net}: worst {worst:.1f} mV ({100 * worst / 1000 / args.supply:.2f}%)",
              left + shift + die_width / 2, top_edge + 2)

    # Scale
    key_y = bottom - 14
    key_width = (2 * die_width + GAP_UM) / len(STEPS)
    for number in range(len(STEPS)):
        x0 = left + number * key_width
        top.shapes(step_layers[number]).insert(db.DBox(x0, key_y, x0 + key_width, key_y + 4))
        words = f"{number * step_mv:.1f}" if number < len(STEPS) - 1 else f">{TARGET_PCT}%"
        label(words, x0, key_y + 4.5, halign=db.HAlign.HAlignLeft)
    label("drop in mV, highest instance in each 2.16 um bin; macros filled by their own drop",
          left + (2 * die_width + GAP_UM) / 2, key_y - 7)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, width, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = db.DBox(left - 2, key_y - 9, right + die_width + GAP_UM + 2, top_edge + 9)
    view.zoom_box(extent)
    view.save_image(args.output, args.width, round(args.width * extent.height() / extent.width()))


if __name__ == "__main__":
    main()
