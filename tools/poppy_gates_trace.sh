#!/bin/sh
# -----------------------------------------------------------------------------
# poppy_gates_trace.sh  One bench run on a gate netlist with a trace module
# -----------------------------------------------------------------------------

# As poppy_trace.sh, with the timing paths and checks of the kit's cell models
# left out (-nospecify), so every cell switches at once
set -eu

file_list=$1
top=$2
trace_top=$3
shift 3

exec /usr/local/bin/poppy sim -f "$file_list" --top "$top" --top "$trace_top" -nospecify \
  --seed 1 --threads 1 --build-threads 2 "$@"
