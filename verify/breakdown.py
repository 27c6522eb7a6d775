#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# breakdown.py   Cells, area, power and hold chains of a level by class
# ---------------------------------------------------------------------------

import argparse
import csv
import sys

CLASSES = [
    ("register", "Registers"),
    ("clock", "Clock tree buffers and clock gates"),
    ("hold", "Hold buffers"),
    ("repair", "Other buffers and inverters from repair"),
    ("logic", "Logic"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    ("sram", "SRAMs"),
    ("partition", "Partitions"),
    ("tap", "Taps"),
    ("decap", "Decap"),
    ("fill", "Fill"),
]

# Standard-cell area and power of the targets leave these out
OUTSIDE_CELLS = {"sram", "partition", "tap", "decap", "fill", "spare"}

PATH_CLASSES = [
    ("scan_shift", "Scan shift, Q to SI"),
    ("sram_input", "SRAM inputs"),
    ("sram_output", "SRAM outputs"),
    ("port", "Port paths"),
    ("feedthrough", "DAC code feedthrough"),
    ("partition_input", "Buses into the partitions"),
    ("partition_output", "Buses out of the partitions"),
    ("reset", "Reset"),
    ("other", "Others"),
]

TARGET_PS = 3.0


def fail(text):
    print(f"BREAKDOWN FAIL: {text}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} is empty")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure '{text}' in {path}")


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="LABEL=FILE",
                        help="hold chains of one mode and corner; the first gives the classes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_tsv(args.cells, ["instance", "cell", "class", "area_um2"])
    power_rows = read_tsv(args.power, ["instance", "cell", "total_w"])
    power = {row["instance"]: number(row["total_w"], args.power) for row in power_rows}

    # Cells, area and power by class
    totals = {key: [0, 0.0, 0.0] for key, _ in CLASSES}
    unpowered = 0
    for row in cells:
        key = row["class"]
        if key not in totals:
            fail(f"unknown class {key} of {row['instance']}")
        name = row["instance"].replace("\\", "")
        watts = power.get(row["instance"], power.get(name))
        if watts is None:
            if key not in ("fill", "decap", "tap"):
                unpowered += 1
            watts = 0.0
        totals[key][0] += 1
        totals[key][1] += number(row["area_um2"], args.cells)
        totals[key][2] += watts
    if unpowered:
        fail(f"{unpowered} cells have no power in {args.power}")

    cell_total = [sum(totals[key][i] for key, _ in CLASSES if key not in OUTSIDE_CELLS) for i in range(3)]
    rows = []
    for key, label in CLASSES:
        count, area, watts = totals[key]
        if count == 0:
            continue
        share = f"{100.0 * area / cell_total[1]:.1f}" if key not in OUTSIDE_CELLS else ""
        rows.append([label, count, f"{area:.1f}", share, f"{watts * 1e3:.3f}"])
    rows.append(["Standard cells (targets)", cell_total[0], f"{cell_total[1]:.1f}", "100.0",
                 f"{cell_total[2] * 1e3:.3f}"])
    without_memories = sum(totals[key][2] for key, _ in CLASSES if key not in ("sram", "partition"))
    rows.append(["Power without SRAMs and partitions", "", "", "", f"{without_memories * 1e3:.3f}"])
    text = [f"{args.level}", "", table("Cells by class", ["Class", "Cells", "Area um2", "Share %", "Power mW"], rows)]

    # Hold chains by path class
    chains = {}
    labels = []
    for entry in args.chains:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--chains {entry} is not LABEL=FILE")
        labels.append(label)
        for row in read_tsv(path, ["chain", "buffers", "class", "slack_ps", "chain_delay_ps"]):
            chain = chains.setdefault(row["chain"], {"buffers": int(row["buffers"]), "class": row["class"], "runs": {}})
            if chain["buffers"] != int(row["buffers"]):
                fail(f"chain {row['chain']} differs between runs")
            if row["slack_ps"] != "" and row["chain_delay_ps"] != "":
                slack = number(row["slack_ps"], path)
                delay = number(row["chain_delay_ps"], path)
                chain["runs"][label] = (slack, slack - delay)
    if chains:
        hold_cells = totals["hold"][0]
        in_chains = sum(chain["buffers"] for chain in chains.values())
        if in_chains != hold_cells:
            fail(f"chains hold {in_chains} buffers, the layout {hold_cells}")
        rows = []
        for key, label in PATH_CLASSES:
            members = [chain for chain in chains.values() if chain["class"] == key]
            if not members:
                continue
            buffers = sum(chain["buffers"] for chain in members)
            timed = [chain for chain in members if chain["runs"]]
            now = [min(run[0] for run in chain["runs"].values()) for chain in timed]
            before = [min(run[1] for run in chain["runs"].values()) for chain in timed]
            needed = [chain for chain in timed if min(run[1] for run in chain["runs"].values()) < TARGET_PS]
            rows.append([label, len(members), buffers, len(members) - len(timed),
                         f"{min(now):.1f}" if now else "", f"{sorted(before)[len(before) // 2]:.1f}" if before else "",
                         f"{min(before):.1f}" if before else "", len(needed), sum(chain["buffers"] for chain in needed)])
        rows.append(["All", len(chains), in_chains, "", "", "", "", "", ""])
        text.append(table(f"Hold buffer chains by path class, worst of {', '.join(labels)}",
                          ["Path class", "Chains", "Buffers", "Untimed", "Slack now", "Before, median",
                           "Before, worst", f"Chains under {TARGET_PS:.0f} ps", "Their buffers"], rows))
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
