#!/usr/bin/env python3
# Threshold-voltage mix check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of cells, in percent")
    args = parser.parse_args()

    # Count the placed standard cells, taps and fill aside
    if not Path(args.def_file).is_file():
        print(f"vt: FAIL {args.def_file} is missing")
        sys.exit(1)
    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"vt: FAIL no COMPONENTS in {args.def_file}")
        sys.exit(1)
    counts = Counter()
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        match = SUFFIX.search(master)
        if match and not PHYSICAL.match(master):
            counts[NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if not total:
        print(f"vt: FAIL no standard cells in {args.def_file}")
        sys.exit(1)

    # Report the mix and hold SLVT to its limit
    for name in ("LVT", "RVT", "SLVT"):
        print(f"vt: {name:4s} {counts[name]:6d} cells, {100 * counts[name] / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"vt: FAIL SLVT is {share:.1f}% of {total} cells, limit {args.max_slvt}%")
        sys.exit(1)
    print(f"vt: ok SLVT is {share:.1f}% of {total} cells, limit {args.max_slvt}%")


if __name__ == "__main__":
    main()
