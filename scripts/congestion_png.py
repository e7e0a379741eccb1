#!/usr/bin/env python3
# Congestion picture from a router2 heat map
import argparse
import collections
import csv
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw router2's overuse per tile and list the units of the overused nets.")
    parser.add_argument("prefix", help="heat map prefix given to --router2-heatmap")
    parser.add_argument("iteration", type=int)
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--full-scale", type=int, default=8, help="overuse drawn at full red")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    args = parser.parse_args()

    # Read the overuse per tile, one row per x
    coordinate_file = f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv"
    try:
        with open(coordinate_file) as file:
            columns = [[int(value) for value in row if value != ""] for row in csv.reader(file)]
    except (OSError, ValueError) as error:
        sys.exit(f"congestion_png: FAILED, cannot read {coordinate_file}: {error}")
    if not columns:
        sys.exit(f"congestion_png: FAILED, {coordinate_file} is empty")
    width = len(columns)
    height = max(len(column) for column in columns)
    print(f"congestion_png: {width} x {height} tiles, overuse {sum(map(sum, columns))} at iteration {args.iteration}")

    # Draw x across and y down, as nextpnr's placement picture
    pixels = []
    for y in range(height):
        row = b""
        for x in range(width):
            value = columns[x][y] if y < len(columns[x]) else 0
            level = int(255 * min(1.0, value / args.full_scale))
            row += bytes([255, 255 - level, 255 - level]) * args.scale
        pixels.extend([row] * args.scale)
    write_png(args.output, width * args.scale, height * args.scale, pixels)
    print(f"congestion_png: wrote {args.output}")

    # Sum the overuse of each unit's nets
    net_file = f"{args.prefix}_congestion_by_net_{args.iteration}.csv"
    units = collections.Counter()
    try:
        with open(net_file) as file:
            for name, count in csv.reader(file):
                parts = name.split(".")
                depth = 4 if name.startswith("subsystem.g_cluster") else 2
                unit = re.sub(r"(_LUT4|_TRELLIS|_CCU2C).*|\[\d+\]$", "", ".".join(parts[:depth]))
                units[unit] += int(count)
    except (OSError, ValueError) as error:
        sys.exit(f"congestion_png: FAILED, cannot read {net_file}: {error}")
    for unit, count in units.most_common(10):
        print(f"congestion_png: {count:7d}  {unit}")


if __name__ == "__main__":
    main()
