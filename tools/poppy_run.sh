#!/bin/sh
# -----------------------------------------------------------------------------
# poppy_run.sh  Compile and run one bench in Poppy
# -----------------------------------------------------------------------------

# Poppy runs in four states by default, so every register and memory starts
# at X. It exits 1 on $error, $fatal or a failed assertion. The seed and the
# thread counts are pinned so that runs repeat.
set -eu

file_list=$1
top=$2
shift 2

exec /usr/local/bin/poppy sim -f "$file_list" --top "$top" \
  --seed 1 --threads 1 --build-threads 2 "$@"
