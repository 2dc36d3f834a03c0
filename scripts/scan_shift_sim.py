#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402
import simulation  # noqa: E402
from simulation import ROOT, CheckError  # noqa: E402

BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.sv"
THREADS = 2
FIRST_STITCHED_STAGE = 7
KNOWN_BITS = 64
TIMEOUT_S = 3600

# Inputs that decide what a chain element shifts
# With scan enable high a scan flop takes SI, so its D pin and the partition's functional inputs are
# left undriven in the simulated netlist and read as unknown.
SHIFT_INPUTS = {"scan_flop": ("SI", "SE", "CLK"), "block": ("scan_in", "scan_en", "core_clk")}

# Icarus lines that the kit's models always give
KIT_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path|Timing checks are not supported")


def say(message):
    print(f"scan: {message}", flush=True)


def pick_database(path):
    if path.is_file() and path.suffix in (".odb", ".v"):
        return path
    stages = []
    for candidate in path.glob("*.odb"):
        match = re.match(r"(\d+)_", candidate.name)
        if match and int(match.group(1)) >= FIRST_STITCHED_STAGE:
            stages.append((int(match.group(1)), candidate))
    if not stages:
        raise CheckError(f"no stitched database (stage {FIRST_STITCHED_STAGE} or later) in {path}")
    latest = max(stages)[1]
    newer = [candidate.name for _, candidate in stages if candidate.stat().st_mtime > latest.stat().st_mtime]
    if newer:
        say(f"note: {latest.name} is older than {', '.join(sorted(newer))}, so the flow may be running")
    return latest


def write_netlist(database, work):
    target = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database.resolve()}}}\nwrite_verilog {{{target.resolve()}}}\n")
    simulation.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
                   work / "write_netlist.log", TIMEOUT_S)
    if not target.is_file() or target.stat().st_size == 0:
        raise CheckError(f"openroad wrote no netlist from {database}")
    return target


class Chains:
    """Scan chains of one netlist module, traced from scan_in to scan_out."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(self.find(bit), []).append((instance, pin))
        for port, direction in module.directions.items():
            if direction == "output" and port == "scan_out":
                for bit in netlist.port_bits(module, port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def kind(self, instance):
        if instance.cell in self.blocks:
            return "block"
        match = re.match(r"(\w+)_ASAP7_75t_(?:R|L|SL)$", instance.cell)
        if not match or match.group(1) not in self.cells:
            return "other"
        base = match.group(1)
        if base.startswith("SDF"):
            return "scan_flop"
        if base.startswith(("DLL", "DHL")):
            return "latch"
        return self.cells[base]["kind"]

    def direction(self, instance, pin):
        if instance.cell in self.blocks:
            return self.blocks[instance.cell]["directions"].get(pin)
        match = re.match(r"(\w+)_ASAP7_75t_(?:R|L|SL)$", instance.cell)
        if match and match.group(1) in self.cells:
            return self.cells[match.group(1)]["directions"].get(pin)
        return None

    def scan_flops(self):
        return [instance for instance in self.module.instances if self.kind(instance) == "scan_flop"]

    def flop_count(self):
        count = len(self.scan_flops())
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                count += self.blocks[instance.cell]["flops"]
        return count

    def follow(self, start):
        """Return the scan inputs and outputs that a net reaches through buffers, inverters and lockup latches."""
        reached = []
        queue = [(self.find(start), 0, 0, 0)]
        seen = set()
        while queue:
            net, inversions, latches, buffers = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                reached.append(("port", port, inversions, latches, buffers))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = self.find(instance.pins["Y"][0])
                    queue.append((output, inversions + (kind == "inverter"), latches, buffers + 1))
                elif kind == "latch" and pin == "D":
                    queue.append((self.find(instance.pins["Q"][0]), inversions, latches + 1, buffers))
                elif kind == "scan_flop" and pin == "SI":
                    reached.append(("flop", instance, inversions, latches, buffers))
                elif kind == "block" and pin == "scan_in":
                    reached.append(("block", instance, inversions, latches, buffers))
        return reached

    def trace(self, scan_in, scan_out):
        """Return the chain from scan_in to scan_out, or raise CheckError where it breaks."""
        chain = {"elements": [], "length": 0, "inversions": 0, "latches": 0, "buffers": 0}
        net = scan_in
        last = scan_in
        visited = set()
        while True:
            reached = self.follow(net)
            if not reached:
                raise CheckError(f"the chain ends after {display(last)}, whose output reaches no scan input")
            if len(reached) > 1:
                names = ", ".join(display(hit[1]) for hit in reached[:4])
                raise CheckError(f"the chain forks after {display(last)} into {names}")
            kind, target, inversions, latches, buffers = reached[0]
            chain["inversions"] += inversions
            chain["latches"] += latches
            chain["buffers"] += buffers
            if kind == "port":
                if target != scan_out:
                    raise CheckError(f"the chain leaves at {target}, not at {scan_out}")
                return chain
            if id(target) in visited:
                raise CheckError(f"the chain runs in a loop at {display(target)}")
            visited.add(id(target))
            chain["elements"].append(target)
            if kind == "flop":
                chain["length"] += 1
                output = "QN" if "QN" in target.pins else "Q"
                chain["inversions"] += output == "QN"
                net = target.pins[output][0]
            else:
                block = self.blocks[target.cell]
                chain["length"] += block["flops"]
                chain["inversions"] += block["inversions"]
                net = target.pins["scan_out"][0]
            last = target


def shift_cone(text, module, chains):
    """Return the netlist text without the cells that no scan flop, partition or scan_out depends on while shifting."""
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if chains.direction(instance, pin) == "output":
                for bit in bits:
                    drivers[chains.find(bit)] = instance

    # Walk back from the chain elements and scan_out through every input of the cells on the way
    queue = [instance for instance in module.instances if chains.kind(instance) in SHIFT_INPUTS]
    queue += [drivers[chains.find(bit)] for bit in netlist.port_bits(module, "scan_out")
              if chains.find(bit) in drivers]
    kept = set()
    while queue:
        instance = queue.pop()
        if id(instance) in kept:
            continue
        kept.add(id(instance))
        wanted = SHIFT_INPUTS.get(chains.kind(instance))
        for pin, bits in instance.pins.items():
            if chains.direction(instance, pin) != "input" or (wanted and pin not in wanted):
                continue
            for bit in bits:
                driver = drivers.get(chains.find(bit))
                if driver is not None and id(driver) not in kept:
                    queue.append(driver)

    # Cut the other instances out of the text
    pieces = []
    position = 0
    for instance in sorted(module.instances, key=lambda instance: instance.start):
        if id(instance) not in kept:
            pieces.append(text[position:instance.start])
            position = instance.end
    pieces.append(text[position:])
    return "".join(pieces), len(module.instances) - len(kept)


def display(target):
    name = target if isinstance(target, str) else target.name
    return name.lstrip("\\")


def thue_morse(index):
    return bin(index).count("1") & 1


def apply_case(text, module, traced, case):
    """Edit one chain link of the netlist text as a bad-input case describes."""
    chain = traced[case.get("chain", 0)]
    if chain is None:
        raise CheckError("the case needs a chain that traces in the clean netlist")
    flops = chain["elements"]
    edit = case["edit"]

    # Collect the pin changes per instance
    changes = {}
    if edit == "tie_scan_input":
        changes[flops[case["position"]].name] = {"SI": "1'b0"}
    elif edit == "tie_scan_enable":
        changes[flops[case["position"]].name] = {"SE": "1'b0"}
    elif edit == "swap_scan_inputs":
        first, second = (flops[position] for position in case["positions"])
        changes[first.name] = {"SI": second.pins["SI"][0]}
        changes[second.name] = {"SI": first.pins["SI"][0]}
    else:
        raise CheckError(f"unknown case edit {edit}")

    # Rewrite each changed instance from its own span of the text
    instances = {instance.name: instance for instance in module.instances}
    pieces = []
    position = 0
    for name in sorted(changes, key=lambda key: instances[key].start):
        instance = instances[name]
        statement = text[instance.start:instance.end]
        for pin, net in changes[name].items():
            statement, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}({net} )", statement)
            if count != 1:
                raise CheckError(f"cannot edit pin {pin} of {display(name)}")
        pieces.append(text[position:instance.start])
        pieces.append(statement)
        position = instance.end
        say(f"case: {edit} on {display(name)} ({', '.join(changes[name])})")
    pieces.append(text[position:])
    return "".join(pieces)


def simulate(design, netlist_path, traced, simulated, chain_count, work, models, blocks):
    """Shift a Thue-Morse pattern through the chains in Icarus; return (passed, failed)."""
    longest = max(traced[index]["length"] for index in simulated)
    cycles = longest + KNOWN_BITS
    offsets = [1 + 211 * index for index in range(chain_count)]
    pattern = work / "pattern.mem"
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            bits = [thue_morse(cycle + offsets[index]) for index in range(chain_count)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Compile the netlist, the partition netlist under it and the kit's cells
    log = work / "scan_out.log"
    sources = [str(netlist_path)]
    sources += [str(block["netlist"]) for block in blocks.values() if block["netlist"] != netlist_path]
    sources += models["files"] + [str(SRAM_MODEL), str(BENCH)]
    defines = [f"-DSCAN_CHAINS={chain_count}", f"-DSCAN_DEPTH={cycles}",
               f"-DSCAN_PATTERN=\"{pattern.resolve()}\"", f"-DSCAN_LOG=\"{log.resolve()}\""]
    if design == "vtep_learner":
        defines.append("-DSCAN_LEARNER")
    say(f"{design}: compiling with iverilog")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan.vvp")] + defines + sources
    output = simulation.run(command, work / "iverilog.log", TIMEOUT_S)
    unexpected = [line for line in output.splitlines() if line.strip() and not KIT_NOISE.search(line)]
    if unexpected:
        say(f"{design}: {len(unexpected)} iverilog messages, see {work / 'iverilog.log'}")

    # Shift the pattern through
    say(f"{design}: shifting {cycles} cycles")
    output = simulation.run(["vvp", "-n", str(work / "scan.vvp"), f"+cycles={cycles}"], work / "vvp.log",
                            TIMEOUT_S, echo=re.compile(r"^scan:"))
    if "scan: shift done" not in output:
        raise CheckError(f"the shift simulation did not finish, see {work / 'vvp.log'}")
    samples = log.read_text().split()
    if len(samples) != cycles:
        raise CheckError(f"{log} has {len(samples)} samples, expected {cycles}")

    # Compare each chain with the pattern
    # The output must stay unknown for the chain length less one cycle, so the first known bit fixes the length.
    passed = 0
    failed = 0
    for index in simulated:
        chain = traced[index]
        length = chain["length"]
        polarity = chain["inversions"] & 1
        observed = [sample[len(sample) - 1 - index] for sample in samples]
        early = [cycle for cycle in range(length - 1) if observed[cycle] not in "xX"]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if observed[cycle] != str(thue_morse(cycle - length + 1 + offsets[index]) ^ polarity)]
        if early or wrong:
            detail = []
            if early:
                detail.append(f"known after {early[0] + 1} cycles, before the chain length")
            if wrong:
                detail.append(f"{len(wrong)} of {cycles - length + 1} bits wrong, first after {wrong[0] + 1} cycles")
            say(f"{design}: chain {index}: length {length}, inversions {chain['inversions']}: FAIL, "
                + ", ".join(detail))
            failed += 1
        else:
            say(f"{design}: chain {index}: length {length}, inversions {chain['inversions']} "
                f"({'inverting' if polarity else 'non-inverting'}): PASS")
            passed += 1
    return passed, failed


def check_design(design, database, work, models, blocks, case):
    """Trace and simulate every chain of one design; return (passed, failed, summary for a parent)."""
    work.mkdir(parents=True, exist_ok=True)
    if database.suffix == ".v":
        say(f"{design}: netlist {database}")
        netlist_path = database
    else:
        say(f"{design}: database {database}")
        netlist_path = write_netlist(database, work)
    text = netlist_path.read_text()
    modules = netlist.read_modules(text)
    if design not in modules:
        raise CheckError(f"{netlist_path} holds no module {design}")
    module = modules[design]
    say(f"{design}: netlist {netlist_path} with {len(module.instances)} instances")

    # Trace every chain
    scan_ins = netlist.port_bits(module, "scan_in")[::-1]
    scan_outs = netlist.port_bits(module, "scan_out")[::-1]
    if len(scan_ins) != len(scan_outs):
        raise CheckError(f"{design} has {len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")

    def trace_all(chains):
        traced, problems = [], []
        for index, (scan_in, scan_out) in enumerate(zip(scan_ins, scan_outs)):
            try:
                traced.append(chains.trace(scan_in, scan_out))
            except CheckError as error:
                traced.append(None)
                problems.append((index, str(error)))
        return traced, problems

    cells = models["cells"]
    if any(instance.cell == "vtep_bank" for instance in module.instances) and "vtep_bank" not in blocks:
        raise CheckError(f"{design} holds partitions, but the partition's own chain did not pass")
    chains = Chains(module, cells, blocks)
    traced, problems = trace_all(chains)

    # Plant a bad-input case in a copy of the netlist
    if case:
        if case["design"] != design:
            raise CheckError(f"the case is for {case['design']}, not {design}")
        text = apply_case(text, module, traced, case)
        netlist_path = work / "netlist_case.v"
        netlist_path.write_text(text)
        module = netlist.read_modules(text)[design]
        chains = Chains(module, cells, blocks)
        traced, problems = trace_all(chains)

    simulation.check_register_models(cells, simulation.netlist_cell_types(text))
    passed = 0
    failed = 0
    excluded = set()
    for index, message in problems:
        say(f"{design}: chain {index}: FAIL, {message}")
        excluded.add(index)
        failed += 1
    for index, chain in enumerate(traced):
        if chain:
            say(f"{design}: chain {index}: traced {chain['length']} flops, {chain['inversions']} inversions, "
                f"{chain['buffers']} buffers and inverters in links, {chain['latches']} lockup latches")

    # Check that every scan flop sits on one chain
    total = chains.flop_count()
    on_chains = sum(chain["length"] for chain in traced if chain)
    if not problems and on_chains != total:
        say(f"{design}: FAIL, the database has {total} scan flops and the chains hold {on_chains}")
        failed += 1
    else:
        say(f"{design}: {total} scan flops in the database")

    # Check that chain i of the top runs through u_bank{i} only
    if design == "vtep_learner":
        for index, chain in enumerate(traced):
            if not chain:
                continue
            banks = set()
            for element in chain["elements"]:
                match = re.match(r"\\?u_bank(\d+)\b", element.name)
                if match:
                    banks.add(int(match.group(1)))
            if banks != {index}:
                say(f"{design}: chain {index}: FAIL, runs through partitions {sorted(banks)}")
                excluded.add(index)
                failed += 1

    # Leave out the logic that cannot reach a chain
    # Every shifted bit also toggles the functional logic behind its flop, which took about half of
    # the simulation time on the placed top (28 minutes for 3,536 cycles with it, 13 without).
    shift_text, removed = shift_cone(text, module, chains)
    shift_path = work / "netlist_shift.v"
    shift_path.write_text(shift_text)
    say(f"{design}: {removed} of {len(module.instances)} instances reach no chain element and are left out")

    # Simulate the chains that traced
    simulated = [index for index, chain in enumerate(traced) if chain and index not in excluded]
    if simulated:
        ok, bad = simulate(design, shift_path, traced, simulated, len(scan_ins), work, models, blocks)
        passed += ok
        failed += bad

    summary = None
    if len(traced) == 1 and traced[0] and not failed:
        summary = {"flops": traced[0]["length"], "inversions": traced[0]["inversions"],
                   "directions": module.directions, "netlist": shift_path}
    return passed, failed, summary


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched database.")
    parser.add_argument("designs", nargs="+", metavar="DESIGN=PATH",
                        help="design and its database or netlist, or its build folder (the latest stage from 7 on)")
    parser.add_argument("--work", default="build/checks/scan", help="work folder")
    parser.add_argument("--case", help="bad-input case to plant in a copy of the netlist")
    arguments = parser.parse_args()

    work = ROOT / arguments.work
    passed = 0
    failed = 0
    blocks = {}
    try:
        case = json.loads(Path(arguments.case).read_text()) if arguments.case else None
        cells, files = simulation.prepare(work / "cells")
        models = {"cells": cells, "files": files}
        for item in arguments.designs:
            design, _, path = item.partition("=")
            database = pick_database(ROOT / path)
            design_case = case if case and case["design"] == design else None
            ok, bad, summary = check_design(design, database, work / design, models, blocks, design_case)
            passed += ok
            failed += bad
            if design == "vtep_bank" and summary:
                blocks["vtep_bank"] = summary
    except CheckError as error:
        say(f"cannot run: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 2
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
