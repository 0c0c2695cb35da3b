# =============================================================================
# spare_picture.py  Map of the spare-cell groups over the floorplan
# =============================================================================

import argparse
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
ROWS = (232, 236, 240)
MACRO = (150, 150, 160)
ROOM = (250, 226, 150)
SPARE = (200, 30, 30)
USED = (20, 90, 220)
EDGE = (40, 40, 40)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the spare cells of a DEF over its macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--note", default="", help="text stored in the PNG")
    parser.add_argument("--used", help="list of disturbed instances; its reconnected spares are drawn apart")
    return parser.parse_args()


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels, width, height, note):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    if note:
        data += chunk(b"tEXt", b"Comment\0" + note.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(data)


def main():
    arguments = parse_arguments()
    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        sys.exit(f"spare_picture: {arguments.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / dbu
    die_height = (int(die.group(4)) - int(die.group(2))) / dbu
    sizes = macro_sizes(arguments.lef)

    width = arguments.width
    scale = width / die_width
    height = int(round(die_height * scale))
    pixels = [[ROWS for _ in range(width)] for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 * scale) - grow)
        right = min(width, int(x1 * scale) + 1 + grow)
        top = max(0, height - int(y1 * scale) - 1 - grow)
        bottom = min(height, height - int(y0 * scale) + grow)
        for row in range(top, bottom):
            for column in range(left, right):
                pixels[row][column] = colour

    # Partial placement blockages: the late change's room
    for match in re.finditer(r"^\s*-\s+PLACEMENT\s+\+\s+PARTIAL\s+\S+\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
        fill(*[int(value) / dbu for value in match.groups()], ROOM)
    used = set()
    if arguments.used:
        used = {line.split()[1] for line in open(arguments.used) if line.startswith("reconnected ")}
        if not used:
            sys.exit(f"spare_picture: {arguments.used} names no reconnected spare")
    spares = 0
    macros = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components.group(1), re.M):
        name, master = match.group(1), match.group(2)
        x, y, orient = int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)
        if master in sizes and master.startswith("RM_"):
            w, h = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            fill(x, y, x + w, y + h, MACRO)
            macros += 1
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1), re.M):
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if match.group(1) in used:
            continue
        fill(x, y, x + 4.0, y + 3.78, SPARE, grow=2)
        spares += 1

    # Used spares last and larger, so that their group's free cells do not
    # hide them
    drawn = 0
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1), re.M):
        if match.group(1) in used:
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            fill(x, y, x + 4.0, y + 3.78, USED, grow=5)
            drawn += 1
    if drawn != len(used):
        sys.exit(f"spare_picture: {drawn} of the {len(used)} reconnected spares found in {arguments.def_file}")
    if spares == 0 or macros == 0:
        sys.exit(f"spare_picture: found {spares} spares and {macros} macros")
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = EDGE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = EDGE

    write_png(arguments.output, pixels, width, height, arguments.note)
    print(f"spare_picture: {spares} free spare cells, {drawn} in use and {macros} macros drawn, "
          f"{width} by {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
