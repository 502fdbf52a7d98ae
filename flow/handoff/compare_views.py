import re
import sys
from pathlib import Path

OPTIMISM_PS = 1.0
CLASSES = [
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
]


def read(path):
    slacks = {}
    for line in Path(path).read_text().splitlines()[1:]:
        port, direction, setup, hold = line.split("\t")
        slacks[port] = (direction, setup, hold)
    return slacks


def number(text):
    return None if text == "none" else float(text)


folder = Path(sys.argv[1])
failures = []
print(f"{'corner':<6} {'class':<24} {'ports':>5} {'check':<6} {'flat_ps':>10} {'view_ps':>10} "
      f"{'most_optimistic_ps':>19} {'most_pessimistic_ps':>20}")
for corner in sys.argv[2:]:
    flat = read(folder / f"flat_{corner}.tsv")
    view = read(folder / f"view_{corner}.tsv")
    if set(flat) != set(view):
        failures.append(f"{corner}: port lists differ: {sorted(set(flat) ^ set(view))[:5]}")
    classed = set()
    for name, pattern in CLASSES:
        ports = [port for port in flat if re.fullmatch(pattern + r"(\[\d+\])?", port)]
        classed.update(ports)
        if not ports:
            failures.append(f"{corner}: class {name} matches no port")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            pairs = [(number(flat[port][index]), number(view[port][index]), port) for port in ports]
            timed = [(f, v, port) for f, v, port in pairs if f is not None and v is not None]
            untimed_flat = sum(1 for f, v, _ in pairs if f is None)
            untimed_view = sum(1 for f, v, _ in pairs if v is None)
            if untimed_flat != untimed_view:
                failures.append(f"{corner} {name} {check}: {untimed_flat} ports untimed flat, {untimed_view} in the view")
            if not timed:
                print(f"{corner:<6} {name:<24} {len(ports):>5} {check:<6} {'none':>10} {'none':>10}")
                continue
            worst_flat = min(f for f, _, _ in timed)
            worst_view = min(v for _, v, _ in timed)
            gaps = [(v - f, port) for f, v, port in timed]
            optimistic = max(gaps)
            pessimistic = min(gaps)
            print(f"{corner:<6} {name:<24} {len(ports):>5} {check:<6} {worst_flat:10.1f} {worst_view:10.1f} "
                  f"{optimistic[0]:10.1f} {optimistic[1]:<8.8} {pessimistic[0]:10.1f} {pessimistic[1]:<9.9}")
            if optimistic[0] > OPTIMISM_PS:
                failures.append(f"{corner} {name} {check}: the view is {optimistic[0]:.1f} ps optimistic at {optimistic[1]}")
    left = set(flat) - classed
    if left:
        failures.append(f"{corner}: ports in no class: {sorted(left)[:5]}")

for failure in failures:
    print(f"FAIL view_compare: {failure}")
sys.exit(1 if failures else 0)
