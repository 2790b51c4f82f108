#!/usr/bin/env bash
# Landing checks, run side by side; prints one result line each and a total
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each check runs in the background with its own log and leaves its exit code
run() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.code" ) &
}

# Sign-off verdicts: PARTIAL or OPEN exit 0, FAIL and ERROR do not
verdict() {
  local config=$1 folder=$2
  shift 2
  signoff run "$config" --out "$folder" "$@"
}

# The kit's Liberty is unpacked once, before the parallel builds share it
make libs > "$out/libs.log" 2>&1 || { tail -20 "$out/libs.log"; echo "0 passed, 1 failed"; exit 1; }

# Function at both levels: bench, coverage and mutants
run function_sae verdict signoff/sae.toml $out/sae -j 5 --only lock,design,bench,coverage,mutants
run function_sae_tile verdict signoff/sae_tile.toml $out/sae_tile -j 5 --only lock,design,bench,coverage,mutants

# Tile through placement, its floorplan and scan targets, and its early sign-off
tile_flow() {
  make place-tile THREADS=4 &&
  make check-floorplan-tile &&
  make check-floorplan-negative &&
  verdict signoff/sae_tile.toml $out/sae_tile.early --early build/flow/sae_tile/place.odb -j 2
}
run flow_sae_tile tile_flow

# Top: synthesis and early sign-off on its netlist
top_early() {
  make synth-top &&
  verdict signoff/sae.toml $out/sae.early --early build/flow/sae/synth.v -j 2
}
run early_sae top_early

wait

passed=0
failed=0
for code in "$out"/*.code; do
  name=$(basename "$code" .code)
  if [ "$(cat "$code")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name   $(grep -h 'SIGNOFF' "$out/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -25 "$out/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
