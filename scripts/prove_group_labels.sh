#!/usr/bin/env bash
# Prove that group 1 of the demapper never holds a label with bit 4 set
#
# Usage: scripts/prove_group_labels.sh [LABEL_BIT]
# Reads the demapper's RTL at K = 3 with tests/formal/group_labels.sv bound
# into it, cuts the phase input of the candidate stage free (any phase), keeps
# only the logic that feeds the assertions, and runs Yosys's temporal
# induction from a start of zeros with any inputs. Passes only where the log
# says the induction step is proven; a failed base case, an induction that
# does not close within MAX_STEPS, or a Yosys error fails.
set -euo pipefail
cd "$(dirname "$0")/.."

bit=${1:-4}
max_steps=${MAX_STEPS:-20}
out=build/formal/group_labels_bit$bit
mkdir -p "$out"

files="rtl/candidate_group.sv rtl/cos_table.sv rtl/group_distance.sv rtl/group_select.sv"
files="$files rtl/llr_bit.sv rtl/polar_cordic.sv rtl/soft_demapper.sv tests/formal/group_labels.sv"

cat > "$out/prove.ys" <<YS
read_slang -D LABEL_BIT=$bit -G K=3 --top soft_demapper $files
hierarchy -top soft_demapper
proc
flatten
memory
opt -fast
async2sync
expose -cut w:phi_a
select -set cone t:\$assert %ci*
delete t:* @cone %d
opt_clean
select -assert-count 5 t:\$assert
sat -tempinduct -set-init-zero -seq 1 -maxsteps $max_steps -prove-asserts -verify
YS

status=0
TMPDIR=/tmp yosys -q -l "$out/prove.log" -s "$out/prove.ys" > /dev/null 2>&1 || status=$?
if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$out/prove.log"; then
  step=$(grep -o "Trying induction with length [0-9]*" "$out/prove.log" | tail -1 | grep -o "[0-9]*$")
  echo "group labels: bit $bit of group 1's labels is always 0 (induction of length $step, log $out/prove.log)"
  exit 0
fi
if grep -q "model found for base case: FAIL" "$out/prove.log"; then
  depth=$(grep -o "base case [0-9]*\]" "$out/prove.log" | tail -1 | grep -o "[0-9]*")
  echo "group labels: FAILED, bit $bit of group 1's labels is 1 in a run from zeros of $depth cycles ($out/prove.log)"
elif grep -q "Induction step failed" "$out/prove.log"; then
  echo "group labels: FAILED, the induction did not close within $max_steps steps, so nothing is proved ($out/prove.log)"
else
  echo "group labels: FAILED, no proof in $out/prove.log (yosys exit $status)"
  tail -3 "$out/prove.log" | sed 's/^/  /'
fi
exit 1
