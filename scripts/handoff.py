#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off budgets, manifest and read-back report
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import tomllib
from decimal import Decimal

# ============================================================================
# Top abstract: obstructions opened at the pins
# ============================================================================
# The abstract writer lists every pin's metal among the obstructions of its
# layer, and the chip's router counts a pin under an obstruction as a fault.
# Each obstruction that overlaps a pin of its layer loses the pin's area.

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
COLUMN = Decimal(2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    if x1 < hx1:
        pieces.append((x1, y1, hx1, y2))
    if hx2 < x2:
        pieces.append((hx2, y1, x2, y2))
    low, high = max(x1, hx1), min(x2, hx2)
    if y1 < hy1:
        pieces.append((low, y1, high, hy1))
    if hy2 < y2:
        pieces.append((low, hy2, high, y2))
    return pieces


def columns(rect):
    return range(int(rect[0] // COLUMN), int(rect[2] // COLUMN) + 1)


def lef_sections(lines):
    """Each line with its section (pin, obs or None) and layer."""
    section = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        yield line, section, layer


def open_pins(arguments):
    with open(arguments.lef) as handle:
        lines = handle.read().split("\n")

    pins = {}
    for line, section, layer in lef_sections(lines):
        match = RECT.match(line)
        if match and section == "pin":
            rect = tuple(Decimal(value) for value in match.group(2, 3, 4, 5))
            for column in columns(rect):
                pins.setdefault(layer, {}).setdefault(column, []).append(rect)
    if not pins:
        sys.exit(f"handoff: no pin shape in {arguments.lef}")

    written = []
    opened = 0
    for line, section, layer in lef_sections(lines):
        match = RECT.match(line)
        if section != "obs" or not match or layer not in pins:
            written.append(line)
            continue
        rect = tuple(Decimal(value) for value in match.group(2, 3, 4, 5))
        holes = {hole for column in columns(rect) for hole in pins[layer].get(column, [])
                 if overlaps(rect, hole)}
        if not holes:
            written.append(line)
            continue
        pieces = [rect]
        for hole in sorted(holes):
            pieces = [piece for part in pieces
                      for piece in (subtract(part, hole) if overlaps(part, hole) else [part])]
        opened += 1
        written.extend("%sRECT  %s %s %s %s ;" % (match.group(1), *piece) for piece in pieces)

    with open(arguments.lef, "w") as handle:
        handle.write("\n".join(written))
    print(f"Obstructions opened at pins: {opened}")


# ============================================================================
# Port budgets of a partition
# ============================================================================
DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
DRIVER = re.compile(r"^set_driving_cell\s.*-lib_cell\s+(\S+).*\[get_ports \{([^}]*)\}\]\s*$")
LOAD = re.compile(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{([^}]*)\}\]\s*$")
PERIOD = re.compile(r"^create_clock\s.*-period\s+(\S+)")


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_sdc(path):
    """Delays by port, mode-free electrical settings and the clock period."""
    delays, drivers, loads = {}, {}, {}
    references = set()
    period = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = DELAY.match(line)
            if match:
                direction, value, options, ports = match.groups()
                side = "max" if "-max" in options else "min"
                reference = REFERENCE.search(options)
                references.add(reference.group(1) if reference else "clock edge")
                for port in ports.split():
                    delays.setdefault(port, {"direction": direction})[side] = float(value)
                continue
            match = DRIVER.match(line)
            if match:
                for port in match.group(2).split():
                    drivers[port] = match.group(1)
                continue
            match = LOAD.match(line)
            if match:
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
                continue
            match = PERIOD.match(line)
            if match:
                period = float(match.group(1))
    if not delays or period is None:
        sys.exit(f"handoff: no port delays or no clock in {path}")
    return delays, drivers, loads, references, period


def span(values):
    values = sorted(set(values))
    if len(values) == 1:
        return "%g" % values[0]
    return "%g to %g" % (values[0], values[-1])


def configuration_misses(config, mode, delays, drivers, loads):
    """Ports whose SDC lies outside the sign-off configuration's bounds."""
    misses = []
    entries = config.get("timing", {}).get("port", [])
    for port, delay in sorted(delays.items()):
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if not any(fnmatch.fnmatchcase(port, name) for name in names):
                continue
            if mode not in entry.get("modes", [mode]):
                continue
            bounds = entry.get(f"{delay['direction']}_ns")
            if bounds:
                low, high = (1000 * value for value in bounds)
                if delay.get("min", 0) > low + 1e-6 or delay.get("max", 0) < high - 1e-6:
                    misses.append(f"{port} ({mode}): min {delay.get('min')} max {delay.get('max')}"
                                  f" ps against {low:g} and {high:g} ps")
            if "driver" in entry and delay["direction"] == "input" \
                    and drivers.get(port) != entry["driver"]:
                misses.append(f"{port}: driver {drivers.get(port)} against {entry['driver']}")
            if "load_ff" in entry and delay["direction"] == "output" \
                    and abs(loads.get(port, -1) - entry["load_ff"]) > 1e-6:
                misses.append(f"{port}: load {loads.get(port)} fF against {entry['load_ff']} fF")
    return misses


def read_pairs(items):
    pairs = {}
    for item in items:
        key, _, path = item.partition("=")
        if not path:
            sys.exit(f"handoff: expected NAME=FILE, got {item}")
        pairs[key] = path
    return pairs


def budget(arguments):
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    modes = read_pairs(arguments.sdc)
    sdcs = {mode: read_sdc(path) for mode, path in modes.items()}
    corners = list(read_pairs(arguments.latency))

    # ------------------------------------------------------------------------
    # Port groups
    # ------------------------------------------------------------------------
    groups = {}
    for mode, (delays, drivers, loads, _, _) in sdcs.items():
        for port, delay in delays.items():
            group = groups.setdefault(group_of(port), {"ports": set(), "direction": delay["direction"]})
            group["ports"].add(port)
            for side in ("max", "min"):
                group.setdefault((mode, side), []).append(delay.get(side, 0.0))
            if port in drivers:
                group.setdefault("driver", set()).add(drivers[port])
            if port in loads:
                group.setdefault("load", []).append(loads[port])

    header = ["Group", "Direction", "Bits"]
    for mode in modes:
        header += [f"{mode} max", f"{mode} min"]
    header += ["Driver", "Load (fF)"]
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
        row = [name, group["direction"], str(len(group["ports"]))]
        for mode in modes:
            row += [span(group.get((mode, "max"), [0])), span(group.get((mode, "min"), [0]))]
        row.append(" ".join(sorted(group.get("driver", {"none"}))))
        row.append(span(group["load"]) if "load" in group else "none")
        rows.append(row)

    # ------------------------------------------------------------------------
    # Clock from the top
    # ------------------------------------------------------------------------
    latency = {}
    for corner, path in read_pairs(arguments.latency).items():
        with open(path) as handle:
            latency[corner] = float(handle.read().split()[0])
    taps = {}
    for corner, path in read_pairs(arguments.taps).items():
        with open(path) as handle:
            for line in handle:
                instance, reference, net, driver, arrival = line.split()
                if reference == arguments.level:
                    taps.setdefault(instance, {"net": net, "driver": driver})[corner] = float(arrival)
    if not taps:
        sys.exit(f"handoff: no copy of {arguments.level} in the tap files")

    # ------------------------------------------------------------------------
    # File
    # ------------------------------------------------------------------------
    out = []
    title = f"{arguments.level} port budgets"
    out += [title, "=" * len(title), ""]
    periods = ", ".join(f"{period:g} ps in {mode}" for mode, (_, _, _, _, period) in sdcs.items())
    references = sorted(set().union(*(sdc[3] for sdc in sdcs.values())))
    out += [f"The clock clk has a period of {periods}.",
            "Port delays are in ps and count from the clock arrival at",
            f"{', '.join(references)},",
            "the register nearest the mean clock arrival of the routed partition.",
            "Inputs are driven by the cell named and outputs carry the load given.", ""]
    out += table(header, rows)

    misses = []
    for mode, (delays, drivers, loads, _, _) in sdcs.items():
        misses += configuration_misses(config, mode, delays, drivers, loads)
    out += ["", "Sign-off configuration", "-" * 22, ""]
    for entry in config.get("timing", {}).get("port", []):
        bounds = ", ".join(f"{key[:-3]} {1000 * value[0]:g} to {1000 * value[1]:g} ps"
                           for key, value in entry.items() if key.endswith("_ns"))
        extras = ", ".join(f"{key} {entry[key]}" for key in ("driver", "load_ff", "against", "modes")
                           if key in entry)
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        out.append(f"Ports {', '.join(names)}: {bounds}; {extras}.")
    if misses:
        out.append(f"{len(misses)} ports lie outside these bounds:")
        out += [f"  {miss}" for miss in misses]
    else:
        out.append("Every port's constraints lie within these bounds in every mode.")

    out += ["", "Clock from the top", "-" * 18, ""]
    out += ["The arrival at each copy's clock pin is the top's insertion delay up to",
            "the partition. The partition adds its own mean register latency, which",
            "the top pads its registers to. Times are in ps.", ""]
    header = ["Instance", "Tap net", "Tap driver"] \
        + [f"At pin {corner}" for corner in corners] \
        + [f"Latency {corner}" for corner in corners] \
        + [f"Total {corner}" for corner in corners]
    rows = []
    for instance, tap in sorted(taps.items()):
        row = [instance, tap["net"], tap["driver"]]
        row += ["%.1f" % tap[corner] for corner in corners]
        row += ["%.1f" % latency[corner] for corner in corners]
        row += ["%.1f" % (tap[corner] + latency[corner]) for corner in corners]
        rows.append(row)
    out += table(header, rows)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# ============================================================================
# Manifest
# ============================================================================
def manifest(arguments):
    rows = []
    for folder, _, files in sorted(os.walk(arguments.folder)):
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.folder)
            if os.path.abspath(path) == os.path.abspath(arguments.output):
                continue
            stamp = os.path.join(arguments.made, relative)
            if not os.path.exists(stamp):
                sys.exit(f"handoff: no record of the run that made {relative}")
            with open(stamp) as handle:
                commit, run = handle.read().split()
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            rows.append([relative, str(os.path.getsize(path)), digest.hexdigest(), commit, run])
    if not rows:
        sys.exit(f"handoff: no file in {arguments.folder}")
    out = ["Hand-off manifest", "=================", ""]
    out += table(["File", "Bytes", "SHA-256", "Commit", "Run"], rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"manifest: {len(rows)} files")


# ============================================================================
# Read-back report
# ============================================================================
# A view may be pessimistic, but where it shows more slack than the flat
# run, by more than the rounding of both figures, it hides a miss.
TOLERANCE = 2.0


def slack_file(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            instance, direction, delay, value = line.split()
            figures[(instance, direction, delay)] = None if value == "none" else float(value)
    if not figures:
        sys.exit(f"handoff: no figure in {path}")
    return figures


def readback(arguments):
    out = ["Hand-off read-back", "==================", ""]
    mismatches = 0

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    out += ["Abstract pins against the merged GDS", "-" * 36, ""]
    with open(arguments.pins) as handle:
        pins = handle.read().split("\n")
    verdicts = [line for line in pins if line.startswith("PINS ")]
    if not verdicts:
        sys.exit(f"handoff: the pin check left no verdict in {arguments.pins}")
    mismatches += int(verdicts[-1].split()[2])
    out += [line for line in pins if line and not line.startswith("PINS ")]

    # ------------------------------------------------------------------------
    # Partition timing views
    # ------------------------------------------------------------------------
    out += ["", "Partition views against flat timing", "-" * 35, ""]
    out += ["Worst slack in ps of the paths through each copy's pins, read through",
            "the partition views and flat with each partition's own netlist and",
            f"parasitics. A view that shows over {TOLERANCE:g} ps more slack than flat is a",
            "mismatch. A pessimistic view is listed.", ""]
    rows = []
    for run in arguments.runs:
        views = slack_file(os.path.join(arguments.timing, f"slack_views_{run}.txt"))
        flat = slack_file(os.path.join(arguments.timing, f"slack_flat_{run}.txt"))
        if set(views) != set(flat):
            sys.exit(f"handoff: the view and flat runs {run} list different pins")
        mode, corner = run.split("_")
        for key in sorted(views):
            view, whole = views[key], flat[key]
            if view is None or whole is None:
                verdict = "match" if view is whole else "MISMATCH path missing"
                difference = "none"
            else:
                gap = view - whole
                difference = "%+.1f" % gap
                verdict = "match"
                if gap > TOLERANCE:
                    verdict = "MISMATCH optimistic"
                elif gap < -TOLERANCE:
                    verdict = "pessimistic"
            mismatches += verdict.startswith("MISMATCH")
            check = "setup" if key[2] == "max" else "hold"
            rows.append([mode, corner, key[0], key[1], check, str(view), str(whole), difference, verdict])
    out += table(["Mode", "Corner", "Copy", "Pins", "Check", "Views", "Flat", "Difference", "Verdict"], rows)

    # ------------------------------------------------------------------------
    # Netlists, parasitics and constraints
    # ------------------------------------------------------------------------
    out += ["", "Netlists, parasitics and constraints", "-" * 36, ""]
    out += ["Flat timing read every netlist and parasitics file of the hand-off, and",
            "the view runs read the top's netlist, parasitics and resolved",
            "constraints. A driver without parasitics drives a net without a load.", ""]
    rows = []
    for run in arguments.runs:
        for kind in ("flat", "views"):
            path = os.path.join(arguments.timing, f"{kind}_{run}.log")
            with open(path) as handle:
                log = handle.read()
            unannotated = re.search(r"Found (\d+) unannotated drivers", log)
            slack = re.search(rf"^SLACK {kind} \S+ \S+ (.*)$", log, re.M)
            if not unannotated or not slack:
                sys.exit(f"handoff: {path} has no annotation or slack line")
            copies = len(re.findall(r"^Partition \S+ reads the parasitics", log, re.M))
            errors = re.findall(r"^\[ERROR.*$", log, re.M)
            mismatches += len(errors)
            rows.append([run, kind, str(copies) if kind == "flat" else "views",
                         unannotated.group(1), slack.group(1), str(len(errors))])
    out += table(["Run", "Kind", "Copies", "Unannotated drivers", "Worst slack", "Errors"], rows)

    out += ["", f"READBACK {'PASS' if mismatches == 0 else 'MISMATCH'} {mismatches}"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(out[-1])


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hand-off budgets, manifest and read-back report")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("open-pins")
    command.add_argument("lef")
    command.set_defaults(run=open_pins)

    command = commands.add_parser("budget")
    command.add_argument("--level", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    command.add_argument("--latency", nargs="+", required=True, metavar="CORNER=FILE")
    command.add_argument("--taps", nargs="+", required=True, metavar="CORNER=FILE")
    command.add_argument("--output", required=True)
    command.set_defaults(run=budget)

    command = commands.add_parser("manifest")
    command.add_argument("--folder", required=True)
    command.add_argument("--made", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=manifest)

    command = commands.add_parser("readback")
    command.add_argument("--pins", required=True)
    command.add_argument("--timing", required=True)
    command.add_argument("--runs", nargs="+", required=True, metavar="MODE_CORNER")
    command.add_argument("--output", required=True)
    command.set_defaults(run=readback)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
