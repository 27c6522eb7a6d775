"""Layers on which two GDS files of one level differ."""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--lyp", help="KLayout layer properties that name the layers")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = {}
    if arguments.lyp:
        text = open(arguments.lyp).read()
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*"
                                                 r"<source>(\d+)/(\d+)@", text):
            names[(int(layer), int(datatype))] = name.replace(" drawing", "")

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            print(f"error: {path} has no cell {arguments.top}", file=sys.stderr)
            print("GDS COMPARE FAIL")
            return 1
        layouts.append(layout)

    maps = [layer_map(layout) for layout in layouts]
    keys = sorted(set(maps[0]) | set(maps[1]))
    changed = 0
    print(f"{'layer':>10}  {'name':<12}  {'shapes before':>13}  {'after':>9}  {'differing area, um2':>20}")
    for key in keys:
        start = time.time()
        regions = []
        counts = []
        for layout, mapping in zip(layouts, maps):
            if key in mapping:
                top = layout.cell(arguments.top)
                region = db.Region(top.begin_shapes_rec(mapping[key]))
                region.merged_semantics = True
                counts.append(region.count())
            else:
                region = db.Region()
                counts.append(0)
            regions.append(region)
        regions[0].threads = arguments.threads
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if area > 0:
            changed += 1
        label = names.get(key, "")
        print(f"{key[0]:>6}/{key[1]:<3}  {label:<12}  {counts[0]:>13,}  {counts[1]:>9,}  {area:>20.4f}"
              f"{'  changed' if area > 0 else ''}  ({time.time() - start:.0f} s)")
    print(f"{changed} of {len(keys)} layers differ")
    print("GDS COMPARE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
