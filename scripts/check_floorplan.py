#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed level against its floorplan and scan settings
# ============================================================================
"""Hold a placed DEF to the floorplan and scan settings of its level.

    check_floorplan.py --def build/cb_bank/global.def --config flow/cb_bank.cfg.tcl
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE  = 0.005
CLOCK_PIN_TOLERANCE    = 0.05
PAIR_CHANNEL_TOLERANCE = 1.0
CHAIN_BALANCE          = 1.10
SIDES = ("west", "east", "south", "north")

# Pin edge of a master after each DEF orientation
TURNS = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
}
DEF_NAMES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


# ============================================================================
# Settings
# ============================================================================
def read_config(path):
    """Read the plain 'set name value' lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[name] = value
    return settings


def pairs(words):
    return list(zip(words[0::2], words[1::2]))


# ============================================================================
# LEF
# ============================================================================
def read_lefs(paths):
    """Masters by name: size, class and the side that holds its signal pins."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                pin = None
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] != "PORT":
                masters[name]["pins"].append(pin)
                pin = None
    for master in masters.values():
        master["pin_side"] = pin_side(master)
    return masters


def pin_side(master):
    width, height = master["size"]
    votes = dict.fromkeys(SIDES, 0)
    for pin in master["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            votes[min(gaps, key=gaps.get)] += 1
    return max(votes, key=votes.get) if any(votes.values()) else None


# ============================================================================
# DEF
# ============================================================================
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "placement_blockages": [], "routing_blockages": [], "wire_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S).group(0)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        design["components"][name] = {"master": master, "place": location}

    section = re.search(r"^PINS .*?^END PINS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(0) if section else "", re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    section = re.search(r"^NETS .*?^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(0) if section else "", re.M | re.S):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))

    section = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d+)", section.group(0)))

    section = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)(.*?);", section.group(0), re.S):
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(3))
            box = [float(value) / units for value in rect.groups()]
            if match.group(2):
                design["routing_blockages"].append((match.group(2), box))
            else:
                design["placement_blockages"].append(box)
    return design


def oriented_size(master, orientation):
    width, height = master["size"]
    return (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)


def box_of(component, masters):
    x, y, orientation = component["place"]
    width, height = oriented_size(masters[component["master"]], orientation)
    return [x, y, x + width, y + height]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 0


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


def check_utilization(design, masters, settings, report):
    """Cells over the core less the macro footprints, as the floorplan sized it."""
    x1, y1, x2, y2 = design["die"]
    halo_x = float(settings.get("macro_halo_x", 0.0))
    halo_y = float(settings.get("macro_halo", 0.0))
    cells = 0.0
    footprints = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] not in ("CORE", "BLOCK"):
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master["class"] == "BLOCK":
            if component["place"] is None:
                report.fail(f"macro {component['master']} is not placed")
                continue
            box = box_of(component, masters)
            footprints.append([max(x1, box[0] - halo_x), max(y1, box[1] - halo_y),
                               min(x2, box[2] + halo_x), min(y2, box[3] + halo_y)])
        else:
            width, height = master["size"]
            cells += width * height

    # Union of the footprints over the grid of their edges
    xs = sorted({box[0] for box in footprints} | {box[2] for box in footprints})
    ys = sorted({box[1] for box in footprints} | {box[3] for box in footprints})
    blocked = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3]
                   for box in footprints):
                blocked += (right - left) * (top - bottom)

    if settings.get("macro_style") == "slots":
        return
    utilization = cells / ((x2 - x1) * (y2 - y1) - blocked)
    target = float(settings["utilization"])
    print(f"utilization {100 * utilization:.1f}% (target {100 * target:.0f}% "
          f"within {100 * UTILIZATION_TOLERANCE:.1f} points)")
    report.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE + 1e-9,
                  f"utilization {100 * utilization:.1f}% is not within "
                  f"{100 * UTILIZATION_TOLERANCE:.1f} points of {100 * target:.0f}%")


def check_pins(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    rules = pairs(settings["pin_sides"])
    edge_names = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
    for name, pin in design["pins"].items():
        if pin["at"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(gaps, key=gaps.get)
        if name == "clk":
            wanted = edge_names[settings["clock_side"]]
            centre = (x1 + x2) / 2
            report.expect(side == wanted and abs(x - centre) <= CLOCK_PIN_TOLERANCE * (x2 - x1),
                          f"clk is at ({x:.1f}, {y:.1f}), not at the centre of the {wanted} edge")
            continue
        base = name.split("[")[0]
        for pattern, edge in rules:
            if fnmatch.fnmatchcase(base, pattern):
                report.expect(side == edge_names[edge],
                              f"pin {name} is on the {side} edge, not the {edge_names[edge]}")
                break
        max_layer = layer_number(settings["max_route_layer"])
        report.expect(layer_number(pin["layer"]) <= max_layer,
                      f"pin {name} is on {pin['layer']}, above {settings['max_route_layer']}")


def macro_side(component, masters):
    master = masters[component["master"]]
    return TURNS[component["place"][2]].get(master["pin_side"])


def check_macros(design, masters, settings, report):
    x1, y1, x2, y2 = design["die"]
    style = settings["macro_style"]
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            report.fail(f"macro {name} is not placed")
            continue
        orientation = component["place"][2]
        if orientation not in TURNS:
            report.fail(f"macro {name} is turned to {orientation}, not upright")
            continue
        box = box_of(component, masters)
        side = macro_side(component, masters)
        if style == "pairs":
            # Upright on the north edge, pin edge facing the partner
            report.expect(box[3] - box[1] > box[2] - box[0], f"macro {name} is not upright")
            report.expect(y2 - box[3] <= float(settings["macro_halo"]),
                          f"macro {name} does not stand on the north edge")
            channel = float(settings["pair_channel"])
            partner = None
            for other_name, other in macros.items():
                if other_name == name or other["place"] is None:
                    continue
                other_box = box_of(other, masters)
                gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
                if abs(gap - channel) <= PAIR_CHANNEL_TOLERANCE and other_box[1] == box[1] \
                        and macro_side(other, masters) == {"east": "west", "west": "east"}[side]:
                    partner = other_name
            report.expect(partner is not None,
                          f"macro {name} ({orientation}) has its pins on the {side} and no partner "
                          f"facing it across a {channel:g} um channel")
        elif style == "columns":
            # Upright on the west or east edge, pin edge facing the logic
            report.expect(box[3] - box[1] > box[2] - box[0], f"macro {name} is not upright")
            on_west = box[0] - x1 <= float(settings["macro_halo"])
            on_east = x2 - box[2] <= float(settings["macro_halo"])
            report.expect(on_west or on_east, f"macro {name} stands on neither the west nor the east edge")
            if on_west or on_east:
                wanted = "east" if on_west else "west"
                report.expect(side == wanted,
                              f"macro {name} ({orientation}) has its pins on the {side}, "
                              f"away from the logic")
        elif style == "slots":
            slots = {words[0]: (int(words[1]), words[2])
                     for words in zip(*[iter(settings["slots"])] * 3)}
            if name not in slots:
                continue
            row, wanted_orientation = slots[name]
            report.expect(orientation == DEF_NAMES[wanted_orientation],
                          f"partition {name} is placed {orientation}, not {wanted_orientation}")
            if component["master"] == "cb_bank":
                wanted = "south" if row == 1 else "north"
                report.expect(side == wanted,
                              f"bank {name} has its pins on the {side}, away from the middle channel")


def check_keepout(design, masters, settings, report):
    if "keepout_size" not in settings:
        return
    x1, y1, x2, y2 = design["die"]
    side = float(settings["keepout_size"]) + 2 * float(settings["keepout_halo"])
    centre_y = (y2 - y1) / 3
    wanted = [x2 - side, centre_y - side / 2, x2, centre_y + side / 2]
    found = [box for box in design["placement_blockages"]
             if all(abs(a - b) <= 0.3 for a, b in zip(box, wanted))]
    report.expect(found, "no placement blockage covers the keep-out on the east edge "
                         f"at {wanted[1]:.1f} to {wanted[3]:.1f} um")
    layers = {layer for layer, box in design["routing_blockages"]
              if all(abs(a - b) <= 0.3 for a, b in zip(box, wanted))}
    for layer in settings["keepout_layers"]:
        report.expect(layer in layers, f"the keep-out does not block {layer}")
    inside = [name for name, component in design["components"].items()
              if component["place"] and component["master"] in masters
              and overlaps(box_of(component, masters), wanted)]
    report.expect(not inside, f"{len(inside)} instances lie in the keep-out, first {inside[:3]}")


def check_chains(design, settings, report):
    """Trace each chain from scan_in through SI and QN to scan_out.

    Repair may have put buffers or inverters on the way, which are followed.
    """
    pins_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((instance, pin))
    components = design["components"]
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH")}

    def reached(net):
        """Flops whose SI, and ports that the net reaches through repeaters."""
        flops, ports = [], []
        nets = [net]
        for depth in range(16):
            following = []
            for current in nets:
                ports += [pin for instance, pin in design["nets"].get(current, []) if instance == "PIN"]
                for instance, pin in loads.get(current, []):
                    if pin == "SI":
                        flops.append(instance)
                    elif components[instance]["master"].startswith(("BUF", "INV", "HB")):
                        following.append(pins_of.get((instance, "Y")))
            nets = [current for current in following if current]
            if not nets:
                break
        return flops, ports

    lengths = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = design["pins"].get(start, {}).get("net")
        length = 0
        closed = False
        while net is not None:
            flops, ports = reached(net)
            if end in ports:
                closed = True
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = pins_of.get((flops[0], "QN"))
        report.expect(closed and length > 0, f"chain {chain} does not run from {start} to {end}")
        lengths.append(length)
    print(f"scan chains {lengths}")
    report.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        report.expect(max(lengths) <= CHAIN_BALANCE * min(lengths), f"chains are unbalanced: {lengths}")


def check_layers(design, settings, report):
    max_signal = layer_number(settings["max_route_layer"])
    max_supply = layer_number(settings["grid_top_layer"])
    for layer in design["wire_layers"]:
        report.expect(layer_number(layer) <= max_signal, f"signal wires on {layer}")
    for layer in design["special_layers"]:
        report.expect(layer_number(layer) <= max_supply, f"supply wires on {layer}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["net"] in ("VDD", "VSS")}
    report.expect(supply_pins <= {settings["grid_top_layer"]},
                  f"supply pins on {sorted(supply_pins)}, not on {settings['grid_top_layer']}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--start-def", help="the floorplan's DEF, for the utilization at start")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF files, such as partition abstracts")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    masters = read_lefs(sorted(glob.glob(os.path.join(kit, "*.lef"))) + arguments.lef)
    settings = read_config(arguments.config)
    design = read_def(arguments.def_file)

    report = Report()
    start = read_def(arguments.start_def) if arguments.start_def else design
    check_utilization(start, masters, settings, report)
    check_pins(design, settings, report)
    check_macros(design, masters, settings, report)
    check_keepout(design, masters, settings, report)
    check_chains(design, settings, report)
    check_layers(design, settings, report)

    for fault in report.faults:
        print(f"FLOORPLAN FAIL {fault}")
    if report.faults:
        return 1
    print(f"FLOORPLAN PASS {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
