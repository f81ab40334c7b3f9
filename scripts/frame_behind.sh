#!/bin/bash
# -----------------------------------------------------------------------------
# frame_behind.sh  Framing errors recorded behind a stalled lane
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
work_dir=${1:?usage: frame_behind.sh [--selftest] WORK_DIR}

if [ -z "${SIMULATE:-}" ] || [ ! -x "$SIMULATE" ]; then
  echo "FRAME BEHIND FAIL: SIMULATE does not name the simulator wrapper"
  exit 1
fi

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)
rtl_dir=$root/rtl

# =============================================================================
# Broken copy for the self-test
# =============================================================================

# With --selftest the front end's status count takes the beats where they
# leave the receive slice, as release 1.7 did, so an error beat that waits
# behind a stalled lane is recorded only once that lane has finished.
broken_file=brb_frontend.sv

if [ $selftest -eq 1 ]; then
  cp -r "$root/rtl" "$work_dir/rtl"
  rtl_dir=$work_dir/rtl
  sed -i -e 's/\.beat_accept (arrival\[lane\])/.beat_accept (beat_accept[lane])/' \
         -e 's/\.beat_last   (arrival_last)/.beat_last   (beat_last)/' "$rtl_dir/$broken_file"
  changed=$(diff "$root/rtl/$broken_file" "$rtl_dir/$broken_file" | grep -c '^<')
  if [ "$changed" -ne 2 ]; then
    echo "FRAME BEHIND SELFTEST FAIL: the two port-count connections were not found in $broken_file"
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
  echo "$root/tb/brb_tb.sv"
} > "$file_list"

# =============================================================================
# Runs
# =============================================================================

# A run passes when its last line is BENCH PASS, as in sign-off's bench
passed=0
late_records=0
for kind in early late; do
  log=$work_dir/$kind.log
  (cd "$root" && timeout 600 "$SIMULATE" "$file_list" brb_tb +case=frame_behind +frame_behind=$kind \
     +period_ns=1.0) > "$log" 2>&1
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "frame_behind: $kind passed"
    passed=$((passed + 1))
  else
    grep -E '^(ERROR|BENCH)' "$log" | head -6
    echo "frame_behind: $kind failed with simulator exit $status, log in $log"
  fi
  if grep -q "accepted at cycle .*: \(STATUS\|FRAME_ERRORS\) read" "$log"; then
    late_records=$((late_records + 1))
  fi
done

# =============================================================================
# Verdict
# =============================================================================

if [ $selftest -eq 0 ]; then
  if [ $passed -eq 2 ]; then
    echo "FRAME BEHIND PASS: both errors recorded behind a stalled lane"
    exit 0
  fi
  echo "FRAME BEHIND FAIL: $((2 - passed)) of 2 runs failed"
  exit 1
fi

# The self-test passes only when both runs fail on the late record itself
if [ $passed -eq 0 ] && [ $late_records -eq 2 ]; then
  echo "FRAME BEHIND SELFTEST PASS: the copy that counts at the slice's head fails both runs on the late record"
  exit 0
fi
echo "FRAME BEHIND SELFTEST FAIL: $passed runs passed and $late_records reported the late record, logs in $work_dir"
exit 1
