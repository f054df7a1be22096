#!/usr/bin/env bash
# Continuous integration checks
# Each step runs even when an earlier one fails, so one run shows every failure.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(model function synthesis no-512 equivalence-synth eco-reference four-state reset-edges reset-edges-bad proofs
  placement eco-plan floorplan scan-shift spare-scan-bad no-512-placed equivalence-placed early four-state-netlist)

# Clear the results of an earlier run
mkdir -p build/ci
rm -f build/ci/*.result

# Run one step, keep its log and its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
  fi
}

# Start the sign-off source checks beside the other steps
# They need no build result and take longest, mostly in the mutant runs.
# They run with THREADS (4) threads, while the other steps run one tool at a
# time with two single-threaded proofs or synthesis and placement at
# FLOW_THREADS (8), so the run stays within 15 threads.
step function make function-checks &
function_pid=$!

# Run the other steps in order
step model make test-model
step synthesis make synth
step no-512 make check-no512-synth
step equivalence-synth make equiv-synth

# Run the test ECO on the synthesized netlist
# The patch planner follows on the placed netlist. The ECO stage needs a
# routed database, which CI does not build, so it is not run here.
eco=(make ECO_SETTINGS=tests/eco/settings.mk)
step eco-reference "${eco[@]}" eco-registers-check eco-reference eco-reference-bad-inputs eco-prove-reference

step four-state make xcheck
step reset-edges make reset-edges
step reset-edges-bad make reset-edges BAD=1
step proofs make -j2 prove-labels prove-sign prove-pairs
step placement make place
step eco-plan "${eco[@]}" eco-plan
step floorplan make check_floorplan
step scan-shift make scan-shift
step spare-scan-bad make spare-scan-bad-inputs
step no-512-placed make check-no512
step equivalence-placed make equiv-placed
step early make early
step four-state-netlist make xcheck-netlist

wait "$function_pid"

# Count the results
# A step that left no result counts as failed.
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  result=
  seconds=
  if [ -r "build/ci/$name.result" ]; then
    read -r result seconds < "build/ci/$name.result"
  fi
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  failures+=("$name")
  echo "ci: $name FAILED (${seconds:-no result}${seconds:+ s}), last lines of build/ci/$name.log:"
  tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/  | /'
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
