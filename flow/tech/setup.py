#!/usr/bin/env python3
# ASAP7 technology set-up

import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PRIMARY_VT = "L"
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram_256x128",)

# Repair margins of each stage in ps
SETUP_MARGIN = {"place": 60, "cts": 30, "route": 0}
HOLD_MARGIN = {"place": 0, "cts": 10, "route": 10}

# Flops with no scan twin, beside the platform's own list
EXTRA_DONT_USE = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*"]

# Pre-route wire RC per um of Steiner length (kohm, fF), fitted to extraction of run bank-r2
# The router turns horizontal length into M2 and M4 runs joined by vertical M3 jogs and vias, so a
# horizontal um costs about twice a vertical one. Resistance is fitted to the Elmore delays, capacitance
# to the net totals, on half the signal nets (run record rc-correlation-bank-r2).
SIGNAL_WIRE_RC = {"h_resistance": 0.0804, "v_resistance": 0.0348, "h_capacitance": 0.234, "v_capacitance": 0.154}

# Clock trunk RC per um of Steiner length (kohm, fF), from the same run
# In the partition the estimate gives it only to the 7 trunk nets of the register tree, and every
# other clock net takes the signal values.
CLOCK_WIRE_RC = {"resistance": 0.0334, "capacitance": 0.209}

# Extracted capacitance per routed um of the partition's layers (fF), from the same run
ROUTED_LAYER_C = {"M2": 0.205, "M3": 0.153, "M4": 0.202, "M5": 0.157}


def fail(message):
    print(f"tech: error: {message}", file=sys.stderr)
    sys.exit(1)


def platform_dont_use(config):
    # Collect DONT_USE_CELLS from the platform makefile, with += lines
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            words = match.group(2).split()
            patterns = patterns + words if match.group(1) == "+=" else words
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def library_file(lib_dir, group, vt, corner):
    names = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_*.lib*"))
    # Take the kit's first release, because the later patch file covers one corner only
    if not names:
        fail(f"no Liberty for {group} {VTS[vt]} {corner} in {lib_dir}")
    return names[0]


def unpack(source, target):
    # Replace a Liberty file in one step, and only when it differs, since other runs may be reading it
    target.parent.mkdir(parents=True, exist_ok=True)
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as packed:
        content = packed.read()
    if target.exists() and target.read_bytes() == content:
        return
    partial = target.with_name(target.name + ".partial")
    partial.write_bytes(content)
    os.replace(partial, target)


def write(path, text):
    # Rewrite a file only when it changes, so make keeps later stages
    if not path.exists() or path.read_text() != text:
        partial = path.with_name(path.name + ".partial")
        partial.write_text(text)
        os.replace(partial, path)


def cell_names(liberty):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", liberty.read_text(), re.M))


def lef_macros(lef):
    return set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))


def layer_rc(setrc):
    # Read the platform's correlated RC table
    layers, vias = {}, {}
    for line in setrc.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
    return layers, vias


def rule_table(rules, metal, kind, under):
    # Return the first row (minimum spacing) of a RCX table
    lines = rules.splitlines()
    header = f"Metal {metal} {kind} {under}"
    for index, line in enumerate(lines):
        if line.strip() == header:
            return [float(value) for value in lines[index + 2].split()]
    fail(f"no '{header}' in the extraction rules")


def rule_estimate(rules, metal):
    # Unit resistance and total capacitance of a minimum-pitch wire over the layer below
    resistance = rule_table(rules, metal, "RESOVER", 0)[3]
    spacing, coupling, fringe, _ = rule_table(rules, metal, "OVER", metal - 1)
    return resistance, 2 * coupling + 2 * fringe


def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tech").resolve()
    if not platform.is_dir():
        fail(f"no platform at {platform}")
    print(f"tech: platform {platform}")
    print(f"tech: writing {out}")

    # Unpack Liberty per corner
    libs = {corner: [] for corner in CORNERS}
    cells = {}
    for corner in CORNERS:
        for vt in VTS:
            for group in GROUPS:
                source = library_file(lib_dir, group, vt, corner)
                target = out / "lib" / corner / source.name.removesuffix(".gz")
                unpack(source, target)
                libs[corner].append(target)
                if corner == "SS":
                    for name in cell_names(target):
                        cells[name] = target
        for macro in MACROS:
            target = out / "lib" / corner / f"{macro}.lib"
            unpack(lib_dir / f"{macro}.lib", target)
        print(f"tech: {corner}: {len(libs[corner])} cell libraries, {len(MACROS)} macro")

    # Collect LEFs
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    macro_lefs = [lef_dir / f"{macro}.lef" for macro in MACROS]
    for lef in [tech_lef, *cell_lefs, *macro_lefs]:
        if not lef.is_file():
            fail(f"missing LEF {lef}")
    physical = set()
    for lef in cell_lefs:
        physical |= lef_macros(lef)

    # Name the cell lists
    def named(base, vt=PRIMARY_VT, timing=True):
        name = f"{base}_ASAP7_75t_{vt}"
        if name not in physical or (timing and name not in cells):
            fail(f"cell {name} is not in the kit")
        return name

    dont_use = platform_dont_use(platform / "config.mk") + EXTRA_DONT_USE
    lists = {
        "dont_use": dont_use,
        "clock_buffers": [named(b) for b in ("BUFx4", "BUFx8", "BUFx12f", "BUFx16f")],
        "clock_root_buffer": [named("BUFx16f")],
        "clock_inverters": [named(b) for b in ("CKINVDCx8", "CKINVDCx12", "CKINVDCx16", "CKINVDCx20")],
        "hold_buffers": [named(b, "R") for b in ("BUFx2", "BUFx3", "BUFx4")],
        "port_buffer": [named("BUFx2")],
        "tie_high": [named("TIEHIx1"), "H"],
        "tie_low": [named("TIELOx1"), "L"],
        "fill_cells": [named(b, vt, False) for vt in VTS for b in ("FILLERxp5", "FILLER")],
        "decap_cells": [named(b, vt, False) for vt in VTS for b in ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")],
        "tap_cell": [named("TAPCELL", timing=False)],
        "clock_gate": [named("ICGx1", "R")],
    }
    scan_map = []
    for vt in VTS:
        for size in (1, 2, 3):
            scan_map += [named(f"DFFHQNx{size}", vt), named(f"SDFHx{size}", vt)]

    # Check the don't-use patterns each match a cell
    for pattern in dont_use:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        if not any(regex.match(name) for name in physical):
            fail(f"don't-use pattern {pattern} matches no cell")

    # Write paths and margins
    def tcl_list(items):
        return "{" + " ".join(str(item) for item in items) + "}"

    lines = ["# Generated by flow/tech/setup.py from the installed ASAP7 platform; do not edit", ""]
    lines.append(f"set tech_dir {out}")
    lines.append(f"set tech_lef {tech_lef}")
    lines.append(f"set cell_lefs {tcl_list(cell_lefs)}")
    lines.append(f"set macro_lefs {tcl_list(macro_lefs)}")
    for corner in CORNERS:
        macro_libs = [out / "lib" / corner / f"{macro}.lib" for macro in MACROS]
        lines.append(f"set corner_libs({corner}) {tcl_list(libs[corner] + macro_libs)}")
    primary = [path for path in libs["SS"] if f"_{VTS[PRIMARY_VT]}_" in path.name]
    lines.append(f"set synth_libs {tcl_list(primary)}")
    lines.append(f"set synth_macro_libs {tcl_list(out / 'lib' / 'SS' / f'{macro}.lib' for macro in MACROS)}")
    lines.append(f"set kit_gds {tcl_list(sorted((platform / 'gds').glob('asap7sc7p5t_28_*_220121a.gds')))}")
    lines.append(f"set klayout_tech {platform / 'KLayout' / 'asap7.lyt'}")
    lines.append(f"set klayout_layers {platform / 'KLayout' / 'asap7.lyp'}")
    lines.append(f"set site asap7sc7p5t")
    lines.append(f"set row_height 0.270")
    lines.append(f"set site_width 0.054")
    for stage, margin in SETUP_MARGIN.items():
        lines.append(f"set setup_margin({stage}) {margin}")
    for stage, margin in HOLD_MARGIN.items():
        lines.append(f"set hold_margin({stage}) {margin}")
    write(out / "tech.tcl", "\n".join(lines) + "\n")
    write(out / "lefs.txt", "\n".join(str(lef) for lef in [tech_lef, *cell_lefs, *macro_lefs]) + "\n")

    # Write the cell lists
    lines = ["# Generated by flow/tech/setup.py from the installed ASAP7 platform; do not edit", ""]
    for name, items in lists.items():
        lines.append(f"set {name} {tcl_list(items)}")
    lines.append(f"array set scan_twin {tcl_list(scan_map)}")
    write(out / "cells.tcl", "\n".join(lines) + "\n")
    print(f"tech: cells.tcl: {len(dont_use)} don't-use patterns, {len(scan_map) // 2} scan twins")

    # Take each layer's resistance from the extraction rules
    # The platform's correlated table has M1 and M2 at 2.3 and 1.6 times the rules' values, which the
    # extracted partition follows exactly.
    layers, vias = layer_rc(platform / "setRC.tcl")
    rules = (platform / "rcx_patterns.rules").read_text()
    reference_c = rule_estimate(rules, 7)[1]
    for metal in range(1, 10):
        name = f"M{metal}"
        resistance, capacitance = rule_estimate(rules, metal)
        if name in ROUTED_LAYER_C:
            layers[name] = (resistance, ROUTED_LAYER_C[name])
        elif name in layers:
            layers[name] = (resistance, layers[name][1])
        else:
            # Scale M7's correlated capacitance by the rules' ratio; the platform has no entry above M7.
            layers[name] = (resistance, layers["M7"][1] * capacitance / reference_c)

    # Write layer and wire RC for the pre-route stages
    # Via resistance stays the platform's, because OpenRCX takes it from these lines too.
    lines = ["# Generated by flow/tech/setup.py from the platform's setRC.tcl and RCX rules and the fitted wire RC; do not edit", ""]
    for layer in sorted(layers):
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for via in sorted(vias):
        lines.append(f"set_layer_rc -via {via} -resistance {vias[via]:.6g}")
    signal = " ".join(f"-{key} {value:.6g}" for key, value in SIGNAL_WIRE_RC.items())
    clock = " ".join(f"-{key} {value:.6g}" for key, value in CLOCK_WIRE_RC.items())
    lines.append(f"set_wire_rc -signal {signal}")
    lines.append(f"set_wire_rc -clock {clock}")
    write(out / "rc.tcl", "\n".join(lines) + "\n")
    print(f"tech: rc.tcl: {len(layers)} layers, {len(vias)} vias, fitted signal and clock wire RC")

    # Write the routing tracks
    tracks = []
    for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        words = line.split()
        if words and words[0] == "make_tracks":
            tracks.append(" ".join(words))
        elif words and not words[0].startswith("#"):
            fail(f"unexpected line in the platform's track file: {line}")
    if not any(track.startswith("make_tracks M9 ") for track in tracks):
        fail("the platform's track file has no M9 tracks")
    lines = ["# Generated by flow/tech/setup.py from the platform's track file; do not edit", ""]
    write(out / "tracks.tcl", "\n".join(lines + tracks) + "\n")
    print(f"tech: tracks.tcl: {len(tracks)} track sets")
    print("tech: done")


if __name__ == "__main__":
    main()
