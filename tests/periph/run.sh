#!/bin/sh
# Builds and runs the register port, BIST controller and clocking unit benches under Verilator.
# Usage: tests/periph/run.sh [regs] [bist] [clocking]   (all three by default)
# RTL_DIR selects another copy of the RTL. Builds go to build/topperiph, or BUILD_DIR.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/topperiph}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
benches=${*:-regs bist clocking}
status=0

run_bench() {
  name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$build/$name" --top-module "${name}_tb" -o "${name}_tb" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" "$@" "$root/tests/periph/${name}_tb.sv" \
    > "$build/$name/build.log" 2>&1 || { echo "$name: build failed, see $build/$name/build.log"; return 1; }
  "$build/$name/${name}_tb" > "$build/$name/run.log" 2>&1 || true
  grep -E '^FAIL' "$build/$name/run.log" | head -10
  grep -E '^(CHECK .* (ok|FAILED)|FIGURE|reset_)' "$build/$name/run.log" || true
  if tail -n 5 "$build/$name/run.log" | grep -q '^BENCH PASS'; then
    echo "$name: BENCH PASS"
  else
    echo "$name: BENCH FAIL"
    return 1
  fi
}

for bench in $benches; do
  case $bench in
    regs)
      run_bench regs "$rtl/l1d_sync.sv" "$rtl/l1d_reset_sync.sv" "$rtl/l1d_regs_port.sv" \
        "$rtl/l1d_regs_counter.sv" "$rtl/l1d_regs.sv" || status=1
      ;;
    bist)
      run_bench bist "$rtl/l1d_bist_ctrl.sv" "$root/tests/periph/bist_sram_model.sv" || status=1
      ;;
    clocking)
      run_bench clocking "$rtl/l1d_clock_mux.sv" "$rtl/l1d_delay_cell.sv" "$rtl/l1d_clock_gate.sv" \
        "$rtl/l1d_clocking.sv" || status=1
      ;;
    *)
      echo "unknown bench $bench"
      status=1
      ;;
  esac
done
exit $status
