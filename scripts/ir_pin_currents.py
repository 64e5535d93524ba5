"""Current into each M9 supply pin of the block, from the sign-off's IR current file and the routed DEF."""

import argparse
import csv
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def pin_boxes(path, net):
    """M9 rectangles of the net's pins, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins is None:
        sys.exit(f"ir_pin_currents: {path} has no PINS section")
    boxes = []
    for entry in pins.group(1).split(";"):
        if not re.search(rf"\+ NET {net}\b", entry):
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if placed is None:
            sys.exit(f"ir_pin_currents: a pin of {net} is not placed unturned")
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer == "M9":
                boxes.append(tuple((origin + int(value)) / units for origin, value in
                                   zip((origin_x, origin_y, origin_x, origin_y), (x0, y0, x1, y1))))
    if not boxes:
        sys.exit(f"ir_pin_currents: no M9 pin of {net} in {path}")
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", required=True, help="the sign-off's ir/NET.current.csv")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the same layout")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    args = parser.parse_args()

    boxes = pin_boxes(args.routed, args.net)
    currents = [0.0] * len(boxes)
    elsewhere = 0.0
    with open(args.current) as resistors:
        reader = csv.reader(resistors)
        if next(reader, None) != HEADER:
            sys.exit(f"ir_pin_currents: {args.current} does not start with the current file's header")
        rows = 0
        for number, row in enumerate(reader, start=2):
            rows += 1
            if len(row) != 7:
                sys.exit(f"ir_pin_currents: {args.current} line {number} has {len(row)} fields")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                sys.exit(f"ir_pin_currents: {args.current} line {number} does not parse")

            # Every M9 node on a pin is a source, so a pin's current is what its V8 cuts carry down
            if {row[0], row[3]} != {"M8", "M9"}:
                continue
            x, y = values[0:2] if row[0] == "M9" else values[2:4]
            index = next((index for index, box in enumerate(boxes)
                          if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
            if index is None:
                elsewhere += values[4]
            else:
                currents[index] += values[4]
    if rows == 0:
        sys.exit(f"ir_pin_currents: {args.current} holds no resistor")

    total = sum(currents) + elsewhere
    print(f"{args.net}: {len(boxes)} M9 pins, {1000 * total:.2f} mA in all, "
          f"{1000 * elsewhere:.3f} mA through M9 outside the pins")
    print(f"{'pin x (um)':>10} {'width':>6} {'mA':>7} {'share':>6}")
    for index in sorted(range(len(boxes)), key=lambda index: -currents[index]):
        box = boxes[index]
        print(f"{(box[0] + box[2]) / 2:10.2f} {box[2] - box[0]:6.2f} {1000 * currents[index]:7.3f} "
              f"{100 * currents[index] / total:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
