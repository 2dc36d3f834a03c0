#!/usr/bin/env python3
"""Detailed route violation summary of the top"""

import argparse
import collections
import re
import sys

PLACEMENT = re.compile(r"\s*- (u_bank\d) vtep_bank \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
SIZE = re.compile(r"\s*SIZE ([\d.]+) BY ([\d.]+)")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_floorplan(def_file, lef_file):
    width = height = None
    with open(lef_file) as lef:
        for line in lef:
            found = SIZE.match(line)
            if found:
                width, height = float(found.group(1)), float(found.group(2))
                break
    if width is None:
        sys.exit(f"drc: no SIZE in {lef_file}")
    units = None
    die = None
    partitions = []
    with open(def_file) as def_text:
        for line in def_text:
            if units is None and (found := UNITS.search(line)):
                units = int(found.group(1))
            elif die is None and (found := DIE.search(line)):
                die = [int(value) for value in found.groups()]
            elif found := PLACEMENT.match(line):
                partitions.append((int(found.group(2)), int(found.group(3)), found.group(4)))
    if units is None or die is None or len(partitions) != 8:
        sys.exit(f"drc: {def_file} lacks the units, the die area or the eight partitions")
    partitions = [(x / units, y / units, orient) for x, y, orient in partitions]
    return width, height, partitions


def main():
    parser = argparse.ArgumentParser(description="Sum a detailed router report by the place of each violation")
    parser.add_argument("report", help="route.drc.rpt from the detailed router")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", required=True, help="partition abstract")
    args = parser.parse_args()
    width, height, partitions = read_floorplan(args.def_file, args.lef)
    south_top = min(y for x, y, orient in partitions)
    north_bottom = max(y for x, y, orient in partitions)
    east_of_column = sorted({x for x, y, orient in partitions})
    column = (east_of_column[1] + width, east_of_column[2])

    # Name the place of a point
    def place(x, y):
        for left, bottom, orient in partitions:
            if left <= x <= left + width and bottom <= y <= bottom + height:
                edge = bottom + height if orient == "N" else bottom
                return "partition port edge" if abs(y - edge) < 2.0 else "over partitions"
        if y < south_top:
            return "south strip"
        if y > north_bottom + height:
            return "north strip"
        if south_top + height <= y <= north_bottom:
            return "center channel"
        if column[0] < x < column[1]:
            return "center column"
        return "other channels and margins"

    by_type = collections.Counter()
    by_layer = collections.Counter()
    by_place = collections.Counter()
    kind = None
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("bbox"):
                found = BOX.match(text)
                if not found or kind is None:
                    sys.exit(f"drc: line {number} of {args.report} not understood: {text}")
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                by_type[kind] += 1
                by_layer[found.group(5)] += 1
                by_place[place(x, y)] += 1
                kind = None
    if not by_type:
        sys.exit(f"drc: no violation read from {args.report}")

    # Print the sums
    print(f"drc: {sum(by_type.values())} violations")
    for title, counts in (("type", by_type), ("layer", by_layer), ("place", by_place)):
        for name, count in counts.most_common():
            print(f"drc: {title} {name}: {count}")


if __name__ == "__main__":
    main()
