#!/usr/bin/env python3
"""Render the placement of a routed nextpnr-ecp5 design as a small PNG, one colour per unit."""
import argparse
import json
import os
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128)]

# Lane 0 in reds, lane 1 in blues, one shade per part, in the floorplan's unit order
FLOORPLAN_PALETTE = [(255, 170, 170), (230, 25, 75), (128, 0, 0), (255, 120, 40), (255, 225, 25), (250, 190, 212),
                     (170, 200, 255), (0, 130, 200), (0, 0, 128), (70, 240, 240), (145, 30, 180), (220, 190, 255),
                     (60, 180, 75), (210, 245, 60), (170, 110, 40), (0, 128, 128), (128, 128, 0), (240, 50, 230),
                     (255, 255, 255), (150, 150, 150), (90, 90, 90)]


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_core":
        parts = parts[1:]
    if len(parts) == 1:
        return "core glue"
    if parts[0].startswith("g_") or parts[0].startswith("u_pad"):
        return "I/O"
    return ".".join(parts[:depth])


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels below the core that name a unit")
    parser.add_argument("--floorplan-units", action="store_true",
                        help="colour by the units of flow/floorplan.py, lane parts apart")
    args = parser.parse_args()

    with open(args.routed_json) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        top = next(iter(modules.values()), None)
    if top is None:
        sys.exit("placement_png: no module in the netlist")

    cells = top.get("cells", {})
    if args.floorplan_units:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import floorplan
        try:
            floorplan_unit = floorplan.assign_units(cells)
        except floorplan.FloorplanError as error:
            sys.exit(f"placement_png: {error}")

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            unit = floorplan_unit[name] if args.floorplan_units else unit_of(name, args.depth)
            placed.append((int(match.group(1)), int(match.group(2)), unit))
    if not placed:
        sys.exit("placement_png: no placed cells (NEXTPNR_BEL) in the netlist")

    units = sorted({u for _, _, u in placed}, key=lambda u: (-sum(1 for p in placed if p[2] == u), u))
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    if args.floorplan_units:
        units = [u for u in floorplan.UNIT_ORDER if u in units]
        colour = {u: FLOORPLAN_PALETTE[floorplan.UNIT_ORDER.index(u)] for u in units}
    columns = max(x for x, _, _ in placed) + 2
    rows = max(y for _, y, _ in placed) + 2
    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray([24, 24, 24] * width * height)
    for x, y, unit in placed:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                offset = ((y * args.scale + dy) * width + x * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour[unit])
    write_png(args.png, width, height, pixels)
    for unit in units:
        count = sum(1 for p in placed if p[2] == unit)
        print(f"{unit}: rgb{colour[unit]} {count} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
