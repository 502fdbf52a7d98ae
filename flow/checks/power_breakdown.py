"""Break a sign-off power run down by cause: each SRAM kind (clock pins, data pins, leakage,
the specification's adder, and the share of cycles with each enable active), the tiles, the
engine's own logic by unit and its clock network.

    python3 power_breakdown.py RUN_DIR TILE_RUN_DIR LIBERTY_DIR NETLIST [LIMITS_TOML]

RUN_DIR is a sign-off run folder of the engine (report.json, power/instances.tsv,
activity/activity.tcl); TILE_RUN_DIR the tile's; NETLIST the engine's final netlist.
Prints reStructuredText tables.

The netlist is flat, and only registers and instantiated cells keep their unit's name. Every
other cell joins the unit that most of the cells it drives belong to, and failing that the
unit of most of its drivers, repeated until nothing changes.
"""

import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAMS = {
    "fakeram_256x128": ["clk"],
    "fakeregfile_128x64": ["rclk", "wclk"],
    "fakeram7_256x32": ["clk"],
}
ENABLES = {
    "fakeram_256x128": ["ce_in", "we_in"],
    "fakeregfile_128x64": ["ren_in", "wen_in"],
    "fakeram7_256x32": ["ce_in", "we_in"],
}
SRAM_GATE = re.compile(r"^u_(land[0-7]|rf[ab][0-7]|eq_row|eq_col)\.")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clk_trunk_|sram_clock|clkload|ring_clk_|.*_pad[0-9]+$)")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def clock_pin_energy(liberty):
    """Rise and fall energy of each clock pin, in pJ, from the macro's Liberty."""
    text = liberty.read_text()
    energies = {}
    for pin in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        name, body = pin.group(1), pin.group(2)
        if "clock : true" not in body:
            continue
        rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", body, re.S)
        fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", body, re.S)
        if not rise or not fall:
            fail(f"no clock energy for {name} in {liberty}")
        energies[name] = (float(rise.group(1)), float(fall.group(1)))
    return energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines) and lines[index].startswith('set "::so::activity('):
        match = pattern.match(lines[index])
        if not match:
            fail(f"cannot read activity line '{lines[index][:80]}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        index += 1
    # The file ends with the loop that applies the table, and nothing else.
    if not any("set_power_pin_activity" in line for line in lines[index:]):
        fail(f"unexpected line after the activity table: '{lines[index][:80] if index < len(lines) else ''}'")
    return activity


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def netlist_units(path):
    """Unit of every cell in a flat netlist, found from the named ones through their nets."""
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    pattern = re.compile(r"^ (\w+) (\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        cells[name] = master
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        fail(f"no cells read from {path}")
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, sinks in loads.items():
        source = drivers.get(net)
        if source is None:
            continue
        for sink in sinks:
            fanout[source].append(sink)
            fanin[sink].append(source)
    units = {}
    for name in cells:
        head = name.split(".")[0]
        if head.startswith("u_") and "." in name:
            units[name] = head
    for neighbours in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if name in units:
                    continue
                votes = defaultdict(int)
                for other in neighbours[name]:
                    if other in units:
                        votes[units[other]] += 1
                if votes:
                    units[name] = max(votes, key=votes.get)
                    changed = True
    return units


def unit_of(instance):
    if CLOCK_NAMES.match(instance):
        return "clock tree"
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top level (ports, ties, scan)"


def main():
    if len(sys.argv) < 5:
        fail("usage: power_breakdown.py RUN_DIR TILE_RUN_DIR LIBERTY_DIR NETLIST [LIMITS_TOML]")
    run, tile_run, liberty_dir, netlist = (Path(arg) for arg in sys.argv[1:5])
    limits = Path(sys.argv[5]) if len(sys.argv) > 5 else Path("signoff/engine.limits.toml")
    cell_units = netlist_units(netlist)
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    if "power_mw" not in figures:
        fail(f"{run}/report.json has no power figure")
    tile_figures = json.loads((tile_run / "report.json").read_text())["figures"]
    if "power_mw" not in tile_figures:
        fail(f"{tile_run}/report.json has no power figure")
    adders = tomllib.loads(limits.read_text())["power"]["macro_mw"]
    activity = read_activity(run / "activity" / "activity.tcl")
    energies = {kind: clock_pin_energy(liberty_dir / f"{kind}.lib") for kind in SRAMS}

    # INSTANCES
    kinds = defaultdict(lambda: defaultdict(float))
    units = defaultdict(lambda: defaultdict(float))
    tiles = 0
    total = 0.0
    with open(run / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for line in table:
            instance, cell, internal, switching, leakage, whole = line.rstrip("\n").split("\t")
            internal, switching, leakage, whole = (float(value) * 1e3 for value in (internal, switching, leakage, whole))
            total += whole
            if cell == "peacock_tile":
                tiles += 1
                continue
            if cell in SRAMS:
                entry = kinds[cell]
                entry["count"] += 1
                clock = 0.0
                for pin in SRAMS[cell]:
                    name = f"{instance}.{pin}"
                    if name not in activity:
                        fail(f"no activity for {name}")
                    rate = activity[name][0]
                    rise, fall = energies[cell][pin]
                    clock += rate / 2 * (rise + fall) * 1e-12 * 1e3
                entry["clock"] += clock
                entry["data"] += internal - clock
                entry["switching"] += switching
                entry["leakage"] += leakage
                for pin in ENABLES[cell]:
                    duty = activity[f"{instance}.{pin}"][1]
                    entry[f"{pin} sum"] += duty
                    entry[f"{pin} max"] = max(entry[f"{pin} max"], duty)
                continue
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            unit = unit_of(instance)
            if unit != "clock tree" and instance in cell_units:
                unit = cell_units[instance]
            if cell.startswith("ICG") and SRAM_GATE.match(instance):
                unit = "SRAM clock gates"
            entry = units[unit]
            entry["cells"] += 1
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            entry["total"] += whole
    if tiles != 8:
        fail(f"{tiles} tiles in the table, not 8")

    tile_mw = tile_figures["power_mw"]
    adder_total = sum(adders[kind] * kinds[kind]["count"] for kind in SRAMS)
    rebuilt = total + 8 * tile_mw + adder_total

    print(f"Sign-off figures of run {run.name}, mW at TT on the workload:")
    print()
    print("=============  ========")
    print("figure         mW")
    print("=============  ========")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"{key.replace('_power_mw', '').replace('_mw', ''):<13}  {figures[key]:8.2f}")
    print("=============  ========")
    print()
    print(f"The table adds up to {rebuilt:.2f} mW ({total:.2f} in the instances, {8 * tile_mw:.2f} for eight tiles "
          f"at {tile_mw:.3f} mW, {adder_total:.2f} of the specification's macro adders).")
    print()
    print("====================  =====  ======  ======  =====  =====  ======  ==============================")
    print("SRAM kind             count  clock   data    leak.  adder  total   enables, share of cycles")
    print("                             pins    pins                          (mean / largest)")
    print("====================  =====  ======  ======  =====  =====  ======  ==============================")
    for kind in SRAMS:
        entry = kinds[kind]
        count = int(entry["count"])
        adder = adders[kind] * count
        whole = entry["clock"] + entry["data"] + entry["switching"] + entry["leakage"] + adder
        shares = ", ".join(f"{pin.removesuffix('_in')} {100 * entry[pin + ' sum'] / count:.1f}% / "
                           f"{100 * entry[pin + ' max']:.1f}%" for pin in ENABLES[kind])
        print(f"{kind:<20}  {count:5d}  {entry['clock']:6.2f}  {entry['data'] + entry['switching']:6.2f}  "
              f"{entry['leakage']:5.2f}  {adder:5.1f}  {whole:6.2f}  {shares}")
    print("====================  =====  ======  ======  =====  =====  ======  ==============================")
    print()
    print("==============================  ======  ========  ========  =======  =======")
    print("engine's own logic              cells   internal  switching leakage  total")
    print("==============================  ======  ========  ========  =======  =======")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["total"]):
        if entry["total"] < 0.005:
            continue
        print(f"{unit:<30}  {int(entry['cells']):6d}  {entry['internal']:8.3f}  {entry['switching']:8.3f}  "
              f"{entry['leakage']:7.3f}  {entry['total']:7.3f}")
    own = sum(entry["total"] for entry in units.values())
    print(f"{'all of it':<30}  {int(sum(e['cells'] for e in units.values())):6d}  {'':8}  {'':8}  {'':7}  {own:7.3f}")
    print("==============================  ======  ========  ========  =======  =======")
    print()
    print(f"Tiles: 8 x {tile_mw:.3f} mW = {8 * tile_mw:.2f} mW (run {tile_figures.get('name', tile_run.name)}).")
    if abs(rebuilt - figures["power_mw"]) > 0.05:
        fail(f"the parts add up to {rebuilt:.2f} mW, not sign-off's {figures['power_mw']:.2f}")


if __name__ == "__main__":
    main()
