"""Find the nearest free spare cell of a kind to a point in a level's final DEF."""

import argparse
import math
import os
import re
import sys

SPARE = re.compile(r"^spare_(x\d+y\d+)_(\w+)_(\d+)$")


def statements(lines, section):
    """Yield the statements of a DEF section, each joined up to its semicolon."""
    inside = False
    text = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise SystemExit(f"spare_find: no END {section} in the DEF")


def read_lef(path):
    """Size and pin directions of each macro."""
    macros = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is not None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros


def read_def(path):
    lines = open(path).read().splitlines()
    units = None
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
            break
    if units is None:
        raise SystemExit(f"spare_find: no UNITS in {path}")
    components = {}
    for statement in statements(lines, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if found and SPARE.match(found.group(1)):
            name, master, x, y = found.groups()
            components[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    for statement in statements(lines, "NETS"):
        found = re.match(r"- (\S+)(.*)", statement)
        if not found:
            raise SystemExit(f"spare_find: cannot read net '{statement[:80]}'")
        net, rest = found.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split(" + ")[0])
        for instance, pin in connections:
            pins.setdefault(net, []).append((instance, pin))
    on_net = {}
    for net, connections in pins.items():
        for instance, pin in connections:
            if SPARE.match(instance):
                on_net[(instance, pin)] = net
    return components, pins, on_net


def use_of(name, master, macros, pins, on_net):
    """Return why a spare is in use, or None for a free one."""
    cluster = SPARE.match(name).group(1)
    tie = on_net.get((f"spare_{cluster}_TIELOx1_0", "L"))
    reasons = []
    for pin, info in sorted(macros[master]["pins"].items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = on_net.get((name, pin))
        if info["direction"] == "INPUT":
            if net is None:
                reasons.append(f"input {pin} is on no net")
            elif net != tie:
                reasons.append(f"input {pin} is on {net}, not its tie {tie}")
        else:
            loads = [connection for connection in pins.get(net, []) if connection != (name, pin)]
            if master.startswith("TIELO"):
                loads = [load for load in loads if not load[0].startswith(f"spare_{cluster}_")]
            if loads:
                instance, load_pin = loads[0]
                reasons.append(f"output {pin} drives {net} ({len(loads)} loads, {instance} {load_pin} among them)")
    return "; ".join(reasons) or None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("kind", help="master or its name without the library suffix, e.g. NAND2x1")
    parser.add_argument("x", type=float, help="um")
    parser.add_argument("y", type=float, help="um")
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/final.def")
    parser.add_argument("--lef", help="standard-cell LEF, default the kit's LVT LEF under FLOW_HOME")
    parser.add_argument("--spare", help="judge this spare instead of the nearest free one")
    arguments = parser.parse_args()

    def_file = arguments.def_file or f"build/{arguments.level}/final.def"
    lef_file = arguments.lef or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")
    for path in (def_file, lef_file):
        if not os.path.isfile(path):
            raise SystemExit(f"spare_find: no file {path}")
    macros = read_lef(lef_file)
    components, pins, on_net = read_def(def_file)
    if not components:
        raise SystemExit(f"spare_find: {def_file} holds no spare cells")

    kind = re.sub(r"_ASAP7_75t_\w+$", "", arguments.kind)
    candidates = []
    for name, (master, x, y) in components.items():
        if SPARE.match(name).group(2) != kind:
            continue
        if master not in macros:
            raise SystemExit(f"spare_find: {master} of {name} is not in {lef_file}")
        width, height = macros[master]["size"]
        centre_x, centre_y = x + width / 2, y + height / 2
        distance = abs(centre_x - arguments.x) + abs(centre_y - arguments.y)
        candidates.append((distance, name, master, centre_x, centre_y))
    if not candidates:
        raise SystemExit(f"spare_find: no {kind} spare in {def_file}")
    candidates.sort()

    if arguments.spare:
        chosen = [candidate for candidate in candidates if candidate[1] == arguments.spare]
        if not chosen:
            raise SystemExit(f"spare_find: {arguments.spare} is no {kind} spare in {def_file}")
        candidates = chosen

    for distance, name, master, centre_x, centre_y in candidates:
        use = use_of(name, master, macros, pins, on_net)
        if use:
            print(f"refused {name}: {use}")
            if arguments.spare:
                sys.exit(1)
            continue
        cluster = SPARE.match(name).group(1)
        print(f"{name} {master} cluster {cluster} at ({centre_x:.3f}, {centre_y:.3f}) um, "
              f"{distance:.1f} um from ({arguments.x:g}, {arguments.y:g}) along x and y")
        return
    print(f"spare_find: every {kind} spare in {def_file} is used")
    sys.exit(1)


if __name__ == "__main__":
    main()
