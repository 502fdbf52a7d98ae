#!/usr/bin/env python3
"""Sort setup endpoints into the path classes of the speed grade's closure table.

    path_classes.py [--margin PS] LABEL=FILE ...

Each FILE is either the endpoint list of flow/checks/flat_timing.tcl (ENDPOINTS; columns
slack in ps, startpoint, endpoint) or sign-off's timing/MODE/CORNER/sta.tsv (its 'slack max
setup' rows, in ns). For each file the table gives, for every class, the endpoints with
negative slack, the worst slack and the endpoints under the margin (default 20 ps).

A row that cannot be read stops the script, and so does a file with no setup endpoint.
The classes are tried in order, and the first that matches takes the endpoint.
"""
import re
import sys

TILE = r"(u_tile\d/)?"
CLASSES = [
    ("tile multiplier stage 1", lambda s, e: re.search(r"u_mult\d\.product_stage1", e)),
    ("tile multiplier stage 2 and accumulators",
     lambda s, e: re.search(r"u_mult\d\.product_stage2|u_acc\d\.accumulator", e)),
    ("scan_out ports", lambda s, e: e.startswith("scan_out")),
    ("adder tree: column sums to group totals", lambda s, e: "u_adder_tree.total_g" in e),
    ("adder tree: spine to column sums",
     lambda s, e: re.search(r"u_adder_tree\.(spine_sum|column_sum)", e)),
    ("clock-gate enables: SRAM gates",
     lambda s, e: re.search(r"/(ENA|SE)$", e) and re.search(r"u_(rf[ab]\d|land\d|eq_row|eq_col)\.", e)),
    ("clock-gate enables: other gates", lambda s, e: re.search(r"/(ENA|SE)$", e)),
    ("into the SRAMs", lambda s, e: ".u_macro/" in e),
    ("out of the SRAMs", lambda s, e: ".u_macro/" in s),
    ("scan_in ports", lambda s, e: s.startswith("scan_in")),
    ("input ports", lambda s, e: "/" not in s),
    ("output ports", lambda s, e: "/" not in e),
    ("engine to tile", lambda s, e: not s.startswith("u_tile") and re.match(r"u_tile\d/", e)),
    ("tile to engine", lambda s, e: re.match(r"u_tile\d/", s) and not e.startswith("u_tile")),
    ("tile internal and tile to tile",
     lambda s, e: (re.match(r"u_tile\d/", s) and re.match(r"u_tile\d/", e)) or TILE_LEVEL),
    ("engine internal, other", lambda s, e: True),
]
TILE_LEVEL = False


def read(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        sys.exit(f"FAIL path_classes: {path} is empty")
    if lines[0] == "slack\tstartpoint\tendpoint":
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL path_classes: {path}: cannot read '{line}'")
            rows.append((float(fields[0]), fields[1], fields[2]))
    else:
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL path_classes: {path}: cannot read '{line}'")
            if fields[1] == "max" and fields[2] in ("setup", "output setup"):
                rows.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not rows:
        sys.exit(f"FAIL path_classes: {path} has no setup endpoint")
    return rows


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise AssertionError("the last class takes every endpoint")


def main(argv):
    global TILE_LEVEL
    margin = 20.0
    if len(argv) >= 2 and argv[0] == "--margin":
        margin = float(argv[1])
        argv = argv[2:]
    if not argv:
        sys.exit(__doc__)
    for argument in argv:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"FAIL path_classes: '{argument}' is not LABEL=FILE")
        rows = read(path)
        # A tile's own run names its registers without u_tileN/.
        TILE_LEVEL = not any(start.startswith("u_tile") or end.startswith("u_tile")
                             or "u_adder_tree" in end for _, start, end in rows)
        table = {}
        for slack, start, end in rows:
            name = classify(start, end)
            entry = table.setdefault(name, [0, None, 0])
            if slack < 0:
                entry[0] += 1
            if entry[1] is None or slack < entry[1]:
                entry[1] = slack
            if slack < margin:
                entry[2] += 1
        print(f"{label}: {path}")
        print(f"{'class':44} {'failing':>8} {'worst ps':>9} {'under ' + format(margin, 'g') + ' ps':>12}")
        for name, _ in CLASSES:
            if name in table:
                failing, worst, near = table[name]
                print(f"{name:44} {failing:8d} {worst:9.1f} {near:12d}")
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
