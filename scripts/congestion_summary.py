#!/usr/bin/env python3
"""Global route congestion summary"""

import argparse
import collections
import re
import struct
import sys
import zlib


def main():
    parser = argparse.ArgumentParser(description="Sum the overflow of a global router congestion report by area")
    parser.add_argument("report", help="route.congestion-<iteration>.rpt from the global router")
    parser.add_argument("--bin-x", type=float, default=50.0, help="width of an x bin in um")
    parser.add_argument("--bin-y", type=float, default=25.0, help="height of a y bin in um")
    parser.add_argument("--map", help="write a congestion map of the die to this PNG file")
    parser.add_argument("--def", dest="def_file", help="placed DEF that gives the die and the partitions, for --map")
    parser.add_argument("--lef", help="partition abstract that gives its size, for --map")
    args = parser.parse_args()
    if args.map and not (args.def_file and args.lef):
        sys.exit("congestion: --map needs --def and --lef")
    gcells = []

    by_kind = collections.Counter()
    by_x = collections.Counter()
    by_y = collections.Counter()
    cells = 0
    kind = None
    overflow = None

    # Read one entry per congested gcell
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                overflow = None
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = re.search(r"overflow:(\d+)", text)
                if not match:
                    sys.exit(f"congestion: no overflow in line {number}: {text}")
                overflow = int(match.group(1))
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\)", text)
                if not match or kind is None or overflow is None:
                    sys.exit(f"congestion: unparsed gcell at line {number}: {text}")
                x, y = float(match.group(1)), float(match.group(2))
                gcells.append((x, y, overflow))
                by_kind[kind] += overflow
                by_x[int(x // args.bin_x) * args.bin_x] += overflow
                by_y[int(y // args.bin_y) * args.bin_y] += overflow
                cells += 1
                kind = None
            elif text:
                sys.exit(f"congestion: unparsed line {number}: {text}")

    # Print the sums
    if cells == 0:
        sys.exit(f"congestion: no congested gcells in {args.report}")
    print(f"congestion: {cells} gcells, overflow {sum(by_kind.values())}")
    for name, total in sorted(by_kind.items()):
        print(f"congestion: {name.lower()} {total}")
    for x, total in sorted(by_x.items()):
        print(f"congestion: x {x:.0f} to {x + args.bin_x:.0f} um: {total}")
    for y, total in sorted(by_y.items()):
        print(f"congestion: y {y:.0f} to {y + args.bin_y:.0f} um: {total}")
    if args.map:
        write_map(args.map, args.def_file, args.lef, gcells)


def write_map(path, def_file, lef_file, gcells):
    """Draw the die, the partitions and every congested gcell, red for 5 or more of overflow"""
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef_file).read(), re.M)
    if not (units and die and size):
        sys.exit(f"congestion: no units, die area or partition size in {def_file} and {lef_file}")
    dbu = int(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    blocks = [(int(x) / dbu, int(y) / dbu) for x, y in
              re.findall(r"^\s*- u_bank\d+ vtep_bank \+ \w+ \( (\d+) (\d+) \)", text, re.M)]
    if len(blocks) != 8:
        sys.exit(f"congestion: {len(blocks)} partitions in {def_file}, expected 8")
    block_w, block_h = float(size.group(1)), float(size.group(2))

    # Paint on a grid of 2 pixels per um
    scale = 2
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    image = [[(255, 255, 255)] * columns for _ in range(rows)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 * scale)), min(rows, int(y2 * scale) + 1)):
            line = image[rows - 1 - row]
            for column in range(max(0, int(x1 * scale)), min(columns, int(x2 * scale) + 1)):
                line[column] = colour

    for x, y in blocks:
        fill(x, y, x + block_w, y + block_h, (200, 200, 200))
    for x, y, overflow in gcells:
        shade = min(overflow, 5) / 5
        fill(x, y, x + 0.57, y + 0.57, (255, int(200 * (1 - shade)), 0))
    for x1, y1, x2, y2 in [(0, 0, width, 0.5), (0, height - 0.5, width, height),
                           (0, 0, 0.5, height), (width - 0.5, 0, width, height)]:
        fill(x1, y1, x2, y2, (0, 0, 0))

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"congestion: wrote {path}, {columns} x {rows} pixels, {len(gcells)} gcells")


if __name__ == "__main__":
    main()
