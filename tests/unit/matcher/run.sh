#!/bin/sh
# Matcher unit test
set -e
cd "$(dirname "$0")/../../.."
build=${MATCHER_BUILD:-build/unit_matcher}
mkdir -p "$build"

echo "matcher: building in $build"
tools/verilate --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Irtl --top-module tb_matcher -Mdir "$build/obj" \
  rtl/fhr_pkg.sv \
  models/ICGx2_ASAP7_75t_R.sv \
  rtl/fhr_clock_gate.sv \
  rtl/fhr_tile_entry.sv \
  rtl/fhr_matcher_first.sv \
  rtl/fhr_matcher_freed.sv \
  rtl/fhr_matcher.sv \
  tests/unit/matcher/tb_matcher.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "matcher: running"
"$build/obj/Vtb_matcher"
