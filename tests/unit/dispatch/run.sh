#!/bin/sh
# Build and run the dispatcher testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_link/dispatch"
mkdir -p "$build"
cd "$root"

echo "dispatch: building"
"$root/tools/verilate" --binary --timing -j 4 --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -Irtl --top-module tb_dispatch -Mdir "$build" \
  rtl/fhr_pkg.sv rtl/fhr_eaxc_lookup.sv rtl/fhr_dispatch_gearbox.sv \
  rtl/fhr_dispatch_link.sv rtl/fhr_dispatch.sv \
  tests/unit/dispatch/tb_dispatch.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "dispatch: running"
"$build/Vtb_dispatch" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS tb_dispatch" "$build/run.log"
