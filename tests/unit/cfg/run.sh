#!/bin/sh
# Configuration unit test in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${CFG_BUILD:-$root/build/unit_sectab/cfg}
mkdir -p "$build"
cd "$root"

echo "build tb_cfg"
"$root/tools/verilate" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Irtl --top-module tb_cfg -Mdir "$build" \
  rtl/fhr_pkg.sv rtl/fhr_cfg_counters.sv rtl/fhr_cfg.sv \
  tests/unit/cfg/tb_cfg.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "run tb_cfg"
"$build/Vtb_cfg" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS tb_cfg" "$build/run.log"
