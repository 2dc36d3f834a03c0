#!/usr/bin/env python3
# Bad-input cases of the simulation checks

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_FAILED = 1


def command_for(case, name):
    work = f"build/checks/cases/{name}"
    if case["check"] == "scan-sim":
        design = case["design"]
        return ["python3", "scripts/scan_shift_sim.py", f"{design}=build/{design}", "--case",
                f"tests/cases/{name}.json", "--work", work]
    return ["python3", "scripts/reset_xcheck.py", "--patch", case["patch"], "--work", work] + case["runs"]


def main():
    cases = []
    for path in sorted((ROOT / "tests" / "cases").glob("*.json")):
        case = json.loads(path.read_text())
        if case.get("check") in ("scan-sim", "reset-xcheck"):
            cases.append((path.stem, case))
    if not cases:
        print("cases: no cases found in tests/cases")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for name, case in cases:
        print(f"cases: {name}: {case['about']}", flush=True)
        command = command_for(case, name)
        print(f"cases: {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        log = ROOT / "build" / "checks" / "cases" / f"{name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        log.write_text(result.stdout + result.stderr)

        # Require a check failure with the expected report, not a run that could not be made
        found = re.search(case["expect"], result.stdout)
        if result.returncode == CHECK_FAILED and found:
            print(f"cases: {name}: PASS, the check failed and reported: {found.group(0)}", flush=True)
            passed += 1
        else:
            print(f"cases: {name}: FAIL, status {result.returncode}, expected report "
                  f"{'found' if found else 'missing'}; see {log}", flush=True)
            for line in result.stdout.splitlines()[-6:]:
                print("  " + line, flush=True)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
