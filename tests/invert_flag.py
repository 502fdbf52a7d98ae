"""Copy a netlist with the final-word flag's D moved onto final_word's inverted copy."""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLAG = "\\u_round_sequencer.round_data[95]$"
STEPS = 20


def fail(message):
    sys.exit(f"invert_flag: FAIL, {message}")


def main():
    source, copy = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # INSTANCES AND DRIVERS
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((cell, name, pins, match))
        if "Y" in pins:
            drivers.setdefault(pins["Y"], []).append((cell, name, pins))

    flags = [entry for entry in instances if entry[1].startswith(FLAG) and "D" in entry[2]]
    if len(flags) != 1:
        fail(f"{len(flags)} flip-flops named {FLAG}*, expected one")
    flag_cell, flag_name, flag_pins, flag_match = flags[0]

    # WALK BACK TO THE INVERTER
    # Buffers and hold cells keep the value, so the walk passes through them to the
    # first inverter, whose input carries final_word's inverted copy.
    net = flag_pins["D"]
    inverter = None
    for _ in range(STEPS):
        found = drivers.get(net, [])
        if len(found) != 1:
            fail(f"net {net} on the flag's D path has {len(found)} drivers with a Y pin")
        cell, name, pins = found[0]
        if cell.startswith("INV") and "A" in pins:
            inverter = (cell, name, pins["A"])
            break
        if cell.startswith(("BUF", "HB")) and "A" in pins:
            net = pins["A"]
            continue
        fail(f"net {net} on the flag's D path is driven by {cell} {name}, not an inverter or buffer")
    if inverter is None:
        fail(f"no inverter within {STEPS} cells of the flag's D")

    # REWIRE
    body = flag_match.group(0)
    pattern = re.compile(r"\.D\(\s*" + re.escape(flag_pins["D"]) + r"\s*\)")
    if len(pattern.findall(body)) != 1:
        fail(f"the D pin of {flag_name} could not be found in its instance text")
    damaged = pattern.sub(lambda _: f".D({inverter[2]} )", body)
    start, end = flag_match.span()
    open(copy, "w").write(text[:start] + damaged + text[end:])
    print(f"invert_flag: {flag_name} ({flag_cell}) D moved from {flag_pins['D']} to {inverter[2]}, "
          f"the input of {inverter[0]} {inverter[1]}")


if __name__ == "__main__":
    main()
