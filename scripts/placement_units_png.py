#!/usr/bin/env python3
# Placement picture coloured by unit
import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Hue of each cluster, shade of each of its parts, then the shared units
CLUSTER_COLOURS = [(220, 60, 60), (60, 140, 220), (60, 170, 80), (200, 140, 30)]
PART_SHADE = {"engine": 0.55, "buffer_manager": 1.0, "g_cmac": 0.3, "regs": 0.75}
SHARED = {"router": (140, 60, 170), "g_mac": (30, 30, 30), "host_bridge": (120, 120, 120)}
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def colour_of(name):
    match = re.match(r"subsystem\.g_cluster\[(\d)\]\.fr_cluster\.([a-z_]+)", name)
    if match:
        base = CLUSTER_COLOURS[int(match.group(1)) % 4]
        shade = PART_SHADE.get(match.group(2), 0.75)
        return tuple(int(255 - (255 - value) * shade) for value in base)
    for unit, colour in SHARED.items():
        if name.startswith(f"subsystem.{unit}"):
            return colour
    return (190, 190, 190)


def main():
    parser = argparse.ArgumentParser(description="Colour each tile of a placed or routed netlist by its main unit.")
    parser.add_argument("netlist", help="nextpnr JSON written after placement or routing")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            modules = json.load(file)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"placement_units_png: FAILED, cannot read {args.netlist}: {error}")
    cells = next(iter(modules.values())).get("cells", {})

    # Count the cells of each colour in every tile
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match or cell.get("type") not in LOGIC_TYPES:
            continue
        tiles[(int(match.group(1)), int(match.group(2)))][colour_of(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_units_png: FAILED, no placed logic cell in the netlist")
    width = max(x for x, _ in tiles) + 2
    height = max(y for _, y in tiles) + 2
    print(f"placement_units_png: {placed} cells in {len(tiles)} tiles")

    # Draw x across and y down, each tile in the colour of most of its cells
    pixels = []
    for y in range(height):
        row = b""
        for x in range(width):
            counts = tiles.get((x, y))
            colour = counts.most_common(1)[0][0] if counts else (255, 255, 255)
            row += bytes(colour) * args.scale
        pixels.extend([row] * args.scale)
    write_png(args.output, width * args.scale, height * args.scale, pixels)
    print(f"placement_units_png: wrote {args.output}")


if __name__ == "__main__":
    main()
