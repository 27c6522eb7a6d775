# ---------------------------------------------------------------------------
# sinks.py   Clock sink arrivals, tree paths and groups
# ---------------------------------------------------------------------------

import statistics
import sys


def parse_arrivals(field):
    words = field.split()
    found = {}
    for at in range(0, len(words), 3):
        clock, early, late = words[at:at + 3]
        if clock.endswith("^") and early != "---":
            found[clock[:-1]] = (float(early), float(late))
    return found


def read(path):
    sinks, stages = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            _, name, cell, macro, x, y, leaf, arrivals = fields
            sinks[name] = dict(cell=cell, macro=macro == "1", x=float(x), y=float(y),
                               leaf=leaf, arrivals=parse_arrivals(arrivals))
        elif fields[0] == "stage":
            _, name, cell, x, y, parent, into, out = fields
            stages[name] = dict(cell=cell, x=float(x), y=float(y), parent=parent,
                                into=parse_arrivals(into), out=parse_arrivals(out))
    return sinks, stages


def mid(pair):
    return (pair[0] + pair[1]) / 2


def registers(sinks, clock):
    """Sign-off's sinks: register clock pins, macros left out, at the mean of early and late."""
    return {name: mid(sink["arrivals"][clock]) for name, sink in sinks.items()
            if not sink["macro"] and clock in sink["arrivals"]}


def path_of(stages, leaf):
    chain = []
    while leaf in stages:
        chain.append(leaf)
        leaf = stages[leaf]["parent"]
    return list(reversed(chain))


def gate_of(stages, leaf):
    for name in reversed(path_of(stages, leaf)):
        if stages[name]["cell"].startswith("ICG"):
            return name
    return "-"


def signoff_sinks(path):
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            found[(fields[1], fields[2])] = float(fields[3])
    return found


if __name__ == "__main__":
    ours, signoff_tsv = sys.argv[1], sys.argv[2]
    sinks, stages = read(ours)
    theirs = signoff_sinks(signoff_tsv)
    for clock in ("dsp_clk", "cfg_clk"):
        arrival = registers(sinks, clock)
        if not arrival:
            continue
        mean = statistics.mean(arrival.values())
        order = sorted(arrival, key=arrival.get)
        compared = [abs(arrival[name] - theirs[(clock, name)]) for name in arrival if (clock, name) in theirs]
        missing = len([key for key in theirs if key[0] == clock and key[1] not in arrival])
        print(f"{clock}: {len(arrival)} sinks, mean {mean * 1000:.2f} ps, "
              f"skew {(arrival[order[-1]] - arrival[order[0]]) * 1000:.2f} ps, "
              f"against sign-off {len(compared)} compared, worst difference {max(compared) * 1e3:.4f} ps, "
              f"{missing} of sign-off's sinks not found")
        for name in order[:3] + order[-4:]:
            print(f"  {arrival[name] * 1000:8.2f} {(arrival[name] - mean) * 1000:+7.2f}  {name}")
