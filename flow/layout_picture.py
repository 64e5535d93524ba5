"""Picture of the routed mslsu for the documents: regions, labelled macros, cells and pins by side."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import lef_sizes, sections  # noqa: E402

# Macro labels by instance name
# The queue macros are too small for their names, so they get a number and their column gets the name.
MACROS = [
    (r"u_mask_cache\.u_tags\.g_tag_macro\[(\d)\]\..*", "tags {}", "#8fbc5a"),
    (r"u_mask_cache\.g_bank\[(\d)\]\.u_bank\.u_low\..*", "bank {} low", "#5b8fd0"),
    (r"u_mask_cache\.g_bank\[(\d)\]\.u_bank\.u_high\..*", "bank {} high", "#5b8fd0"),
    (r"u_back_end\.u_store_queue\.g_macro\[(\d)\]\..*", "{}", "#d98c3f"),
    (r"u_back_end\.u_reorder_buffer\.g_macro\[(\d)\]\..*", "{}", "#b56fc0"),
]
COLUMNS = [
    (r"u_back_end\.u_store_queue\..*", "store-data queue", "left"),
    (r"u_back_end\.u_reorder_buffer\..*", "reorder buffer", "right"),
]
TEXT_SIZE = 5.0

# Pin colours by side
PIN_GROUPS = [
    (r"rf_.*", "#1f5fbf"),
    (r"l1_.*", "#2e8b3a"),
    (r"l2_.*|scan_(in|out)\[1[45]\]", "#d2691e"),
    (r".*", "#c0392b"),
]
PIN_MARK = 2.5

REGION_NAMES = {
    "west": "west band: port flops",
    "front": "front end",
    "data": "mask data",
    "back": "back end",
    "east": "L1 side",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--floorplan", required=True, help="region sizes written by the floorplan step")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("output", help="PNG file")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, _, components, pins, _, _, _ = sections(args.routed)
    plan = open(args.floorplan).read()
    widths = dict(re.findall(r"(west|front|data|back|east) ([\d.]+)", plan))
    margin = float(re.search(r"margin ([\d.]+)", plan).group(1))
    core_height = float(re.search(r"core_height ([\d.]+)", plan).group(1))
    column_height = float(re.search(r"column_height ([\d.]+)", plan).group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mslsu")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    layers = []

    def layer(name, fill, frame, width=1, dither=0, style=0):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, fill, frame, width, dither, style))
        return index

    def um(value):
        return db.DBox(*value)

    # Outline and regions
    cells_layer = layer("cells", "#c8c8c8", "#c8c8c8", dither=0)
    region_layer = layer("regions", "#ffffff", "#404040", width=2, dither=1, style=3)
    die_layer = layer("die", "#ffffff", "#000000", width=2, dither=1)
    top.shapes(die_layer).insert(um([value / units for value in die]))
    x = margin
    for name in ("west", "front", "data", "back", "east"):
        width = float(widths[name])
        top.shapes(region_layer).insert(um([x, margin, x + width, margin + column_height]))
        x += width
    top.shapes(region_layer).insert(um([margin, margin + column_height, x, margin + core_height]))

    # Standard cells, filler and taps left out
    macros = []
    for name, component in components.items():
        master = component["master"]
        if component["place"] is None or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        x0, y0, orientation = component["place"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [x0 / units, y0 / units, x0 / units + width, y0 / units + height]
        rule = next((rule for rule in MACROS if re.fullmatch(rule[0], name)), None)
        if master.startswith("fake"):
            if rule is None:
                sys.exit(f"layout_picture: no label for macro {name}")
            macros.append((name, box, rule[1].format(re.fullmatch(rule[0], name).group(1)), rule[2]))
        else:
            top.shapes(cells_layer).insert(um(box))

    # Macros, one layer a colour, labelled along their long side
    colours = {}
    for _, box, label, colour in macros:
        if colour not in colours:
            colours[colour] = layer(colour, colour, "#000000", width=1)
        top.shapes(colours[colour]).insert(um(box))
    text_layer = layer("labels", "#000000", "#000000")

    def label(words, x, y, upright=False, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter, room=None):
        text = db.DText(words, db.DTrans(1 if upright else 0, False, x, y))
        text.size = TEXT_SIZE if room is None else min(TEXT_SIZE, 0.9 * room / (0.95 * len(words)))
        text.halign = halign
        text.valign = valign
        top.shapes(text_layer).insert(text)

    for _, box, words, _ in macros:
        upright = box[3] - box[1] > box[2] - box[0]
        label(words, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, upright=upright,
              room=max(box[2] - box[0], box[3] - box[1]))
    for pattern, words, side in COLUMNS:
        boxes = [box for name, box, _, _ in macros if re.fullmatch(pattern, name)]
        if not boxes:
            sys.exit(f"layout_picture: no macro for the label {words}")
        x = min(box[0] for box in boxes) - 1 if side == "left" else max(box[2] for box in boxes) + 1
        middle = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        label(words, x, middle, upright=True,
              valign=db.VAlign.VAlignBottom if side == "left" else db.VAlign.VAlignTop)

    # Region names, upright in the narrow bands
    x = margin
    for name in ("west", "front", "data", "back", "east"):
        width = float(widths[name])
        if width > 20:
            label(REGION_NAMES[name], x + width / 2, margin + 1, valign=db.VAlign.VAlignBottom)
        else:
            label(REGION_NAMES[name], x + width / 2, margin + 1, upright=True, halign=db.HAlign.HAlignLeft)
        x += width
    label("north band: L2 link", margin + (x - margin) / 2, margin + core_height - 1, valign=db.VAlign.VAlignTop)

    # Signal pins as marks reaching into the core
    pin_layers = {}
    for name, pin in pins.items():
        if pin["supply"] or pin["box"] is None:
            continue
        colour = next(colour for pattern, colour in PIN_GROUPS if re.fullmatch(pattern, name))
        if colour not in pin_layers:
            pin_layers[colour] = layer("pins " + colour, colour, colour)
        x0, y0, x1, y1 = (value / units for value in pin["box"])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        left, bottom, right, top_edge = (value / units for value in die)
        side = min((centre_x - left, "west"), (right - centre_x, "east"), (centre_y - bottom, "south"),
                   (top_edge - centre_y, "north"))[1]
        mark = {
            "west": [left, centre_y - 0.1, left + PIN_MARK, centre_y + 0.1],
            "east": [right - PIN_MARK, centre_y - 0.1, right, centre_y + 0.1],
            "south": [centre_x - 0.1, bottom, centre_x + 0.1, bottom + PIN_MARK],
            "north": [centre_x - 0.1, top_edge - PIN_MARK, centre_x + 0.1, top_edge],
        }[side]
        top.shapes(pin_layers[colour]).insert(um(mark))

    # Drawing
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, width, dither, style in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        properties.line_style = style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(um([value / units for value in die]).enlarged(2, 2))
    height = round(args.width * (die[3] - die[1] + 4 * units) / (die[2] - die[0] + 4 * units))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
