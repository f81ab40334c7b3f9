#!/bin/bash
# -----------------------------------------------------------------------------
# gating_check.sh  Clock gate and held operand bounds on the workload
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: gating_check.sh [--selftest] WORK_DIR [NETLIST ...]"
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
work_dir=${1:?$usage}
shift
netlists=("$@")

fail() {
  echo "GATING CHECK FAIL: $*"
  exit 1
}

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)
rtl_dir=$root/rtl

# =============================================================================
# Broken copy for the self-test
# =============================================================================

# With --selftest the lane's blend gate is enabled in every cycle, in all four
# copies. The blend registers keep their load enables, so the bench itself
# still passes and only the gate's bound can catch the copy.
broken_gate="u_lane[0-3].u_blend_gate"
broken_file=brb_lane.sv
broken_from="(blend_active || !rst_n_q)"
broken_to="(1'b1)"

if [ $selftest -eq 1 ]; then
  [ ${#netlists[@]} -eq 0 ] || fail "the self-test runs on the RTL alone"
  cp -r "$root/rtl" "$work_dir/rtl"
  rtl_dir=$work_dir/rtl
  perl -i -pe "s/(\.enable\s*)\Q$broken_from\E/\${1}$broken_to/" "$rtl_dir/$broken_file"
  changed=$(diff "$root/rtl/$broken_file" "$rtl_dir/$broken_file" | grep -c '^<')
  [ "$changed" -eq 1 ] || fail "the enable $broken_from is not found exactly once in $broken_file"
fi

# =============================================================================
# Sources
# =============================================================================

# A netlist stands in for the RTL of the module that it defines. The kit's
# models then serve its cells and the RTL's clock gates. They cover the R
# cells only, and the L and SL cells of the same name have the same function,
# so the copies name the R cell instead. The flow sizes the partitions' clock
# gates to ICGx2, which has the pins and function of ICGx1, so the copies name
# ICGx1 and its monitor binds to every gate.
replaced=""
cell_models=""
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist at $netlist"
  module=$(grep -m1 -oE '^module +brb_[a-z_]+' "$netlist" | awk '{ print $2 }')
  case "$module" in
    brb_lane|brb_frontend) ;;
    *) fail "$netlist defines no partition that this check can replace" ;;
  esac
  replaced="$replaced $module"
  sed -E -e 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' \
    -e 's/\bICGx[0-9]+_ASAP7_75t_R\b/ICGx1_ASAP7_75t_R/g' "$netlist" > "$work_dir/$module.v"
done
if [ -n "$replaced" ]; then
  cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  cell_models=$(ls "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v 2>/dev/null)
  [ "$(echo "$cell_models" | grep -c .)" -eq 5 ] || fail "the kit's five cell model files are not in $cell_dir"
fi

# Packages ahead of the modules that import them, and the bench's plusargs
# for the sustained workload, the run that the bounds are given for
file_list=$work_dir/files.f
{
  echo "$rtl_dir/brb_pkg.sv"
  ls "$rtl_dir"/*_pkg.sv | grep -v '/brb_pkg\.sv$'
  for source in $(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$'); do
    name=$(basename "$source" .sv)
    keep=1
    for module in $replaced; do
      case "$name" in "$module" | "$module"_*) keep=0 ;; esac
    done
    [ $keep -eq 1 ] && echo "$source"
  done
  for module in $replaced; do
    echo "$work_dir/$module.v"
  done
  if [ -n "$cell_models" ]; then
    echo "$cell_models"
    ls "$root"/sim/*.v | grep -v '/ICGx1_ASAP7_75t_R\.v$'
  else
    ls "$root"/sim/*.v
  fi
  echo "$root/tb/brb_tb.sv"
  echo "$root/tb/brb_gating_check.sv"
  echo "+case=workload"
  echo "+figures"
  echo "+period_ns=1"
  echo "+gating_report"
} > "$file_list"

# =============================================================================
# Run and verdict
# =============================================================================

log=$work_dir/gating_check.log
cd "$root"
if [ -n "$replaced" ]; then
  [ -x "${SIMULATE_GATES:-}" ] || fail "SIMULATE_GATES does not name the simulator wrapper"
  timeout 1800 "$SIMULATE_GATES" "$file_list" brb_tb > "$log" 2>&1
else
  [ -x "${SIMULATE:-}" ] || fail "SIMULATE does not name the simulator wrapper"
  timeout 300 "$SIMULATE" "$file_list" brb_tb > "$log" 2>&1
fi
status=$?

grep -E '^(GATING|BENCH|FIGURE)' "$log" | grep -v '^GATING \(gate\|operand\) '
echo "gating_check: log in $log"

# Proposed bounds, for the bounds of a changed design: the largest share over
# the copies of each gate or operand, plus the margin, rounded up to 0.1%
margin=1.0
for kind in gate operand; do
  awk -v kind="$kind" -v margin="$margin" '
    $1 == "GATING" && $2 == kind && $5 == "of" {
      key = $3
      gsub(/u_lane[0-9]+/, "u_lane*", key)
      gsub(/\[[0-9]+\]/, "[*]", key)
      share = 100.0 * $4 / $6
      if (!(key in largest)) { order[++count] = key; largest[key] = share }
      else if (share > largest[key]) largest[key] = share
    }
    END {
      for (index_ = 1; index_ <= count; index_++) {
        key = order[index_]
        bound = int((largest[key] + margin) * 10.0 + 0.999999) / 10.0
        printf "    '"'"'{%-66s %5.1f},\n", "\"" key "\",", bound
      }
    }' "$log" > "$work_dir/$kind.bounds"
done

bench_passed=0
grep -q '^BENCH PASS' "$log" && bench_passed=1
passed=0
if [ $status -eq 0 ] && [ $bench_passed -eq 1 ] && grep -q '^GATING PASS' "$log" \
   && ! grep -q '^GATING FAIL' "$log"; then
  passed=1
fi

if [ $selftest -eq 0 ]; then
  if [ $passed -eq 1 ]; then
    echo "GATING CHECK PASS${replaced:+ with the netlists of$replaced}"
    exit 0
  fi
  fail "simulator exit $status"
fi

# The self-test passes only when the bench passes and the gating check fails
# on the broken gate and nothing else
failures=$(grep -c '^GATING FAIL' "$log")
caught=$(grep -c "^GATING FAIL gate $broken_gate open in " "$log")
if [ $status -ne 0 ] && [ $bench_passed -eq 1 ] && [ "$failures" -eq 4 ] && [ "$caught" -eq 4 ]; then
  echo "GATING CHECK SELFTEST PASS: the copy with $broken_gate always enabled fails on its bound alone"
  exit 0
fi
echo "GATING CHECK SELFTEST FAIL: the copy with $broken_gate always enabled was not caught as expected"
exit 1
