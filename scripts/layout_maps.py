#!/usr/bin/env python3
"""Layout maps: placed cells by unit, and global route congestion."""

import re
import struct
import sys
import zlib

WIDTH = 1000

UNIT_COLOURS = {
    "u_ring_table": (230, 160, 40),
    "u_axi_slave": (240, 220, 60),
    "u_status_registers": (250, 120, 120),
    "u_symbol_input": (80, 200, 240),
    "u_header_decoder": (70, 130, 230),
    "u_pilot_estimator": (150, 110, 230),
    "u_frame_control": (220, 90, 220),
    "u_frame_buffer": (60, 200, 120),
    "u_soft_demapper": (120, 220, 60),
    "u_ring_tracker": (40, 160, 160),
}
STRIP_GATES = (170, 120, 70)
CHANNEL_GATES = (105, 105, 105)
BANK = (45, 45, 70)
SPARE = (255, 20, 20)
EDGE = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.scale = WIDTH / (x1 - self.x0)
        self.width = WIDTH
        self.height = int(round((y1 - self.y0) * self.scale))
        self.pixels = bytearray(self.width * self.height * 3)

    def box(self, x1, y1, x2, y2, colour, outline=False):
        px1 = max(0, int((x1 - self.x0) * self.scale))
        px2 = min(self.width - 1, max(px1, int((x2 - self.x0) * self.scale) - 1))
        py1 = max(0, int(self.height - (y2 - self.y0) * self.scale))
        py2 = min(self.height - 1, max(py1, int(self.height - (y1 - self.y0) * self.scale) - 1))
        line = bytes(colour)
        for py in range(py1, py2 + 1):
            if outline and py not in (py1, py2):
                for px in (px1, px2):
                    start = (py * self.width + px) * 3
                    self.pixels[start:start + 3] = line
                continue
            start = (py * self.width + px1) * 3
            self.pixels[start:start + 3 * (px2 - px1 + 1)] = line * (px2 - px1 + 1)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)
        print(f"layout_maps: wrote {path} ({self.width} x {self.height})")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    groups = {}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "GROUPS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if section == "COMPONENTS":
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                    if place:
                        cells.append((parts[1], parts[2], float(place.group(1)) / units,
                                      float(place.group(2)) / units, place.group(3)))
                else:
                    members = [word for word in parts[2:] if word not in (";", "+")]
                    if "REGION" in members:
                        members = members[:members.index("REGION")]
                    groups.update((member, parts[1]) for member in members)
    return die, cells, groups


def draw_cells(def_path, lef_files, image):
    sizes = read_sizes(lef_files)
    die, cells, groups = read_def(def_path)
    canvas = Canvas(die)
    banks = []
    spares = []
    for name, master, x, y, orient in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if "sram" in master:
            banks.append((x, y, x + width, y + height))
            continue
        if "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        if name.startswith("spare_"):
            spares.append((x, y, x + width, y + height))
            continue
        unit = name.lstrip("\\").split(".")[0]
        colour = UNIT_COLOURS.get(unit)
        if colour is None:
            colour = STRIP_GATES if name in groups else CHANNEL_GATES
        canvas.box(x, y, x + width, y + height, colour)
    for box in banks:
        canvas.box(*box, BANK)
        canvas.box(*box, EDGE, outline=True)

    # Draw the spares on top, grown by 2 um so that each stays visible
    for x1, y1, x2, y2 in spares:
        canvas.box(x1 - 2, y1 - 2, x2 + 2, y2 + 2, SPARE)
    if spares:
        print(f"layout_maps: {len(spares)} spare cells drawn in red")
    canvas.box(*die, EDGE, outline=True)
    canvas.save(image)


def draw_congestion(def_path, report, lef_files, image):
    sizes = read_sizes(lef_files)
    die, cells, _ = read_def(def_path)
    canvas = Canvas(die)
    banks = [(x, y, x + sizes[master][0], y + sizes[master][1])
             for name, master, x, y, orient in cells if "sram" in master]
    for box in banks:
        canvas.box(*box, BANK)
    tiles = {}
    usage = capacity = None
    with open(report) as text:
        for line in text:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and usage is not None:
                key = tuple(float(value) for value in found.groups())
                over = usage - capacity
                tiles[key] = max(tiles.get(key, 0), over)
    for (x1, y1, x2, y2), over in tiles.items():
        level = min(1.0, over / 10.0)
        colour = (255, int(200 * (1.0 - level)), 0)
        canvas.box(x1, y1, x2, y2, colour)
    for box in banks:
        canvas.box(*box, EDGE, outline=True)
    canvas.box(*die, EDGE, outline=True)
    print(f"layout_maps: {len(tiles)} congested tiles")
    canvas.save(image)


if __name__ == "__main__":
    if len(sys.argv) < 5 or sys.argv[1] not in ("cells", "congestion"):
        sys.exit("usage: layout_maps.py cells DEF IMAGE LEF... | congestion DEF IMAGE REPORT LEF...")
    if sys.argv[1] == "cells":
        draw_cells(sys.argv[2], sys.argv[4:], sys.argv[3])
    else:
        draw_congestion(sys.argv[2], sys.argv[4], sys.argv[5:], sys.argv[3])
