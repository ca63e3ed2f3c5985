#!/bin/bash
# Builds the testbench with Verilator and runs each of its runs; usage: tb/run.sh [plusargs of one run]
# BENCH_UPSETS=1 builds the extra bench of signoff/l1d_top.toml instead, with the SRAM model taps (tests/inject),
# and runs its test=upsets.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ -n "${BENCH_UPSETS:-}" ]; then
  build=${BENCH_BUILD:-$root/build/bench-upsets}
else
  build=${BENCH_BUILD:-$root/build/bench}
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# sources as design.json lists them
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
defines=""
if [ -n "${BENCH_UPSETS:-}" ]; then
  bench="tests/inject/l1d_code_ref.sv tests/inject/l1d_sram_tap.sv $bench"
  defines="-DL1D_SRAM_UPSETS"
fi
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 512x64 512x16 256x32; do
  models="$models $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
# The kit's sequential cells (the clock gate and the lockup latches that the RTL instantiates) read their inputs
# through delayed_ nets that only their timing checks drive, which Verilator does not run, so a copy of the
# models joins each delayed_ net to its input.
if grep -qs "sg13g2_" $rtl; then
  sed -E 's/^([[:space:]]*)wire (delayed_[A-Za-z_, ]+);/\1wire \2;\n\1assign {\2} = {\2};/' "$cells/sg13g2_stdcell.v" |
    sed -E '/^[[:space:]]*assign \{delayed_/ { h; s/.*= \{//; s/\};//; s/delayed_//g; G; s/^(.*)\n(.*= \{).*/\2\1};/ }' \
    > "$build/sg13g2_stdcell.v"
  grep -q "assign {delayed_D, delayed_RESET_B, delayed_GATE_N} = {D, RESET_B, GATE_N};" "$build/sg13g2_stdcell.v" || {
    echo "cell models: delayed_ nets not joined"
    exit 1
  }
  models="$models $cells/sg13g2_udp.v $build/sg13g2_stdcell.v"
fi

# build, unless BENCH_REUSE is set and a program exists
if [ -z "${BENCH_REUSE:-}" ] || [ ! -x "$build/obj/bench" ]; then
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= $defines --timescale 1ns/1ps --top-module l1d_tb --Mdir "$build/obj" -o bench \
  $models $rtl $bench > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ] || grep -q "^%Error" "$build/build.log"; then
  grep -m 5 "^%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
fi

# runs
if [ $# -gt 0 ]; then
  runs=("$*")
elif [ -n "${BENCH_UPSETS:-}" ]; then
  runs=("+test=upsets")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/bench" $run +period_ns=8.47 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v "^- " "$log" | grep -m 1 "BENCH FAIL" || true)
  if [ -z "$verdict" ]; then
    verdict=$(grep -v "^- " "$log" | grep -v "^FIGURE" | tail -n 1)
  fi
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
  printf "%-28s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
printf "total %.2f s, %d failing\n" "$total" "$failed"
[ "$failed" -eq 0 ]
