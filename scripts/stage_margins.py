#!/usr/bin/env python3
# Setup margin by stage

import argparse
import sys
from pathlib import Path

# Stage, the flow's figures for it, its log and the least setup WNS (ps)
STAGES = [
    ("place", "reports/placed.metrics", "logs/9_placed.log", 60.0),
    ("cts", "reports/cts.metrics", "logs/10_cts.log", 30.0),
    ("route", "reports/final.metrics", "logs/final.log", 0.0),
]

# A report written this long before the end of its stage log belongs to an earlier run
STALE_SECONDS = 60


def read_metrics(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            figures[words[0]] = [float(word) for word in words[1:]]
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if not figures[words[0]]:
            raise ValueError(f"{path}:{number}: no value in '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold each stage's setup WNS at SS to its margin.")
    parser.add_argument("levels", nargs="+", help="NAME=DIR for each level's build folder")
    parser.add_argument("--table", help="where to write the table")
    args = parser.parse_args()

    rows = []
    failures = 0
    for level in args.levels:
        name, _, folder = level.partition("=")
        folder = Path(folder or name)
        print(f"margins: {name}: reading {folder}", flush=True)
        for stage, report, log, margin in STAGES:
            path = folder / report
            stage_log = folder / log
            wns = None
            problem = None
            if not path.is_file():
                problem = f"{path} is missing"
            else:
                try:
                    figures = read_metrics(path)
                    wns = figures["setup_wns_ps"][0]
                except ValueError as error:
                    problem = str(error)
                except KeyError:
                    problem = f"no setup_wns_ps in {path}"
            if problem is None and stage_log.is_file() and \
                    stage_log.stat().st_mtime > path.stat().st_mtime + STALE_SECONDS:
                problem = f"{path} is older than {stage_log}"
            elif problem is None and wns < margin:
                problem = f"{wns - margin:+.1f} ps under the margin"
            if problem:
                failures += 1
            shown = f"{wns:.1f}" if wns is not None else "-"
            print(f"margins: {'FAIL' if problem else 'ok  '} {name} {stage}: setup WNS {shown} ps, "
                  f"margin {margin:+.0f} ps" + (f" ({problem})" if problem else ""), flush=True)
            rows.append((name, stage, shown, f"{margin:+.0f}", problem or "ok"))

    # Write the table
    widths = [max(len(str(row[index])) for row in rows + [("level", "stage", "WNS ps", "margin ps", "result")])
              for index in range(5)]
    lines = []
    for row in [("level", "stage", "WNS ps", "margin ps", "result")] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(lines) + "\n")
        print(f"margins: wrote {args.table}")

    if failures:
        print(f"margins: FAIL {failures} of {len(rows)} stage figures missing or under margin")
        return 1
    print(f"margins: PASS all {len(rows)} stage figures at or over margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
