#!/bin/bash
# Flat timing in every mode at both corners, four sessions at a time
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat}
mkdir -p "$out"
if ! command -v sta > /dev/null; then
    echo "FAIL  sta is not installed"
    exit 2
fi

# One sta session for each mode and corner
runs=()
for mode in func shift capture mbist; do
    for corner in slow fast; do
        runs+=("$mode $corner")
        rm -f "$out/${mode}_$corner.log" "$out/${mode}_$corner.status"
    done
done
printf '%s\n' "${runs[@]}" | FLAT_OUT="$out" xargs -P 4 -L 1 bash -c '
    FLAT_MODE=$0 FLAT_CORNER=$1 timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl > "$FLAT_OUT/$0_$1.log" 2>&1
    echo $? > "$FLAT_OUT/$0_$1.status"
' || true

# Table
printf '%-8s %-5s %-5s %9s %7s %9s %7s  %s\n' mode corner ok setup_ns failing hold_ns failing "groups (setup/hold ns)"
failed=0
for run in "${runs[@]}"; do
    read -r mode corner <<< "$run"
    log="$out/${mode}_$corner.log"
    status=$(cat "$out/${mode}_$corner.status" 2> /dev/null || echo missing)
    line=$(grep -m1 "^FLAT $mode $corner " "$log" 2> /dev/null || true)
    if [ -z "$line" ]; then
        printf '%-8s %-5s %-5s  no verdict line, exit status %s, see %s\n' "$mode" "$corner" FAIL "$status" "$log"
        grep -m3 -E '^(FAIL|Error)' "$log" 2> /dev/null | sed 's/^/                 /'
        failed=1
        continue
    fi
    [ "$status" = 0 ] || failed=1
    echo "$line" | awk -v status="$status" '{
        split($0, halves, "; ")
        groups = halves[2]
        gsub(/ setup /, " ", groups)
        n = split(groups, items, ", ")
        text = ""
        for (i = 1; i <= n; i += 2) {
            split(items[i], first, " ")
            split(items[i + 1], second, " ")
            text = text sprintf("%s %s/%s  ", first[1], first[2], second[3])
        }
        gsub(/[()]/, "", $8); gsub(/[()]/, "", $13)
        printf "%-8s %-5s %-5s %9s %7s %9s %7s  %s\n", $2, $3, (status == 0 ? "pass" : "FAIL"), $6, $8, $11, $13, text
    }'
done

echo
grep -h "^FLAT " "$out"/*_*.log 2> /dev/null
verdict=PASS
[ "$failed" = 0 ] || verdict=FAIL
worst_setup=$(grep -h "^FLAT " "$out"/*_*.log 2> /dev/null | awk '{print $6 " ns (" $2 "/" $3 ")"}' | sort -g | head -1)
worst_hold=$(grep -h "^FLAT " "$out"/*_*.log 2> /dev/null | awk '{print $11 " ns (" $2 "/" $3 ")"}' | sort -g | head -1)
echo "FLAT TIMING $verdict: $(grep -l '^FLAT .* PASS ' "$out"/*_*.log 2> /dev/null | wc -l) of ${#runs[@]} runs pass, worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none} (logs in $out)"
exit $failed
