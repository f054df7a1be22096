#!/usr/bin/env bash
# Prove the invariants that make three of the surviving mutants harmless
#
# Usage: scripts/prove_invariants.sh labels|sign|pairs [bad]
#   labels  group 1 of the demapper never holds a label with bit 4 set
#           (tests/formal/group_labels.sv, bound into soft_demapper at K = 3;
#           the candidate stage's phase input is cut free, so any phase)
#   sign    the header decoder reads its correlation's sign only in a cycle
#           after a transform step (tests/formal/sign_enable.sv, bound into
#           acm_backend)
#   pairs   LLR bit 1 finds a value only in groups 2 and 3 never without
#           groups 0 and 1 finding value 1 (tests/formal/bit_pairs.sv, bound
#           into soft_demapper at K = 3, any phase)
#   bad     the proof's bad input: label bit 3, the sign claim for every
#           step, or the pair claim for LLR bit 2; each must fail
#
# Reads the RTL with the harness bound into it, keeps only the logic that
# feeds the assertions, and runs Yosys's temporal induction from a start of
# zeros with any inputs. Passes only where the log says the induction step is
# proven; a failed base case, an induction that does not close within
# MAX_STEPS, or a Yosys error fails.
set -euo pipefail
cd "$(dirname "$0")/.."

proof=${1:?usage: $0 labels|sign|pairs [bad]}
bad=${2:-}
max_steps=${MAX_STEPS:-20}
demapper="rtl/candidate_group.sv rtl/cos_table.sv rtl/group_distance.sv rtl/group_select.sv"
demapper="$demapper rtl/llr_bit.sv rtl/polar_cordic.sv rtl/soft_demapper.sv"

case $proof in
  labels)
    bit=4
    [ "$bad" = bad ] && bit=3
    claim="bit $bit of group 1's labels is always 0"
    read="read_slang -D LABEL_BIT=$bit -G K=3 --top soft_demapper $demapper tests/formal/group_labels.sv"
    cut="expose -cut w:phi_a"
    asserts=5
    ;;
  sign)
    define=""
    claim="the decoder reads the sign only after a step"
    if [ "$bad" = bad ]; then
      define="-D BAD_SIGN"
      claim="every step follows a step"
    fi
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    read="read_slang $define --top acm_backend $files tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    read="$read tests/formal/cell_stubs.sv tests/formal/sign_enable.sv"
    cut=""
    asserts=6
    ;;
  pairs)
    bit=1
    [ "$bad" = bad ] && bit=2
    claim="LLR bit $bit never finds a value in groups 2 and 3 alone without value 1 in groups 0 and 1"
    read="read_slang -D PAIR_BIT=$bit -G K=3 --top soft_demapper $demapper tests/formal/bit_pairs.sv"
    cut="expose -cut w:phi_a"
    asserts=3
    ;;
  *)
    echo "prove: unknown proof '$proof' (labels, sign or pairs)"
    exit 2
    ;;
esac

out=build/formal/$proof${bad:+_bad}
mkdir -p "$out"
cat > "$out/prove.ys" <<YS
$read
proc
flatten
memory
opt -fast
async2sync
$cut
select -set cone t:\$assert %ci*
delete t:* @cone %d
opt_clean
select -assert-count $asserts t:\$assert
sat -tempinduct -set-init-zero -seq 1 -maxsteps $max_steps -prove-asserts -verify
YS

status=0
TMPDIR=/tmp yosys -q -l "$out/prove.log" -s "$out/prove.ys" > /dev/null 2>&1 || status=$?
if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$out/prove.log"; then
  step=$(grep -o "Trying induction with length [0-9]*" "$out/prove.log" | tail -1 | grep -o "[0-9]*$")
  echo "prove $proof: $claim (induction of length $step, $asserts assertions, log $out/prove.log)"
  exit 0
fi
if grep -q "model found for base case: FAIL" "$out/prove.log"; then
  depth=$(grep -o "base case [0-9]*\]" "$out/prove.log" | tail -1 | grep -o "[0-9]*")
  echo "prove $proof: FAILED, a run from zeros of $depth cycles breaks it: $claim ($out/prove.log)"
elif grep -q "Induction step failed" "$out/prove.log"; then
  echo "prove $proof: FAILED, the induction did not close within $max_steps steps, so nothing is proved ($out/prove.log)"
else
  echo "prove $proof: FAILED, no proof in $out/prove.log (yosys exit $status)"
  tail -3 "$out/prove.log" | sed 's/^/  /'
fi
exit 1
