#!/bin/bash
# Four-state check that no control output of l1d_top is unknown after reset
#
#   scripts/reset_xcheck.sh         final databases with slow-corner SDF delays
#   XCHECK_TOP=build/l1d_top/synth.v XCHECK_WAY=build/l1d_way/synth.v scripts/reset_xcheck.sh
#                                   synthesized netlists, with no wires
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

top=${XCHECK_TOP:-build/l1d_top/final.odb}
way=${XCHECK_WAY:-build/l1d_way/final.odb}
way_views=${XCHECK_WAY_VIEWS:-build/l1d_way/views}
out=${XCHECK_OUT:-build/scan/reset_x}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# Tools and inputs
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for input in "$top" "$way" "$way_views/l1d_way_slow.lib" "$way_views/l1d_way.lef"; do
  [ -r "$input" ] || fail "no $input"
done
rm -rf "$out"
mkdir -p "$out"

# Netlists and delays
# Flops and latches take their slow-corner delays, which order their
# outputs after the clock edge however deep the tree, and the other cells
# switch in zero time (see tests/scan/write_sdf.tcl). A database takes its
# SPEF where the flow wrote one. The flow's own netlist beside a database is
# simulated, with its instance names made plain as in the SDF.
standard="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_lib="$kit/sg13g2_sram/lib"
way_libs="$standard $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
top_libs="$standard $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $way_views/l1d_way_slow.lib"
cell_lef="$kit/sg13g2_stdcell/lef"
sram_lef="$kit/sg13g2_sram/lef"
way_lefs="$cell_lef/sg13g2_tech.lef $cell_lef/sg13g2_stdcell.lef $sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"
top_lefs="$cell_lef/sg13g2_tech.lef $cell_lef/sg13g2_stdcell.lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $way_views/l1d_way.lef"
write_level() {
  local level=$1 input=$2 libs=$3 lefs=$4
  local netlist="" odb="" spef=""
  case "$input" in
    *.v) netlist=$input ;;
    *.odb)
      odb=$input
      [ -r "${input%.odb}.spef" ] && spef=${input%.odb}.spef
      ;;
  esac
  SDF_ODB=$odb SDF_NETLIST=$netlist SDF_DESIGN=$level SDF_SPEF=$spef SDF_LIBS=$libs SDF_LEFS=$lefs \
    SDF_OUT=$out/$level.sdf SDF_VERILOG=$out/$level.written.v SDF_KEEP=sequential SDF_DELAY=late \
    openroad -no_init -exit tests/scan/write_sdf.tcl > "$out/$level.sdf.log" 2>&1
  if [ -n "$odb" ] && [ -r "${odb%.odb}.v" ]; then
    awk '/^ [A-Za-z_][A-Za-z0-9_]* \\/ { name = substr($2, 2); gsub(/[^A-Za-z0-9_]/, "_", name); sub(/\\[^ ]+ /, name " ") } { print }' \
      "${odb%.odb}.v" > "$out/$level.v"
    echo "netlist: ${odb%.odb}.v" >> "$out/$level.sdf.log"
  else
    cp "$out/$level.written.v" "$out/$level.v"
    echo "netlist: written from $input" >> "$out/$level.sdf.log"
  fi
}
for input in "$top" "$way"; do
  case "$input" in
    *.v|*.odb) ;;
    *) fail "$input is neither a netlist nor a database" ;;
  esac
done
write_level l1d_way "$way" "$way_libs" "$way_lefs" &
write_level l1d_top "$top" "$top_libs" "$top_lefs" &
wait
for level in l1d_way l1d_top; do
  [ -s "$out/$level.sdf" ] && [ -s "$out/$level.v" ] || fail "no SDF or netlist of $level (see $out/$level.sdf.log)"
done

# Build
# Icarus rejects ifnone on an edge-sensitive path, so those conditions are
# dropped and the paths stay unconditional.
sed '/^\s*ifnone\s*$/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
models=("$out/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for sram in 512x64 512x16 256x32; do
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${sram}_c2_bm_bist.v")
done
iverilog -g2012 -gspecify -ginterconnect -s reset_x_tb -o "$out/reset_x.vvp" \
  tests/reset_x/reset_x_tb.sv "$out/l1d_top.v" "$out/l1d_way.v" "${models[@]}" > "$out/build.log" 2>&1 ||
  { grep -v 'Timing checks are not supported' "$out/build.log" | head -20; fail "the bench does not build"; }

# Run
# The wall-clock limit stops a run that oscillates in zero time.
start=$(date +%s)
timeout -s KILL "${XCHECK_TIME_LIMIT:-1800}" vvp -n "$out/reset_x.vvp" +top_sdf="$out/l1d_top.sdf" +way_sdf="$out/l1d_way.sdf" > "$out/run.log" 2>&1
seconds=$(( $(date +%s) - start ))

# Verdict
sdf_errors=$(grep -c -E 'syntax error|malformed|Unable to find|Cannot find' "$out/run.log")
grep -E '^(control|flag|data|ls_req_ready) ' "$out/run.log"
grep -h -E '^(netlist:|parasitics:|delays kept)' "$out"/*.sdf.log
echo "run: $seconds s, $sdf_errors SDF syntax errors"
[ "$sdf_errors" -eq 0 ] || fail "the SDF was not read to its end, or names cells the netlist lacks"
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$out/run.log")
[ -n "$verdict" ] || fail "no verdict from the bench (see $out/run.log)"
case "$verdict" in
  "RESET X PASS"*) echo "reset_xcheck: PASS ${verdict#RESET X PASS }" ;;
  *) fail "${verdict#RESET X FAIL }" ;;
esac
