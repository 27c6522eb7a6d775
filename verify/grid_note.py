#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grid_note.py   Supply grid and static drop tables of both levels
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

NETS = ("VDD", "VSS")

# Via patches (DRCFILL) are left out of the strap tables.
SHAPES = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring"}


class GridError(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

def read_def(path, masters=(), track_layers=()):
    """Die, placed instances of the given masters, via layers, supply shapes
    and the signal wires of the given layers."""
    design = {"units": None, "die": None, "instances": {}, "vias": {}, "wires": [], "cuts": [], "signals": []}
    section = None
    net = None
    layer = None
    width = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
            elif head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and head == "-":
                name = words[1]
                if "LAYERS" in words:
                    index = words.index("LAYERS")
                    design["vias"][name] = (words[index + 1], words[index + 3])
                else:
                    metals = sorted({word for word in words if re.fullmatch(r"M\d", word)})
                    design["vias"][name] = (metals[0], metals[-1])
            elif section == "COMPONENTS" and head == "-" and words[2] in masters:
                index = words.index("(")
                design["instances"][words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]))
            elif section == "NETS" and track_layers and ("ROUTED" in words or head == "NEW"):
                layer_index = 2 if head == "+" else 1
                if len(words) > layer_index and words[layer_index] in track_layers:
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        design["signals"].append((words[layer_index], int(x1), int(y1), int(x2), int(y2)))
            elif section == "SPECIALNETS":
                if head == "-":
                    net = words[1]
                    continue
                if net not in NETS:
                    continue
                if head in ("+", "NEW") and len(words) > 2 and re.fullmatch(r"M\d", words[2 if head == "+" else 1]):
                    offset = 2 if head == "+" else 1
                    layer = words[offset]
                    width = int(words[offset + 1])
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)", line)
                    tail = line.rsplit(")", 1)[-1].split()
                    shape = re.search(r"\+ SHAPE (\w+)", line)
                    shape = shape.group(1) if shape else "STRIPE"
                    if width and len(points) == 2 and shape in SHAPES:
                        (x1, y1, _), (x2, y2, _) = points
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        design["wires"].append((net, layer, width, int(x1), int(y1), int(x2), int(y2), SHAPES[shape]))
                    elif points and tail:
                        x, y, _ = points[0]
                        design["cuts"].append((net, tail[0], int(x), int(y)))
    if design["units"] is None or design["die"] is None:
        raise GridError(f"{path}: no UNITS or DIEAREA")
    if not design["wires"]:
        raise GridError(f"{path}: no supply wires in SPECIALNETS")
    return design


def via_layers(design, name):
    if name in design["vias"]:
        return design["vias"][name]
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise GridError(f"via {name} has no definition and no layers in its name")
    return f"M{match.group(1)}", f"M{match.group(2)}"


# ---------------------------------------------------------------------------
# Straps by region
# ---------------------------------------------------------------------------

def strap_groups(design, regions):
    """Straps grouped by region, layer, shape, direction, width and net, as
    centre lines relative to the region's origin, with their lengths. A region
    takes only the layers of its own grid."""
    groups = defaultdict(list)
    for net, layer, width, x1, y1, x2, y2, shape in design["wires"]:
        vertical = x1 == x2
        centre = x1 if vertical else y1
        middle = ((x1 + x2) // 2, (y1 + y2) // 2)
        name, origin = "top", (0, 0)
        for region, (boxes, layers) in regions.items():
            if layer not in layers:
                continue
            for box in boxes:
                if box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3]:
                    name, origin = region, box[:2]
                    break
            if name != "top":
                break
        relative = centre - (origin[0] if vertical else origin[1])
        length = abs(y2 - y1) if vertical else abs(x2 - x1)
        groups[(name, layer, shape, "vertical" if vertical else "horizontal", width, net)].append((relative, length))
    return groups


def pitch_of(centres):
    unique = sorted(set(centres))
    steps = [b - a for a, b in zip(unique, unique[1:]) if b - a > 0]
    if not steps:
        return None
    return Counter(steps).most_common(1)[0][0]


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".") if value is not None else "-"


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def list_table(intro, header, rows):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def strap_rows(design, groups, region_names):
    units = design["units"]
    rows = []
    keys = sorted(groups, key=lambda key: (region_names.index(key[0]), int(key[1][1:]), key[4], key[5]))
    merged = defaultdict(dict)
    for key in keys:
        region, layer, shape, direction, width, net = key
        centres = [centre for centre, _ in groups[key]]
        merged[(region, layer, shape, direction, width)][net] = (pitch_of(centres), min(centres), len(centres))
    for (region, layer, shape, direction, width), nets in merged.items():
        pitches = {value[0] for value in nets.values()}
        pitch = pitches.pop() if len(pitches) == 1 else None
        rows.append([
            region, layer, shape, direction, um(width, units),
            um(pitch, units) if pitch is not None else " / ".join(um(nets[net][0], units) for net in NETS if net in nets),
            " / ".join(um(nets[net][1], units) if net in nets else "-" for net in NETS),
            " / ".join(str(nets[net][2]) if net in nets else "0" for net in NETS),
        ])
    return rows


def cut_rows(design, regions, region_names):
    counts = Counter()
    arrays = defaultdict(set)
    for net, name, x, y in design["cuts"]:
        region = "top"
        for candidate, (boxes, _) in regions.items():
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                region = candidate
                break
        bottom, top = via_layers(design, name)
        counts[(region, bottom, top, net)] += 1
        match = re.search(r"_(\d+)_(\d+)_\d+_\d+$", name)
        if name.startswith("via") and match:
            arrays[(region, bottom, top)].add(f"{match.group(1)} x {match.group(2)}")
    rows = []
    pairs = sorted({key[:3] for key in counts}, key=lambda key: (region_names.index(key[0]), int(key[1][1:])))
    for region, bottom, top in pairs:
        sizes = sorted(arrays.get((region, bottom, top), {"1 x 1"}),
                       key=lambda size: (int(size.split()[0]) * int(size.split()[2]), size))
        cuts = ", ".join(sizes) if len(sizes) <= 3 else f"{len(sizes)} sizes, {sizes[0]} to {sizes[-1]}"
        rows.append([region, f"{bottom} to {top}", cuts,
                     " / ".join(str(counts[(region, bottom, top, net)]) for net in NETS)])
    return rows


def alignment(channel, top, origins):
    """Partition M5 straps that a top M7 strap of the same net covers."""
    m5 = [(net, wire[3], wire[2]) for wire in channel["wires"]
          for net in [wire[0]] if wire[1] == "M5" and wire[3] == wire[5]]
    m7 = [(wire[0], wire[3] - wire[2] // 2, wire[3] + wire[2] // 2) for wire in top["wires"]
          if wire[1] == "M7" and wire[3] == wire[5]]
    covered = 0
    total = 0
    for origin_x, _ in origins:
        for net, x, width in m5:
            total += 1
            left, right = origin_x + x - width // 2, origin_x + x + width // 2
            if any(net == other and low <= left and right <= high for other, low, high in m7):
                covered += 1
    return covered, total


def reservation_use(top, boxes, offset, pitch):
    """Top signal wires over the partitions: M6 segments on and off the
    reserved tracks, and M7 segments."""
    on_track = off_track = m7 = 0
    for layer, x1, y1, x2, y2 in top["signals"]:
        for x_low, y_low, x_high, y_high in boxes:
            if max(x1, x2) <= x_low or min(x1, x2) >= x_high or max(y1, y2) <= y_low or min(y1, y2) >= y_high:
                continue
            if layer == "M7":
                m7 += 1
            elif y1 == y2 and (y1 - y_low - offset) % pitch == 0:
                on_track += 1
            else:
                off_track += 1
            break
    return on_track, off_track, m7


def channel_setting(path, name):
    match = re.search(r"^export\s+%s\s*=\s*([\d.]+)" % name, open(path).read(), re.M)
    if not match:
        raise GridError(f"{path}: no {name}")
    return float(match.group(1))


def read_grade(channel_path, top_path, lef_paths):
    """Both DEFs of one grade, and the outlines of the top's partitions and
    SRAMs."""
    channel = read_def(channel_path, ("fakeram7_64x256", "fakeram_256x128"))
    top = read_def(top_path, ("dpd_channel", "fakeram_256x64", "fakeram7_128x64"), ("M6", "M7"))
    units = top["units"]
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n(?:(?!END).*\n)*?\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    boxes = defaultdict(list)
    for master, x, y in sorted(top["instances"].values(), key=lambda item: item[1:]):
        if master not in sizes:
            raise GridError(f"no LEF size for {master}")
        boxes[master].append((x, y, x + sizes[master][0], y + sizes[master][1]))
    if len(boxes["dpd_channel"]) != 4:
        raise GridError(f"{len(boxes['dpd_channel'])} dpd_channel instances in {top_path}, 4 expected")
    return channel, top, boxes


def grid_rows(channel, top, boxes):
    top_regions = {
        "over partitions": (boxes["dpd_channel"], {"M7"}),
        "over SRAMs": (boxes["fakeram_256x64"] + boxes["fakeram7_128x64"], {"M5"}),
    }
    top_names = ["top", "over partitions", "over SRAMs"]
    return {
        "channel straps": [["partition"] + row[1:] for row in strap_rows(channel, strap_groups(channel, {}), ["top"])],
        "top straps": strap_rows(top, strap_groups(top, top_regions), top_names),
        "channel vias": [["partition"] + row[1:] for row in cut_rows(channel, {}, ["top"])],
        "top vias": cut_rows(top, top_regions, top_names),
    }


# ---------------------------------------------------------------------------
# Grade 2 column
# ---------------------------------------------------------------------------

def compare_rows(rows, others, key, group, names):
    """Grade 1's rows, each with a last cell for grade 2. Rows pair on their
    first key cells, then on their first group cells, in order."""
    matched = {}
    free = list(range(len(others)))
    exact = {tuple(row[:key]): index for index, row in enumerate(others)}
    for index, row in enumerate(rows):
        other = exact.get(tuple(row[:key]))
        if other is not None and other in free:
            matched[index] = other
            free.remove(other)
    for index, row in enumerate(rows):
        if index in matched:
            continue
        for other in free:
            if others[other][:group] == row[:group]:
                matched[index] = other
                free.remove(other)
                break

    # grade 2 only rows after the last paired row before them
    paired = {other: index for index, other in matched.items()}
    extra = defaultdict(list)
    last = -1
    for other, row in enumerate(others):
        if other in paired:
            last = paired[other]
        else:
            extra[last].append(row[:group] + ["-"] * (len(row) - group) + [
                "grade 2 only: " + ", ".join(f"{name} {value}" for name, value in zip(names, row[group:]))])

    result = list(extra[-1])
    for index, row in enumerate(rows):
        if index in matched:
            other = others[matched[index]]
            changes = [f"{name} {value}" for name, mine, value in zip(names, row[group:], other[group:]) if mine != value]
            result.append(row + [", ".join(changes) or "same"])
        else:
            result.append(row + ["not in grade 2"])
        result.extend(extra[index])
    return result


# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

def read_bumps(script, channel_lef):
    # tclsh reads a script from its input and still exits with 0 after an
    # error, so the script catches its own errors and exits with 1.
    program = (f"set ::env(CHANNEL_LEF) {{{channel_lef}}}\n"
               "if {[catch {\n"
               f"source {{{script}}}\n"
               "puts \"ARRAY $::bump(columns) $::bump(rows) $::bump(pitch) $::bump(pad) "
               "$::bump(strap_width) $::bump(strap_space) [llength $::bump(straps)] [llength $::bump(sources)]\"\n"
               "foreach entry $::bump(list) { puts \"BUMP $entry\" }\n"
               "} message]} { puts stderr $message; exit 1 }\n")
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True)
    if result.returncode != 0:
        raise GridError(f"{script}: {result.stderr.strip()}")
    array = None
    bumps = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["ARRAY"]:
            array = [float(word) for word in words[1:]]
        elif words[:1] == ["BUMP"]:
            bumps.append((words[1], float(words[2]), float(words[3]), int(words[4]), int(words[5])))
    if array is None or not bumps:
        raise GridError(f"{script}: no bump array printed")
    return array, bumps


# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------

LEVEL_DROP = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")
FLAT_POWER = re.compile(r"^Power at ([\d.]+) x, SRAMs at the specified figures: ([\d.]+) mW \((.*)\)$")
FLAT_SRAM  = re.compile(r"^\s*SRAM load (\S+)\s+(\d+) x ([\d.]+) mW before scaling$")
FLAT_LIMIT = re.compile(r"^Supply [\d.]+ V at the \w+ corner, limit ([\d.]+)% per rail$")
FLAT_WORST = re.compile(r"^\s*(VDD|VSS) worst\s+([\d.]+) mV\s+([\d.]+)%\s+at (\S+)")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def judged_input(report, folder, path):
    """The sign-off run must have read this very file."""
    wanted = os.path.realpath(path)
    named = [value for key, value in report["inputs"].items() if os.path.realpath(key) == wanted]
    if not named:
        raise GridError(f"{folder}/report.json names no input {path}")
    if named[0] != digest(path):
        raise GridError(f"the run in {folder} judged another {os.path.basename(path)} than {path}")


def sram_loads(folder):
    """Liberty power (mW) of each SRAM instance in a run's power table."""
    loads = defaultdict(list)
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                loads[row["cell"]].append(float(row["total_w"]) * 1e3)
    if not loads:
        raise GridError(f"{folder}/power/instances.tsv lists no SRAM")
    return loads


def level_drop(folder, def_path):
    """Worst drop of each rail in one level's sign-off run, its limit and
    the run's workload power."""
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    judged_input(report, folder, def_path)
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") != "pass":
        raise GridError(f"the drop check of the run in {folder} did not pass")
    rails = {}
    for item in ir["items"]:
        match = LEVEL_DROP.match(item["text"])
        net = item["name"].rsplit("/", 1)[-1]
        if not item["name"].startswith("drop/") or not match:
            raise GridError(f"{folder}/report.json: drop item {item['name']} not read: {item['text']}")
        rails[net] = (float(match.group(1)), float(match.group(3)), match.group(4), float(match.group(2)))
    if set(rails) != set(NETS):
        raise GridError(f"{folder}/report.json: drop of {', '.join(sorted(rails)) or 'no rail'}, VDD and VSS expected")
    return report, rails, report["figures"]["power_mw"]


def flat_drop(path, newer_than):
    """Worst flat drop of each rail, the loads and the limit."""
    # The log names none of its inputs, so only its date ties it to them.
    for other in newer_than:
        if os.path.getmtime(path) < os.path.getmtime(other):
            raise GridError(f"{path} is older than {other}; run the flat drop analysis again")
    power = limit = None
    srams = {}
    rails = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            for pattern, found in ((FLAT_POWER, "power"), (FLAT_SRAM, "sram"), (FLAT_LIMIT, "limit"),
                                   (FLAT_WORST, "worst")):
                match = pattern.match(line)
                if not match:
                    continue
                if found == "power":
                    power = (float(match.group(1)), float(match.group(2)), match.group(3))
                elif found == "sram":
                    srams[match.group(1)] = (int(match.group(2)), float(match.group(3)))
                elif found == "limit":
                    limit = float(match.group(1))
                else:
                    rails[match.group(1)] = (float(match.group(3)), float(match.group(2)), match.group(4), None)
            if line.startswith("FLAT IR "):
                verdict = line
    if verdict != "FLAT IR PASS":
        raise GridError(f"{path}: the flat drop analysis ended with {verdict or 'no verdict'}, FLAT IR PASS expected")
    if power is None or limit is None or set(rails) != set(NETS) or not srams:
        raise GridError(f"{path}: no power, SRAM loads, limit or worst drop of both rails")
    if power[2] != "top: workload, partitions: workload":
        raise GridError(f"{path}: the flat load is not the workload of both levels ({power[2]})")
    return power, srams, limit, rails


def mw(values):
    shown = sorted({f"{value:.2f}" for value in values})
    return f"{shown[0]} mW" if len(shown) == 1 else f"{shown[0]} to {shown[-1]} mW"


def words(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def liberty_sentences(groups):
    return [f"Each {words(masters)} counts {load} from Liberty." for load, masters in sorted(groups.items())]


def drop_cell(rail):
    pct, millivolts, where, _ = rail
    digits = 3 if pct < 1 else 2
    return f"{pct:.{digits}f}% ({millivolts:.2f} mV) at ``{where}``"


def drop_rows(arguments):
    channel_folder, top_folder = arguments.channel_signoff, arguments.top_signoff
    _, channel_rails, channel_mw = level_drop(channel_folder, arguments.channel_def)
    top_report, top_rails, top_mw = level_drop(top_folder, arguments.top_def)
    judged_input(top_report, top_folder, os.path.join(channel_folder, "report.json"))
    flat_power, flat_srams, flat_limit, flat_rails = flat_drop(
        arguments.flat_ir, [arguments.channel_def, arguments.top_def,
                            os.path.join(channel_folder, "report.json"), os.path.join(top_folder, "report.json")])
    with open(arguments.channel_signoff_config, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # An SRAM with an addition in the partition's run is brought to the
    # project's assumption for it, which the flat analysis takes as its figure.
    channel_load = [f"Workload, {channel_mw:.2f} mW."]
    liberty = defaultdict(list)
    for master, loads in sorted(sram_loads(channel_folder).items()):
        if master in added:
            assumed = flat_srams.get(master)
            channel_load.append(
                f"Each {master} counts {mw(load + added[master] for load in loads)}, {mw(loads)} from Liberty and "
                f"{added[master]:g} mW added"
                + (f" to reach the project's assumption of {assumed[1]:g} mW." if assumed else "."))
        else:
            liberty[mw(loads)].append(master)
    channel_load += liberty_sentences(liberty)

    top_load = [f"Workload, {top_mw:.2f} mW.",
                f"Each partition counts {channel_mw:.2f} mW, the workload power of its own run, at its supply pads."]
    liberty = defaultdict(list)
    for master, loads in sorted(sram_loads(top_folder).items()):
        liberty[mw(loads)].append(master)
    top_load += liberty_sentences(liberty)

    scale, flat_mw, _ = flat_power
    figures = defaultdict(list)
    for master, (_, figure) in flat_srams.items():
        figures[figure].append(master + (" (the project's assumption)" if master in added else ""))
    flat_load = [f"{scale:g} x the workload, {flat_mw:.2f} mW.",
                 f"Each SRAM counts {scale:g} x its specified figure, "
                 + words([f"{figure:g} mW for {words(sorted(masters))}"
                          for figure, masters in sorted(figures.items(), reverse=True)]) + "."]

    run = arguments.run
    return [
        ["Partition alone, fed at its M6 pins", " ".join(channel_load),
         drop_cell(channel_rails["VDD"]), drop_cell(channel_rails["VSS"]), f"{channel_rails['VDD'][3]:.1f}%", run],
        ["Top, partitions as abstracts, fed at the bumps", " ".join(top_load),
         drop_cell(top_rails["VDD"]), drop_cell(top_rails["VSS"]), f"{top_rails['VDD'][3]:.1f}%", run],
        ["Flat, partitions merged into the top", " ".join(flat_load),
         drop_cell(flat_rails["VDD"]), drop_cell(flat_rails["VSS"]), f"{flat_limit:.1f}%", run],
    ]


# ---------------------------------------------------------------------------
# Note
# ---------------------------------------------------------------------------

def bump_map(rows_count, bumps):
    lines = [".. code-block:: text", ""]
    for row in reversed(range(int(rows_count))):
        cells = sorted((bump for bump in bumps if bump[4] == row), key=lambda bump: bump[3])
        lines.append(f"   y = {cells[0][2]:7.2f}  " + " ".join(bump[0] for bump in cells))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Supply grid tables of both levels")
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-lef", required=True)
    parser.add_argument("--grade2-channel-def")
    parser.add_argument("--grade2-top-def")
    parser.add_argument("--grade2-channel-lef")
    parser.add_argument("--bumps", required=True, help="the top's bump script")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a top SRAM")
    parser.add_argument("--channel-config", required=True, help="the partition's flow settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="grid-note")
    parser.add_argument("--source-name", help="names of the inputs as the header gives them")
    parser.add_argument("--channel-signoff", help="the partition's sign-off folder, for the static drop")
    parser.add_argument("--top-signoff", help="the top's sign-off folder")
    parser.add_argument("--channel-signoff-config", help="the partition's sign-off configuration")
    parser.add_argument("--flat-ir", help="log of the flat drop analysis")
    parser.add_argument("--run", help="run and commit that the drop figures come from")
    arguments = parser.parse_args()
    drop_inputs = [arguments.channel_signoff, arguments.top_signoff, arguments.channel_signoff_config,
                   arguments.flat_ir, arguments.run]
    drop = any(drop_inputs)
    if drop and not all(drop_inputs):
        parser.error("the static drop needs --channel-signoff, --top-signoff, --channel-signoff-config, "
                     "--flat-ir and --run together")
    grade2_inputs = [arguments.grade2_channel_def, arguments.grade2_top_def, arguments.grade2_channel_lef]
    grade2 = any(grade2_inputs)
    if grade2 and not all(grade2_inputs):
        parser.error("grade 2 needs --grade2-channel-def, --grade2-top-def and --grade2-channel-lef together")

    try:
        channel, top, boxes = read_grade(arguments.channel_def, arguments.top_def,
                                         [arguments.channel_lef] + arguments.macro_lef)
        reserved_offset = channel_setting(arguments.channel_config, "RESERVED_M6_OFFSET")
        reserved_pitch = channel_setting(arguments.channel_config, "RESERVED_M6_PITCH")
        array, bumps = read_bumps(arguments.bumps, arguments.channel_lef)
        if grade2:
            grade2_rows = grid_rows(*read_grade(arguments.grade2_channel_def, arguments.grade2_top_def,
                                                [arguments.grade2_channel_lef] + arguments.macro_lef))
            grade2_array, grade2_bumps = read_bumps(arguments.bumps, arguments.grade2_channel_lef)
        if drop:
            drop_table = drop_rows(arguments)
    except (OSError, GridError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"grid_note: {error}", file=sys.stderr)
        return 1

    units = top["units"]
    partitions = [box[:2] for box in boxes["dpd_channel"]]
    rows = grid_rows(channel, top, boxes)
    covered, total = alignment(channel, top, partitions)
    on_track, off_track, m7_over = reservation_use(top, boxes["dpd_channel"], round(reserved_offset * units),
                                                   round(reserved_pitch * units))

    header = ["Region", "Layer", "Shape", "Direction", "Width (um)", "Pitch per net (um)",
              "Offset VDD / VSS (um)", "Shapes VDD / VSS"]
    via_header = ["Region", "Layers", "Cut arrays (rows x columns)", "Vias VDD / VSS"]
    differing = 0
    if grade2:
        for name in ("channel straps", "top straps"):
            rows[name] = compare_rows(rows[name], grade2_rows[name], 5, 4, ["width", "pitch", "offset", "shapes"])
        for name in ("channel vias", "top vias"):
            rows[name] = compare_rows(rows[name], grade2_rows[name], 2, 2, ["cuts", "vias"])
        differing = sum(row[-1] != "same" for table in rows.values() for row in table)
        header = header + ["Grade 2"]
        via_header = via_header + ["Grade 2"]

    source = arguments.source_name or (
        f"{arguments.channel_def}, {arguments.top_def} and {arguments.bumps}"
        + (f", grade 2 from {arguments.grade2_channel_def} and {arguments.grade2_top_def}" if grade2 else ""))
    lines = [
        ".. " + "-" * 75,
        f".. {arguments.out.rsplit('/', 1)[-1]}   Supply grid tables of both levels",
        ".. " + "-" * 75,
        f".. Generated by verify/grid_note.py from {source} (make {arguments.target}); do not edit.",
        "",
    ]
    if grade2:
        lines += [
            "The tables give grade 1's values. Their last column compares grade 2's final DEFs "
            "with them and reads same where grade 2's row is equal, or else gives grade 2's "
            "differing values.",
            "",
        ]
    lines += list_table(
        "The partition's supply shapes in its final DEF are listed below. Offsets are the "
        "centre line of the first shape from the partition's origin.", header, rows["channel straps"])
    lines += list_table(
        "The top's supply shapes in its final DEF are listed below. Offsets count from the "
        "die origin for the top grid, and from each partition's or SRAM's origin for the "
        "straps over them.", header, rows["top straps"])
    lines += list_table("The partition's vias between supply layers are counted below.", via_header,
                        rows["channel vias"])
    lines += list_table("The top's vias between supply layers are counted below.", via_header, rows["top vias"])

    lines += [
        f"Of the {total} M5 straps of the four placed partitions, {covered} lie wholly under a top "
        "M7 strap of their own net.",
        "",
        ".. reservation",
        "",
        f"Over the four partitions the top's signal wires hold {m7_over:,} segments on M7 and "
        f"{on_track + off_track:,} on M6, of which {on_track:,} lie on the reserved tracks "
        f"(y = {reserved_offset:g} + k x {reserved_pitch:g} um from each partition's origin) and "
        f"{off_track:,} off them.",
        "",
    ]

    columns, rows_count, pitch, pad, strap_width, strap_space, straps, sources = array
    xs = sorted({bump[1] for bump in bumps})
    ys = sorted({bump[2] for bump in bumps})
    lines += [
        ".. bumps",
        "",
        f"The bump array holds {int(columns)} columns by {int(rows_count)} rows at {pitch:g} um pitch "
        f"with {pad:g} um pads, {sum(b[0] == 'VDD' for b in bumps)} VDD and "
        f"{sum(b[0] == 'VSS' for b in bumps)} VSS. Under each bump, M9 straps {strap_width:g} um wide "
        f"at {strap_width + strap_space:g} um pitch fill the bump's cell of the array ({int(straps)} "
        f"straps, {int(sources)} feed points). The map is given below, north row first, with "
        f"column centres from x = {xs[0]:.2f} to {xs[-1]:.2f} um and row centres at "
        + ", ".join(f"{y:.2f}" for y in ys) + " um.",
        "",
    ]
    lines += bump_map(rows_count, bumps)

    # Grade 2 runs the same bump script on its own partition abstract.
    if grade2 and (grade2_array, grade2_bumps) == (array, bumps):
        lines += ["Grade 2 takes its bumps from the same script and gets the same array and map.", ""]
    elif grade2:
        differing += 1
        lines += [
            f"Grade 2 takes its bumps from the same script but gets a different array or map, "
            f"{int(grade2_array[0])} columns by {int(grade2_array[1])} rows at {grade2_array[2]:g} um pitch "
            f"with {grade2_array[3]:g} um pads, as given below.",
            "",
        ] + bump_map(grade2_array[1], grade2_bumps)

    if drop:
        lines += [".. static drop", ""]
        lines += list_table(
            "The worst static drop of each rail is listed below for each analysis, with its load, its "
            "limit and the run that gave it.",
            ["Analysis", "Load", "VDD", "VSS", "Limit", "Run"], drop_table)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"grid_note: {len(channel['wires'])} partition and {len(top['wires'])} top supply wires, "
          f"{covered} of {total} partition M5 straps under M7, {len(bumps)} bumps"
          + (f", {differing} grade 2 entries other than same" if grade2 else "")
          + f"; wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
