#!/bin/sh
# Grid unit test, lanes feeding the grid
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${GRID_BUILD:-$root/build/unit_data/grid}
mkdir -p "$build"
cd "$root"
echo "building grid testbench"
"$root/tools/verilate" --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
  --Mdir "$build" --top-module tb_grid -o tb_grid \
  rtl/fhr_pkg.sv models/ICGx2_ASAP7_75t_R.sv rtl/fhr_clock_gate.sv models/fakeram_256x128.sv rtl/fhr_sram_256x128.sv \
  rtl/fhr_lane_unpack.sv rtl/fhr_lane_scale.sv rtl/fhr_lane.sv \
  rtl/fhr_grid_arbiter.sv rtl/fhr_grid_group.sv rtl/fhr_grid.sv \
  tests/unit/grid/tb_grid.sv > "$build/build.log"
echo "running grid testbench"
"$build/tb_grid" | tee "$build/run.log"
grep -q '^PASS grid' "$build/run.log"
