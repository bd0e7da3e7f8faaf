#!/bin/sh
# Build and run the link ingress testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${INGRESS_BUILD:-$root/build/unit_link/ingress}
mkdir -p "$build"
cd "$root"

echo "ingress: building"
"$root/tools/verilate" --binary --timing -j 4 --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -Irtl --top-module tb_ingress -Mdir "$build" \
  rtl/fhr_pkg.sv rtl/fhr_sync.sv rtl/fhr_clock_gate.sv models/ICGx2_ASAP7_75t_R.sv rtl/fhr_async_fifo.sv \
  rtl/fhr_ingress_frame.sv rtl/fhr_ingress_align.sv rtl/fhr_ingress.sv \
  tests/unit/ingress/tb_ingress.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "ingress: running"
"$build/Vtb_ingress" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^PASS tb_ingress" "$build/run.log"
