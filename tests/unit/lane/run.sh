#!/bin/sh
# Lane unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/unit_data/lane}
mkdir -p "$build"
cd "$root"
echo "building lane testbench"
"$root/tools/verilate" --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
  --Mdir "$build" --top-module tb_lane -o tb_lane \
  rtl/fhr_pkg.sv models/ICGx2_ASAP7_75t_R.sv rtl/fhr_clock_gate.sv rtl/fhr_lane_unpack.sv rtl/fhr_lane_scale.sv rtl/fhr_lane.sv \
  tests/unit/lane/tb_lane.sv > "$build/build.log"
echo "running lane testbench"
"$build/tb_lane" | tee "$build/run.log"
grep -q '^PASS lane' "$build/run.log"
