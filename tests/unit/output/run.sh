#!/bin/sh
# Drain, L1 output and grid test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_data/output"
mkdir -p "$build"
cd "$root"
echo "building output testbench"
"$root/tools/verilate" --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
  --Mdir "$build" --top-module tb_output -o tb_output \
  rtl/fhr_pkg.sv models/ICGx2_ASAP7_75t_R.sv rtl/fhr_clock_gate.sv models/fakeram_256x128.sv models/fakeregfile_32x46.sv \
  rtl/fhr_sram_256x128.sv rtl/fhr_regfile_32x46.sv rtl/fhr_sync.sv \
  rtl/fhr_grid_arbiter.sv rtl/fhr_grid_group.sv rtl/fhr_grid.sv \
  rtl/fhr_drain_port.sv rtl/fhr_drain.sv rtl/fhr_l1_out.sv \
  tests/unit/output/tb_output.sv > "$build/build.log"
echo "running output testbench"
"$build/tb_output" | tee "$build/run.log"
grep -q '^PASS output' "$build/run.log"
