#!/usr/bin/env python3
"""Draw the static drop of one supply rail from sign-off's ir/NET.voltage.csv as a PNG map."""

import argparse
import csv
import struct
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: its drop is its voltage")
    parser.add_argument("--size", type=int, default=300, help="longer side in pixels")
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"ir_map: no point in {args.voltage_csv}")
    supply = 0.0 if args.ground else max(point[2] for point in points)
    drops = [abs(voltage - supply) for _, _, voltage in points]
    worst = max(drops) or 1.0

    left = min(point[0] for point in points)
    bottom = min(point[1] for point in points)
    width_um = max(point[0] for point in points) - left or 1.0
    height_um = max(point[1] for point in points) - bottom or 1.0
    scale = args.size / max(width_um, height_um)
    width = max(1, round(width_um * scale) + 1)
    height = max(1, round(height_um * scale) + 1)

    # each pixel shows the worst drop of the points within one pixel of it, so that the rows of pins
    # read as a surface
    grid = [-1.0] * (width * height)
    for (x, y, _), drop in zip(points, drops):
        column = min(width - 1, round((x - left) * scale))
        row = min(height - 1, round((height_um - (y - bottom)) * scale))
        for near_row in range(max(0, row - 1), min(height, row + 2)):
            for near_column in range(max(0, column - 1), min(width, column + 2)):
                index = near_row * width + near_column
                grid[index] = max(grid[index], drop)
    pixels = []
    for value in grid:
        pixels.extend((255, 255, 255) if value < 0 else colour(value / worst))
    write_png(args.png, width, height, pixels)
    print(f"ir_map: {len(points)} points, worst drop {worst * 1000:.2f} mV, {width} x {height} pixels")


if __name__ == "__main__":
    main()
