#!/bin/sh
# -----------------------------------------------------------------------------
# poppy_trace.sh  One bench run in Poppy with a trace module
# -----------------------------------------------------------------------------

# The trace module is a second top whose $dumpvars name the signals to trace.
# Poppy's own -vcd dumps the whole bench, and with +vcd_arrays the bench's
# large arrays take most of the run and the file. +vcd_arrays is still given,
# so that a named unpacked array is dumped element by element.
set -eu

file_list=$1
top=$2
trace_top=$3
shift 3

exec /usr/local/bin/poppy sim -f "$file_list" --top "$top" --top "$trace_top" +vcd_arrays \
  --seed 1 --threads 1 --build-threads 2 "$@"
