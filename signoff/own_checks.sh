#!/bin/bash
# Project checks of the sign-off

# Usage: signoff/own_checks.sh TARGET...
# Each target runs in make, with its log in OWN_CHECKS_LOGS (default build/signoff/checks). A failure whose target
# signoff/pending lists, under a key without a colon, leaves the check open. A listed target that passes fails, because
# its row must then go. OWN_CHECKS_SUFFIX is added to each key, so that two releases' checks have rows of their own.
set -u
pending=${OWN_CHECKS_PENDING:-signoff/pending}
logs=${OWN_CHECKS_LOGS:-build/signoff/checks}
suffix=${OWN_CHECKS_SUFFIX:-}
mkdir -p "$logs"

passed=0
open=0
failed=0
for target in "$@"; do
    key="$target$suffix"
    log="$logs/$target.log"
    start=$(date +%s)

    # Run the target
    if make --no-print-directory "$target" > "$log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    seconds=$(( $(date +%s) - start ))

    # Judge it against the pending list
    row=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
    if [ "$result" = pass ] && [ -z "$row" ]; then
        passed=$((passed + 1))
        printf 'PASS  %-24s %5d s\n' "$key" "$seconds"
    elif [ "$result" = pass ]; then
        failed=$((failed + 1))
        printf 'FAIL  %-24s %5d s  nothing fails under its pending row: remove the row\n' "$key" "$seconds"
    elif [ -n "$row" ]; then
        open=$((open + 1))
        printf 'OPEN  %-24s %5d s  [%s], see %s\n' "$key" "$seconds" "$row" "$log"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-24s %5d s  see %s\n' "$key" "$seconds" "$log"
        tail -n 5 "$log" | sed 's/^/        /'
    fi
done

echo "own checks: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
