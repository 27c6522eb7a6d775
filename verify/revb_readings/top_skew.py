# ---------------------------------------------------------------------------
# top_skew.py   Sinks that set the top's clock skew, and why
# ---------------------------------------------------------------------------

import re
import statistics
import sys

from sinks import read, registers, path_of, gate_of, mid, signoff_sinks

work = sys.argv[1]
release_run = sys.argv[2]


def group(name):
    if name.startswith("spare_"):
        return "spare flops"
    base = re.sub(r"\[\d+\]", "", name.split("$")[0])
    return base


def tree(stages, sinks, name, clock="dsp_clk"):
    sink = sinks[name]
    rows = []
    for stage in path_of(stages, sink["leaf"]):
        info = stages[stage]
        rows.append((stage, info["cell"], info["x"], info["y"], mid(info["out"][clock]) * 1000))
    rows.append((name, sink["cell"], sink["x"], sink["y"], mid(sink["arrivals"][clock]) * 1000))
    before = 0.0
    for stage, cell, x, y, arrival in rows:
        print(f"    {arrival:7.1f} {arrival - before:+6.1f}  {cell:22s} ({x:6.1f}, {y:6.1f})  {stage}")
        before = arrival


for corner in ("SS", "TT", "FF"):
    sinks, stages = read(f"{work}/dpd_top_func_{corner}_sinks.tsv")
    arrival = registers(sinks, "dsp_clk")
    mean = statistics.mean(arrival.values())
    order = sorted(arrival, key=arrival.get)
    kept = [name for name in order if not name.startswith("spare_")]
    print(f"== {corner}: mean {mean * 1e3:.1f} ps, skew {(arrival[order[-1]] - arrival[order[0]]) * 1e3:.1f} ps, "
          f"without spare flops {(arrival[kept[-1]] - arrival[kept[0]]) * 1e3:.1f} ps")
    for name in order[:2] + order[-3:]:
        print(f"  {(arrival[name] - mean) * 1e3:+6.1f}  {name}  leaf {sinks[name]['leaf']}  gate {gate_of(stages, sinks[name]['leaf'])}")
    if corner in ("SS", "FF"):
        for name in (order[0], order[-1]):
            print(f"  tree to {name}")
            tree(stages, sinks, name)

    groups = {}
    for name, value in arrival.items():
        groups.setdefault(group(name), []).append((value - mean) * 1e3)
    print("  groups more than 9 ps from the mean at either end (count, mean, least, most):")
    for key, values in sorted(groups.items(), key=lambda item: statistics.mean(item[1])):
        if max(values) > 9 or min(values) < -9:
            print(f"    {len(values):4d} {statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}  {key}")

    gated = {}
    for name, value in arrival.items():
        gated.setdefault(gate_of(stages, sinks[name]["leaf"]), []).append((value - mean) * 1e3)
    print("  by clock gate (count, mean, least, most):")
    for key, values in sorted(gated.items()):
        print(f"    {len(values):4d} {statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}  {key}")

    # Release 1.1 by the same groups
    theirs = {name: value for (clock, name), value in signoff_sinks(f"{release_run}/{corner}/sta.tsv").items()
              if clock == "dsp_clk"}
    release_mean = statistics.mean(theirs.values())
    release_groups = {}
    for name, value in theirs.items():
        release_groups.setdefault(group(name), []).append((value - release_mean) * 1e3)
    print(f"  release 1.1: mean {release_mean * 1e3:.1f} ps, skew {(max(theirs.values()) - min(theirs.values())) * 1e3:.1f} ps; same groups:")
    for key in ("u_results/port_wdata", "u_reg_engine/request_wdata", "u_reg_engine/rb_wdata",
                "u_reg_engine/rb_addr", "u_correlator/cap_raddr", "u_correlator/result_data", "u_fb_capture/port_wdata"):
        if key in release_groups:
            values = release_groups[key]
            print(f"    {len(values):4d} {statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}  {key}")

# Spare flops and the latest other sink, at FF
sinks, stages = read(f"{work}/dpd_top_func_FF_sinks.tsv")
arrival = registers(sinks, "dsp_clk")
mean = statistics.mean(arrival.values())
print("== FF: spare flops (offset from the mean, place, leaf and the sinks it drives)")
for name in sorted((name for name in arrival if name.startswith("spare_")), key=arrival.get, reverse=True)[:8]:
    leaf = sinks[name]["leaf"]
    load = sum(1 for sink in sinks.values() if sink["leaf"] == leaf)
    print(f"  {(arrival[name] - mean) * 1e3:+6.1f}  ({sinks[name]['x']:.0f}, {sinks[name]['y']:.0f})  {name}  {leaf} drives {load}")
latest = max((name for name in arrival if not name.startswith("spare_")), key=arrival.get)
print(f"  tree to the latest other sink, {latest}")
tree(stages, sinks, latest)

# Tree cells that clock spare flops and nothing else
serves = {}
for name, sink in sinks.items():
    stage = sink["leaf"]
    while stage in stages:
        serves.setdefault(stage, set()).add(name.startswith("spare_"))
        stage = stages[stage]["parent"]
alone = [stage for stage, kinds in serves.items() if kinds == {True}]
leaves = [stage for stage in alone if any(sink["leaf"] == stage for sink in sinks.values())]
print(f"  tree cells that clock spare flops alone: {len(alone)} ({len(leaves)} leaves), of {len(stages)} tree cells and gates")
