#!/bin/bash
# Testbench runs of Lyndenor-FHR in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-build/bench}
[[ $build = /* ]] || build=$root/$build
mkdir -p "$build"
cd "$root"

# runs: the sign-off bench's twelve, as design.json lists them, then the runs that make test adds,
# since the sign-off command takes at most twelve
runs=(
  "+test=workload"
  "+test=capacity"
  "+test=formats"
  "+test=sections"
  "+test=lifecycle"
  "+test=axi"
  "+test=reset_mac"
  "+test=reset_core"
  "+test=reset_l1"
  "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11"
  "+test=hazards"
  "+test=capture"

  "+test=reset_cfg_response"
  "+test=cancel_reopen"
  "+test=reset_mac_frame +verilator+rand+reset+2 +verilator+seed+5"
  "+test=line_rate_short"
  "+test=slot_first_change"
  "+test=query_core_reset"
  "+test=reset_cfg_powerup +verilator+rand+reset+2 +verilator+seed+15"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build with the macro and clock gate models, from another folder of RTL if BENCH_RTL names one
rtl=${BENCH_RTL:-rtl}
rtl=${rtl%/}
sources=("$rtl/fhr_pkg.sv" $(ls "$rtl"/*.sv | grep -v "/fhr_pkg.sv$") models/*.sv tb/*.sv)
echo "run_bench: building fhr_tb from ${#sources[@]} files in $rtl"
if ! "$root/tools/verilate" --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fhr_tb -j 4 \
    --Mdir "$build/obj" -o fhr_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# run each case from the project's root, from another folder of cases if BENCH_CASES names one
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,+' '___').log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/fhr_tb" $run ${BENCH_CASES:+"+cases=$BENCH_CASES"} +period_ns=0.7407 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || [ "$last" != "BENCH PASS" ]; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf 'run_bench: %-45s %s  %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/run_bench:     /'
done
printf 'run_bench: %d runs, %d failed, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
