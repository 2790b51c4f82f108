#!/usr/bin/env bash
# Port arcs of both levels' Liberty views, late and early, against their flat timing
# Usage: [VIEWS_CORNERS="ss ff"] [VIEWS_FLAT_THREADS=4] scripts/views_flat.sh VIEWS TILE_DATABASE TOP_DATABASE OUTPUT
set -uo pipefail

views_dir=$1
tile_db=$2
top_db=$3
out=$4
export LIB_DIR=${LIB_DIR:-build/flow/lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
corners=${VIEWS_CORNERS:-ss ff}
threads=${VIEWS_FLAT_THREADS:-4}
netlists=$out/netlists
mkdir -p "$netlists"

fail() {
  echo "VIEWS TIMING FAIL: $*"
  exit 1
}

for corner in $corners; do
  for view in sae/sae_$corner sae/sae_${corner}_early sae_tile/sae_tile_$corner sae_tile/sae_tile_${corner}_early; do
    [ -s "$views_dir/$view.lib" ] || fail "no view $views_dir/$view.lib"
  done
  for level in sae sae_tile; do
    [ -s "$views_dir/logs/$level/model/clock_slews_$corner.txt" ] || \
      fail "no clock slews $views_dir/logs/$level/model/clock_slews_$corner.txt"
  done
done
for database in "$tile_db" "$top_db"; do
  [ -f "$database" ] || fail "no database '$database'"
  for corner in ss ff; do
    [ -f "$(dirname "$database")/final_$corner.spef" ] || fail "no final_$corner.spef beside $database"
  done
done

# Netlists and extracted parasitics of both levels, as the flat timing check loads them
for level in sae_tile sae; do
  database=$tile_db
  [ "$level" = sae ] && database=$top_db
  directory=$(cd "$(dirname "$database")" && pwd)
  env LEVEL=$level DB="$database" OUT="$netlists" SPEF="$directory/final_ss.spef" \
    openroad -no_init -no_splash -threads 2 -exit scripts/clock_views.tcl > "$out/${level}_netlist.log" 2>&1 \
    || { tail -20 "$out/${level}_netlist.log"; fail "$level netlist"; }
  grep -q "^parasitics: extracted" "$out/${level}_netlist.log" || fail "$level parasitics not the extracted ones"
  mv "$netlists/$level.spef" "$netlists/${level}_ss.spef"
  ln -sf "$directory/final_ff.spef" "$netlists/${level}_ff.spef"
  echo "$level: $database"
done

# Flat figures, one corner per session, with the clock ports driven by the slews that the
# views were made with. A session takes about 8.3 GB, and a detailed route may
# be running beside it, so it starts only with 6 GB to spare and is the first that the kernel
# ends when memory runs out.
needed_kb=$(( 29 * 1024 * 1024 / 2 ))
pairs=()
for corner in $corners; do
  for level in sae sae_tile; do
    name=$corner
    [ $level = sae_tile ] && name=tile_$corner
    available_kb=$(awk '$1 == "MemAvailable:" {print $2}' /proc/meminfo)
    [ "$available_kb" -ge "$needed_kb" ] || fail "$((available_kb / 1048576)) GB available, the $name session needs 14.5"
    start=$SECONDS
    (
      echo 1000 > /proc/self/oom_score_adj
      exec env VIEWS="$netlists" FIGURES="$out/flat_$name.txt" CORNER=$corner LEVEL=$level SDC=constraints/${level}_func.sdc \
        CLOCK_SLEWS="$views_dir/logs/$level/model/clock_slews_$corner.txt" \
        /usr/bin/time -v -o "$out/flat_$name.time" sta -no_init -no_splash -threads "$threads" -exit scripts/views_flat.tcl \
        > "$out/flat_$name.log" 2>&1
    )
    code=$?
    memory=$(awk '/Maximum resident/ {printf "%.1f", $NF / 1048576}' "$out/flat_$name.time")
    echo "flat $name: $((SECONDS - start)) s, ${memory:-?} GB"
    grep -E "^(leaf|nets|drivers|inputs|outputs|clock sinks|VIEWS FLAT)" "$out/flat_$name.log" | sed 's/^/  /'
    if [ $code -ne 0 ] || ! grep -q "^figures written" "$out/flat_$name.log"; then
      tail -5 "$out/flat_$name.log"
      fail "flat session $name ended with code $code"
    fi
    pairs+=(--corner "$name" "$views_dir/$level/${level}_$corner.lib" "$out/flat_$name.txt" "$out/arcs_$name.txt"
      --early "$name" "$views_dir/$level/${level}_${corner}_early.lib")
  done
done

python3 scripts/views_compare.py compare "${pairs[@]}" | tee "$out/summary.txt"
