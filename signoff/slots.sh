#!/bin/bash
# Run a command in one of a fixed number of slots

# Usage: signoff/slots.sh COUNT DIR COMMAND...
# Whole sign-off runs of several releases share the machine's memory, so each takes a slot first: a lock file in DIR
# that it holds until it ends. It waits while every slot is held.
set -u
count=$1
dir=$2
shift 2
mkdir -p "$dir"

waited=0
while true; do
    for slot in $(seq 1 "$count"); do
        exec 9> "$dir/slot.$slot"
        if flock -n 9; then
            echo "slots: slot $slot of $count taken after $waited s for: $*"
            "$@"
            status=$?
            flock -u 9
            exec 9>&-
            exit $status
        fi
        exec 9>&-
    done
    sleep 20
    waited=$((waited + 20))
done
