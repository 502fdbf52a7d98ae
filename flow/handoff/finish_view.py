"""Finish a block's timing view for chip integration.

derate: scale every delay arc by the block's early or late cell derate, so that the view
carries the on-chip variation of its constraints in every arc, as its check arcs already
do, and move the setup arcs of the reset ports to their bounds.

boundary: move each port's arcs by what the view, timed in a top of its own, reads
optimistic against flat timing of the same ports, plus a guard, and an output's late
arcs also by what it reads pessimistic. Liberty holds a lumped
pin capacitance and slew-indexed tables, so the driver outside the block sees neither
the port's extracted net nor the exact slew at the block's first cell.
"""
import re
import sys
from pathlib import Path

DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
NUMBERS = re.compile(r'"([-0-9.,e]+)"')


def fail(message):
    sys.exit(f"finish_view: {message}")


def derates(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"no design-wide cell derates in {path}")
    return found["early"], found["late"]


def resets(path):
    offsets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "reset" or len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        offsets[fields[1]] = float(fields[2])
    return offsets


def slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection\tsetup_ps\thold_ps":
        fail(f"{path} has no header")
    table = {}
    for line in lines[1:]:
        port, direction, setup, hold = line.split("\t")
        table[port] = (direction, setup, hold)
    return table


def optimism(flat_path, view_path):
    """Per port, how far the view's setup and hold slacks exceed flat timing's."""
    flat = slacks(flat_path)
    view = slacks(view_path)
    if set(flat) != set(view):
        fail(f"{flat_path} and {view_path} hold different ports")
    gaps = {}
    for port, (direction, *flat_values) in flat.items():
        pair = []
        for flat_text, view_text in zip(flat_values, view[port][1:]):
            if (flat_text == "none") != (view_text == "none"):
                fail(f"{port} is timed on one side only")
            pair.append(0.0 if flat_text == "none" else float(view_text) - float(flat_text))
        gaps[port] = (direction, pair[0], pair[1])
    return gaps


def is_early(timing):
    kind = timing.get("timing_type", "combinational")
    if kind.endswith("clock_tree_path"):
        return kind.startswith("min")
    return "sdf_cond" in timing


def change(timing, table, pin, step):
    """Scale and offset for one table of one timing group."""
    kind = timing.get("timing_type", "combinational")
    if kind in DELAY_TYPES and table in DELAY_TABLES:
        early = is_early(timing)
        if step["name"] == "derate":
            return "delay", step["early"] if early else step["late"], 0.0
        if kind.endswith("clock_tree_path"):
            return "delay", 1.0, 0.0
        if kind == "combinational":
            fail(f"combinational arc to {pin}, which the boundary step does not handle")
        direction, setup, hold = step["gaps"][pin]
        if early:
            return "delay", 1.0, -max(0.0, hold) - step["guard"]
        # An output's late arcs are moved either way, so that a view that reads pessimistic
        # at an output (up to 5.2 ps at the engine's scan and round outputs on the 909 ps
        # layout) comes to the guard as well.
        return "delay", 1.0, setup + step["guard"]
    if kind in CHECK_TYPES and table in CHECK_TABLES:
        setup = kind.startswith("setup")
        if step["name"] == "derate":
            if setup and pin in step["resets"]:
                return "reset", 1.0, step["resets"][pin]
            return None, 1.0, 0.0
        direction, setup_gap, hold_gap = step["gaps"][pin]
        gap = setup_gap if setup else hold_gap
        return "check", 1.0, max(0.0, gap) + step["guard"]
    return None, 1.0, 0.0


def rewrite(lines, step):
    out = []
    stack = []
    pin = timing = table = None
    counts = {"delay": 0, "check": 0, "reset": 0}

    def apply(line, factor, offset):
        def one(match):
            values = [float(text) * factor + offset for text in match.group(1).split(",")]
            return '"' + ",".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + '"'
        return NUMBERS.sub(one, line)

    for line in lines:
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            name, argument = opened.groups()
            stack.append(name)
            if name == "pin":
                pin = argument.strip('"')
            elif name == "timing":
                timing = {}
            elif timing is not None:
                table = name
            out.append(line)
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
        if attribute and timing is not None and table is None:
            timing[attribute.group(1)] = attribute.group(2)
        if table is not None and NUMBERS.search(line):
            kind, factor, offset = change(timing, table, pin, step)
            if kind:
                line = apply(line, factor, offset)
                counts[kind] += 1
        if stripped.endswith("}"):
            closing = stack.pop() if stack else fail("a group closes that never opened")
            if closing == "timing":
                timing = None
            elif closing == "pin":
                pin = None
            elif timing is not None:
                table = None
        out.append(line)
    if stack:
        fail(f"unbalanced groups: {stack}")
    return out, counts


def main():
    step_name, source, target = sys.argv[1:4]
    lines = Path(source).read_text().splitlines()
    if step_name == "derate":
        sdc, notes = sys.argv[4:6]
        early, late = derates(sdc)
        step = {"name": "derate", "early": early, "late": late, "resets": resets(notes)}
        lines, counts = rewrite(lines, step)
        if not counts["delay"] or counts["reset"] != 16 * len(step["resets"]):
            fail(f"scaled {counts['delay']} delay rows and moved {counts['reset']} reset rows, "
                 f"expected 16 for each of {len(step['resets'])} reset ports")
        note = [f"  /* Every arc carries the block's on-chip variation: delay arcs are scaled by "
                f"{early} early and {late} late,",
                "     check arcs come so from the writer. Time this cell at a derate of 1.0. */"]
    elif step_name == "boundary":
        flat, view, guard = sys.argv[4], sys.argv[5], float(sys.argv[6])
        gaps = optimism(flat, view)
        step = {"name": "boundary", "gaps": gaps, "guard": guard}
        lines, counts = rewrite(lines, step)
        if not counts["delay"] or not counts["check"]:
            fail("no delay or check rows moved")
        worst = max((max(setup, hold) for _, setup, hold in gaps.values()), default=0.0)
        note = [f"  /* Each port's arcs are moved by what this view read optimistic against flat timing",
                f"     at its boundary (up to {worst:.2f} ps), and by a guard of {guard} ps. */"]
    else:
        fail(f"unknown step {step_name}")
    for index, line in enumerate(lines):
        if line.startswith("library"):
            lines[index + 1:index + 1] = note
            break
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"finish_view {step_name}: {target}: {counts['delay']} delay rows, {counts['check']} check rows, "
          f"{counts['reset']} reset rows")


main()
