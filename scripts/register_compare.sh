#!/bin/bash
# -----------------------------------------------------------------------------
# register_compare.sh  Register values of a base tree against the checkout
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
work_dir=${1:?usage: register_compare.sh [--selftest] WORK_DIR}
base_revision=${COMPARE_BASE:-}
base_folder=${COMPARE_BASE_DIR:-}
patches=${COMPARE_PATCHES:-}
runs=${COMPARE_RUNS:-}
jobs=${COMPARE_JOBS:-1}

if [ -z "${SIMULATE_TRACE:-}" ] || [ ! -x "$SIMULATE_TRACE" ]; then
  echo "REGISTER COMPARE ERROR: SIMULATE_TRACE does not name the simulator wrapper"
  exit 2
fi
export SIMULATE_TRACE

if [ $selftest -eq 0 ] && { [ -n "$base_revision" ] && [ -n "$base_folder" ] || \
                            [ -z "$base_revision$base_folder" ]; }; then
  echo "REGISTER COMPARE ERROR: give COMPARE_BASE=REVISION or COMPARE_BASE_DIR=FOLDER"
  exit 2
fi

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)

# =============================================================================
# Self-test
# =============================================================================

# The checkout is compared with two copies of its RTL over the workload run:
# an unchanged copy must pass, and a copy whose dispatch register of each lane
# stream loads every cycle must fail on that register. The bench passes on
# both copies, since the lane reads the dispatch data only with its valid.
if [ $selftest -eq 1 ]; then
  broken_file=brb_frontend_dispatch.sv
  broken_line="    .enable      (take | ~reset_n),"
  for copy in same broken; do
    mkdir -p "$work_dir/$copy"
    cp -r "$root/rtl" "$work_dir/$copy/rtl"
  done
  python3 - "$work_dir/broken/rtl/$broken_file" "$broken_line" <<'EOF' || exit 2
import sys
path, line = sys.argv[1], sys.argv[2]
text = open(path).read()
if text.count(line + "\n") != 1:
    sys.exit(f"register_compare.sh: '{line.strip()}' not found exactly once in {path}")
open(path, "w").write(text.replace(line + "\n", "    .enable      (1'b1),\n"))
EOF

  python3 "$root/scripts/register_compare.py" --design "$root/design.json" --base-root "$root" \
    --work-root "$work_dir/same" --runs 1 --start-edge "${COMPARE_START_EDGE:-0}" \
    --out "$work_dir/same" > "$work_dir/same.log" 2>&1
  same_status=$?
  python3 "$root/scripts/register_compare.py" --design "$root/design.json" --base-root "$root" \
    --work-root "$work_dir/broken" --runs 1 --start-edge "${COMPARE_START_EDGE:-0}" \
    --out "$work_dir/broken" > "$work_dir/broken.log" 2>&1
  broken_status=$?
  grep -E "^REGISTER COMPARE|dispatch_data: first" "$work_dir/same.log" "$work_dir/broken.log"

  if [ $same_status -eq 0 ] && [ $broken_status -eq 1 ] && \
     grep -q "u_dispatch.dispatch_data: first" "$work_dir/broken.log"; then
    echo "REGISTER COMPARE SELFTEST PASS: the copy passes, and the copy whose dispatch register loads every cycle fails"
    exit 0
  fi
  echo "REGISTER COMPARE SELFTEST FAIL: exits $same_status and $broken_status, logs in $work_dir"
  exit 1
fi

# =============================================================================
# Base tree
# =============================================================================

# A revision of this repository or a folder, copied into the build folder,
# with the patches applied in order. A patch is taken from the base where it
# holds one of that path, else from the checkout.
base=$work_dir/base-tree
mkdir -p "$base"
if [ -n "$base_revision" ]; then
  git -C "$root" archive "$base_revision" | tar -x -C "$base" || {
    echo "REGISTER COMPARE ERROR: cannot extract revision $base_revision"; exit 2; }
else
  [ -d "$base_folder/rtl" ] || { echo "REGISTER COMPARE ERROR: $base_folder holds no rtl folder"; exit 2; }
  cp -r "$base_folder/." "$base/"
fi

for patch_file in $patches; do
  if [ -f "$base/$patch_file" ]; then
    source_patch=$base/$patch_file
  else
    source_patch=$root/$patch_file
  fi
  patch -p1 -s -d "$base" < "$source_patch" || {
    echo "REGISTER COMPARE ERROR: $patch_file does not apply to the base"; exit 2; }
  echo "register-compare: applied $patch_file"
done

# =============================================================================
# Comparison
# =============================================================================

python3 "$root/scripts/register_compare.py" --design "$root/design.json" --base-root "$base" \
  ${runs:+--runs "$runs"} --start-edge "${COMPARE_START_EDGE:-0}" --jobs "$jobs" --out "$work_dir"
