# ---------------------------------------------------------------------------
# hops.py   Scan hops across clock-gate boundaries
# ---------------------------------------------------------------------------

import collections
import statistics
import sys

from sinks import read, gate_of, mid, registers

work = sys.argv[1]


def short(gate):
    return "ungated" if gate == "-" else gate.replace("/u_icg", "")


for level in ("dpd_channel", "dpd_top"):
    print(f"===== {level}")
    table = {}
    for corner in ("SS", "TT", "FF"):
        sinks, stages = read(f"{work}/{level}_shift_{corner}_sinks.tsv")
        gate = {name: gate_of(stages, sink["leaf"]) for name, sink in sinks.items()}
        arrival = {name: mid(next(iter(sink["arrivals"].values()))) for name, sink in sinks.items() if sink["arrivals"]}

        def clock_of(pin):
            instance = pin.rsplit("/", 1)[0]
            found = f"{instance}/CLK"
            return found if found in sinks else None

        hops = collections.defaultdict(dict)
        for line in open(f"{work}/{level}_shift_{corner}_hops.tsv"):
            kind, slack, start, first, end, held, count = line.rstrip("\n").split("\t")
            hops[end][kind] = (float(slack) * 1e3, start, int(count))
        for end, sides in hops.items():
            slack, start, count = sides["hop_hold"]
            capture = clock_of(end)
            launch = clock_of(start) if "/" in start else None
            if launch is None:
                kind = "from a port or partition pin"
            elif gate[launch] == gate[capture]:
                kind = "ungated to ungated" if gate[launch] == "-" else "same gate"
            elif gate[launch] == "-":
                kind = "ungated to gated"
            elif gate[capture] == "-":
                kind = "gated to ungated"
            else:
                kind = "gate to another gate"
            skew = None if launch is None else (arrival[capture] - arrival[launch]) * 1e3
            entry = table.setdefault(end, dict(kind=kind, launch=launch, capture=capture,
                                               gates=(gate.get(launch, "port"), gate[capture])))
            entry[f"hold_{corner}"] = slack
            entry[f"setup_{corner}"] = sides["hop_setup"][0]
            entry[f"skew_{corner}"] = skew
            entry[f"cells"] = count

    kinds = collections.Counter(entry["kind"] for entry in table.values())
    print(f"{len(table)} scan inputs")
    print("kind                           hops  hold SS/TT/FF (worst, ps)        setup SS/TT/FF (worst, ps)      hops with hold cells, cells")
    for kind in ("ungated to ungated", "same gate", "ungated to gated", "gated to ungated", "gate to another gate",
                 "from a port or partition pin"):
        entries = [entry for entry in table.values() if entry["kind"] == kind]
        if not entries:
            print(f"{kind:30s} {0:5d}")
            continue
        hold = " / ".join(f"{min(entry[f'hold_{corner}'] for entry in entries):+7.1f}" for corner in ("SS", "TT", "FF"))
        setup = " / ".join(f"{min(entry[f'setup_{corner}'] for entry in entries):+7.1f}" for corner in ("SS", "TT", "FF"))
        padded = sum(1 for entry in entries if entry["cells"])
        cells = sum(entry["cells"] for entry in entries)
        print(f"{kind:30s} {len(entries):5d}  {hold}   {setup}   {padded}, {cells}")

    crossing = [(end, entry) for end, entry in table.items()
                if entry["kind"] in ("ungated to gated", "gated to ungated", "gate to another gate")]
    pairs = collections.Counter((short(entry["gates"][0]), short(entry["gates"][1])) for _, entry in crossing)
    print("\nboundaries crossed (launch gate -> capture gate: hops)")
    for (source, target), count in sorted(pairs.items()):
        print(f"   {count:3d}  {source} -> {target}")
    print("\nworst crossing hops for hold at FF")
    for end, entry in sorted(crossing, key=lambda item: item[1]["hold_FF"])[:5]:
        print(f"   {entry['hold_FF']:+6.1f} ps (SS {entry['hold_SS']:+.1f}, TT {entry['hold_TT']:+.1f}), "
              f"capture less launch {entry['skew_FF']:+.1f} ps, {entry['cells']} hold cells: {entry['launch']} -> {end}")
    skews = [entry["skew_FF"] for _, entry in crossing]
    if skews:
        print(f"capture less launch on crossing hops at FF: {min(skews):+.1f} to {max(skews):+.1f} ps, "
              f"median {statistics.median(skews):+.1f}")
