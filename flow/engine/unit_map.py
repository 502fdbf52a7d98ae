import re
import struct
import sys
import zlib

# UNITS
# Each placed cell colours the pixel it stands on by the unit its name belongs to. Macros
# are drawn as grey outlines, other cells of the engine in dark grey.
UNITS = [
    (r"^clk_trunk|^sram_clock|^clkbuf|^clkload", (255, 255, 255)),
    (r"^u_adder_tree\.", (230, 40, 40)),
    (r"^u_feeder\.gen_stage", (40, 200, 60)),
    (r"^u_feeder\.", (40, 120, 255)),
    (r"^u_eq_broadcast\.", (250, 220, 40)),
    (r"^u_round_sequencer\.", (250, 130, 20)),
    (r"^u_ring_master\.", (200, 60, 220)),
    (r"^u_job_control\.", (40, 220, 220)),
]
OTHER = (90, 90, 90)
MACRO = (170, 170, 170)
SCALE = 0.5


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    def_text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]
    sizes = {}
    for lef in sys.argv[3:]:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, components):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith(("peacock_tile", "fakeram", "fakeregfile")):
            continue
        colour = OTHER
        for regex, unit_colour in UNITS:
            if re.match(regex, name):
                colour = unit_colour
                break
        column = min(width - 1, int(x / SCALE))
        row = height - 1 - min(height - 1, int(y / SCALE))
        pixels[row][3 * column:3 * column + 3] = colour
    for match in re.finditer(pattern, components):
        master = match.group(2)
        if master.startswith(("peacock_tile", "fakeram", "fakeregfile")) and master in sizes:
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            size = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                size = (size[1], size[0])
            left, right = int(x / SCALE), min(width - 1, int((x + size[0]) / SCALE))
            top, bottom = height - 1 - min(height - 1, int((y + size[1]) / SCALE)), height - 1 - int(y / SCALE)
            for column in range(left, right + 1):
                for row in (top, bottom):
                    pixels[row][3 * column:3 * column + 3] = MACRO
            for row in range(top, bottom + 1):
                for column in (left, right):
                    pixels[row][3 * column:3 * column + 3] = MACRO
    png(sys.argv[2], width, height, pixels)
    print(f"unit map: {sys.argv[2]}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
