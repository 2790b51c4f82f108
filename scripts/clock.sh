#!/usr/bin/env bash
# Flat clock insertion delay and skew across the top and its tiles
# Usage: scripts/clock.sh TILE_DATABASE TOP_DATABASE OUTPUT
set -euo pipefail

tile_db=$1
top_db=$2
out=$3
flow=${CHECKS_FLOW:-build/flow}
export LIB_DIR=${LIB_DIR:-build/flow/lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

for database in "$tile_db" "$top_db"; do
  if [[ ! "$database" =~ (cts|route|final)\.odb$ ]] || [ ! -f "$database" ]; then
    echo "CLOCK FAIL: no clock-tree database (tile '$tile_db', top '$top_db')"
    exit 1
  fi
done

env LEVEL=sae_tile DB="$tile_db" OUT="$out" SPEF="$flow/sae_tile/final_ss.spef" \
  openroad -no_init -no_splash -threads 2 -exit scripts/clock_views.tcl > "$out/sae_tile_views.log" 2>&1 \
  || { tail -20 "$out/sae_tile_views.log"; echo "CLOCK FAIL: tile views"; exit 1; }
env LEVEL=sae DB="$top_db" OUT="$out" SPEF="$flow/sae/final_ss.spef" TILE_LIB="$flow/sae_tile/final_views/sae_tile_ss.lib" \
  openroad -no_init -no_splash -threads 2 -exit scripts/clock_views.tcl > "$out/sae_views.log" 2>&1 \
  || { tail -20 "$out/sae_views.log"; echo "CLOCK FAIL: top views"; exit 1; }
echo "tile: $tile_db, $(grep '^parasitics' "$out/sae_tile_views.log")"
echo "top:  $top_db, $(grep '^parasitics' "$out/sae_views.log")"

VIEWS="$out" sta -no_init -exit scripts/clock_flat.tcl > "$out/clock.log" 2>&1 || true
grep -Ev "^(Warning|OpenSTA|License|This |under |$)" "$out/clock.log" | tail -20
grep -qx "CLOCK PASS" "$out/clock.log"
