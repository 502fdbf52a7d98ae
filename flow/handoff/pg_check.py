import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

SHOWN = 10  # failures printed of each kind
SUPPLY_USES = ("POWER", "GROUND")

level, netlist_path, def_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
failures = defaultdict(list)


def fail(kind, text):
    failures[kind].append(text)


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF MACROS
masters = {}
for path in lef_paths:
    macro = pin = None
    properties = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "pins": {}}
        elif pin is not None:
            if words[0] == "USE":
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "SIGNAL"
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
        elif words[0] == "END" and words[1:2] == [macro["name"]]:
            masters[macro["name"]] = macro
            macro = None
    if macro is not None:
        fail("lef", f"{path}: macro {macro['name']} has no END")

# Bus pins are grouped by their base name, bits listed from the most significant.
for macro in masters.values():
    groups = defaultdict(list)
    for pin in macro["pins"]:
        base, bit = split_bit(pin)
        groups[base].append((bit, pin))
    macro["buses"] = {}
    for base, bits in groups.items():
        if len(bits) == 1 and bits[0][0] is None:
            macro["buses"][base] = [base]
        elif any(bit is None for bit, _ in bits):
            fail("lef", f"{macro['name']}: pin {base} is both a bus and a scalar")
        else:
            macro["buses"][base] = [pin for _, pin in sorted(bits, reverse=True)]
    macro["supply"] = {pin: use for pin, use in macro["pins"].items() if use in SUPPLY_USES}

# DEF
design = None
declared = {}
pins = {}
components = {}
component_count = Counter()
special_rules = []
special_use = {}
nets = {}
section = None
statement = None
with open(def_path) as stream:
    for line in stream:
        # Wiring lines are passed over unread, all but the special nets' USE.
        if section in ("SPECIALNETS", "NETS") and statement is not None and not statement["open"] \
                and not line.lstrip().startswith("-"):
            if section == "SPECIALNETS" and "+ USE " in line:
                special_use[statement["name"]] = line.split("+ USE ")[1].split()[0]
            if ";" in line:
                if section == "SPECIALNETS":
                    for owner, pin in statement["terminals"]:
                        special_rules.append((owner, pin, statement["name"]))
                statement = None
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            if words[0] == "-":
                name = def_name(words[1])
                component_count[name] += 1
                components[name] = words[2]
            continue

        if section == "PINS":
            if words[0] == "-":
                statement = {"name": def_name(words[1]), "words": []}
            if statement is not None:
                statement["words"].extend(words)
                if ";" in words:
                    fields = statement["words"]
                    pin = {"net": None, "direction": None, "use": "SIGNAL"}
                    for index, word in enumerate(fields[:-1]):
                        if word in ("NET", "DIRECTION", "USE") and fields[index - 1] == "+":
                            pin[word.lower()] = fields[index + 1]
                    pins[statement["name"]] = pin
                    statement = None
            continue

        # Special and signal nets list their connections ahead of the first option.
        if words[0] == "-":
            statement = {"name": def_name(words[1]), "terminals": [], "open": True}
            words = words[2:]
            if section == "SPECIALNETS":
                special_use[statement["name"]] = "SIGNAL"
            else:
                nets[statement["name"]] = statement["terminals"]
        if statement is None:
            continue
        index = 0
        while statement["open"] and index < len(words):
            word = words[index]
            if word == "(":
                statement["terminals"].append((def_name(words[index + 1]), def_name(words[index + 2])))
                index = words.index(")", index)
            elif word.startswith("+") or word == ";":
                statement["open"] = False
            index += 1
        if section == "SPECIALNETS" and "+ USE " in line:
            special_use[statement["name"]] = line.split("+ USE ")[1].split()[0]
        if ";" in words:
            if section == "SPECIALNETS":
                for owner, pin in statement["terminals"]:
                    special_rules.append((owner, pin, statement["name"]))
            statement = None

if design is None:
    fail("def", "no DESIGN statement")
for section in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
    if section not in declared:
        fail("def", f"no {section} section")
if declared.get("COMPONENTS") != sum(component_count.values()):
    fail("def", f"COMPONENTS declares {declared.get('COMPONENTS')} and lists {sum(component_count.values())}")
for name, count in component_count.items():
    if count > 1:
        fail("def", f"component {name} is listed {count} times")

supply_ports = {name for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
supply_nets = {pins[name]["net"] for name in supply_ports}
for name in sorted(supply_ports):
    if pins[name]["net"] != name:
        fail("def", f"supply pin {name} is on net {pins[name]['net']}")
    if special_use.get(name) != pins[name]["use"]:
        fail("def", f"supply pin {name} is USE {pins[name]['use']} and its special net USE {special_use.get(name)}")

# Each supply pin's net comes from the special nets' connection lists, either named
# instance by instance or by wildcard.
by_pin = defaultdict(list)
by_owner = defaultdict(list)
by_pattern = []
for owner, pin, net in special_rules:
    if owner == "PIN":
        continue
    if owner == "*" and not re.search(r"[*?\[]", pin):
        by_pin[pin].append(net)
    elif not re.search(r"[*?\[]", owner + pin):
        by_owner[(owner, pin)].append(net)
    else:
        by_pattern.append((owner, pin, net))


def expected_supply(instance, pin):
    found = by_pin.get(pin, []) + by_owner.get((instance, pin), [])
    found += [net for owner, pattern, net in by_pattern if fnmatchcase(instance, owner) and fnmatchcase(pin, pattern)]
    return sorted(set(found))


# NETLIST
text = Path(netlist_path).read_text()
if re.search(r"\\\S*[;(),{}]", text):
    fail("netlist", "an escaped name holds one of ; ( ) , { }, which this check does not parse")
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
statements = text.split(";")
tail = statements.pop().strip()
if tail != "endmodule":
    fail("netlist", f"the file does not end with a single endmodule ('{tail[:60]}')")

module = None
port_order = []
directions = {}
widths = {}
bit_owner = {}
instances = {}
instance_count = Counter()
header_pattern = re.compile(r"module\s+(\S+)\s*\((.*)\)", re.S)
declaration_pattern = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
instance_pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
connection_pattern = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
element_pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def declare(name, msb, lsb, kind):
    widths[name] = (msb, lsb)
    if msb is None:
        bits = [name]
    else:
        step = -1 if msb >= lsb else 1
        bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    for bit in bits:
        if bit in bit_owner and bit_owner[bit] != name:
            fail("netlist", f"{kind} {name} and {bit_owner[bit]} both give the bit name {bit}")
        bit_owner[bit] = name


def expand(expression, where):
    if expression == "":
        return []
    if widths.get(verilog_name(expression)) == (None, None):
        return [verilog_name(expression)]
    if expression.startswith("{") and expression.endswith("}"):
        elements = [element.strip() for element in expression[1:-1].split(",")]
    else:
        elements = [expression]
    bits = []
    for element in elements:
        match = element_pattern.fullmatch(element)
        if not match:
            fail("netlist", f"{where}: unparsed connection '{element}'")
            return None
        name = verilog_name(match.group(1))
        if name not in widths:
            fail("netlist", f"{where}: {name} is not declared")
            return None
        msb, lsb = widths[name]
        if match.group(2) is None:
            first, last = msb, lsb
        else:
            first = int(match.group(2))
            last = first if match.group(3) is None else int(match.group(3))
            if msb is None or not all(min(msb, lsb) <= bit <= max(msb, lsb) for bit in (first, last)):
                fail("netlist", f"{where}: {element} selects outside {name}")
                return None
        if first is None:
            bits.append(name)
        else:
            step = -1 if first >= last else 1
            bits.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
    return bits


for number, statement in enumerate(statements):
    statement = statement.strip()
    if number == 0:
        match = header_pattern.fullmatch(statement)
        if not match:
            fail("netlist", f"first statement is not a module header ('{statement[:60]}')")
            break
        module = verilog_name(match.group(1))
        port_order = [verilog_name(port.strip()) for port in match.group(2).split(",")]
        continue
    match = declaration_pattern.fullmatch(statement)
    if match:
        kind = match.group(1)
        msb = None if match.group(2) is None else int(match.group(2))
        lsb = None if match.group(3) is None else int(match.group(3))
        for name in match.group(4).split(","):
            name = verilog_name(name.strip())
            if kind != "wire":
                directions[name] = kind
            elif name in widths:
                continue
            declare(name, msb, lsb, kind)
        continue
    match = instance_pattern.fullmatch(statement)
    if not match or match.group(1) in ("assign", "module", "endmodule", "supply0", "supply1"):
        fail("netlist", f"statement other than a declaration or an instance: '{' '.join(statement.split())[:80]}'")
        continue
    master, name, body = verilog_name(match.group(1)), verilog_name(match.group(2)), match.group(3)
    if connection_pattern.sub("", body).replace(",", "").strip():
        fail("netlist", f"{name}: connections not of the form .PIN(NET)")
    instance_count[name] += 1
    instances[name] = (master, connection_pattern.findall(body))

if module != design:
    fail("netlist", f"module {module} against DEF design {design}")
for port in port_order:
    if port not in directions:
        fail("netlist", f"port {port} has no direction")
for name in directions:
    if name not in port_order:
        fail("netlist", f"{name} is declared {directions[name]} but is not in the port list")

# PORTS
port_bits = {}
for port in port_order:
    for bit in expand(port, "module header") or []:
        port_bits[bit] = directions.get(port)
for name in sorted(set(port_bits) | set(pins)):
    if name not in pins:
        fail("ports", f"port {name} is not a DEF pin")
    elif name not in port_bits:
        fail("ports", f"DEF pin {name} is not a port")
    elif name in supply_ports:
        if port_bits[name] != "inout" or widths[name] != (None, None):
            fail("ports", f"supply port {name} is {port_bits[name]} {widths[name]}, not a scalar inout")
    elif port_bits[name].upper() != (pins[name]["direction"] or ""):
        fail("ports", f"port {name} is {port_bits[name]} and DEF pin DIRECTION {pins[name]['direction']}")

# INSTANCES
signal_terminals = defaultdict(set)
supply_connections = 0
classes = defaultdict(Counter)
for name, count in instance_count.items():
    if count > 1:
        fail("instances", f"{name} appears {count} times")
for name in sorted(set(components) - set(instances)):
    fail("instances", f"DEF component {name} ({components[name]}) is missing")
for name in sorted(set(instances) - set(components)):
    fail("instances", f"{name} ({instances[name][0]}) is not a DEF component")

for name, (master, connections) in instances.items():
    if name in components and components[name] != master:
        fail("instances", f"{name} is {master}, the DEF has {components[name]}")
    if master not in masters:
        fail("instances", f"{name}: master {master} is in no LEF")
        continue
    macro = masters[master]
    classes[macro["class"]][master] += 1
    connected = {}
    for pin, expression in connections:
        pin = verilog_name(pin)
        if pin in connected:
            fail("pins", f"{name}: pin {pin} is connected twice")
        if pin not in macro["buses"]:
            fail("pins", f"{name}: {master} has no pin {pin}")
            continue
        bits = expand(expression, f"{name}.{pin}")
        if bits is None:
            continue
        if bits and len(bits) != len(macro["buses"][pin]):
            fail("pins", f"{name}: pin {pin} has {len(macro['buses'][pin])} bits and {len(bits)} connected")
            continue
        connected[pin] = bits
        for lef_pin, net in zip(macro["buses"][pin], bits):
            if lef_pin in macro["supply"]:
                continue
            if net in supply_nets:
                fail("supply", f"{name}: signal pin {lef_pin} is on supply net {net}")
            signal_terminals[net].add((name, lef_pin))
    for pin, use in macro["supply"].items():
        expected = expected_supply(name, pin)
        if len(expected) != 1:
            fail("supply", f"{name}: the DEF special nets give {pin} of {master} {len(expected)} nets {expected}")
            continue
        if special_use.get(expected[0]) != use:
            fail("supply", f"{name}: {pin} is USE {use} and its net {expected[0]} USE {special_use.get(expected[0])}")
        net = connected.get(pin, [])
        if not net:
            fail("supply", f"{name} ({master}) has no connection on {pin}")
        elif net != [expected[0]]:
            fail("supply", f"{name} ({master}): {pin} is on {' '.join(net)}, the DEF puts it on {expected[0]}")
        elif expected[0] not in supply_ports:
            fail("supply", f"{name}: {pin} is on {expected[0]}, which is no supply port")
        else:
            supply_connections += 1

# SIGNAL NETS
# A net is held equal to the DEF net of the same name, terminals and port alike.
for net, terminals in nets.items():
    instance_terminals = {(owner, pin) for owner, pin in terminals if owner != "PIN"}
    ports = {pin for owner, pin in terminals if owner == "PIN"}
    if net in supply_nets:
        fail("nets", f"supply net {net} is a signal net in the DEF")
    if instance_terminals != signal_terminals.get(net, set()):
        missing = sorted(instance_terminals - signal_terminals.get(net, set()))
        extra = sorted(signal_terminals.get(net, set()) - instance_terminals)
        fail("nets", f"net {net}: {len(missing)} DEF terminals missing {missing[:3]}, {len(extra)} others {extra[:3]}")
    if ports - {net}:
        fail("nets", f"net {net} reaches DEF pins {sorted(ports)}")
    elif ports and net not in port_bits:
        fail("nets", f"net {net} reaches a DEF pin but is no port")
for net in sorted(set(signal_terminals) - set(nets)):
    fail("nets", f"net {net} with {len(signal_terminals[net])} terminals is not a DEF net")

# REPORT
print(f"pg_check {level}: {len(instances)} instances in {Path(netlist_path).name}, "
      f"{len(components)} components in {Path(def_path).name}")
print(f"{'class':<16} {'masters':>8} {'instances':>10}  supply pins")
for macro_class in sorted(classes):
    supplies = sorted({" ".join(sorted(masters[master]["supply"])) or "none" for master in classes[macro_class]})
    print(f"{macro_class:<16} {len(classes[macro_class]):>8} {sum(classes[macro_class].values()):>10}  "
          f"{', '.join(supplies)}")
for macro_class in sorted(classes):
    if macro_class == "CORE":
        continue
    for master, count in sorted(classes[macro_class].items()):
        print(f"  {macro_class:<14} {master:<28} {count:>8}")
unsupplied = sorted(master for group in classes.values() for master in group if not masters[master]["supply"])
print(f"masters without a supply pin: {' '.join(unsupplied) or 'none'}")

for kind, texts in failures.items():
    for text in texts[:SHOWN]:
        print(f"FAIL pg_check {level}: {text}")
    if len(texts) > SHOWN:
        print(f"FAIL pg_check {level}: {len(texts) - SHOWN} more of kind {kind}")
if failures or not instances or not supply_connections:
    sys.exit(1)
print(f"PASS pg_check {level}: {len(instances)} instances as in the DEF, {supply_connections} supply pins "
      f"on {' '.join(sorted(supply_ports))}, {len(nets)} signal nets as in the DEF")
