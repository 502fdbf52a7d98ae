#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

# Zero-delay clock buffers let a flop's new output reach a later flop in the
# same time step, so flop outputs get this delay (in the kit's 1 ns unit).
FLOP_OUTPUT_DELAY = "0.02"


class TraceError(Exception):
    pass


# CELL MODELS
def write_cells(kit_files, flavours, out):
    """Copy the kit's models once for each flavour suffix, primitives once."""
    shared = []
    modules = []
    for path in kit_files:
        text = Path(path).read_text()
        position = 0
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            shared.append(text[position:match.start()])
            modules.append(match.group(0))
            position = match.end()
        shared.append(text[position:])

    lines = ["`timescale 1ns/10ps"]
    lines += [re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", part) for part in shared]
    for flavour in flavours:
        for module in modules:
            if re.search(r"\baltos_dff", module):
                module = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #{FLOP_OUTPUT_DELAY} (\1,", module)
            lines.append(module.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
    Path(out).write_text("\n".join(lines) + "\n")


# NETLIST READER
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, [bit names], msb first)
        self.instances = []    # (cell, name, {pin: [bit names]})
        self.aliases = {}      # assigned bit -> source bit
        self.driver = {}       # bit -> (instance index, pin)


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.index = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A connection as a list of bit names, msb first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        token = self.take()
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * int(size)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bits_of(token, msb, lsb)
        msb, lsb = self.widths.get(token, (None, None))
        return bits_of(token, msb, lsb)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.widths = {}
            self.skip_statement()
            while self.peek() != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire"):
                    msb, lsb = self.range()
                    while True:
                        name = self.take()
                        self.widths[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, bits_of(name, msb, lsb))
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    self.take(";")
                    for left, right in zip(target, source):
                        module.aliases[left] = right
                elif self.peek() == "#":
                    raise TraceError(f"netlist: parameterized instance of {keyword} in {module.name}")
                else:
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression() if self.peek() != ")" else []
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances.append((keyword, name, pins))
            self.take("endmodule")
            found[module.name] = module
        return found


def cell_directions(model_files):
    """Pin directions of every module in the model files, by module name."""
    directions = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            parts = re.split(r"\b(input|output|inout)\b", match.group(2))
            for direction, declaration in zip(parts[1::2], parts[2::2]):
                declaration = re.sub(r"\[[^\]]*\]", "", re.split(r"[;)]", declaration)[0])
                for name in re.findall(r"[A-Za-z_]\w*", declaration):
                    if name not in ("logic", "wire", "reg", "signed"):
                        pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# CHAIN TRACE
class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = {name: port[0] for name, port in module.ports.items()}
        for module in modules.values():
            for index, (cell, name, pins) in enumerate(module.instances):
                if cell not in self.directions:
                    raise TraceError(f"no model for cell {cell} ({module.name}/{name})")
                for pin, bits in pins.items():
                    if self.directions[cell].get(pin) == "output":
                        for bit in bits:
                            module.driver[bit] = (index, pin)
        self.cache = {}

    def trace(self, module_name, bit):
        """Walk back from an output bit to an input port bit.

        Returns (flops from the input end, each as (path, cell, inverting),
        inverters passed, input port bit)."""
        key = (module_name, bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        inputs = {b for direction, bits in module.ports.values() if direction == "input" for b in bits}
        flops = []
        inverters = 0
        seen = set()
        while True:
            if bit in seen:
                raise TraceError(f"{module_name}: the chain loops at {bit}")
            seen.add(bit)
            if bit in module.aliases:
                bit = module.aliases[bit]
                continue
            if bit in inputs:
                break
            if bit not in module.driver:
                raise TraceError(f"{module_name}: net {bit} on a chain has no driver")
            index, pin = module.driver[bit]
            cell, name, pins = module.instances[index]
            if cell in self.modules:
                port_bits = self.modules[cell].ports[pin][1]
                position = pins[pin].index(bit)
                inner, inner_inverters, inner_start = self.trace(cell, port_bits[position])
                flops = [(f"{name}/{path}", kind, inverting) for path, kind, inverting in reversed(inner)] + flops
                inverters += inner_inverters
                start_port = next(p for p, (d, b) in self.modules[cell].ports.items() if inner_start in b)
                if not pins.get(start_port):
                    raise TraceError(f"{module_name}: {name} pin {start_port} on a chain is open")
                bit = pins[start_port][self.modules[cell].ports[start_port][1].index(inner_start)]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                bit = pins["A"][0]
            elif re.match(r"INV", cell) and pin == "Y":
                inverters += 1
                bit = pins["A"][0]
            elif re.match(r"SDF", cell) and pin in ("Q", "QN"):
                flops.append((name, cell, pin == "QN"))
                if "SI" not in pins or not pins["SI"]:
                    raise TraceError(f"{module_name}: scan flop {name} has no SI connection")
                bit = pins["SI"][0]
            else:
                raise TraceError(f"{module_name}: the chain through {bit} meets {cell} {name} pin {pin}")
        result = (list(reversed(flops)), inverters, bit)
        self.cache[key] = result
        return result

    def sequential_count(self, module_name):
        """Scan flops, spare flip-flops and other sequential cells under a module, with
        hierarchy. The layout's spare flip-flops stay off the chains on purpose."""
        scan, spares, other = 0, 0, []
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                inner_scan, inner_spares, inner_other = self.sequential_count(cell)
                scan += inner_scan
                spares += inner_spares
                other += [f"{name}/{path}" for path in inner_other]
            elif re.match(r"SDF", cell):
                scan += 1
            elif re.match(r"DFFHQNx1_", cell) and re.match(r"spare_x\d+y\d+_DFFHQNx1_\d+$", name):
                spares += 1
            elif re.match(r"(DFF|DHL|DLL)", cell):
                other.append(f"{name} ({cell})")
        return scan, spares, other


# BENCH FILES
def write_bench(design, top, out_dir, clocks, highs):
    module = design.modules[top]
    if SCAN_IN not in module.ports or SCAN_OUT not in module.ports:
        raise TraceError(f"{top} has no {SCAN_IN} or {SCAN_OUT} port")
    in_bits = module.ports[SCAN_IN][1]
    out_bits = module.ports[SCAN_OUT][1]
    width = len(out_bits)
    if len(in_bits) != width:
        raise TraceError(f"{SCAN_IN} has {len(in_bits)} bits and {SCAN_OUT} {width}")

    chains = []
    problems = []
    for out_bit in reversed(out_bits):
        index = int(re.search(r"\[(\d+)\]$", out_bit).group(1)) if "[" in out_bit else 0
        try:
            flops, inverters, start = design.trace(top, out_bit)
        except TraceError as error:
            problems.append(f"{out_bit}: {error}")
            continue
        expected = f"{SCAN_IN}[{index}]" if "[" in out_bit else SCAN_IN
        if start != expected:
            problems.append(f"{out_bit} starts at {start}, not at {expected}")
            continue
        if not flops:
            problems.append(f"{out_bit} has no flop")
            continue
        inverting = (sum(flop[2] for flop in flops) + inverters) % 2
        chains.append((index, flops, inverters, inverting))

    chained = sum(len(chain[1]) for chain in chains)
    scan_count, spare_count, unscanned = design.sequential_count(top)
    print(f"scan_flush: {spare_count} spare flip-flops off the chains")
    names = [flop[0] for chain in chains for flop in chain[1]]
    if len(set(names)) != len(names):
        problems.append("a flop stands on two chains")
    if not problems and chained != scan_count:
        problems.append(f"{scan_count - chained} of {scan_count} scan flops are on no chain")
    if unscanned:
        problems.append(f"{len(unscanned)} sequential cells without scan, first {unscanned[:5]}")

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "scan_chains.tsv", "w") as report:
        report.write("chain\tflops\tinverting_flops\tinverters\toutput_inverted\tfirst\tlast\n")
        for index, flops, inverters, inverting in chains:
            report.write(f"{index}\t{len(flops)}\t{sum(f[2] for f in flops)}\t{inverters}\t{inverting}\t"
                         f"{flops[0][0]}\t{flops[-1][0]}\n")
    for index, flops, inverters, inverting in chains:
        print(f"scan_flush: chain {index}, {len(flops)} flops, {inverters} inverters, "
              f"output {'inverted' if inverting else 'true'}")
    print(f"scan_flush: {len(chains)} of {width} chains traced, {chained} of {scan_count} scan flops")
    if problems:
        for problem in problems:
            print(f"scan_flush: FAIL {problem}")
        return False

    lengths = ", ".join(str(len(flops)) for _, flops, _, _ in sorted(chains))
    inverts = ", ".join(str(inverting) for *_, inverting in sorted(chains))
    (out / "scan_flush_chains.sv").write_text(
        "// Written by tests/scan_flush.py from the stitched netlist.\n"
        "package scan_flush_chains;\n"
        f"  localparam int WIDTH = {width};\n"
        f"  localparam int LENGTH [WIDTH] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [WIDTH] = '{{{inverts}}};\n"
        "endpackage\n")

    connections = []
    for name, (direction, bits) in module.ports.items():
        if name == SCAN_IN:
            connections.append(f"    .{name} (scan_in)")
        elif name == SCAN_OUT:
            connections.append(f"    .{name} (scan_out)")
        elif name == SCAN_ENABLE:
            connections.append(f"    .{name} (scan_en)")
        elif name in clocks:
            connections.append(f"    .{name} (shift_clk)")
        elif direction == "input":
            value = "1'b1" if name in highs else "1'b0"
            connections.append(f"    .{name} ({{{len(bits)}{{{value}}}}})")
        else:
            connections.append(f"    .{name} ()")
    (out / "scan_flush_dut.sv").write_text(
        "// Written by tests/scan_flush.py from the stitched netlist.\n"
        "`timescale 1ns / 1ps\n"
        "module scan_flush_dut (\n"
        "  input  logic shift_clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{width - 1}:0] scan_in,\n"
        f"  output logic [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return True


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and write a flush bench")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--out", required=True)
    cells.add_argument("--flavour", action="append", required=True)
    cells.add_argument("kit_files", nargs="+")
    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--clock", action="append", default=[])
    bench.add_argument("--high", action="append", default=[])
    bench.add_argument("--models", action="append", default=[])
    bench.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "cells":
            write_cells(args.kit_files, args.flavour, args.out)
            return 0
        modules = {}
        for path in args.netlists:
            modules.update(Parser(tokens_of(Path(path).read_text())).modules())
        if args.top not in modules:
            raise TraceError(f"module {args.top} is in none of the netlists")
        design = Design(modules, cell_directions(args.models))
        return 0 if write_bench(design, args.top, args.out, args.clock, args.high) else 1
    except (TraceError, OSError) as error:
        print(f"scan_flush: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
