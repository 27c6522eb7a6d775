# ---------------------------------------------------------------------------
# groups.py   Arrival of each gated group against the mean
# ---------------------------------------------------------------------------

import re
import statistics
import sys

from sinks import read, gate_of, registers

work, level = sys.argv[1], sys.argv[2]
named = {"cap_rdata": r"^u_capture/cap_rdata\[", "shadow": r"^u_coef_bank/shadow\["}

rows = {}
for corner in ("SS", "TT", "FF"):
    sinks, stages = read(f"{work}/{level}_func_{corner}_sinks.tsv")
    arrival = registers(sinks, "dsp_clk")
    mean = statistics.mean(arrival.values())
    groups = {}
    for name, value in arrival.items():
        gate = gate_of(stages, sinks[name]["leaf"])
        groups.setdefault(gate.replace("/u_icg", "") if gate != "-" else "ungated", []).append(value)
        for label, pattern in named.items():
            if re.search(pattern, name):
                groups.setdefault(f"{label} ({gate.replace('/u_icg', '')})", []).append(value)
    for label, values in groups.items():
        offsets = [(value - mean) * 1e3 for value in values]
        rows.setdefault(label, {})[corner] = (len(values), statistics.mean(offsets), min(offsets), max(offsets))
    rows.setdefault("all registers", {})[corner] = (len(arrival), mean * 1e3, 0, 0)

print(f"{level}: mean arrival SS/TT/FF "
      + " / ".join(f"{rows['all registers'][corner][1]:.1f}" for corner in ("SS", "TT", "FF")) + " ps")
print(f"{'group':55s} {'regs':>5s}   mean offset SS / TT / FF      spread at FF")
for label in sorted(rows):
    if label == "all registers":
        continue
    count = rows[label]["SS"][0]
    means = " / ".join(f"{rows[label][corner][1]:+5.1f}" for corner in ("SS", "TT", "FF"))
    low, high = rows[label]["FF"][2], rows[label]["FF"][3]
    print(f"{label:55s} {count:5d}   {means}      {low:+5.1f} to {high:+5.1f}")
