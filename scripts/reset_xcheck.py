#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import simulation  # noqa: E402
from simulation import ROOT, CheckError  # noqa: E402

BENCH = ROOT / "tb" / "xcheck" / "vtep_reset_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"
TIMEOUT_S = 1800

RUNS = {
    "rtl-bank": ("vtep_bank", None),
    "rtl-learner": ("vtep_learner", None),
    "netlist-bank": ("vtep_bank", "build/vtep_bank/1_synth.v"),
    "netlist-learner": ("vtep_learner", "build/vtep_learner/1_synth.v"),
}

# Icarus lines that the kit's models and the RTL's packed-array selects always give
KNOWN_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path|Timing checks are not supported|"
                         r"sorry: constant selects in always_\* processes")


def say(message):
    print(f"xcheck: {message}", flush=True)


def bank_count():
    package = (ROOT / "rtl" / "vtep_pkg.sv").read_text()
    match = re.search(r"\bNUM_BANKS\s*=\s*(\d+)", package)
    if not match:
        raise CheckError("cannot read NUM_BANKS from rtl/vtep_pkg.sv")
    return int(match.group(1))


def patched_rtl(patch, work):
    """Copy rtl/ under work and apply a bad-input patch to the copy."""
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")
    say(f"applied {patch} to a copy in {copy / 'rtl'}")
    return copy / "rtl"


def rtl_sources(rtl):
    files = sorted(rtl.glob("*.sv"))
    package = rtl / "vtep_pkg.sv"
    if package not in files:
        raise CheckError(f"{package} is missing")
    return [package] + [path for path in files if path != package] + [SRAM_MODEL, CLOCK_GATE_MODEL]


def netlist_sources(design, path, models):
    netlist_path = ROOT / path
    if not netlist_path.is_file():
        raise CheckError(f"{path} does not exist yet")
    text = netlist_path.read_text()
    sources = [netlist_path]
    cell_types = simulation.netlist_cell_types(text)

    # Add the partition netlist under a top that holds it as a black box
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if design == "vtep_learner" and "vtep_bank" not in defined and re.search(r"^\s*vtep_bank\s", text, re.M):
        bank = ROOT / RUNS["netlist-bank"][1]
        if not bank.is_file():
            raise CheckError(f"{path} needs the partition netlist {bank}, which does not exist")
        sources.append(bank)
        cell_types |= simulation.netlist_cell_types(bank.read_text())
    simulation.check_register_models(models["cells"], cell_types)
    return sources + [Path(file) for file in models["files"]] + [SRAM_MODEL]


def check_run(name, rtl, models, work):
    design, netlist_path = RUNS[name]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    if netlist_path:
        say(f"{name}: {netlist_path} with the kit's cell models")
        sources = netlist_sources(design, netlist_path, models)
    else:
        say(f"{name}: {design} RTL from {rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl}")
        sources = rtl_sources(rtl)
    defines = [f"-DXCHECK_BANKS={bank_count()}"]
    if design == "vtep_bank":
        defines.append("-DXCHECK_PARTITION")

    # Compile, which stops on any RTL construct that Icarus cannot read
    command = ["iverilog", "-g2012", "-s", "vtep_reset_xcheck_tb", "-o", str(folder / "xcheck.vvp")] + defines
    try:
        output = simulation.run(command + [str(source) for source in sources + [BENCH]], folder / "iverilog.log",
                                TIMEOUT_S)
    except CheckError:
        errors = [line for line in (folder / "iverilog.log").read_text().splitlines() if "error" in line]
        for line in errors[:12]:
            print("  " + line.replace(str(ROOT) + "/", ""), flush=True)
        raise CheckError(f"iverilog cannot compile {name} ({len(errors)} error lines), see {folder / 'iverilog.log'}")
    messages = [line for line in output.splitlines() if line.strip() and not KNOWN_NOISE.search(line)]
    if messages:
        say(f"{name}: {len(messages)} iverilog warnings, see {folder / 'iverilog.log'}")

    # Simulate from the unknown start
    output = simulation.run(["vvp", "-n", str(folder / "xcheck.vvp")], folder / "vvp.log", TIMEOUT_S,
                            echo=re.compile(r"^(xcheck:|XCHECK)"))
    done = re.search(r"^XCHECK DONE errors=(\d+)", output, re.M)
    if not done:
        raise CheckError(f"{name} ended without a verdict, see {folder / 'vvp.log'}")
    failures = re.findall(r"^XCHECK FAIL", output, re.M)
    if int(done.group(1)) or failures:
        say(f"{name}: FAIL, {done.group(1)} unknown or missing samples")
        return False
    say(f"{name}: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Simulate from an all-unknown start through both resets "
                                                 "and check that no control output is unknown afterwards.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help=f"runs, from {', '.join(RUNS)}")
    parser.add_argument("--patch", help="bad-input patch to apply to a copy of rtl/ (RTL runs only)")
    parser.add_argument("--bank-netlist", default=RUNS["netlist-bank"][1], help="partition netlist")
    parser.add_argument("--learner-netlist", default=RUNS["netlist-learner"][1], help="top netlist")
    parser.add_argument("--work", default="build/checks/xcheck", help="work folder")
    arguments = parser.parse_args()
    RUNS["netlist-bank"] = ("vtep_bank", arguments.bank_netlist)
    RUNS["netlist-learner"] = ("vtep_learner", arguments.learner_netlist)

    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    not_run = 0
    try:
        unknown = [name for name in arguments.runs if name not in RUNS]
        if unknown:
            raise CheckError(f"unknown runs {unknown}")
        if arguments.patch and any(RUNS[name][1] for name in arguments.runs):
            raise CheckError("a patch applies to RTL runs only")
        rtl = patched_rtl(arguments.patch, work) if arguments.patch else ROOT / "rtl"
        models = None
        if any(RUNS[name][1] for name in arguments.runs):
            cells, files = simulation.prepare(work / "cells")
            models = {"cells": cells, "files": files}
    except CheckError as error:
        say(f"cannot run: {error}")
        print(f"0 passed, {len(arguments.runs)} failed")
        return 2

    for name in arguments.runs:
        try:
            if check_run(name, rtl, models, work):
                passed += 1
            else:
                failed += 1
        except CheckError as error:
            say(f"{name}: cannot run, {error}")
            not_run += 1
    print(f"{passed} passed, {failed + not_run} failed")
    if not_run:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
