#!/usr/bin/env bash
# Antenna check with a stricter run-time copy of the kit's KLayout deck
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
gds=${1:-${ANTENNA_GDS:-}}
top=${2:-${ANTENNA_TOP:-}}
out=${ANTENNA_OUT:-$root/build/antenna}
threads=${ANTENNA_THREADS:-4}
limit_seconds=${ANTENNA_TIMEOUT:-3600}
allowance=${ANTENNA_ALLOWANCE:-220}
python=${PYTHON_EXE:-python3}

fail() {
  echo "antenna_strict: $*" >&2
  echo "ANTENNA FAIL"
  exit 1
}

[ -n "$gds" ] || fail "no GDS given (argument 1 or ANTENNA_GDS)"
[ -n "$top" ] || fail "no top cell given (argument 2 or ANTENNA_TOP)"
[ -s "$gds" ] || fail "GDS $gds is missing or empty"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in klayout timeout "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "kit deck $decks/antenna.drc not found"
mkdir -p "$out" || fail "cannot make $out"

# klayout takes relative paths from the deck's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

deck=$out/${top}_strict.drc
report=$out/$top.lyrdb
log=$out/$top.log
rm -f "$deck" "$report" "$log"

# Diodes count only on the layers that already join them, and every gate is judged by
# the limit without a diode, so a driver that only a higher metal reaches protects nothing.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$deck" || fail "cannot write $deck"

grep -q "put('has_diode', 0)" "$deck" &&
  grep -q '{ "d" => diode, var =>' "$deck" &&
  grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" &&
  grep -q "^script_dir = '$decks'" "$deck" &&
  ! grep -q 'area(d) > 0.16 ? 1 : 0' "$deck" ||
  fail "the kit deck no longer matches the edits, $deck is not stricter"

echo "antenna_strict: $gds ($top), $threads threads, time-out ${limit_seconds} s"
start=$(date +%s)
timeout --kill-after=60 "$limit_seconds" klayout -b -r "$deck" \
  -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  >"$log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))
echo "antenna_strict: klayout took ${elapsed} s, log $log"

case $status in
  0) ;;
  124 | 137) fail "klayout timed out after ${limit_seconds} s" ;;
  *) tail -n 5 "$log" >&2; fail "klayout stopped with status $status" ;;
esac
grep -q '^ERROR' "$log" && { grep '^ERROR' "$log" | head -n 3 >&2; fail "klayout reported an error"; }
[ -s "$report" ] || fail "report $report is missing or empty"

"$python" - "$report" "$top" "$allowance" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report_path, top, allowance = sys.argv[1], sys.argv[2], float(sys.argv[3])

metal_ratio = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
via_ratio = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
expected = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
expected |= {prefix + name for prefix in ("Ant.b_", "Ant.e_") for name in metal_ratio}
expected |= {prefix + name for prefix in ("Ant.d_", "Ant.f_") for name in via_ratio}


def unparsed(reason):
    print("antenna_strict: report not understood, " + reason, file=sys.stderr)
    sys.exit(2)


def ratio_name(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return metal_ratio.get(layer)
    if kind in ("Ant.d", "Ant.f"):
        return via_ratio.get(layer)
    return None


try:
    database = ElementTree.parse(report_path).getroot()
except ElementTree.ParseError as error:
    unparsed(str(error))

if database.tag != "report-database":
    unparsed("root element is " + database.tag)
if (database.findtext("top-cell") or "").strip() != top:
    unparsed("top cell is not " + top)

limits = {}
for category in database.iter("category"):
    name = (category.findtext("name") or "").strip()
    numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", category.findtext("description") or "")
    limits[name] = numbers[-1] if numbers else "-"
missing = sorted(expected - set(limits))
if missing:
    unparsed("rules missing: " + " ".join(missing))

items = database.find("items")
if items is None:
    unparsed("no items element")

counts = {}
worst = {}
standing = {}
gates_failing = set()
gates_standing = set()
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip().strip("'")
    if rule not in expected:
        unparsed("unknown rule " + rule)
    values = {}
    shape = ""
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif not shape:
            shape = text
    gate = (item.findtext("cell") or "", shape)
    counts[rule] = counts.get(rule, 0) + 1
    ratio = values.get(ratio_name(rule) or "")
    if ratio is not None:
        worst[rule] = max(worst.get(rule, ratio), ratio)
    if rule.startswith("Ant.b_") and ratio is not None and ratio <= allowance:
        standing[rule] = standing.get(rule, 0) + 1
        gates_standing.add(gate)
    else:
        gates_failing.add(gate)

gates_standing -= gates_failing

if not counts:
    print("no findings in %d rules" % len(expected))
else:
    print("%-16s %7s %9s %12s %7s" % ("rule", "count", "standing", "worst ratio", "limit"))
    for rule in sorted(counts):
        shown = "%.1f" % worst[rule] if rule in worst else "-"
        print("%-16s %7d %9d %12s %7s" % (rule, counts[rule], standing.get(rule, 0), shown, limits[rule]))
print("gates failing: %d, standing at a metal ratio up to %g: %d" % (len(gates_failing), allowance, len(gates_standing)))
sys.exit(1 if gates_failing else 0)
EOF
verdict=$?

case $verdict in
  0) echo "ANTENNA PASS" ;;
  1) echo "ANTENNA FAIL"; exit 1 ;;
  *) fail "could not read $report" ;;
esac
