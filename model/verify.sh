#!/bin/sh
# ----------------------------------------------------------------------
# verify.sh
# Run one model verifier and judge the result
# ----------------------------------------------------------------------

set -u

usage="usage: verify.sh pass|fail VERIFIER LOG"
expect=${1:?$usage}
verifier=${2:?$usage}
log=${3:?$usage}
limit=${TIME_LIMIT:-300}
name=$(basename "$verifier")

# Run
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Summary
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | awk '{print $1}')
failure=$(awk '/error trace for the error/ { found = 1; next }
                found && NF { print; exit }
                /liveness property .* violated/ { print; exit }' "$log" \
          | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]+: //; s/:$//')
unhit=$(grep -E 'cover .* not hit' "$log" | sed 's/^[[:space:]]*//')

# A time-out or a crash fails whatever was expected
if [ "$status" -eq 124 ]; then
    printf '%-36s %10s states %5s s  FAIL (time limit %s s)\n' "$name" "${states:-?}" "$seconds" "$limit"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        printf '%-36s %10s states %5s s  pass\n' "$name" "$states" "$seconds"
        exit 0
    fi
    printf '%-36s %10s states %5s s  FAIL %s%s\n' "$name" "${states:-?}" "$seconds" "$failure" "$unhit"
    echo "    trace in $log"
    exit 1
fi

# A hazard run must stop on a property with its trace, never on a cover
if [ "$status" -eq 1 ] && [ -n "$failure" ]; then
    printf '%-36s %10s states %5s s  found: %s\n' "$name" "$states" "$seconds" "$failure"
    exit 0
fi
printf '%-36s %10s states %5s s  FAIL hazard not found (status %s) %s\n' "$name" "${states:-?}" "$seconds" "$status" "$unhit"
exit 1
