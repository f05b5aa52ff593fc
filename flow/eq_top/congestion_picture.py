import argparse
import re
import struct
import zlib

SCALE = 3
MARK = 3.0
COLOURS = {
    "background": (20, 20, 28),
    "partition": (70, 110, 150),
    "memory": (150, 170, 90),
    "cell": (120, 120, 120),
    "pin": (240, 240, 240),
}


def read_layout(path):
    layout = {"macros": [], "cells": [], "pins": []}
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            layout["die"] = (max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
            section = words[0]
        elif words[:2] in (["END", "COMPONENTS"], ["END", "PINS"]):
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                layout["cells"].append((words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
        elif section == "PINS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                layout["pins"].append((int(match.group(1)), int(match.group(2))))
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    spots = []
    capacity = usage = 0
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            box = tuple(float(value) for value in match.groups())
            spots.append((box, usage / capacity if capacity else 4.0))
    return spots


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="a picture of the macros, cells and the router's overflowing gcells")
    parser.add_argument("def_file")
    parser.add_argument("congestion", help="the global router's congestion report")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macros-only", action="store_true", help="leave the standard cells and pins out")
    args = parser.parse_args()

    layout = read_layout(args.def_file)
    sizes = read_sizes(args.lef)
    dbu = layout["dbu"]
    width = int(layout["die"][0] / dbu * SCALE) + 1
    height = int(layout["die"][1] / dbu * SCALE) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for master, x, y, orientation in layout["cells"]:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size = sizes[master] if orientation in ("N", "S", "FN", "FS") else sizes[master][::-1]
        if size[0] > 10:
            kind = "partition" if size[0] > 60 else "memory"
            fill(x / dbu, y / dbu, x / dbu + size[0], y / dbu + size[1], COLOURS[kind])
        elif not args.macros_only:
            fill(x / dbu, y / dbu, x / dbu + size[0], y / dbu + size[1], COLOURS["cell"])
    for (x0, y0, x1, y1), load in read_congestion(args.congestion):
        # overflowing cells from orange at just over capacity to red at twice it and more, each drawn at least
        # MARK um wide so that a single one shows
        share = min(1.0, max(0.0, load - 1.0))
        grow = max(0.0, (MARK - (x1 - x0)) / 2)
        fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, (255, int(160 * (1 - share)), 0))
    for x, y in [] if args.macros_only else layout["pins"]:
        fill(x / dbu - 0.4, y / dbu - 0.4, x / dbu + 0.4, y / dbu + 0.4, COLOURS["pin"])
    write_png(args.picture, width, height, pixels)


if __name__ == "__main__":
    main()
