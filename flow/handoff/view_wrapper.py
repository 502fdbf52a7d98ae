import re
import sys

netlist, module, top, output = sys.argv[1:5]

declarations = []
with open(netlist) as handle:
    inside = False
    for line in handle:
        if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule|\w+\s+\\?\S+\s*\()", line) and declarations:
                break
if not declarations:
    sys.exit(f"view_wrapper: no ports of {module} in {netlist}")

names = [name for _, _, name in declarations]
with open(output, "w") as handle:
    handle.write(f"module {top} ({', '.join(names)});\n")
    for direction, width, name in declarations:
        handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    handle.write(f"  {module} u_block (\n    {connections});\n")
    handle.write("endmodule\n")
