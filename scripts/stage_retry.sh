#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# stage_retry.sh  Rerun flow stages whose input came late
# -----------------------------------------------------------------------------

# On this host a stage's database can land on disk after the next stage of
# the same make call has looked for it (ORD-0007, or the copy of 4_1_cts.odb).
# The stages are reruns of the same inputs, so the call is made again, up to
# four times. Any other failure ends the run with its own status.

log=$(mktemp)
trap 'rm -f "$log"' EXIT

for attempt in 1 2 3 4 5; do
    "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    if ! grep -Eq 'ORD-0007\] .* does not exist|cannot stat .*\.odb' "$log"; then
        exit "$status"
    fi
    if [ "$attempt" -lt 5 ]; then
        echo "stage_retry: a stage's input database was missing when it started; run $((attempt + 1)) of 5"
        sleep 2
    fi
done
exit "$status"
