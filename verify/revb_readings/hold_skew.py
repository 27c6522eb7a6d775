# ---------------------------------------------------------------------------
# hold_skew.py   Whether the top's clock skew costs hold cells
# ---------------------------------------------------------------------------

import collections
import re
import statistics
import sys

from sinks import read, registers, mid

work = sys.argv[1]
runs = ("func_SS", "func_FF", "shift_FF")

sinks, stages = read(f"{work}/dpd_top_func_FF_sinks.tsv")
arrival = {name: mid(sink["arrivals"]["dsp_clk"]) for name, sink in sinks.items() if "dsp_clk" in sink["arrivals"]}
cfg_arrival = {name: mid(sink["arrivals"]["cfg_clk"]) for name, sink in sinks.items() if "cfg_clk" in sink["arrivals"]}
mean = statistics.mean(registers(sinks, "dsp_clk").values())


def clock_pin(pin):
    """The clock pin of the register, partition or SRAM that a path starts or ends at."""
    if "/" not in pin:
        return None
    instance, name = pin.rsplit("/", 1)
    for candidate in (f"{instance}/CLK", f"{instance}/clk", f"{instance}/dsp_clk"):
        if candidate in sinks:
            return candidate
    return None


worst = {}
for run in runs:
    for line in open(f"{work}/dpd_top_{run}_hold.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0].startswith("hold_none"):
            worst.setdefault(fields[1], None)
            continue
        cell = fields[0].split()[1]
        slack, start, first, end, held, count = float(fields[1]), fields[2], fields[3], fields[4], float(fields[5]), int(fields[6])
        if worst.get(cell) is None or slack < worst[cell]["slack"]:
            worst[cell] = dict(run=run, slack=slack, start=start, first=first, end=end, held=held, count=count)

print(f"{len(worst)} hold cells, {sum(1 for value in worst.values() if value is None)} on no timed path")
tail = 10.0
late = {name for name, value in registers(sinks, "dsp_clk").items() if (value - mean) * 1e3 >= tail}
early = {name for name, value in registers(sinks, "dsp_clk").items() if (value - mean) * 1e3 <= -tail}
print(f"sinks at least {tail:.0f} ps late: {len(late)} ({sum(1 for name in late if name.startswith('spare'))} spare flops); "
      f"at least {tail:.0f} ps early: {len(early)}")

rows = collections.Counter()
owed = collections.Counter()
tail_cells = collections.Counter()
examples = collections.defaultdict(list)
skews = collections.defaultdict(list)
for cell, path in sorted(worst.items()):
    if path is None:
        continue
    launch = clock_pin(path["start"])
    capture = clock_pin(path["end"])
    kind = "port in" if launch is None else "register"
    if launch is not None and sinks[launch]["macro"]:
        kind = "SRAM out" if "u_macro/" in launch else "partition out"
    if capture is None:
        kind = "port out"
    # A port's delay counts from the registers' mean arrival.
    skew = None
    if kind == "register" and capture in arrival:
        skew = (arrival[capture] - arrival[launch]) * 1e3
    elif launch is None and capture in arrival and not sinks[capture]["macro"]:
        skew = (arrival[capture] - mean) * 1e3
    before = (path["slack"] - path["held"]) * 1e3
    in_tail = (launch in late or launch in early or capture in late or capture in early)
    end_kind = ("SRAM" if re.search(r"u_macro/", path["end"]) else
                "partition" if re.match(r"u_ch\d/", path["end"]) else
                "scan" if path["end"].endswith("/SI") else "register")
    key = (kind, end_kind)
    rows[key] += 1
    if in_tail:
        tail_cells[key] += 1
        examples[key].append((cell, path["start"], path["end"], skew, before))
    if skew is not None:
        skews[key].append(skew)
    if skew is not None and skew > 0 and before < 0 and before + skew >= 0:
        owed[key] += 1

print("\nclass (launch, capture)      cells  tail  met with no skew")
for key, count in sorted(rows.items()):
    spread = skews.get(key)
    text = "" if not spread else f"  capture less launch {min(spread):+.1f} to {max(spread):+.1f} ps, median {statistics.median(spread):+.1f}"
    print(f"  {key[0]:9s} -> {key[1]:10s}  {count:5d}  {tail_cells[key]:5d}  {owed[key]:5d}{text}")
for key, found in examples.items():
    print(f"\n{key}: {len(found)} cells on paths with a tail sink, first few")
    for cell, start, end, skew, before in found[:6]:
        text = "n/a" if skew is None else f"{skew:+.1f}"
        print(f"   {cell}: {start} -> {end}, capture less launch {text} ps, slack without hold cells {before:+.1f} ps")

spare_paths = [cell for cell, path in worst.items() if path and ("spare_" in path["start"] or "spare_" in path["end"])]
print(f"\nhold cells on a path to or from a spare flop: {len(spare_paths)}")

# Hold cells at the sinks that set the figure, and those the path's own skew accounts for
ordered = sorted(registers(sinks, "dsp_clk").items(), key=lambda item: item[1])
ends = [name for name, _ in ordered[:40]] + [name for name, _ in ordered[-5:]]
touching = collections.Counter()
for cell, path in worst.items():
    if path is None:
        continue
    for name in ends:
        if clock_pin(path["start"]) == name or clock_pin(path["end"]) == name:
            touching[name] += 1
print(f"\nhold cells whose path starts or ends at one of the 40 earliest or 5 latest sinks (FF): {sum(touching.values())}")
for name, count in touching.items():
    print(f"   {count}  {name}  {(registers(sinks, 'dsp_clk')[name] - mean) * 1e3:+.1f} ps")

print("\nhold cells that the path's own skew accounts for (slack without them below 0, above 0 at zero skew):")
for cell, path in sorted(worst.items()):
    if path is None:
        continue
    launch, capture = clock_pin(path["start"]), clock_pin(path["end"])
    if launch is None or capture is None or sinks[launch]["macro"]:
        continue
    skew = (arrival[capture] - arrival[launch]) * 1e3
    before = (path["slack"] - path["held"]) * 1e3
    if skew > 0 and before < 0 and before + skew >= 0:
        print(f"   {cell} ({path['run']}): {path['start']} -> {path['end']}: launch {(arrival[launch] - mean) * 1e3:+.1f}, "
              f"capture {(arrival[capture] - mean) * 1e3:+.1f} ps from the mean, without hold cells {before:+.1f} ps")
