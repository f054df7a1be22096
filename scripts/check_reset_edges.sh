#!/bin/bash
# Reset edges of crossing registers

set -euo pipefail

usage() {
  echo "usage: $0 [rtl | bad]" >&2
  echo "  RESET_EDGES_SIM must hold the simulator command" >&2
  exit 2
}

mode=${1:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${RESET_EDGES_SIM:-}" ]; then
  echo "check_reset_edges: RESET_EDGES_SIM is not set, run it through make reset-edges" >&2
  usage
fi

pdk_root=${PDK_ROOT:-/opt/pdk}
cell_dir=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bank_model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
harness=tests/resets/reset_edges_tb.sv
patch_file=eco/read_resets/before.patch
work=build/reset_edges/$mode

for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$bank_model" "$harness" "$patch_file"; do
  if [ ! -r "$file" ]; then
    echo "check_reset_edges: $file: cannot be read" >&2
    exit 2
  fi
done

rm -rf "$work"
mkdir -p "$work"

# Pick the design sources
# The bad input is the RTL from before the read resets: fetch_hold, fetch_word and
# hdr_min reset straight from the synchronizers.
case $mode in
  rtl)
    design=(rtl/*.sv)
    ;;
  bad)
    cp -r rtl "$work/rtl"
    if ! patch -p1 -F0 -N --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
      cat "$work/patch.log"
      echo "check_reset_edges: bad: $patch_file does not apply to rtl/" >&2
      exit 1
    fi
    cat "$work/patch.log"
    design=("$work"/rtl/*.sv)
    ;;
  *)
    usage
    ;;
esac

list=$work/files.f
log=$work/reset_edges.log

# Write the file list
# The clock gates are cells, which simulate only with FUNCTIONAL defined and an empty UNIT_DELAY.
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "-v $cell_dir/primitives.v"
  echo "-v $cell_dir/sky130_fd_sc_hd.v"
  echo "-v $bank_model"
  printf '%s\n' "${design[@]}"
  echo "$harness"
} > "$list"

echo "check_reset_edges: $mode, ${#design[@]} design files, log in $log"

# Run the bench
status=0
$RESET_EDGES_SIM -f "$list" 2>&1 | tee "$log" || status=$?

passed=0
if [ "$status" -eq 0 ] && grep -q '^RESET EDGES PASS' "$log"; then
  passed=1
fi

if [ "$mode" = rtl ]; then
  if [ "$passed" -eq 1 ]; then
    echo "check_reset_edges: rtl: pass"
    exit 0
  fi
  echo "check_reset_edges: rtl: FAIL (exit $status)"
  exit 1
fi

# Require the bad input to fail on each register that the read resets mend
if [ "$passed" -eq 1 ]; then
  echo "check_reset_edges: bad: FAILED, the bench passed the RTL without the read resets"
  exit 1
fi
if ! grep -q '^RESET EDGES FAIL' "$log"; then
  echo "check_reset_edges: bad: FAILED, the bench gave no result (exit $status)"
  exit 1
fi
missing=0
for register in u_frame_control.fetch_hold u_frame_control.fetch_word u_axi_slave.hdr_min; do
  if ! grep -q "^reset_edges: $register changed between" "$log"; then
    echo "check_reset_edges: bad: FAILED, no change of $register between clock edges was reported"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "check_reset_edges: bad: the RTL without the read resets failed as it must"
exit 0
