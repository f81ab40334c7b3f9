#!/bin/bash
# -----------------------------------------------------------------------------
# flat_verdict_selftest.sh  Self-test of flat timing's joined verdict
# -----------------------------------------------------------------------------
#
# Usage: scripts/flat_verdict_selftest.sh WORK_DIR
#
# The joined verdict of scripts/flat_timing.tcl (FLAT_COMBINE) passes a run
# whose every miss belongs to an item that the pending list names as
# flat:NAME, and fails any other miss. Each case below fills the corner
# figures of tests/cases/flat_verdict/figures.template (the form that a
# corner's session writes) and a pending list, runs the joined verdict, and
# holds its exit status and verdict line to the expected ones.

set -u
work=$1
template=tests/cases/flat_verdict/figures.template
row='flat:read_stream  test row: the read stream is open'
other='brb_top:slack:setup/func/SS  test row of another check'
failed=0

if [ ! -f "$template" ]; then
    echo "flat-verdict-selftest: FAIL, no $template"
    exit 1
fi

# case NAME EXPECTED_EXIT EXPECTED_VERDICT PENDING SS_STATUS SETUP HOLD PORT ITEM_SETUP ITEM_HOLD ITEM_PORT
case_run() {
    local name=$1 expected=$2 verdict=$3 pending=$4 status=$5
    local setup=$6 hold=$7 port=$8 item_setup=$9 item_hold=${10} item_port=${11}
    local dir=$work/$name
    rm -rf "$dir" && mkdir -p "$dir/slow" "$dir/fast"
    printf '%b' "$pending" > "$dir/pending"
    sed -e "s/@STATUS@/$status/; s/@CORNER@/SS/; s/@SETUP@/$setup/; s/@HOLD@/$hold/" \
        -e "s/@PORT@/$port/g; s/@ITEM@/$item_setup\t$item_hold\t$item_port/" $template > "$dir/slow/figures.txt"
    sed -e "s/@STATUS@/met/; s/@CORNER@/FF/; s/@SETUP@/0/; s/@HOLD@/0/" \
        -e "s/@PORT@/0/g; s/@ITEM@/0\t0\t0/" $template > "$dir/fast/figures.txt"
    FLAT_COMBINE=1 FLAT_OUT=$dir FLAT_PENDING=$dir/pending tclsh scripts/flat_timing.tcl > "$dir/out.txt" 2>&1
    local got=$?
    local line
    line=$(grep '^verdict:' "$dir/out.txt" || grep '^flat_timing:' "$dir/out.txt" | head -1)
    if [ "$got" -eq "$expected" ] && [[ "$line" == $verdict* ]]; then
        echo "flat-verdict-selftest: $name: exit $got, '$line', as expected"
    else
        echo "flat-verdict-selftest: FAIL $name: exit $got, '$line', expected exit $expected and '$verdict'"
        failed=1
    fi
}

#        name              exit verdict                 pending                 SS      setup hold port  item s h p
case_run met               0    "verdict: met"          "$row\n"                met     0     0    0     0 0 0
case_run listed            0    "verdict: open"         "$other\n$row\n"        misses  116   0    75    116 0 75
case_run not_listed        1    "verdict: misses"       "$other\n"              misses  116   0    75    116 0 75
case_run other_setup_miss  1    "verdict: misses"       "$row\n"                misses  117   0    75    116 0 75
case_run other_hold_miss   1    "verdict: misses"       "$row\n"                misses  116   1    75    116 0 75
case_run other_port_miss   1    "verdict: misses"       "$row\n"                misses  116   0    76    116 0 75
case_run row_no_reason     2    "flat_timing: unparsed" "flat:read_stream\n"    misses  116   0    75    116 0 75
case_run more_than_total   2    "flat_timing: the SS"   "$row\n"                misses  10    0    75    116 0 75
case_run met_with_misses   2    "flat_timing: the SS"   "$row\n"                met     5     0    0     0 0 0

if [ $failed -ne 0 ]; then
    echo "flat-verdict-selftest: FAIL"
    exit 1
fi
echo "flat-verdict-selftest: pass, 9 cases"
