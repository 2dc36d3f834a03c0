#!/usr/bin/env python3
# Candidate hash against the RTL package

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vtep_model as model

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "vtep_pkg.sv"
BANK_COUNTS = (6, 7, 8)
KEY_COUNT = 512
HISTOGRAM_KEYS = 30000

# 0.1% points of chi-square for 5, 6 and 7 degrees of freedom
CHI_SQUARE_LIMIT = {6: 20.52, 7: 22.46, 8: 24.32}

DUMP_PROGRAM = """\
module hash_dump;
  import vtep_pkg::*;
  parameter int COUNT = 1;
  logic [63:0] keys [0:COUNT-1];
  initial begin
    $readmemh("keys.hex", keys);
    for (int i = 0; i < COUNT; i++) begin
      $display("CAND %016h %06h", keys[i], candidates(keys[i][60], keys[i][59:0]));
    end
    $finish;
  end
endmodule
"""


def test_keys(count=KEY_COUNT, seed=1):
    generator = random.Random(seed)
    keys = [(0, 0), (1, 0), (0, model.KEY_MASK), (1, model.KEY_MASK)]

    # Walk a single one through every key bit of both kinds
    for bit in range(model.KEY_BITS):
        keys.append((bit & 1, 1 << bit))

    # Fill up with VNI keys and MAC binding keys
    while len(keys) < count:
        if generator.random() < 0.25:
            keys.append((model.KIND_VNI, generator.getrandbits(24)))
        else:
            keys.append((model.KIND_MAC, generator.getrandbits(model.KEY_BITS)))
    return keys[:count]


def package_for(num_banks, work, package):
    text = package.read_text()
    pattern = r"localparam int NUM_BANKS = \d+;"
    if len(re.findall(pattern, text)) != 1:
        raise RuntimeError(f"{package}: NUM_BANKS declaration not found exactly once")
    text = re.sub(pattern, f"localparam int NUM_BANKS = {num_banks};", text)
    path = work / f"vtep_pkg_{num_banks}.sv"
    path.write_text(text)
    return path


def rtl_candidates(num_banks, keys, work, package=PACKAGE):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} not found")
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the key list and the dump program
    with open(work / "keys.hex", "w") as handle:
        for kind, key in keys:
            handle.write(f"{(kind << model.KEY_BITS) | key:016x}\n")
    program = work / "hash_dump.sv"
    program.write_text(DUMP_PROGRAM)

    # Compile against a copy of the package at this bank count
    image = work / f"hash_dump_{num_banks}.vvp"
    package = package_for(num_banks, work, Path(package).resolve())
    subprocess.run(
        ["iverilog", "-g2012", f"-Phash_dump.COUNT={len(keys)}", "-o", str(image), str(package), str(program)],
        check=True, cwd=work,
    )
    run = subprocess.run(["vvp", "-n", str(image)], check=True, cwd=work, capture_output=True, text=True)

    # Parse every line, and fail on anything missing
    found = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"CAND ([0-9a-f]{16}) ([0-9a-f]{6})", line.strip())
        if match:
            found[int(match.group(1), 16)] = int(match.group(2), 16)
    results = []
    for kind, key in keys:
        word = (kind << model.KEY_BITS) | key
        if word not in found:
            raise RuntimeError(f"no RTL candidates printed for key {word:016x}")
        results.append(found[word])
    return results


def mismatches(num_banks, keys, rtl_results, hasher=model.DEFAULT_HASHER):
    wrong = []
    for (kind, key), rtl in zip(keys, rtl_results):
        expected = model.pack_candidates(*hasher.candidates(kind, key, num_banks))
        if expected != rtl:
            wrong.append((kind, key, expected, rtl))
    return wrong


def histogram(num_banks, seed=1):
    generator = random.Random(seed)
    keys = [generator.getrandbits(model.KEY_BITS) for _ in range(HISTOGRAM_KEYS)]
    return model.bank_histogram(num_banks, keys)


def main():
    parser = argparse.ArgumentParser(description="Compare the Python candidates with vtep_pkg::candidates")
    parser.add_argument("--banks", type=int, nargs="+", default=list(BANK_COUNTS))
    parser.add_argument("--keys", type=int, default=KEY_COUNT)
    parser.add_argument("--package", type=Path, default=PACKAGE)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model" / "hash_check")
    arguments = parser.parse_args()

    keys = test_keys(arguments.keys)
    failed = False
    for num_banks in arguments.banks:
        print(f"hash check: {num_banks} banks, {len(keys)} keys", flush=True)
        rtl_results = rtl_candidates(num_banks, keys, arguments.work, arguments.package)
        wrong = mismatches(num_banks, keys, rtl_results)
        for kind, key, expected, rtl in wrong[:5]:
            print(f"  kind {kind} key {key:015x}: model {expected:06x}, RTL {rtl:06x}")
        print(f"hash check: {num_banks} banks, {len(wrong)} mismatches", flush=True)
        failed |= bool(wrong)

        # Check that both bank choices are uniform
        for name, counts in zip("ab", histogram(num_banks)):
            score = model.chi_square(counts)
            verdict = "uniform" if score < CHI_SQUARE_LIMIT[num_banks] else "NOT UNIFORM"
            print(f"  bank_{name} over {HISTOGRAM_KEYS} keys: {counts}, chi-square {score:.1f}, {verdict}")
            failed |= score >= CHI_SQUARE_LIMIT[num_banks]

    print("hash check FAIL" if failed else "hash check PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
