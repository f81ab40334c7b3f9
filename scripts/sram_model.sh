#!/bin/bash
# -----------------------------------------------------------------------------
# sram_model.sh  Write and read test of the macro models
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
work_dir=${1:?usage: sram_model.sh [--selftest] WORK_DIR}

if [ -z "${SIMULATE:-}" ] || [ ! -x "$SIMULATE" ]; then
  echo "SRAM MODEL FAIL: SIMULATE does not name the simulator wrapper"
  exit 1
fi

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)

# =============================================================================
# Sources
# =============================================================================

ram_model=$root/sim/fakeram_256x128.v
file_model=$root/sim/fakeregfile_128x64.v

# With --selftest the PDK's own 256x128 model, which ORs each write into the
# old word, must fail. Its 128x64 model has other ports and is not tried.
if [ $selftest -eq 1 ]; then
  ram_model=${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x128.v
  if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$ram_model" ]; then
    echo "SRAM MODEL SELFTEST FAIL: no PDK model at $ram_model"
    exit 1
  fi
fi

file_list=$work_dir/files.f
printf '%s\n' "$ram_model" "$file_model" "$root/tests/sram_model_tb.sv" > "$file_list"

# =============================================================================
# Run and verdict
# =============================================================================

log=$work_dir/sram_model.log
timeout 120 "$SIMULATE" "$file_list" sram_model_tb > "$log" 2>&1
status=$?

grep -E '^(mismatch|SRAM MODEL)' "$log"

passed=0
if [ $status -eq 0 ] && grep -q '^SRAM MODEL PASS' "$log" && ! grep -q '^SRAM MODEL FAIL' "$log"; then
  passed=1
fi

if [ $selftest -eq 0 ]; then
  if [ $passed -eq 1 ]; then
    exit 0
  fi
  grep -E '^(ERROR|Error|error)' "$log" | head -20
  echo "sram_model: failed with simulator exit $status, log in $log"
  exit 1
fi

# The self-test passes only when the double write is the reported fault
if [ $passed -eq 0 ] && grep -q '^mismatch fakeram_256x128 word written twice' "$log"; then
  echo "SRAM MODEL SELFTEST PASS: the PDK's model fails the double write"
  exit 0
fi
echo "SRAM MODEL SELFTEST FAIL: the PDK's model was not caught, log in $log"
exit 1
