#!/usr/bin/env bash
# Continuous integration checks
# Each step runs even when an earlier one fails, so one run shows every failure.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, count the result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}

step model make test-model
step function make function-checks
step synthesis make synth
step no-512 make check-no512-synth
step equivalence-synth make equiv-synth
step four-state make xcheck
step proofs make -j2 prove-labels prove-sign
step placement make place
step floorplan make check_floorplan
step scan-shift make scan-shift
step no-512-placed make check-no512
step equivalence-placed make equiv-placed
step early make early
step four-state-netlist make xcheck-netlist

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
