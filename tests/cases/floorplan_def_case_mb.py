#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_def_case_mb.py   Floorplan case edits found on a final DEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SETTINGS = ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "RESERVED_M6_OFFSET", "RESERVED_M6_PITCH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
HOLD_CELL = re.compile(r"^HB")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER_BUS_PIN = re.compile(r"^rb_")
CHAINS = 4


class CaseError(Exception):
    pass


# ===========================================================================
# Flow settings and LEF
# ===========================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        name, colon, value = line.partition(":")
        if colon:
            settings[name.strip()] = value.strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise CaseError(f"{path} gives no {', '.join(missing)}")
    return settings


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.size = None
        self.pins = {}

    def drives(self, pin):
        direction, use = self.pins.get(pin, ("", ""))
        return direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) >= 2:
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif keyword == "END" and len(words) >= 2:
                if words[1] == master.name:
                    master = None
                elif words[1] == pin:
                    pin = None
            elif keyword == "PIN" and len(words) >= 2:
                pin = words[1]
                master.pins[pin] = ("", "")
            elif pin is not None and keyword in ("DIRECTION", "USE") and len(words) >= 2:
                direction, use = master.pins[pin]
                master.pins[pin] = (words[1], use) if keyword == "DIRECTION" else (direction, words[1])
            elif pin is None and keyword == "CLASS":
                master.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and keyword == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise CaseError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                master.size = (float(match.group(1)), float(match.group(2)))
    if not masters:
        raise CaseError("no MACRO in the LEF files")
    return masters


# ===========================================================================
# DEF
# ===========================================================================

class Component:
    def __init__(self, name, master, location, orient):
        self.name = name
        self.master = master
        self.location = location
        self.orient = orient


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.layer = None
        self.shape = None
        self.placements = []


class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.connections = []
        self.m6_wires = []


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
M6_WIRE = re.compile(r"(?:ROUTED|NEW)\s+M6\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+\*\s*\)")


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.lines = Path(path).read_text().splitlines()
        self.units = None
        self.die = None
        self.tracks = {}
        self.sections = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.read(masters)

    def statements(self, section):
        """Statements of a section as (first line index, last line index)."""
        if section not in self.sections:
            raise CaseError(f"{self.path} has no {section} section")
        first, last = self.sections[section]
        start = None
        for index in range(first + 1, last):
            text = self.lines[index].strip()
            if start is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise CaseError(f"{self.path}:{index + 1}: {section} line not understood: {text[:80]}")
                start = index
            if text.endswith(";"):
                yield start, index
                start = None
        if start is not None:
            raise CaseError(f"{self.path}:{start + 1}: {section} statement without its ';'")

    def read(self, masters):
        opened = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                if not match:
                    raise CaseError(f"{self.path}:{index + 1}: UNITS not understood")
                self.units = int(match.group(1))
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CaseError(f"{self.path}:{index + 1}: DIEAREA not understood")
                self.die = tuple(numbers)
            elif words[0] == "TRACKS":
                match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;",
                                 line.strip())
                if not match:
                    raise CaseError(f"{self.path}:{index + 1}: TRACKS not understood")
                axis, start, _, step, layer = match.groups()
                self.tracks.setdefault((layer, axis), (int(start), int(step)))
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                opened[words[0]] = index
            elif words[0] == "END" and len(words) >= 2 and words[1] in opened:
                self.sections[words[1]] = (opened.pop(words[1]), index)
        if self.units is None or self.die is None:
            raise CaseError(f"{self.path} has no UNITS or no DIEAREA")

        for first, last in self.statements("COMPONENTS"):
            text = " ".join(self.lines[first:last + 1])
            words = text.split()
            placement = PLACEMENT.search(text)
            if len(words) < 3 or words[2] not in masters:
                raise CaseError(f"{self.path}:{first + 1}: component of no LEF master: {text[:80]}")
            location = (int(placement.group(2)), int(placement.group(3))) if placement else None
            self.components[words[1]] = Component(words[1], words[2], location,
                                                  placement.group(4) if placement else None)

        for first, last in self.statements("PINS"):
            pin = Pin(self.lines[first].split()[1])
            for index in range(first, last + 1):
                text = self.lines[index]
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                if use:
                    pin.use = use.group(1)
                layer = PIN_LAYER.search(text)
                if layer:
                    pin.layer = layer.group(1)
                    pin.shape = tuple(int(value) for value in layer.groups()[1:])
                placement = PLACEMENT.search(text)
                if placement:
                    pin.placements.append((index, placement))
            self.pins[pin.name] = pin

        for first, last in self.statements("NETS"):
            net = Net(self.lines[first].split()[1])
            connecting = True
            for index in range(first, last + 1):
                text = self.lines[index]
                if connecting:
                    head, plus, _ = f" {text} ".partition(" + ")
                    if index == first:
                        head = re.sub(r"^\s*-\s+\S+", "", head)
                    for match in CONNECTION.finditer(head):
                        net.connections.append((match.group(1), match.group(2), index))
                    connecting = not plus and not text.rstrip().endswith(";")
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                if use:
                    net.use = use.group(1)
                wire = M6_WIRE.search(text)
                if wire:
                    net.m6_wires.append((index, *(int(value) for value in wire.groups())))
            self.nets[net.name] = net

    def um(self, value):
        return value / self.units


# ===========================================================================
# Sed output
# ===========================================================================

def literal(text):
    return re.sub(r"([\\/.*\[\]^$])", r"\\\1", text)


def replacement(text):
    return re.sub(r"([\\/&])", r"\\\1", text)


def substitute(layout, index, old, new):
    if layout.lines[index].count(old) != 1:
        raise CaseError(f"{layout.path}:{index + 1}: '{old}' is not on the line once")
    return f"{index + 1}s/{literal(old)}/{replacement(new)}/"


# ===========================================================================
# Cases
# ===========================================================================

def box_of(component, masters, layout):
    width, height = (round(size * layout.units) for size in masters[component.master].size)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.location
    return (x, y, x + width, y + height)


def pin_in_keepout(layout, masters, settings):
    """The register bus pin nearest a memory on the bus pins' edge moves under it.

    The bus pins must stand on one edge of the die. Every memory whose box
    touches that edge is a target, and the pin with the shortest way along
    the edge to a memory's middle moves onto the track nearest that middle.
    """
    die_x1, die_y1, die_x2, die_y2 = layout.die

    pins = []
    for pin in layout.pins.values():
        if not REGISTER_BUS_PIN.match(pin.name) or pin.use != "SIGNAL":
            continue
        if len(pin.placements) != 1 or pin.shape is None:
            raise CaseError(f"pin {pin.name} has {len(pin.placements)} placements, not one with a shape")
        index, placement = pin.placements[0]
        x, y = int(placement.group(2)), int(placement.group(3))
        pins.append((pin, index, placement, x, y))
    if not pins:
        raise CaseError("no register bus pin")

    # The edge of each pin from its placed point and orientation (DEF's pin
    # shape hangs inward from the point: N south, S north, E west, W east).
    edges = {"N": ("south", "X"), "S": ("north", "X"), "E": ("west", "Y"), "W": ("east", "Y")}
    sides = {edges.get(placement.group(4), (None, None)) for _, _, placement, _, _ in pins}
    if len(sides) != 1 or (None, None) in sides:
        raise CaseError(f"register bus pins on {sorted(str(side[0]) for side in sides)}, not on one edge")
    side, axis = sides.pop()

    def touches(box):
        x1, y1, x2, y2 = box
        return {"south": y1 == die_y1, "north": y2 == die_y2, "west": x1 == die_x1, "east": x2 == die_x2}[side]

    memories = []
    for component in layout.components.values():
        if masters[component.master].cell_class != "BLOCK":
            continue
        box = box_of(component, masters, layout)
        if touches(box):
            memories.append((component, box))
    if not memories:
        raise CaseError(f"no memory touches the {side} edge, where the register bus pins stand")

    if (pins[0][0].layer, axis) not in layout.tracks:
        raise CaseError(f"no {axis} tracks on {pins[0][0].layer}, the layer of {pins[0][0].name}")
    start, step = layout.tracks[(pins[0][0].layer, axis)]

    best = None
    for component, box in memories:
        low, high = (box[0], box[2]) if axis == "X" else (box[1], box[3])
        middle = (low + high) / 2
        track = start + step * round((middle - start) / step)
        if not low < track < high:
            continue
        for pin, index, placement, x, y in pins:
            along = x if axis == "X" else y
            if best is None or abs(along - track) < best[0]:
                best = (abs(along - track), pin, index, placement, along, track, component, low, high)
    if best is None:
        raise CaseError(f"no {pins[0][0].layer} track under a memory on the {side} edge")
    _, pin, index, placement, along, track, memory, low, high = best

    old = placement.group(0)
    x, y = int(placement.group(2)), int(placement.group(3))
    point = f"( {track} {y} )" if axis == "X" else f"( {x} {track} )"
    new = old.replace(f"( {x} {y} )", point, 1)
    if new == old:
        raise CaseError(f"placement of {pin.name} not understood: {old}")
    note = (f"{pin.name} moves along the {side} edge from {layout.um(along):.3f} to {layout.um(track):.3f} um, "
            f"the {pin.layer} track nearest the middle of {memory.name} ({masters[memory.master].name}, "
            f"{layout.um(low):.3f} to {layout.um(high):.3f} um)")
    return note, pin.name, [substitute(layout, index, old, new)]


def fill_logic(layout, masters, settings):
    """Every cell of the widest, most used fill master becomes a buffer of its size."""
    placed = {}
    for component in layout.components.values():
        placed[component.master] = placed.get(component.master, 0) + 1
    fill = [name for name in placed if masters[name].cell_class == "CORE SPACER"]
    if not fill:
        raise CaseError("no fill cell in the DEF")
    fill_master = max(fill, key=lambda name: (masters[name].size[0], placed[name], name))
    library = fill_master.rpartition("_")[2]
    buffers = [name for name, master in masters.items()
               if name.startswith("BUF") and name.endswith(f"_{library}")
               and master.cell_class == "CORE" and master.size == masters[fill_master].size]
    if not buffers:
        raise CaseError(f"no buffer of the size of {fill_master}")
    buffer = min(buffers)

    die_x1, die_y1, die_x2, die_y2 = layout.die
    outline = layout.um(die_x2 - die_x1) * layout.um(die_y2 - die_y1)
    counted = sum(masters[component.master].size[0] * masters[component.master].size[1]
                  for component in layout.components.values()
                  if masters[component.master].cell_class != "CORE SPACER")
    width, height = masters[fill_master].size
    added = placed[fill_master] * width * height

    first, last = layout.sections["COMPONENTS"]
    pattern = re.compile(rf"^( *- \S+ ){re.escape(fill_master)} ")
    matched = sum(1 for line in layout.lines[first:last] if pattern.match(line))
    if matched != placed[fill_master]:
        raise CaseError(f"{matched} component lines name {fill_master}, of {placed[fill_master]} cells")
    command = (f"{first + 1},{last + 1}s/^\\( *- [^ ]* \\){literal(fill_master)} /"
               f"\\1{replacement(buffer)} /")
    note = (f"{placed[fill_master]} {fill_master} fill cells become {buffer}, which takes the cells "
            f"and memories from {100 * counted / outline:.1f}% to {100 * (counted + added) / outline:.1f}% "
            f"of the outline")
    return note, "", [command]


def hold_chain_cut(layout, masters, settings):
    """The first hold cell between two flops of a chain leaves its input net."""
    pins_of = {}
    for net in layout.nets.values():
        for instance, pin, _ in net.connections:
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
            elif pin.startswith("scan_in["):
                pins_of.setdefault("PIN", {})[pin] = net

    def master_of(instance):
        if instance not in layout.components:
            raise CaseError(f"a net names {instance}, which is no component")
        return layout.components[instance].master

    def source(net):
        """Net behind repeaters, and the hold cells passed, nearest the flop first."""
        holds = []
        seen = set()
        while net is not None:
            drivers = [instance for instance, pin, _ in net.connections
                       if instance != "PIN" and masters[master_of(instance)].drives(pin)]
            if not drivers or not REPEATER.match(master_of(drivers[-1])):
                break
            driver = drivers[-1]
            if driver in seen:
                raise CaseError(f"repeaters close a loop at {driver}")
            seen.add(driver)
            if HOLD_CELL.match(master_of(driver)):
                holds.append(driver)
            net = pins_of.get(driver, {}).get("A")
        return net, holds

    following = {}
    for component in layout.components.values():
        if SCAN_FLOP.match(component.master):
            scan_input = pins_of.get(component.name, {}).get("SI")
            if scan_input is None:
                continue
            net, holds = source(scan_input)
            if net is not None:
                following.setdefault(net.name, []).append((component.name, holds))

    for chain in range(CHAINS):
        net = pins_of.get("PIN", {}).get(f"scan_in[{chain}]")
        if net is None:
            raise CaseError(f"no net on scan_in[{chain}]")
        position = 0
        while len(following.get(net.name, [])) == 1:
            flop, holds = following[net.name][0]
            position += 1
            if holds and position > 1:
                hold = holds[-1]
                cut = pins_of[hold]["A"]
                lines = [index for instance, pin, index in cut.connections if (instance, pin) == (hold, "A")]
                if len(lines) != 1:
                    raise CaseError(f"{hold} A is on net {cut.name} {len(lines)} times")
                old = re.search(rf"\(\s*{re.escape(hold)}\s+A\s*\)", layout.lines[lines[0]])
                if old is None:
                    raise CaseError(f"{layout.path}:{lines[0] + 1}: {hold} A not understood")
                old = old.group(0)
                note = (f"{hold} ({master_of(hold)}) leaves net {cut.name}, so chain {chain} ends at "
                        f"{net.name} after {position - 1} flops, short of {flop} and its scan input")
                return note, net.name, [substitute(layout, lines[0], f" {old}", "")]
            qn = pins_of.get(flop, {}).get("QN")
            if qn is None:
                break
            net = qn
    raise CaseError("no hold cell between two flops of a chain")


def routed_track(layout, masters, settings):
    """The first signal net with an M6 wire gains a piece on the reserved track next to it."""
    offset = round(float(settings["RESERVED_M6_OFFSET"]) * layout.units)
    pitch = round(float(settings["RESERVED_M6_PITCH"]) * layout.units)
    if pitch <= 0:
        raise CaseError(f"reserved track pitch {settings['RESERVED_M6_PITCH']} um")
    die_y2 = layout.die[3]
    for net in layout.nets.values():
        if net.use != "SIGNAL" or not net.m6_wires:
            continue
        index, x1, y, x2 = net.m6_wires[0]
        if layout.lines[index].rstrip().endswith(";"):
            continue
        track = max(0, round((y - offset) / pitch))
        if offset + track * pitch >= die_y2:
            track -= 1
        track_y = offset + track * pitch
        if track_y == y:
            raise CaseError(f"net {net.name} already lies on reserved track {track}")
        note = (f"net {net.name} gains an M6 piece at y = {layout.um(track_y):.3f} um, reserved track "
                f"{track}, beside its M6 wire at y = {layout.um(y):.3f} um")
        return note, net.name, [f"{index + 1}a\\", f"      NEW M6 ( {x1} {track_y} ) ( {x2} * )"]
    raise CaseError("no signal net with an M6 wire")


CASES = {
    "pin_in_keepout": pin_in_keepout,
    "fill_logic": fill_logic,
    "hold_chain_cut": hold_chain_cut,
    "routed_track": routed_track,
}


def main():
    parser = argparse.ArgumentParser(description="Writes a floorplan case's edit of a final DEF as a sed script.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("def_file", help="final DEF that the edit applies to")
    parser.add_argument("settings", help="flow settings as 'NAME: value' lines")
    parser.add_argument("sed_file", help="sed script to write")
    parser.add_argument("name_file", help="file for the name that the check's line must give")
    arguments = parser.parse_args()

    for stale in (arguments.sed_file, arguments.name_file):
        Path(stale).unlink(missing_ok=True)
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split(),
                             *settings["ADDITIONAL_LEFS"].split()])
        layout = Layout(arguments.def_file, masters)
        note, name, commands = CASES[arguments.case](layout, masters, settings)
    except (CaseError, OSError, ValueError) as error:
        print(f"error: {arguments.case}: {error}", file=sys.stderr)
        return 1

    Path(arguments.sed_file).write_text(f"# {arguments.case}: {note}\n" + "\n".join(commands) + "\n")
    Path(arguments.name_file).write_text(f"{name}\n" if name else "")
    print(f"{arguments.case}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
