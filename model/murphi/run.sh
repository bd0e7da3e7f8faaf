#!/bin/bash
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/murphi}
limit=300
failures=0
passes=0

mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

# Build and run one verifier, setting verdict
check() {
  local name=$1
  local source=$2
  local threads=$3

  echo "== $name: generating and compiling"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
      --output "$build/$name.c" "$source"; then
    verdict=broken
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    verdict=broken
    return
  fi

  echo "== $name: checking (limit ${limit} s)"
  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  grep -E "states, .* rules fired" "$build/$name.out" | tail -1 | sed 's/^[[:space:]]*/   /'
  echo "   wall time ${elapsed} s, output in $build/$name.out"

  if [ "$status" -eq 124 ]; then
    verdict=timeout
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.out"; then
    verdict=pass
  elif grep -q "error trace for the error" "$build/$name.out"; then
    verdict=error
  else
    verdict=broken
  fi
}

# Models as written must pass
for model in tile_lifecycle matcher_pipeline; do
  check "$model" "$here/$model.m" 4
  if [ "$verdict" = pass ]; then
    echo "PASS: $model"
    passes=$((passes + 1))
  else
    echo "FAIL: $model ($verdict)"
    failures=$((failures + 1))
  fi
done

# Each failing configuration must still give its counterexample
while read -r model constant value message; do
  name="${model}_${constant,,}_${value}"
  variant="$build/$name.m"
  sed -E "s/^  $constant: [a-z0-9]+;/  $constant: $value;/" "$here/$model.m" > "$variant"
  if ! grep -q "^  $constant: $value;" "$variant"; then
    echo "FAIL: $name (constant $constant not found)"
    failures=$((failures + 1))
    continue
  fi

  # Single thread, so that the trace is a shortest one
  check "$name" "$variant" 1
  if [ "$verdict" = error ] && grep -q "$message" "$build/$name.out"; then
    echo "PASS: $name fails as documented ($message)"
    passes=$((passes + 1))
  else
    echo "FAIL: $name ($verdict, expected: $message)"
    failures=$((failures + 1))
  fi
done << 'EOF'
tile_lifecycle DONE_BEFORE_CLEAR false tile delivered twice
tile_lifecycle POP_AT_TRANSFER false last beat cleared after its tile was released
tile_lifecycle REOPEN false tile queued complete with a slot empty
matcher_pipeline BYPASS false one live tile per key
matcher_pipeline RECHECK 0 claim on a tile that is not open
matcher_pipeline RECHECK 1 claim on a tile of another key
matcher_pipeline KILL_RETURNS_CREDIT false credits match the blocks in flight
matcher_pipeline KILL_TAKES_COMMAND false command lost, repeated or from a killed section
EOF

echo "model: $passes passed, $failures failed"
if [ "$failures" -ne 0 ]; then
  exit 1
fi
