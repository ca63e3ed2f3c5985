#!/bin/sh
# Builds and runs the codec unit bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/way/ecc"
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ecc_tb --Mdir "$out" -o ecc_tb \
  rtl/l1d_ecc_pkg.sv \
  rtl/l1d_ecc_data_encode.sv rtl/l1d_ecc_data_syndrome.sv \
  rtl/l1d_ecc_data_locate.sv rtl/l1d_ecc_data_correct.sv \
  rtl/l1d_ecc_tag_encode.sv rtl/l1d_ecc_tag_syndrome.sv rtl/l1d_ecc_tag_correct.sv \
  tests/ecc/ecc_tb.sv > "$out/build.log"
"$out/ecc_tb" "$@" | tee "$out/run.log"
tail -n 1 "$out/run.log" | grep -q "^BENCH PASS"
