#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_map.py : static drop map of a supply net as PNG
# ------------------------------------------------------------------------------
import argparse
import csv
import re
import struct
import sys
import zlib


def colour(share):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, required=True, help="supply of the net in volts, 0 for ground")
    parser.add_argument("--def", dest="layout", required=True, help="DEF whose die outline frames the map")
    parser.add_argument("--tile", type=float, default=1.0, help="tile edge in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per tile")
    arguments = parser.parse_args()

    with open(arguments.layout) as layout:
        header = layout.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not die:
        sys.exit(f"drop map: no units or die area in {arguments.layout}")
    width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))

    columns = int(width / arguments.tile) + 1
    lines = int(height / arguments.tile) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(arguments.voltages, newline="") as table:
        for row in csv.DictReader(table):
            drop = abs(arguments.supply - float(row["Voltage"]))
            column = int(float(row["X location"]) / arguments.tile)
            line = int(float(row["Y location"]) / arguments.tile)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"drop map: pin at {row['X location']}, {row['Y location']} lies outside the die")
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit("drop map: no pin in the voltage file")

    peak = max(value for line in worst for value in line if value is not None)
    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            value = worst[line][column]
            rgb = (16, 16, 16) if value is None else colour(value / peak if peak > 0 else 0.0)
            pixels.extend(rgb * arguments.scale)
        for _ in range(arguments.scale):
            rows.append(pixels)
    write_png(arguments.output, columns * arguments.scale, lines * arguments.scale, rows)
    print(f"drop map: {count} pins, worst {peak * 1e3:.2f} mV, red at the worst, blue at none")


if __name__ == "__main__":
    main()
