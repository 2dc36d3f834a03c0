#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
NETLIST = ROOT / "scripts" / "write_netlist.tcl"
CORNERS = ("SS", "FF")
VIEWS = ("flat", "bank", "top")

# Hold that the partition keeps for the difference between flat and level timing (ps)
HOLD_MARGIN = 10.0


def pairs(text):
    name, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"expected MODE=FILE, got '{text}'")
    return name, path


def read_figures(path):
    # Each line: kind, group, value and endpoint, where the kind is max or min for a slack in ps, and
    # unannotated or partial for a count of drivers without parasitics
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=3)
        if len(words) != 4 or words[0] not in ("max", "min", "unannotated", "partial"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[(words[0], words[1])] = (float(words[2]), words[3])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, against each level alone.")
    parser.add_argument("--tech", required=True, help="the kit's set-up folder")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-db", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--bank-views", required=True, help="folder of vtep_bank_CORNER.lib")
    parser.add_argument("--top-sdc", type=pairs, nargs="+", required=True, help="MODE=SDC of the top")
    parser.add_argument("--bank-sdc", type=pairs, nargs="+", required=True, help="MODE=SDC of the partition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()

    top_sdc = dict(args.top_sdc)
    bank_sdc = dict(args.bank_sdc)
    modes = list(top_sdc)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Stop before any session if an input is missing
    inputs = [Path(args.tech) / "tech.tcl", args.top_db, args.top_spef, args.bank_db, args.bank_spef]
    inputs += [Path(args.bank_views) / f"vtep_bank_{corner}.lib" for corner in CORNERS]
    inputs += list(top_sdc.values()) + [bank_sdc.get(mode, f"(no partition SDC for {mode})") for mode in modes]
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    for path in missing:
        print(f"flat: FAIL missing input {path}")
    if missing:
        print(f"flat: FAIL {len(missing)} inputs missing, nothing was timed")
        return 1

    # Write each level's netlist from its database
    tech = str(Path(args.tech).resolve())
    netlists = {}
    for level, database in (("vtep_bank", args.bank_db), ("vtep_learner", args.top_db)):
        netlists[level] = work / f"{level}.v"
        netlists[level].unlink(missing_ok=True)
        log = work / f"{level}_netlist.log"
        print(f"flat: writing {netlists[level]} from {database}", flush=True)
        env = dict(os.environ, DB=str(Path(database).resolve()), NETLIST=str(netlists[level].resolve()),
                   TECH_DIR=tech, THREADS=str(args.threads))
        try:
            with open(log, "w") as output:
                status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(NETLIST)], env=env,
                                        cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        if status != 0 or not netlists[level].is_file():
            print(f"flat: FAIL no netlist from {database} (status {status}), see {log}")
            return 1

    # Time every view in its own session, one mode and corner at a time
    results = {}
    failures = []
    for mode in modes:
        for corner in CORNERS:
            for view in VIEWS:
                name = f"{view}_{mode}_{corner}"
                figures = work / f"{name}.fig"
                log = work / f"{name}.log"
                figures.unlink(missing_ok=True)
                env = dict(os.environ, VIEW=view, MODE=mode, CORNER=corner, TECH_DIR=tech,
                           SDC=str(Path(bank_sdc[mode] if view == "bank" else top_sdc[mode]).resolve()),
                           FIGURES=str(figures.resolve()), THREADS=str(args.threads),
                           TOP_NETLIST=str(netlists["vtep_learner"].resolve()),
                           TOP_SPEF=str(Path(args.top_spef).resolve()),
                           BANK_NETLIST=str(netlists["vtep_bank"].resolve()),
                           BANK_SPEF=str(Path(args.bank_spef).resolve()),
                           BANK_LIB=str((Path(args.bank_views) / f"vtep_bank_{corner}.lib").resolve()))
                print(f"flat: running {view} {mode} {corner}, log {log}", flush=True)
                try:
                    with open(log, "w") as output:
                        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)], env=env,
                                                cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                                timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    status = "time-out"
                errors = [line for line in log.read_text().splitlines() if line.startswith("Error")
                          or (line.startswith("Warning") and ("not found" in line or "black box" in line))]
                if status != 0 or errors or not figures.is_file():
                    failures.append(f"{view} {mode} {corner} did not finish (status {status}"
                                    + (f", {errors[0]}" if errors else "") + ")")
                    print(f"flat: FAIL {failures[-1]}", flush=True)
                    continue
                try:
                    results[(view, mode, corner)] = read_figures(figures)
                except ValueError as error:
                    failures.append(str(error))
                    print(f"flat: FAIL {error}", flush=True)

    # Compare flat with each level and judge
    def figure(view, mode, corner, kind, group):
        return results.get((view, mode, corner), {}).get((kind, group))

    # Require the copies' parasitics to join the top's
    # Flat timing can leave no more drivers without parasitics than the levels alone do together.
    for (view, mode, corner), found in results.items():
        if view != "flat":
            continue
        copies = len([group for kind, group in found if kind == "min" and group != "all"])
        alone = [figure(level, mode, corner, "unannotated", "all") for level in ("top", "bank")]
        partial = found.get(("partial", "all"))
        if None in alone or partial is None:
            continue
        allowed = alone[0][0] + copies * alone[1][0]
        unannotated = found[("unannotated", "all")][0]
        if unannotated > allowed or partial[0] > 0:
            failures.append(f"parasitics {mode} {corner}: {unannotated:.0f} drivers without parasitics flat against "
                            f"{allowed:.0f} in the levels alone, {partial[0]:.0f} partly without")
            print(f"flat: FAIL {failures[-1]}", flush=True)

    rows = []
    for mode in modes:
        for corner in CORNERS:
            for kind, check in (("max", "setup"), ("min", "hold")):
                if kind == "max" and corner != "SS":
                    continue
                flat = figure("flat", mode, corner, kind, "all")
                inside = [(value, group) for (found_kind, group), value in
                          results.get(("flat", mode, corner), {}).items() if found_kind == kind and group != "all"]
                worst_inside = min(inside) if inside else None
                bank_inside = figure("bank", mode, corner, kind, "vtep_bank")
                bank = figure("bank", mode, corner, kind, "all")
                top = figure("top", mode, corner, kind, "all")
                faults = []
                if None in (flat, worst_inside, bank_inside, bank, top):
                    faults.append("figures missing")
                if flat and flat[0] < 0:
                    faults.append(f"flat slack {flat[0]:.1f} ps at {flat[1]}")
                if kind == "min" and corner == "FF" and worst_inside and bank_inside:
                    loss = bank_inside[0] - worst_inside[0][0]
                    if loss > HOLD_MARGIN:
                        faults.append(f"hold inside {worst_inside[1]} {loss:.1f} ps worse flat than alone, "
                                      f"margin {HOLD_MARGIN:.0f} ps")
                for fault in faults:
                    failures.append(f"{check} {mode} {corner}: {fault}")
                    print(f"flat: FAIL {check} {mode} {corner}: {fault}", flush=True)
                shown = [f"{value[0]:.1f}" if value else "-" for value in (flat, bank, top, bank_inside)]
                shown.insert(1, f"{worst_inside[0][0]:.1f} ({worst_inside[1]})" if worst_inside else "-")
                rows.append([mode, corner, check] + shown + ["; ".join(faults) or "ok"])

    # Write the table
    header = ["mode", "corner", "check", "flat", "flat inside partitions", "partition alone", "top alone",
              "partition alone inside", "result"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    table = work / "flat_timing.txt"
    table.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"flat: {line}")
    print(f"flat: wrote {table}")

    if failures:
        print(f"flat: FAIL {len(failures)} faults, first: {failures[0]}")
        return 1
    print(f"flat: PASS flat slack is not negative in {len(modes)} modes, and hold inside every partition is within "
          f"{HOLD_MARGIN:.0f} ps of the partition alone at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
