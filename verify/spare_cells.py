#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cells.py   Spare group content, ties and reach over the core
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# ===========================================================================
# Group content
# ===========================================================================
# Kind of cell (the name's last part, spare_<group>_<kind>) and its masters,
# as flow/revb/spare_cells.tcl places them

KINDS = {
    "nand2": r"NAND2x\w+",
    "nor2":  r"NOR2x\w+",
    "inv":   r"INVx\w+",
    "buf":   r"BUFx\w+",
    "mux":   r"AO22x\w+",
    "xor2":  r"XOR2x\w+",
    "aoi21": r"AOI21x\w+",
    "oai21": r"OAI21x\w+",
    "flop":  r"DFFHQNx\w+",
    "tie":   r"TIE(LO|HI)x\w+",
}
KIND_MASTER = {kind: re.compile(rf"^{pattern}_ASAP7_75t_(R|L|SL)$") for kind, pattern in KINDS.items()}
SPARE_NAME  = re.compile(rf"^spare_(\w+?)_({'|'.join(KINDS)})$")
TIE_MASTER  = re.compile(r"^TIE(LO|HI)x\w+")
CLOCK_PIN   = "CLK"

# Cell classes that hold no logic and so do not count in the share
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL", "COVER")


class CheckError(Exception):
    pass


# ===========================================================================
# LEF
# ===========================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.size = None
        self.directions = {}


def read_lefs(paths):
    """Macros and site sizes (um) of the given LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = None
        site = None
        pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) >= 2:
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif keyword == "SITE" and len(words) >= 2 and macro is None:
                site = words[1]
            elif keyword == "END" and len(words) >= 2:
                if macro is not None and words[1] == macro.name:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
                elif pin is not None and words[1] == pin:
                    pin = None
            elif keyword == "CLASS" and macro is not None and pin is None:
                macro.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE" and (macro is not None or site is not None):
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
                if macro is not None:
                    macro.size = size
                else:
                    sites[site] = size
            elif keyword == "PIN" and macro is not None and len(words) >= 2:
                pin = words[1]
            elif keyword == "DIRECTION" and macro is not None and pin is not None and len(words) >= 2:
                macro.directions[pin] = words[1]
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros, sites


# ===========================================================================
# DEF
# ===========================================================================

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.location = None
        self.orient = "N"


def statements(handle, first_words):
    """DEF statements of a section, joined over lines, as word lists."""
    words = []
    for line in handle:
        if not words and not line.strip():
            continue
        words.extend(line.split())
        if words and words[0] == "END":
            return
        if words and words[-1] == ";":
            yield words
            words = []
    raise CheckError(f"DEF ends inside {first_words}")


def read_def(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = None
    die = None
    rows = []
    components = {}
    nets = {}
    spare_names = set()
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                if not match:
                    raise CheckError(f"UNITS not understood: {line.strip()}")
                units = int(match.group(1))
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) < 4:
                    raise CheckError(f"DIEAREA not understood: {line.strip()}")
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line.strip())
                if not match:
                    raise CheckError(f"ROW not understood: {line.strip()}")
                rows.append(match.groups())
            elif keyword == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS"):
                    component = parse_component(statement)
                    components[component.name] = component
                    if component.name.startswith("spare_"):
                        spare_names.add(component.name)
            elif keyword == "NETS":
                for statement in statements(handle, "NETS"):
                    name, pins = parse_net(statement)
                    if any(instance in spare_names for instance, _ in pins):
                        nets[name] = pins
    if units is None:
        raise CheckError("DEF has no UNITS DISTANCE MICRONS")
    if not components:
        raise CheckError("DEF has no COMPONENTS")
    for component in components.values():
        if component.master not in macros:
            raise CheckError(f"master {component.master} of {component.name} is in no LEF")
    return units, die, rows, components, nets


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"component not understood: {' '.join(words)}")
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"placement of {component.name} not understood")
            component.status = word
            component.location = (int(words[index + 2]), int(words[index + 3]))
            component.orient = words[index + 5]
    return component


def parse_net(words):
    """Name and (instance, pin) pairs of a net, up to its first attribute."""
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"net not understood: {' '.join(words[:8])}")
    pins = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"pins of net {words[1]} not understood")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return words[1], pins


# ===========================================================================
# Geometry
# ===========================================================================

def footprint(component, macro, units):
    """Box (um) of a placed component."""
    width, height = macro.size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.location
    return (x / units, y / units, x / units + width, y / units + height)


def row_boxes(rows, sites, units):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"site {site} of the rows is in no LEF")
        site_width, site_height = sites[site]
        count_x, count_y = int(count_x), int(count_y)
        step_x = int(step_x or 0) / units
        step_y = int(step_y or 0) / units
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + (count_x - 1) * step_x + site_width,
                      y0 + (count_y - 1) * step_y + site_height))
    return boxes


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def core_samples(core, blocks, step):
    """Points on a step grid inside the core boxes and outside every block."""
    x_min = min(box[0] for box in core)
    y_min = min(box[1] for box in core)
    y_max = max(box[3] for box in core)
    y = y_min + step / 2
    while y < y_max:
        spans = merge((box[0], box[2]) for box in core if box[1] <= y < box[3])
        cuts = merge((box[0], box[2]) for box in blocks if box[1] <= y < box[3])
        for low, high in spans:
            column = math.ceil((low - x_min) / step - 0.5)
            x = x_min + (column + 0.5) * step
            while x < high:
                if not any(cut_low <= x < cut_high for cut_low, cut_high in cuts):
                    yield x, y
                x += step
        y += step


# ===========================================================================
# Checks
# ===========================================================================

def check_groups(components, nets, macros, units, used):
    """Complete groups as {group: [(kind, component)]}, and the faults found."""
    faults = []
    groups = {}
    for component in components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            faults.append(f"{component.name} is no spare of a known kind")
            continue
        group, kind = match.groups()
        if not KIND_MASTER[kind].match(component.master):
            faults.append(f"{component.name} is a {component.master}, not a {kind}")
        if component.location is None:
            faults.append(f"{component.name} is not placed")
            continue
        groups.setdefault(group, []).append((kind, component))

    # A spare that a metal change connected is listed as used. Its group
    # no longer counts as complete, and its inputs are no longer tied.
    for name in sorted(used):
        if name not in components or not SPARE_NAME.match(name):
            faults.append(f"{name} is listed as used but is no spare cell of this layout")
    used_groups = {SPARE_NAME.match(name).group(1) for name in used if SPARE_NAME.match(name)}

    complete = {}
    for group, members in sorted(groups.items()):
        kinds = sorted(kind for kind, _ in members)
        missing = sorted(set(KINDS) - set(kinds))
        doubled = sorted({kind for kind in kinds if kinds.count(kind) > 1})
        if missing or doubled:
            faults.append(f"group {group} is incomplete: missing {', '.join(missing) or 'none'}, "
                          f"doubled {', '.join(doubled) or 'none'}")
            continue
        if group in used_groups:
            continue
        complete[group] = members

    # Pin of every instance on the nets that touch a spare
    net_of = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name
            if instance != "PIN" and instance not in components:
                faults.append(f"net {name} names {instance}, which is no component")

    def driver(name):
        outputs = [(instance, pin) for instance, pin in nets[name]
                   if instance == "PIN" or instance not in components
                   or macros[components[instance].master].directions.get(pin) != "INPUT"]
        return outputs

    for name in sorted(used):
        component = components.get(name)
        if component is None:
            continue
        macro = macros[component.master]
        outputs = [pin for pin, direction in macro.directions.items() if direction == "OUTPUT"]
        if not any(net_of.get((name, pin)) for pin in outputs):
            faults.append(f"{name} is listed as used but its output drives nothing")

    for members in groups.values():
        for kind, component in members:
            macro = macros[component.master]
            for pin, direction in sorted(macro.directions.items()):
                if direction != "INPUT":
                    continue
                net = net_of.get((component.name, pin))
                if net is None:
                    faults.append(f"{component.name}/{pin} is not connected")
                    continue
                sources = driver(net)
                tied = (len(sources) == 1 and sources[0][0] in components
                        and TIE_MASTER.match(components[sources[0][0]].master))
                if kind == "flop" and pin == CLOCK_PIN:
                    if tied:
                        faults.append(f"{component.name}/{pin} is tied, not clocked")
                    continue
                if component.name in used:
                    continue
                if not tied:
                    shown = ", ".join(f"{instance}/{name}" for instance, name in sources) or "nothing"
                    faults.append(f"{component.name}/{pin} is on {net}, driven by {shown}, not by a tie cell")
    return complete, faults


def read_used(path):
    """Spare cells that a metal change connected, from its table."""
    used = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("instance,"):
            continue
        fields = [field.strip() for field in line.split(",")]
        used[fields[0]] = fields[4] if len(fields) > 4 else "used"
    if not used:
        raise CheckError(f"{path} lists no spare cell")
    return used


def far_regions(points, reach):
    """Points beyond reach, merged into boxes of touching buckets."""
    size = reach / 3
    buckets = {}
    for x, y in points:
        buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))
    regions = []
    seen = set()
    for start in sorted(buckets):
        if start in seen:
            continue
        stack = [start]
        seen.add(start)
        members = []
        while stack:
            key = stack.pop()
            members.extend(buckets[key])
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (key[0] + dx, key[1] + dy)
                    if near in buckets and near not in seen:
                        seen.add(near)
                        stack.append(near)
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        regions.append((min(xs), min(ys), max(xs), max(ys), len(members)))
    return regions


def check_reach(samples, cells, reach, far=None):
    """Worst point, its distance, and the count of points beyond reach."""
    if not cells:
        raise CheckError("no spare cells to measure from")
    bucket_size = reach
    buckets = {}
    for x, y in cells:
        buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append((x, y))
    worst = (None, -1.0)
    beyond = 0
    count = 0
    last = cells[0]
    for x, y in samples:
        count += 1
        # A point whose last nearest cell is within the worst distance so
        # far changes nothing, unless it is beyond reach.
        quick = math.hypot(x - last[0], y - last[1])
        if quick <= min(worst[1], reach):
            continue
        column, line = int(x // bucket_size), int(y // bucket_size)
        near = [cell for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for cell in buckets.get((column + dx, line + dy), ())]
        best = min(near, key=lambda cell: math.hypot(x - cell[0], y - cell[1]), default=None)
        distance = math.hypot(x - best[0], y - best[1]) if best else math.inf
        if distance > reach:
            best = min(cells, key=lambda cell: math.hypot(x - cell[0], y - cell[1]))
            distance = math.hypot(x - best[0], y - best[1])
            beyond += 1
            if far is not None:
                far.append((x, y))
        last = best
        if distance > worst[1]:
            worst = ((x, y), distance)
    if count == 0:
        raise CheckError("the core holds no free point to sample")
    return worst, beyond, count


# ===========================================================================
# Table for the datasheet
# ===========================================================================

def write_table(path, source, target, groups, units, macros, used=None):
    lines = [f".. Generated by verify/spare_cells.py from {source} (make {target}); do not edit.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Group",
             "     - x (um)",
             "     - y (um)",
             "     - Cells"]
    if used is not None:
        lines.append("     - Used")
    rows = []
    for group, members in groups.items():
        boxes = [footprint(component, macros[component.master], units) for _, component in members]
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        spent = sorted(f"{kind} ({used[component.name]})" for kind, component in members
                       if used and component.name in used)
        rows.append((group, x, y, len(members), ", ".join(spent) or "none"))
    for group, x, y, count, spent in sorted(rows):
        lines.extend([f"   * - {group}", f"     - {x:.2f}", f"     - {y:.2f}", f"     - {count}"])
        if used is not None:
            lines.append(f"     - {spent}")
    Path(path).write_text("\n".join(lines) + "\n")


# ===========================================================================
# Main
# ===========================================================================

def run(arguments):
    macros, sites = read_lefs(arguments.lef)
    units, die, rows, components, nets = read_def(arguments.def_file, macros)

    blocks = [footprint(component, macros[component.master], units)
              for component in components.values()
              if macros[component.master].cell_class.startswith("BLOCK") and component.location]
    unplaced = [component.name for component in components.values()
                if macros[component.master].cell_class.startswith("BLOCK") and not component.location]
    if unplaced:
        raise CheckError(f"blocks not placed: {', '.join(unplaced)}")
    if rows:
        core = row_boxes(rows, sites, units)
        core_source = f"{len(rows)} rows"
    elif die:
        core = [tuple(value / units for value in die)]
        core_source = "the die area"
    else:
        raise CheckError("DEF has neither ROW nor DIEAREA")

    used = read_used(arguments.used) if arguments.used else {}
    groups, faults = check_groups(components, nets, macros, units, used)
    if not groups:
        faults.append("no complete spare group")

    cells = []
    for members in groups.values():
        for _, component in members:
            box = footprint(component, macros[component.master], units)
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    spare_count = sum(1 for name in components if name.startswith("spare_"))
    logic = sum(1 for component in components.values()
                if not macros[component.master].cell_class.startswith("BLOCK")
                and macros[component.master].cell_class not in PHYSICAL_CLASSES)
    print(f"{arguments.def_file}: {len(groups)} complete spare groups, {spare_count} spare cells, "
          f"{100.0 * spare_count / max(logic, 1):.2f}% of {logic:,} standard cells (taps and fill not counted)")
    if arguments.used:
        print(f"used: {len(used)} spare cells listed in {arguments.used}, all connected")
    print(f"core: {core_source}, less {len(blocks)} blocks, sampled every {arguments.step} um")

    if cells:
        far = [] if arguments.used else None
        (point, distance), beyond, count = check_reach(
            core_samples(core, blocks, arguments.step), cells, arguments.reach, far)
        print(f"worst point ({point[0]:.2f}, {point[1]:.2f}) um is {distance:.2f} um from the nearest spare cell "
              f"(limit {arguments.reach} um, {count:,} points)")
        if beyond and arguments.used:
            # After a metal change the reach is a reading: the groups it used
            # are spent by design. The regions beyond reach are listed.
            print(f"reach not judged after a metal change: {beyond:,} of {count:,} points are farther than "
                  f"{arguments.reach} um from a complete group, in these regions (um):")
            for box in far_regions(far, arguments.reach):
                print(f"  x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}, {box[4]:,} points")
        elif beyond:
            faults.append(f"{beyond:,} points of the core are farther than {arguments.reach} um from every spare group")
    table_groups = groups
    if arguments.used:
        table_groups = {}
        for component in components.values():
            match = SPARE_NAME.match(component.name)
            if match and component.location is not None:
                table_groups.setdefault(match.group(1), []).append((match.group(2), component))
    return table_groups, faults, units, macros, used


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the site, cells and blocks; repeat for each file")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest distance (um) from any core point to a spare cell")
    parser.add_argument("--step", type=float, default=0.5, help="sampling step (um) of the core, at most 1")
    parser.add_argument("--table", help="reStructuredText table of the groups for the datasheet")
    parser.add_argument("--source-name", help="name of the DEF as the table's header gives it")
    parser.add_argument("--target", default="spare-check", help="make target that writes the table")
    parser.add_argument("--used", help="table of the spare cells that a metal change connected")
    arguments = parser.parse_args()

    if arguments.table:
        Path(arguments.table).unlink(missing_ok=True)
    if not 0 < arguments.step <= 1:
        print("error: the sampling step must be above 0 and at most 1 um", file=sys.stderr)
        print("SPARE CELLS FAIL")
        return 1
    try:
        groups, faults, units, macros, used = run(arguments)
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        print("SPARE CELLS FAIL")
        return 1

    if faults:
        for fault in faults[:20]:
            print(f"error: {fault}", file=sys.stderr)
        if len(faults) > 20:
            print(f"error: {len(faults) - 20} more faults", file=sys.stderr)
        print("SPARE CELLS FAIL")
        return 1
    if arguments.table:
        write_table(arguments.table, arguments.source_name or arguments.def_file, arguments.target, groups, units,
                    macros, used if arguments.used else None)
        print(f"wrote {arguments.table}")
    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
