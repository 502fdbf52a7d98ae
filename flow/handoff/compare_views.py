import re
import sys
from pathlib import Path

OPTIMISM_PS = 0.0
PESSIMISM_PS = 5.0
ROUNDING_PS = 0.005
CLASSES = {
    "tile": [
        ("operand inputs", r"op_(lane0|lane1|valid|first|last)"),
        ("broadcast inputs", r"bc_data"),
        ("command inputs", r"cmd_(valid|pass|count)|node_id"),
        ("node inputs", r"node_in_(data|frame)"),
        ("register-file read data", r"rf[ab]_rdata"),
        ("scan_in", r"scan_in"),
        ("scan_en", r"scan_en"),
        ("rst_n", r"rst_n"),
        ("command outputs", r"cmd_done|sum_(valid|g0|g1|g2)"),
        ("node outputs", r"node_out_(data|frame)"),
        ("register-file controls", r"rf[ab]_(ren|raddr|wen|waddr|wdata|wmask)"),
        ("scan_out", r"scan_out"),
    ],
    "engine": [
        ("stream inputs", r"s_axis_(tvalid|tdata|tlast)"),
        ("challenge inputs", r"chal_(valid|data)"),
        ("round_ready", r"round_ready"),
        ("ring inputs", r"ring_in_(data|frame)"),
        ("scan_in, clk chains", r"scan_in\[(\d|[1-8]\d|9[0-5])\]"),
        ("scan_in[96], ring_clk", r"scan_in\[96\]"),
        ("scan_en", r"scan_en"),
        ("rst_n", r"rst_n"),
        ("ring_rst_n", r"ring_rst_n"),
        ("s_axis_tready", r"s_axis_tready"),
        ("chal_ready", r"chal_ready"),
        ("round outputs", r"round_(valid|data)"),
        ("ring outputs", r"ring_out_(data|frame)"),
        ("scan_out, clk chains", r"scan_out\[(\d|[1-8]\d|9[0-5])\]"),
        ("scan_out[96], ring_clk", r"scan_out\[96\]"),
    ],
}


# A bound that ignores clock latency has no Liberty arc, so each reset's bound stands as a
# setup arc to the clock that samples it. The chip then checks it against that clock with
# its uncertainty (30 ps on clk, 150 ps on ring_clk) and its latest arrival at the
# synchronizer, which flat timing of the bound leaves out.
ALLOWED = {
    ("engine", "rst_n", "setup"): 45.0,
    ("engine", "ring_rst_n", "setup"): 165.0,
}


def read(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection\tsetup_ps\thold_ps":
        sys.exit(f"compare_views: {path} has no header")
    slacks = {}
    for line in lines[1:]:
        port, direction, setup, hold = line.split("\t")
        slacks[port] = (direction, setup, hold)
    return slacks


def number(text):
    return None if text == "none" else float(text)


folder = Path(sys.argv[1])
failures = []
print(f"{'level':<7}{'mode':<6}{'corner':<7}{'class':<25}{'ports':>5} {'check':<6}{'flat_ps':>9}{'view_ps':>9}"
      f"{'optimism_ps':>12} {'at':<16}{'pessimism_ps':>13} {'at':<16}")
for run in sys.argv[2:]:
    level, mode, corner = run.split("_")
    flat = read(folder / run / "flat.tsv")
    view = read(folder / run / "view.tsv")
    if set(flat) != set(view):
        failures.append(f"{run}: port lists differ: {sorted(set(flat) ^ set(view))[:5]}")
    classed = set()
    for name, pattern in CLASSES[level]:
        ports = [port for port in flat if re.fullmatch(f"({pattern})" + r"(\[\d+\])?", port)]
        classed.update(ports)
        if not ports:
            failures.append(f"{run}: class {name} matches no port")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            pairs = [(number(flat[port][index]), number(view.get(port, ("", "none", "none"))[index]), port)
                     for port in ports]
            timed = [(f, v, port) for f, v, port in pairs if f is not None and v is not None]
            untimed = [port for f, v, port in pairs if (f is None) != (v is None)]
            if untimed:
                failures.append(f"{run} {name} {check}: timed on one side only at {untimed[0]}")
            prefix = f"{level:<7}{mode:<6}{corner:<7}{name:<25}{len(ports):>5} {check:<6}"
            if not timed:
                print(f"{prefix}{'none':>9}{'none':>9}")
                continue
            worst_flat = min(f for f, _, _ in timed)
            worst_view = min(v for _, v, _ in timed)
            gaps = [(v - f, port) for f, v, port in timed]
            optimistic = max(gaps)
            pessimistic = min(gaps)
            print(f"{prefix}{worst_flat:9.1f}{worst_view:9.1f}{optimistic[0]:12.2f} {optimistic[1]:<16.16}"
                  f"{-pessimistic[0]:13.2f} {pessimistic[1]:<16.16}")
            if optimistic[0] > OPTIMISM_PS + ROUNDING_PS:
                failures.append(f"{run} {name} {check}: the view is {optimistic[0]:.2f} ps optimistic "
                                f"at {optimistic[1]}")
            if -pessimistic[0] > ALLOWED.get((level, name, check), PESSIMISM_PS):
                failures.append(f"{run} {name} {check}: the view is {-pessimistic[0]:.2f} ps pessimistic "
                                f"at {pessimistic[1]}")
    left = set(flat) - classed
    if left:
        failures.append(f"{run}: ports in no class: {sorted(left)[:5]}")

for failure in failures:
    print(f"FAIL view_compare: {failure}")
if failures:
    sys.exit(1)
print(f"PASS view_compare: {len(sys.argv) - 2} views no more optimistic than flat timing, "
      f"and within {PESSIMISM_PS} ps of it")
