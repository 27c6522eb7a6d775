#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py   Block pin order by edge from DEF or LEF
# ---------------------------------------------------------------------------

import argparse
import csv
import io
import re
import sys
from collections import OrderedDict

EDGES = ("south", "east", "north", "west")


class PinError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "rect": None}
                    pins.append(current)
                for key, field in (("DIRECTION", "direction"), ("USE", "use")):
                    if key in words:
                        current[field] = words[words.index(key) + 1]
                if "LAYER" in words:
                    index = words.index("LAYER")
                    numbers = [float(word) for word in words[index + 2:] if re.fullmatch(r"-?\d+", word)]
                    current["rect"] = (words[index + 1], numbers[:4])
                placed = [key for key in ("FIXED", "PLACED", "COVER") if key in words]
                if placed:
                    index = words.index(placed[0])
                    x, y = float(words[index + 2]), float(words[index + 3])
                    orient = words[index + 5]
                    if orient != "N":
                        raise PinError(f"{path}: pin {current['name']} has orientation {orient}, only N is read")
                    layer, (x_low, y_low, x_high, y_high) = current["rect"]
                    current["shapes"].append((layer, x + x_low, y + y_low, x + x_high, y + y_high))
    if units is None or die is None or not in_pins:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins:
        pin["shapes"] = [(layer,) + tuple(value * scale for value in box) for layer, *box in pin["shapes"]]
    return die, pins


def read_lef(path, macro):
    die = None
    pins = []
    current = None
    layer = None
    inside = False
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                die = [0.0, 0.0, float(words[1]), float(words[3])]
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins.append(current)
            elif words[0] == "OBS":
                current = None
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif current is not None and words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif current is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif current is not None and in_port and words[0] == "RECT":
                current["shapes"].append((layer,) + tuple(float(word) for word in words[1:5]))
            elif words[:2] == ["END", macro]:
                break
    if die is None:
        raise PinError(f"{path}: no MACRO {macro} with a SIZE")
    return die, pins


# ---------------------------------------------------------------------------
# Edges and order
# ---------------------------------------------------------------------------

def on_edge(die, shape):
    layer, x_low, y_low, x_high, y_high = shape
    tolerance = 1e-6
    if abs(y_low - die[1]) < tolerance:
        return "south", (x_low + x_high) / 2, x_high - x_low
    if abs(x_high - die[2]) < tolerance:
        return "east", (y_low + y_high) / 2, y_high - y_low
    if abs(y_high - die[3]) < tolerance:
        return "north", (x_low + x_high) / 2, x_high - x_low
    if abs(x_low - die[0]) < tolerance:
        return "west", (y_low + y_high) / 2, y_high - y_low
    return None


def order_pins(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        placed = on_edge(die, pin["shapes"][0])
        if placed is None:
            raise PinError(f"pin {pin['name']} does not touch the outline")
        edge, position, width = placed
        rows.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge,
                     "layer": pin["shapes"][0][0], "position": position, "width": width})
    if not rows:
        raise PinError("no signal pins found")
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position"]))
    return rows


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_rows(pins, splits):
    buses = OrderedDict()
    for pin in pins:
        base, bit = bus_of(pin["name"])
        group = base if bit is None or base not in splits else (base, bit // splits[base])
        buses.setdefault(group, []).append((bit, pin))
    rows = []
    for group, members in buses.items():
        base = group[0] if isinstance(group, tuple) else group
        edges = sorted({pin["edge"] for _, pin in members})
        layers = sorted({pin["layer"] for _, pin in members})
        by_bit = sorted(members, key=lambda member: -1 if member[0] is None else member[0])
        positions = [pin["position"] for _, pin in by_bit]
        steps = [round(abs(b - a), 3) for a, b in zip(positions, positions[1:])]
        if not steps:
            pitch = "-"
        elif min(steps) == max(steps):
            pitch = f"{steps[0]:.3f}"
        elif len(set(steps)) == 2 and min(steps) == max(set(steps), key=steps.count):
            pitch = f"{min(steps):.3f}, {max(steps):.3f} at a strap"
        else:
            pitch = f"{min(steps):.3f} to {max(steps):.3f}"
        first = by_bit[0][1]
        last = by_bit[-1][1]
        rows.append({
            "bus": base if by_bit[0][0] is None else by_bit[0][1]["name"] if len(members) == 1
                   else f"{base}[{by_bit[-1][0]}:{by_bit[0][0]}]",
            "direction": first["direction"],
            "edge": ", ".join(edges),
            "layer": ", ".join(layers),
            "pins": str(len(members)),
            "pitch": pitch,
            "first": f"{first['name']} at {first['position']:.3f}",
            "last": "-" if len(members) == 1 else f"{last['name']} at {last['position']:.3f}",
        })
    return rows


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def write_csv(path, design, source, target, die, pins):
    text = io.StringIO()
    text.write("# " + "-" * 75 + "\n")
    text.write(f"# {path.rsplit('/', 1)[-1]}   Pin order of {design} by edge\n")
    text.write("# " + "-" * 75 + "\n")
    text.write(f"# Generated by verify/pin_order.py from {source} (make {target}); do not edit.\n")
    text.write(f"# Outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Edges south, east, north, west;\n")
    text.write("# position (um) is the pin centre from the west end of the south and north\n")
    text.write("# edges and from the south end of the east and west edges. The supply pins\n")
    text.write("# on M6 are described in the Integration Datasheet, section Power grid.\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["order", "name", "direction", "edge", "layer", "position_um", "width_um"])
    for index, pin in enumerate(pins):
        writer.writerow([index, pin["name"], pin["direction"], pin["edge"], pin["layer"],
                         f"{pin['position']:.3f}", f"{pin['width']:.3f}"])
    with open(path, "w") as handle:
        handle.write(text.getvalue())


def write_bus_table(path, design, source, target, buses):
    lines = [
        ".. " + "-" * 75,
        f".. {path.rsplit('/', 1)[-1]}   Bus table of {design} for the integration notes",
        ".. " + "-" * 75,
        f".. Generated by verify/pin_order.py from {source} (make {target}); do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Bus", "Dir", "Edge", "Layer", "Pins", "Pitch (um)", "First pin (um)", "Last pin (um)"]
    keys = ["bus", "direction", "edge", "layer", "pins", "pitch", "first", "last"]
    for row in [dict(zip(keys, header))] + buses:
        lines.append(f"   * - {row['bus']}")
        for key in keys[1:]:
            lines.append(f"     - {row[key]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin order of a block by edge")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--lef")
    parser.add_argument("--macro", default="dpd_channel", help="block name, and the macro to read from a LEF")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--buses")
    parser.add_argument("--split", action="append", default=[], metavar="BUS:BITS",
                        help="list a bus in groups of this many bits, one row each")
    parser.add_argument("--target", default="pin-order")
    parser.add_argument("--source-name", help="name of the input as the header gives it")
    arguments = parser.parse_args()

    try:
        if arguments.def_file:
            die, pins = read_def(arguments.def_file)
            source = arguments.source_name or arguments.def_file
        else:
            die, pins = read_lef(arguments.lef, arguments.macro)
            source = arguments.source_name or arguments.lef
        ordered = order_pins(die, pins)
        splits = {name: int(bits) for name, bits in (item.split(":") for item in arguments.split)}
    except (OSError, PinError, ValueError, IndexError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    write_csv(arguments.csv, arguments.macro, source, arguments.target, die, ordered)
    if arguments.buses:
        write_bus_table(arguments.buses, arguments.macro, source, arguments.target, bus_rows(ordered, splits))
    counts = {edge: sum(pin["edge"] == edge for pin in ordered) for edge in EDGES}
    print(f"pin_order: {len(ordered)} signal pins of {arguments.macro}: "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
