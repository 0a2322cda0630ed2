#!/usr/bin/env python3
# Placement picture from a nextpnr-written netlist

import argparse
import importlib.util
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("queue_managers", (214, 39, 40)),
    ("dma", (31, 119, 180)),
    ("host_link", (255, 127, 14)),
    ("link_phy", (255, 187, 120)),
    ("scheduler", (44, 160, 44)),
    ("tx_engine", (152, 223, 138)),
    ("rx_engine", (148, 103, 189)),
    ("mac", (140, 86, 75)),
    ("counters", (196, 156, 148)),
    ("desc_fetch", (227, 119, 194)),
    ("cpl_writer", (247, 182, 210)),
    ("event_writer", (247, 182, 210)),
    ("regs", (127, 127, 127)),
    ("time_slots", (188, 189, 34)),
    ("ptp_clock", (188, 189, 34)),
]
OTHER = (199, 199, 199)
EMPTY = (255, 255, 255)
OUTLINE = (0, 0, 0)


def unit_of(name):
    for unit, colour in UNITS:
        if re.search(r"(^|[.\\/$])" + unit + r"[.\\/\[]", name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y * width + x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--regions", help="floorplan script whose REGIONS are outlined")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next(iter(m for m in design["modules"].values() if m.get("cells")))

    # count cells per tile and unit
    tiles = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(unit_of(name), 0)
        tiles[key][unit_of(name)] += 1
    if not placed:
        sys.exit("placement_png: no placed cell found")

    # draw the dominant unit of each tile
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    scale = args.scale
    pixels = [EMPTY] * (width * scale * height * scale)
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[(y * scale + dy) * width * scale + x * scale + dx] = colour

    # outline the placement regions
    if args.regions:
        spec = importlib.util.spec_from_file_location("floorplan", args.regions)
        floorplan = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(floorplan)
        for x0, y0, x1, y1 in floorplan.REGIONS.values():
            left, top = x0 * scale, y0 * scale
            right, bottom = min((x1 + 1) * scale, width * scale) - 1, min((y1 + 1) * scale, height * scale) - 1
            for x in range(left, right + 1):
                pixels[top * width * scale + x] = OUTLINE
                pixels[bottom * width * scale + x] = OUTLINE
            for y in range(top, bottom + 1):
                pixels[y * width * scale + left] = OUTLINE
                pixels[y * width * scale + right] = OUTLINE

    write_png(args.png, width * scale, height * scale, pixels)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
