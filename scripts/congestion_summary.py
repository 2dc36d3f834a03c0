#!/usr/bin/env python3
"""Global route congestion summary"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sum the overflow of a global router congestion report by area")
    parser.add_argument("report", help="route.congestion-<iteration>.rpt from the global router")
    parser.add_argument("--bin-x", type=float, default=50.0, help="width of an x bin in um")
    parser.add_argument("--bin-y", type=float, default=25.0, help="height of a y bin in um")
    args = parser.parse_args()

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


if __name__ == "__main__":
    main()
