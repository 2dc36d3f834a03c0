#!/usr/bin/env bash
# Integration steps with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and keep its log
run_step() {
  local name=$1
  shift
  local log="build/ci/${name//\//_}.log"
  local start=$SECONDS
  echo "ci: start $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

for step in "$@"; do
  case $step in
    ci/lock) run_step "$step" signoff lock ;;
    ci/model) run_step "$step" python3 -m pytest -q tests/test_model.py ;;
    ci/hash) run_step "$step" make hash-check ;;
    ci/bank-unit) run_step "$step" make bank-unit ;;
    ci/engine-unit) run_step "$step" make engine-unit ;;
    ci/smoke) run_step "$step" make learner-smoke ;;
    ci/bench-learner) run_step "$step" signoff run signoff/vtep_learner.toml -j 8 --only lock,design,bench,coverage,mutants,faults,record --out build/ci/signoff-learner ;;
    ci/crossing) run_step "$step" make sim SIM_RUNS="core_reset cfg_reset both_resets" ;;
    ci/bench-bank) run_step "$step" signoff run signoff/vtep_bank.toml --only lock,design,bench,record --out build/ci/signoff-bank ;;
    ci/flow) run_step "$step" bash .ci/flow_check.sh ;;
    ci/xcheck) run_step "$step" make reset-xcheck ;;
    ci/scan) run_step "$step" make scan-sim SCAN_DESIGNS=vtep_bank=build/vtep_bank ;;
    ci/check-cases-sim) run_step "$step" make check-cases-sim ;;
    *) echo "ci: unknown step $step"; failed=$((failed + 1)); failures+=("$step") ;;
  esac
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
