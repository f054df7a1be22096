#!/usr/bin/env bash
# Continuous integration checks
# Each step runs even when an earlier one fails, so one run shows every failure.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(eco-source model function eco-function synthesis no-512 equivalence-synth eco-reference eco-prove-reference
  four-state proofs placement floorplan scan-shift no-512-placed equivalence-placed early four-state-netlist)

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

# Make the patched copy first
# The ECO's source checks in the background and its reference netlist in the
# foreground both read it, and neither may make it while the other reads.
step eco-source make eco-source

# Start the sign-off source checks beside the other steps
# They need no build result and take longest, mostly in the mutant runs. The
# release's configuration runs with THREADS (4) threads and the ECO's, on the
# patched copy of the RTL and bench, with 3, while the other steps run one
# tool at a time with two single-threaded proofs or synthesis and placement
# at FLOW_THREADS (8), so the run stays within 15 threads.
step function make function-checks &
function_pid=$!
step eco-function make eco-function-checks THREADS=3 &
eco_function_pid=$!

# Run the other steps in order
step model make test-model
step synthesis make synth
step no-512 make check-no512-synth
step equivalence-synth make equiv-synth
step eco-reference make eco-reference eco-reference-bad-inputs
step eco-prove-reference make eco-prove-reference
step four-state make xcheck
step proofs make -j2 prove-labels prove-sign prove-pairs
step placement make place
step floorplan make check_floorplan
step scan-shift make scan-shift
step no-512-placed make check-no512
step equivalence-placed make equiv-placed
step early make early
step four-state-netlist make xcheck-netlist

wait "$function_pid" "$eco_function_pid"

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
