#!/bin/bash
# -----------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every scan chain
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
level=${1:?usage: scan_shift.sh [--selftest] LEVEL SCAN_DIR}
scan_dir=${2:?usage: scan_shift.sh [--selftest] LEVEL SCAN_DIR}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

if [ -z "${SIMULATE_GATES:-}" ] || [ ! -x "$SIMULATE_GATES" ]; then
  fail "SIMULATE_GATES does not name the simulator wrapper"
fi
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_models=$(ls "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v 2>/dev/null)
if [ "$(echo "$cell_models" | grep -c .)" -ne 5 ]; then
  fail "the kit's five cell model files are not in $cell_dir"
fi

scan_dir=$(cd "$scan_dir" 2>/dev/null && pwd) || fail "no folder $2"
if [ $selftest -eq 1 ]; then
  work_dir=$scan_dir/selftest
else
  work_dir=$scan_dir/$level/shift
fi
rm -rf "$work_dir"
mkdir -p "$work_dir"

# =============================================================================
# Chain lengths
# =============================================================================

# A level's report has a header, one line per chain in order, the count of
# listed flip-flops on no chain and of others on no chain. Anything else is an
# error.
read_report() {
  local report=$scan_dir/$1/chains.txt
  [ -f "$report" ] || fail "no chain report of $1 at $report"
  awk -v level="$1" '
    NR == 1 { if ($1 != "chain" || $2 != "flops") { bad = 1 }; next }
    $1 == "off_chain" && NF == 2 { next }
    $1 == "stranded" && NF == 2 { stranded = $2; seen = 1; next }
    NF == 5 && $1 == chains && $4 == "scan_out[" $1 "]" { print level, $1, $2, $3, $5; chains++; next }
    { bad = 1 }
    END {
      if (bad || !seen || chains == 0) { print "the chain report of", level, "is not understood"; exit 1 }
      if (stranded != 0) { print level, "has", stranded, "flip-flops on no chain that are not listed"; exit 1 }
    }' "$report" > "$2" || fail "$(tail -1 "$2")"
}

read_report "$level" "$work_dir/$level.chains"

# A chain of the top that crosses a partition adds that partition's chain of
# the same bit
chains=$work_dir/chains.txt
: > "$chains"
partitions=""
while read -r _ chain flops inversions crossed; do
  if [ "$crossed" != "-" ]; then
    for hop in ${crossed//,/ }; do
      IFS=: read -r instance master bit <<< "$hop"
      if ! echo "$partitions" | grep -qw "$master"; then
        partitions="$partitions $master"
        read_report "$master" "$work_dir/$master.chains"
      fi
      line=$(awk -v bit="$bit" '$2 == bit' "$work_dir/$master.chains")
      [ -n "$line" ] || fail "$master has no chain $bit for $instance"
      flops=$((flops + $(echo "$line" | cut -d' ' -f3)))
      inversions=$((inversions + $(echo "$line" | cut -d' ' -f4)))
    done
  fi
  echo "$chain $flops $((inversions % 2)) $crossed" >> "$chains"
done < "$work_dir/$level.chains"
chain_count=$(wc -l < "$chains")

# =============================================================================
# Netlists
# =============================================================================

# The kit's models cover the R cells only. The L and SL cells of the same name
# have the same function, so the copies name the R cell instead.
netlists=""
for module in $level $partitions; do
  source_netlist=$scan_dir/$module/netlist.v
  [ -f "$source_netlist" ] || fail "no netlist of $module at $source_netlist"
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$source_netlist" > "$work_dir/$module.v"
  netlists="$netlists $work_dir/$module.v"
done

# With --selftest the lane's copy gets two faults. Chain 1 has the scan inputs
# of its 11th and 21st flip-flops swapped, which cuts the ten flip-flops from
# the 11th to the 20th out of the chain. Chain 2 has the scan input of its
# first flip-flop disconnected, so it shifts only unknowns.
if [ $selftest -eq 1 ]; then
  [ "$level" = brb_lane ] || fail "the self-test runs on brb_lane"
  order=$scan_dir/$level/order.txt
  [ -f "$order" ] || fail "no chain order of $level at $order"
  swapped_first=$(awk '$2 == 1 { print $13 }' "$order")
  swapped_second=$(awk '$2 == 1 { print $23 }' "$order")
  disconnected=$(awk '$2 == 2 { print $3 }' "$order")
  [ -n "$swapped_first" ] && [ -n "$swapped_second" ] && [ -n "$disconnected" ] || \
    fail "chains 1 and 2 of $level are too short for the self-test"
  perl -0777 -i -e '
    my ($first, $second, $open) = map { s/\\(.)/$1/gr } @ARGV[0 .. 2];
    splice @ARGV, 0, 3;
    local $_ = <>;
    my %input;
    for my $name ($first, $second, $open) {
      my $count = () = /\s\\?\Q$name\E\s+\([^;]*?\.SI\(([^()]*)\)/g;
      die "scan_shift: $name found $count times\n" unless $count == 1;
      /\s\\?\Q$name\E\s+\([^;]*?\.SI\(([^()]*)\)/;
      $input{$name} = $1;
    }
    my %new = ($first => $input{$second}, $second => $input{$first}, $open => "");
    for my $name (keys %new) {
      s/(\s\\?\Q$name\E\s+\([^;]*?\.SI\()[^()]*(\))/$1$new{$name}$2/;
    }
    print;
  ' "$swapped_first" "$swapped_second" "$disconnected" "$work_dir/$level.v" || \
    fail "the faults could not be put into the copy of $level"
  echo "selftest: chain 1 swaps $swapped_first and $swapped_second, chain 2 opens $disconnected"
fi

# =============================================================================
# Setup and harness
# =============================================================================

# Clocks come from the bench, active-low inputs are held high, test_mode and
# scan_en are 1 and every other input is low
ports=$(sed -n "/^module $level\b/,/^ *wire\b/p" "$work_dir/$level.v" |
        sed -nE 's/^ *(input|output|inout) *(\[[0-9]+:[0-9]+\])? *([A-Za-z_][A-Za-z0-9_]*);.*/\1 \3/p')
echo "$ports" | grep -q '^input scan_in$' && echo "$ports" | grep -q '^output scan_out$' || \
  fail "the netlist of $level has no scan_in and scan_out ports"

setup=$work_dir/scan_shift_setup.sv
{
  echo "// Written by scripts/scan_shift.sh from the chain report of $level"
  echo "package scan_shift_setup;"
  echo "  localparam int CHAINS     = $chain_count;"
  echo "  localparam int MAX_LENGTH = $(awk '$2 > max { max = $2 } END { print max + 0 }' "$chains");"
  echo "  localparam int LENGTH   [CHAINS] = '{$(cut -d' ' -f2 "$chains" | paste -sd, -)};"
  echo "  localparam bit INVERTED [CHAINS] = '{$(cut -d' ' -f3 "$chains" | paste -sd, -)};"
  echo "endpackage"
  echo
  echo "module scan_shift_dut ("
  echo "  input  logic                                   clk,"
  echo "  input  logic [scan_shift_setup::CHAINS-1:0] scan_in,"
  echo "  output logic [scan_shift_setup::CHAINS-1:0] scan_out"
  echo ");"
  echo "  $level dut ("
  echo "$ports" | while read -r direction name; do
    case "$direction:$name" in
      input:clk|input:*_clk)           value=clk ;;
      input:test_mode|input:scan_en)   value="1'b1" ;;
      input:scan_in|output:scan_out)   value=$name ;;
      input:*_n)                       value="'1" ;;
      input:*)                         value="'0" ;;
      *)                               value="" ;;
    esac
    printf '    .%s (%s),\n' "$name" "$value"
  done | sed '$ s/,$//'
  echo "  );"
  echo "endmodule"
} > "$setup"

file_list=$work_dir/files.f
{
  echo "$cell_models"
  echo "$root/sim/fakeram_256x128.v"
  echo "$root/sim/fakeregfile_128x64.v"
  printf '%s\n' $netlists
  echo "$setup"
  echo "$root/tests/scan_shift_tb.sv"
} > "$file_list"

# =============================================================================
# Run and verdict
# =============================================================================

log=$work_dir/scan_shift.log
start=$(date +%s)
timeout 3600 "$SIMULATE_GATES" "$file_list" scan_shift_tb > "$log" 2>&1
status=$?
echo "scan_shift: $level, $chain_count chains, simulator exit $status after $(( $(date +%s) - start )) s"

grep -E '^SCAN SHIFT' "$log"

passed=0
pass_lines=$(grep -c '^SCAN SHIFT PASS chain ' "$log")
if [ $status -eq 0 ] && [ "$pass_lines" -eq "$chain_count" ] && \
   grep -q "^SCAN SHIFT PASS: $chain_count of $chain_count chains" "$log" && \
   ! grep -q '^SCAN SHIFT FAIL' "$log"; then
  passed=1
fi

if [ $selftest -eq 0 ]; then
  if [ $passed -eq 1 ]; then
    exit 0
  fi
  grep -E '^(ERROR|Error|error)' "$log" | head -20
  echo "scan_shift: $level failed, log in $log"
  exit 1
fi

# The self-test passes only when chains 0 and 3 pass, chain 1 is found ten
# flip-flops short and chain 2 shifts unknowns
short=$(( $(awk '$1 == 1 { print $2 }' "$chains") - 10 ))
if [ $status -ne 0 ] && \
   grep -q '^SCAN SHIFT PASS chain 0 ' "$log" && grep -q '^SCAN SHIFT PASS chain 3 ' "$log" && \
   grep -qE "^SCAN SHIFT FAIL chain 1 .* at length $short(,|\$)" "$log" && \
   grep -qE '^SCAN SHIFT FAIL chain 2 .* [1-9][0-9]* unknown, .* at no length$' "$log"; then
  echo "SCAN SHIFT SELFTEST PASS: the swapped links and the open scan input are caught"
  exit 0
fi
echo "SCAN SHIFT SELFTEST FAIL: the faults were not reported as expected, log in $log"
exit 1
