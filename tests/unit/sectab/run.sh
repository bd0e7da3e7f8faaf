#!/bin/sh
# Section-table unit test in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SECTAB_BUILD:-$root/build/unit_sectab/sectab}
mkdir -p "$build"
cd "$root"

echo "build tb_sectab"
"$root/tools/verilate" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Irtl --top-module tb_sectab -Mdir "$build" \
  rtl/fhr_pkg.sv rtl/fhr_sram_256x64.sv rtl/fhr_eaxc_lookup.sv \
  rtl/fhr_sectab_intake.sv rtl/fhr_sectab.sv models/fakeram_256x64.sv \
  tests/unit/sectab/tb_sectab.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "run tb_sectab"
"$build/Vtb_sectab" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS tb_sectab" "$build/run.log"
