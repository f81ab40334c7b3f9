#!/bin/sh
# -----------------------------------------------------------------------------
# poppy_gates.sh  Compile and run one bench on a gate netlist
# -----------------------------------------------------------------------------

# The timing paths and checks of the kit's cell models are left out
# (-nospecify), so every cell switches at once. Registers start at X, and the
# seed and thread counts are pinned so that runs repeat.
set -eu

file_list=$1
top=$2

exec /usr/local/bin/poppy sim -f "$file_list" --top "$top" -nospecify \
  --seed 1 --threads 1 --build-threads 4
