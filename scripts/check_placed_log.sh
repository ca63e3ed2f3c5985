#!/bin/bash
# Fails when the SDC read in a check_placed log named an object that does not exist
set -euo pipefail
log="$1"

if ! grep -q '^end read_sdc' "$log"; then
    echo "FAIL  the SDC was not read to its end ($log)"
    exit 1
fi

unmatched=$(sed -n '/^begin read_sdc/,/^end read_sdc/p' "$log" | grep -E 'not found|no match|matches nothing|STA-0(3[0-9][0-9])' || true)
if [ -n "$unmatched" ]; then
    echo "$unmatched"
    echo "FAIL  constraints that match nothing: $(echo "$unmatched" | wc -l)"
    exit 1
fi
echo "pass  every SDC name matched an object"
