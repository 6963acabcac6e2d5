"""Map of the ECO's threshold swaps on the final database, written as a PNG.

Reads the final DEF (die, macros, cell locations), the macros' LEF sizes and the ECO's swap list, and draws the
die at 4 pixels a micron: macros grey, each swapped standard cell as a 3 x 3 dot, red for a faster flavour,
green for a slower one, blue for a clock tree cell (a cell whose output pin, Y or GCLK, is on a net of USE CLOCK
in the DEF) either way. Fails if a swapped cell is not placed in the DEF.

Usage: python3 flow/eco_swap_map.py DEF SWAPS LEF_DIR PICTURE
"""
import re
import struct
import sys
import zlib

SCALE = 4  # pixels a micron
RANK = {"R": 0, "L": 1, "SL": 2}
COLOURS = {"faster": (220, 40, 40), "slower": (30, 160, 60), "clock": (40, 90, 230)}


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise SystemExit(f"no threshold flavour in {master}")
    return RANK[match.group(1)]


def read_def(path):
    die = None
    units = 1000
    places = {}
    clock_drivers = set()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else None
            elif line.startswith("END "):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text, re.S)
                    if match:
                        name = match.group(1).replace("\\", "")
                        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
                elif section == "nets" and "USE CLOCK" in text:
                    # A tree cell drives a clock net from its output pin: Y on buffers and inverters, GCLK on
                    # clock gates.
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if pin in ("Y", "GCLK"):
                            clock_drivers.add(inst.replace("\\", ""))
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return die, places, clock_drivers


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        with open(f"{lef_dir}/{master}.lef") as stream:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
        if not match:
            raise SystemExit(f"no SIZE in {lef_dir}/{master}.lef")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    def_path, swaps_path, lef_dir, picture = sys.argv[1:5]
    (die_w, die_h), places, clock_cells = read_def(def_path)
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    pixels = bytearray([250, 250, 250] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    masters = {master for master, _x, _y in places.values() if master.startswith("fake")}
    sizes = macro_sizes(lef_dir, masters)
    for master, x, y in places.values():
        if master in sizes:
            w, h = sizes[master]
            fill(x * SCALE, y * SCALE, (x + w) * SCALE, (y + h) * SCALE, (170, 170, 170))
    fill(0, 0, width, 0, (0, 0, 0))
    fill(0, height - 1, width, height - 1, (0, 0, 0))
    fill(0, 0, 0, height, (0, 0, 0))
    fill(width - 1, 0, width - 1, height, (0, 0, 0))

    counts = {"faster": 0, "slower": 0, "clock": 0}
    with open(swaps_path) as stream:
        for line in stream:
            name, before, after = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            if name not in places:
                raise SystemExit(f"{name} from the swap list is not placed in {def_path}")
            if name in clock_cells:
                kind = "clock"
            elif flavour(after) > flavour(before):
                kind = "faster"
            else:
                kind = "slower"
            counts[kind] += 1
            _master, x, y = places[name]
            fill(x * SCALE - 1, y * SCALE - 1, x * SCALE + 1, y * SCALE + 1, COLOURS[kind])
    write_png(picture, width, height, pixels)
    print(f"{picture}: {width} x {height} pixels; faster {counts['faster']}, slower {counts['slower']}, "
          f"clock tree {counts['clock']}")


if __name__ == "__main__":
    main()
