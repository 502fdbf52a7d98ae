"""Tabulate the view comparisons of every level, mode and corner for the run record.

For each run and check it gives the view's largest optimism against flat timing (a
negative figure is the least pessimism) for release 1.0's view, for the view before its
boundary step, and for the hand-off view, and the hand-off view's largest pessimism. The
reset ports, whose bounds stand as setup arcs, are left out of the last column.
"""
import sys
from pathlib import Path

handoff = Path(sys.argv[1])
runs = sys.argv[2:]
RESETS = {"rst_n", "ring_rst_n"}


def read(path):
    table = {}
    for line in path.read_text().splitlines()[1:]:
        port, _, setup, hold = line.split("\t")
        table[port] = (setup, hold)
    return table


def gaps(flat, view, index, skip=()):
    values = []
    for port, pair in flat.items():
        if port in skip or pair[index] == "none" or view[port][index] == "none":
            continue
        values.append(float(view[port][index]) - float(pair[index]))
    return values


rows = []
for run in runs:
    flat = read(handoff / "compare" / run / "flat.tsv")
    sources = {
        "1.0": read(handoff / "compare" / "release-1.0" / run / "view.tsv"),
        "derated": read(handoff / "views" / run / "derated.tsv"),
        "final": read(handoff / "compare" / run / "view.tsv"),
    }
    for index, check in ((0, "setup"), (1, "hold")):
        figures = [max(gaps(flat, sources[name], index)) for name in ("1.0", "derated", "final")]
        figures.append(-min(gaps(flat, sources["final"], index, RESETS)))
        rows.append(run.split("_") + [check] + [f"{value:+.2f}" for value in figures])

header = ["level", "mode", "corner", "check", "1.0 optimism", "before boundary", "1.0.1 optimism",
          "1.0.1 pessimism"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
print(rule)
