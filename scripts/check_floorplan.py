#!/usr/bin/env python3
"""Hold a placed mslsu DEF and the layout settings to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

# Outline of the RTL freeze, in um
CORE_SIZE = (178.362, 267.570)
DIE_SIZE = (182.682, 271.890)
OUTLINE_TOLERANCE = 0.001
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TEST_PIN_SPAN = 25.0
CHAIN_CLOCKS = {index: "clk_core" for index in range(14)} | {14: "clk_fabric", 15: "clk_fabric"}
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
STACK_PAD = 2.0

# Macro orientation and pin side, by instance name; DEF writes MY as FN
MACROS = [
    (r"u_mask_cache\.u_tags\..*", "fakeram7_128x64", "FN"),
    (r"u_mask_cache\.g_bank\[[01]\]\.u_bank\.u_low\..*", "fakeram_256x128", "FN"),
    (r"u_mask_cache\.g_bank\[[01]\]\.u_bank\.u_high\..*", "fakeram_256x128", "N"),
    (r"u_back_end\.u_store_queue\..*", "fakeregfile_64x64", "N"),
    (r"u_back_end\.u_reorder_buffer\..*", "fakeregfile_64x64", "FN"),
]
TRACK_MOVE_UM = 0.024
MACRO_COUNT = 14

# Pin sides and layers
# The scan pins of the fabric chains sit in the middle of the north edge, beside the fabric flops; the first
# pattern that matches a pin decides its side.
PIN_SIDES = [
    (r"rf_.*", "west", {"M4", "M6"}),
    (r"l1_.*", "east", {"M4", "M6"}),
    (r"l2_.*", "north", {"M5", "M7"}),
    (r"scan_(in|out)\[1[45]\]", "north", {"M5", "M7"}),
    (r"(clk_.*|rst_.*|test_mode|scan_.*)", "south", {"M5", "M7"}),
]


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"ok      {message}")
        else:
            self.failures += 1
            print(f"FAILED  {message}")


def plain(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def sections(path):
    """Reads the DEF parts that the checks need."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def block(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    components = {}
    for entry in block("COMPONENTS").split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[plain(name)] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    pins = {}
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
    for entry in block("PINS").split(";"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        box = None
        if layer and place:
            a, b, c, d = turns[place.group(4)]
            x, y = int(place.group(2)), int(place.group(3))
            corners = [(x + a * u + b * v, y + c * u + d * v)
                       for u in (int(layer.group(2)), int(layer.group(4))) for v in (int(layer.group(3)), int(layer.group(5)))]
            box = (min(u for u, _ in corners), min(v for _, v in corners),
                   max(u for u, _ in corners), max(v for _, v in corners))
        pins[plain(found.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "box": box,
            "net": re.search(r"\+ NET (\S+)", entry).group(1),
            "supply": bool(re.search(r"\+ USE (POWER|GROUND)", entry)),
        }
    blockages = [tuple(int(value) for value in found) for found in re.findall(
        r"PLACEMENT \+ PARTIAL [\d.]+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block("BLOCKAGES"))]
    return units, die, rows, components, pins, blockages, block("SPECIALNETS"), block("NETS")


def net_pins(nets_text):
    """Net of each instance pin and the pins of each net, from the NETS section."""
    pin_net = {}
    members = {}
    for entry in nets_text.split(";\n"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        net = plain(found.group(1))
        head = entry.split("+ ROUTED")[0]
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        members[net] = connections
        for connection in connections:
            pin_net[connection] = net
    return pin_net, members, nets_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF at the end of the floorplan")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitching step")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args()
    check = Check()
    sizes = lef_sizes(args.lef)

    # Utilization and outline at the floorplan
    units, die, rows, components, _, strips, _, _ = sections(args.floorplan_def)
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height]
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    area = 0.0
    for component in components.values():
        master = component["master"]
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    check.expect(abs(width - CORE_SIZE[0]) <= OUTLINE_TOLERANCE and abs(height - CORE_SIZE[1]) <= OUTLINE_TOLERANCE
                 and abs(die_width - DIE_SIZE[0]) <= OUTLINE_TOLERANCE
                 and abs(die_height - DIE_SIZE[1]) <= OUTLINE_TOLERANCE,
                 f"outline: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, frozen "
                 f"core {CORE_SIZE[0]:.3f} x {CORE_SIZE[1]:.3f} um, die {DIE_SIZE[0]:.3f} x {DIE_SIZE[1]:.3f} um")
    print(f"note    utilization at the floorplan {100 * area / (width * height):.1f}% "
          f"(53% when the outline was frozen)")
    check.expect(abs(height / width - ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {height / width:.3f} (height over width), target {ASPECT}")

    # Placed design
    units, die, rows, components, pins, _, special, nets_text = sections(args.placed)
    unplaced = [name for name, component in components.items() if component["place"] is None]
    check.expect(not unplaced, f"every component placed ({len(unplaced)} not)")

    # Macros: orientation, halo, rows kept out, hold buffer room at the pin edge
    macros = {name: component for name, component in components.items()
              if component["master"] in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_64x64")}
    check.expect(len(macros) == MACRO_COUNT, f"{len(macros)} macros, expected {MACRO_COUNT}")
    for name, component in sorted(macros.items()):
        rule = next((rule for rule in MACROS if re.fullmatch(rule[0], name)), None)
        if rule is None:
            check.expect(False, f"{name} matches no macro rule")
            continue
        x, y, orientation = component["place"]
        check.expect(component["master"] == rule[1] and orientation == rule[2],
                     f"{name} is {component['master']} in {orientation}, expected {rule[1]} in {rule[2]}")
        halo = component["halo"]
        check.expect(halo is not None and min(halo) > 0, f"{name} has a halo {halo}")
        if halo is None:
            continue
        macro_width, macro_height = (round(value * units) for value in sizes[component["master"]])
        keep_out = (x - halo[0], y - halo[1], x + macro_width + halo[2], y + macro_height + halo[3])
        crossing = [row for row in rows
                    if row[1] < keep_out[3] and row[1] + row_height > keep_out[1]
                    and row[0] < keep_out[2] and row[0] + row[2] * row[3] > keep_out[0]]
        check.expect(not crossing, f"{name} keep-out free of rows ({len(crossing)} rows cross it)")
        # Macros move by at most half an M4 pitch onto the routing tracks after the strips are drawn
        slack = round(TRACK_MOVE_UM * units)
        pin_edge = x if orientation == "N" else x + macro_width
        beside = [box for box in strips
                  if box[1] <= y + slack and box[3] >= y + macro_height - slack
                  and (abs(box[2] - (pin_edge - halo[0])) <= slack if orientation == "N"
                       else abs(box[0] - (pin_edge + halo[2])) <= slack)]
        check.expect(bool(beside), f"{name} had a half-density strip for hold buffers at its pin edge")

    # Pins
    def side_of(name):
        for pattern, side, _ in PIN_SIDES:
            if re.fullmatch(pattern, name) or re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                return pattern
        return None

    for pattern, side, layers in PIN_SIDES:
        chosen = {name: pin for name, pin in pins.items() if side_of(name) == pattern}
        wrong = []
        for name, pin in chosen.items():
            if pin["box"] is None:
                wrong.append(f"{name} unplaced")
                continue
            left, bottom, right, top = pin["box"]
            on_side = {"west": left == die[0], "east": right == die[2], "north": top == die[3],
                       "south": bottom == die[1]}[side]
            if not on_side or pin["layer"] not in layers:
                wrong.append(f"{name} at ({left / units}, {bottom / units}) on {pin['layer']}")
            middle = (left + right) / 2 - (die[0] + die[2]) / 2
            if (side == "south" or pattern.startswith("scan")) and abs(middle) > TEST_PIN_SPAN * units:
                wrong.append(f"{name} {abs(middle) / units:.1f} um from the middle")
        check.expect(chosen and not wrong, f"{len(chosen)} pins {pattern} on the {side} edge on "
                     f"{'/'.join(sorted(layers))}" + (f": {wrong[:3]}" if wrong else ""))

    # Register-file port flops in the west band
    band = re.search(r"^REGIONS \d+ ;\n\s*- rf_port_band \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                     open(args.placed).read(), re.M)
    port_flops = [name for name, component in components.items() if component["master"].startswith("SDF")
                  and re.match(r"u_front_end\.u_request_skid\.|u_back_end\.u_return_path\.u_port\.", name)]
    if band:
        left, bottom, right, top = (int(value) for value in band.groups())
        outside = [name for name in port_flops
                   if not (left <= components[name]["place"][0] < right and bottom <= components[name]["place"][1] < top)]
    check.expect(band and port_flops and not outside, f"{len(port_flops)} register-file port flops in the west band"
                 + (f" {(right - left) / units:.3f} um wide" if band else ", but no band") +
                 (f", {len(outside)} outside: {outside[:2]}" if band and outside else ""))

    # Routing layers
    settings = dict(re.findall(r"^export (\w+)\s*[?:]?=\s*(.*?)\s*$", open(args.config).read(), re.M))
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS,
                 f"signal routing layers {lowest} to {highest} within M1 to M7")
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", nets_text))
    signal_layers |= {pin["layer"] for pin in pins.values() if not pin["supply"]}
    check.expect(signal_layers <= SIGNAL_LAYERS, f"signal wires and pins on {sorted(signal_layers)}")

    # Supply wires longer than a via stack's pad count as straps.
    straps = set()
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if abs(int(x2) - int(x1)) + abs(int(y2) - int(y1)) > STACK_PAD * units:
            straps.add(layer)
    check.expect(straps <= SUPPLY_STRAP_LAYERS,
                 f"supply straps on {sorted(straps)}, M3 to M7 carrying via stacks only")

    # Scan chains
    pin_net, members, _ = net_pins(nets_text)
    port_net = {}
    drivers = {}
    for net, connections in members.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("Y", "QN", "GCLK", "L", "H"):
                drivers[net] = (inst, pin)

    def source(net, through):
        """Port reached backwards from a net through buffers, inverters and, on clocks, clock gates, and whether
        the way there inverts."""
        inverted = False
        for _ in range(64):
            ports = [pin for inst, pin in members.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0], inverted
            if net not in drivers:
                return None, inverted
            inst, pin = drivers[net]
            master = components[inst]["master"]
            if master.startswith("BUF"):
                net = pin_net.get((inst, "A"))
            elif master.startswith("INV"):
                net = pin_net.get((inst, "A"))
                inverted = not inverted
            elif master.startswith("ICG") and through == "clock":
                net = pin_net.get((inst, "CLK"))
            else:
                return None, inverted
        return None, inverted

    chains = []
    with open(args.chains) as listing:
        for line in listing:
            if line.startswith("chain"):
                _, index, clock, scan_in, scan_out, length = line.split()
                chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                               "length": int(length), "flops": []})
            elif line.startswith("  "):
                chains[-1]["flops"].append(line.strip())
    check.expect(sorted(chain["index"] for chain in chains) == list(range(16)), f"{len(chains)} chains, 0 to 15")

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    check.expect(set(listed) == scan_flops and len(listed) == len(scan_flops),
                 f"{len(listed)} flops in the chains, {len(scan_flops)} scan flops in the layout")

    for chain in chains:
        flops = chain["flops"]
        clocks = {source(pin_net.get((flop, "CLK")), "clock") for flop in flops}
        clocks = {port if not inverted else f"inverted {port}" for port, inverted in clocks}
        expected = CHAIN_CLOCKS.get(chain["index"])
        broken = []
        def behind_buffers(net, goal):
            while net != goal and net in drivers and components[drivers[net][0]]["master"].startswith("BUF"):
                net = pin_net.get((drivers[net][0], "A"))
            return net

        previous = port_net.get(chain["in"])
        for flop in flops:
            if behind_buffers(pin_net.get((flop, "SI")), previous) != previous:
                broken.append(flop)
            previous = pin_net.get((flop, "QN"))
        if behind_buffers(port_net.get(chain["out"]), previous) != previous:
            broken.append(chain["out"])
        check.expect(clocks == {expected} and not broken and len(flops) == chain["length"],
                     f"chain {chain['index']}: {len(flops)} flops on {sorted(map(str, clocks))}, expected "
                     f"{expected}" + (f", broken at {broken[:3]}" if broken else ", stitched from pin to pin"))
        check.expect(not re.search(r"_sync\.meta\[", flops[-1]),
                     f"chain {chain['index']} ends on {flops[-1]}, no synchronizer's first stage")

    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[chain["clock"]].append(chain["length"])
    for clock, lengths in sorted(by_clock.items()):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_BALANCE,
                     f"{clock} chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    everything = [chain["length"] for chain in chains]
    print(f"note    all chains {min(everything)} to {max(everything)} flops; the shift takes the longest")

    enables = [name for name, component in components.items()
               if component["master"].startswith(("SDF", "ICG"))]
    open_enables = [name for name in enables if source(pin_net.get((name, "SE")), "data") != ("scan_en", False)]
    check.expect(not open_enables, f"scan_en drives the test enable of {len(enables) - len(open_enables)} "
                 f"of {len(enables)} scan flops and clock gates" + (f": not {open_enables[:3]}" if open_enables else ""))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
