#!/bin/bash
# Scan shift through every chain of the final netlists, with SDF delays at the slow and fast corners
#
#   scripts/scan_shift_sim.sh                  top with its partitions, from build/
#   SCAN_TOP_ODB= scripts/scan_shift_sim.sh    the partition alone
#   SCAN_TOP_ODB=x.odb SCAN_TOP_SPEF= scripts/scan_shift_sim.sh
#                                              a placed or tree database, wires estimated from placement
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

way_odb=${SCAN_WAY_ODB:-build/l1d_way/final.odb}
top_odb=${SCAN_TOP_ODB-build/l1d_top/final.odb}
way_spef=${SCAN_WAY_SPEF-${way_odb%.odb}.spef}
top_spef=${SCAN_TOP_SPEF-${top_odb%.odb}.spef}
way_views=${SCAN_WAY_VIEWS:-build/l1d_way/views}
corners=${SCAN_CORNERS:-slow fast}
out=${SCAN_OUT:-build/scan/shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Tools and inputs
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$way_odb" ] || fail "no partition database $way_odb"
[ -z "$way_spef" ] || [ -r "$way_spef" ] || fail "no partition parasitics $way_spef"
if [ -n "$top_odb" ]; then
  [ -r "$top_odb" ] || fail "no top database $top_odb"
  [ -z "$top_spef" ] || [ -r "$top_spef" ] || fail "no top parasitics $top_spef"
fi
rm -rf "$out"
mkdir -p "$out"

# Chain lengths
# The trace gives each chain's length and inversion. SCAN_EXPECTED names a
# lengths file from another run, to simulate a netlist against it.
SCAN_WAY_ODB=$way_odb SCAN_TOP_ODB=$top_odb SCAN_LENGTHS=$out/lengths.txt \
  openroad -no_init -exit scripts/scan_chains.tcl > "$out/chains.log" 2>&1
trace_verdict=$(grep '^scan_chains:' "$out/chains.log" || echo "scan_chains: no verdict")
lengths=${SCAN_EXPECTED:-$out/lengths.txt}
[ -s "$lengths" ] || fail "no chain lengths ($trace_verdict)"

# Cell models
# Icarus rejects ifnone on an edge-sensitive path, so those conditions are
# dropped and the paths stay unconditional.
sed '/^\s*ifnone\s*$/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
models=("$out/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for sram in 512x64 512x16 256x32; do
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${sram}_c2_bm_bist.v")
done

# Netlists and delays per corner
# The late delays are taken at the slow corner and the early ones at the
# fast corner. The clock network, the scan paths and every flop and latch
# keep their delays (see tests/scan/write_sdf.tcl).
declare -A cell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
declare -A corner_delay=([slow]=late [fast]=early)
write_level() {
  local level=$1 odb=$2 spef=$3 corner=$4 libs=$5
  local dir=$out/$corner
  mkdir -p "$dir"
  SDF_ODB=$odb SDF_SPEF=$spef SDF_LIBS=$libs SDF_OUT=$dir/$level.sdf SDF_VERILOG=$dir/$level.v \
    SDF_KEEP=scan SDF_DELAY=${corner_delay[$corner]} \
    openroad -no_init -exit tests/scan/write_sdf.tcl > "$dir/$level.sdf.log" 2>&1
}
for corner in $corners; do
  [ -n "${cell_corner[$corner]:-}" ] || fail "unknown corner $corner"
  suffix=${sram_corner[$corner]}
  standard="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib"
  way_libs="$standard $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$suffix.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$suffix.lib"
  write_level l1d_way "$way_odb" "$way_spef" $corner "$way_libs" &
  if [ -n "$top_odb" ]; then
    [ -r "$way_views/l1d_way_$corner.lib" ] || fail "no partition timing view $way_views/l1d_way_$corner.lib"
    top_libs="$standard $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$suffix.lib $way_views/l1d_way_$corner.lib"
    write_level l1d_top "$top_odb" "$top_spef" $corner "$top_libs" &
  fi
  wait
done
first=${corners%% *}
for corner in $corners; do
  for level in l1d_way ${top_odb:+l1d_top}; do
    [ -s "$out/$corner/$level.sdf" ] && [ -s "$out/$corner/$level.v" ] ||
      fail "no SDF or netlist of $level at $corner (see $out/$corner/$level.sdf.log)"
  done
done
parasitics=$(grep -h '^parasitics:' "$out"/*/*.sdf.log | sed 's/^parasitics: //' | sort -u | paste -sd';' -)
kept=$(grep -h '^delays kept' "$out/$first"/*.sdf.log | sed 's/^delays kept on //' | paste -sd';' -)

# Netlists
# The flow's own netlist beside each database is simulated where there is
# one, with its instance names made plain as in the SDF, and otherwise the
# one written from the database.
plain_names() {
  awk '/^ [A-Za-z_][A-Za-z0-9_]* \\/ { name = substr($2, 2); gsub(/[^A-Za-z0-9_]/, "_", name); sub(/\\[^ ]+ /, name " ") } { print }' "$1" > "$2"
}
netlists=()
sources=""
for level in l1d_way ${top_odb:+l1d_top}; do
  odb=$way_odb
  [ $level = l1d_top ] && odb=$top_odb
  if [ -r "${odb%.odb}.v" ]; then
    plain_names "${odb%.odb}.v" "$out/$level.v"
    sources="$sources ${odb%.odb}.v"
  else
    cp "$out/$first/$level.v" "$out/$level.v"
    sources="$sources $level written from $odb"
  fi
  netlists+=("$out/$level.v")
done

# Build
defines=(-DPARTITION)
[ -n "$top_odb" ] && defines=()
iverilog -g2012 -gspecify -ginterconnect "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tests/scan/scan_shift_tb.sv "${netlists[@]}" "${models[@]}" > "$out/build.log" 2>&1 ||
  { grep -v 'Timing checks are not supported' "$out/build.log" | head -20; fail "the bench does not build"; }

# Runs, the corners side by side
# The wall-clock limit stops a run whose clocks oscillate in zero time.
limit=${SCAN_TIME_LIMIT:-5400}
for corner in $corners; do
  (
    start=$(date +%s)
    timeout -s KILL "$limit" vvp -n "$out/scan_shift.vvp" +lengths="$lengths" +way_sdf="$out/$corner/l1d_way.sdf" \
      ${top_odb:++top_sdf="$out/$corner/l1d_top.sdf"} > "$out/$corner/run.log" 2>&1
    echo "seconds $(( $(date +%s) - start ))" >> "$out/$corner/run.log"
  ) &
done
wait

# Verdict
failed=0
figures=""
for corner in $corners; do
  log=$out/$corner/run.log
  sdf_errors=$(grep -c -E 'syntax error|malformed|Unable to find|Cannot find' "$log")
  dropped=$(grep -c -E 'Could not find intermodpath|Could not find net' "$log")
  seconds=$(sed -n 's/^seconds //p' "$log")
  grep -E '^(chain|group clocks|scan_out changes) ' "$log" | sed "s/^/$corner  /"
  echo "$corner  SDF: $dropped interconnect entries not annotated, $sdf_errors syntax errors, $seconds s"
  if [ "$sdf_errors" -ne 0 ]; then
    echo "$corner  FAIL the SDF was not read to its end, or names cells the netlist lacks"
    failed=1
  fi
  if grep -q '^SCAN SHIFT PASS' "$log"; then
    figures="$figures $corner pass,"
  else
    grep -E '^SCAN SHIFT|^ERROR' "$log" | sed "s/^/$corner  /"
    [ -n "$(grep '^SCAN SHIFT' "$log")" ] || echo "$corner  FAIL no verdict from the bench"
    figures="$figures $corner FAIL,"
    failed=1
  fi
done
echo "chain trace: $trace_verdict"
echo "netlists:$sources"
echo "parasitics: $parasitics"
echo "delays kept on: $kept"
case "$trace_verdict" in
  "scan_chains: PASS"*) ;;
  *) failed=1 ;;
esac
chains=$(wc -l < "$lengths")
if [ $failed -ne 0 ]; then
  echo "scan_shift_sim: FAIL$figures $chains chains"
  exit 1
fi
echo "scan_shift_sim: PASS$figures $chains chains, lengths $(awk '{print $2}' "$lengths" | sort -n | sed -n '1p;$p' | paste -sd- -)"
