#!/bin/bash
# -----------------------------------------------------------------------------
# xcheck.sh  Four-state reset simulation of brb_top
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
work_dir=${1:?usage: xcheck.sh [--selftest] WORK_DIR}

if [ -z "${SIMULATE:-}" ] || [ ! -x "$SIMULATE" ]; then
  echo "XCHECK FAIL: SIMULATE does not name the simulator wrapper"
  exit 1
fi

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)
rtl_dir=$root/rtl

# =============================================================================
# Broken copy for the self-test
# =============================================================================

# With --selftest the frontend's dispatch_valid loses its reset. It then
# stays unknown until the first clock after the partition reset ends, which
# is several cycles after rst_n rises because of the synchronizer and the
# reset registers.
broken_file=brb_frontend_dispatch.sv
broken_line="dispatch_valid <= 1'b0;"

if [ $selftest -eq 1 ]; then
  cp -r "$root/rtl" "$work_dir/rtl"
  rtl_dir=$work_dir/rtl
  sed -i "/^ *${broken_line}\$/d" "$rtl_dir/$broken_file"
  removed=$(diff "$root/rtl/$broken_file" "$rtl_dir/$broken_file" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "XCHECK SELFTEST FAIL: '$broken_line' not found exactly once in $broken_file"
    exit 1
  fi
fi

# =============================================================================
# Sources
# =============================================================================

# Packages ahead of the modules that import them
file_list=$work_dir/files.f
{
  echo "$rtl_dir/brb_pkg.sv"
  ls "$rtl_dir"/*_pkg.sv | grep -v '/brb_pkg\.sv$'
  ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$'
  ls "$root"/sim/*.v
  echo "$root/tests/xcheck_tb.sv"
} > "$file_list"

# =============================================================================
# Run and verdict
# =============================================================================

log=$work_dir/xcheck.log
timeout 300 "$SIMULATE" "$file_list" xcheck_tb > "$log" 2>&1
status=$?

grep -E '^(unknown|XCHECK)' "$log"

passed=0
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
  passed=1
fi

if [ $selftest -eq 0 ]; then
  if [ $passed -eq 1 ]; then
    exit 0
  fi
  grep -E '^(ERROR|Error|error)' "$log" | head -20
  echo "xcheck: failed with simulator exit $status, log in $log"
  exit 1
fi

# The self-test passes only when the broken flop itself is reported
if [ $passed -eq 0 ] && grep -q '^unknown u_frontend.dispatch_valid ' "$log"; then
  echo "XCHECK SELFTEST PASS: the copy without the dispatch_valid reset fails"
  exit 0
fi
echo "XCHECK SELFTEST FAIL: the copy without the dispatch_valid reset was not caught, log in $log"
exit 1
