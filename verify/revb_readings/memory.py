# ---------------------------------------------------------------------------
# memory.py   SRAM clock arrival and the slack at SRAM pins
# ---------------------------------------------------------------------------

import re
import statistics
import sys

from sinks import read, registers, path_of, mid

work = sys.argv[1]

for level in ("dpd_channel", "dpd_top"):
    print(f"===== {level}")
    for corner in ("SS", "FF"):
        sinks, stages = read(f"{work}/{level}_func_{corner}_sinks.tsv")
        arrival = registers(sinks, "dsp_clk")
        mean = statistics.mean(arrival.values())
        depth = statistics.mean(len(path_of(stages, sinks[name]["leaf"])) for name in arrival)
        low, high = min(arrival.values()), max(arrival.values())
        print(f"{corner}: registers {len(arrival)}, mean {mean * 1e3:.1f} ps, skew {(high - low) * 1e3:.1f} ps, "
              f"mean depth {depth:.1f} stages")
        for name, sink in sinks.items():
            if not sink["macro"] or "u_macro" not in name:
                continue
            value = mid(sink["arrivals"]["dsp_clk"])
            chain = path_of(stages, sink["leaf"])
            above = stages[chain[-1]]["parent"] if chain else "-"
            siblings = [other for other, entry in sinks.items() if other in arrival and entry["leaf"] in stages
                        and stages[entry["leaf"]]["parent"] == above]
            print(f"   {name}: {value * 1e3:.1f} ps ({(value - mean) * 1e3:+.1f} from the mean), {len(chain)} stages, "
                  f"own leaf {sink['leaf']} on {above}; with it the skew would be "
                  f"{(max(high, value) - min(low, value)) * 1e3:.1f} ps")
            if siblings:
                values = [arrival[other] for other in siblings]
                print(f"      registers whose leaf hangs on {above}: {len(siblings)}, "
                      f"{(statistics.mean(values) - mean) * 1e3:+.1f} ps from the mean")

        slack = {}
        for line in open(f"{work}/{level}_func_{corner}_memory.tsv"):
            kind, value, start, first, end, held, count = line.rstrip("\n").split("\t")
            if kind.startswith("into"):
                memory, pin = end.rsplit("/", 1)
            else:
                memory, pin = start.rsplit("/", 1)
            key = (kind, memory, re.sub(r"\[\d+\]", "", pin))
            if key not in slack or float(value) < slack[key][0]:
                slack[key] = (float(value), start, end)
        for kind in (("into_setup", "from_setup") if corner == "SS" else ("into_hold",)):
            print(f"  {kind} at {corner}, worst per memory and pin:")
            for key in sorted(key for key in slack if key[0] == kind):
                value, start, end = slack[key]
                print(f"     {value * 1e3:+7.1f} ps  {key[1]}/{key[2]}  ({start} -> {end})")
