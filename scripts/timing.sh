#!/usr/bin/env bash
# Flat setup and hold of the top and its eight tiles, each corner and mode in a session of its own
# Usage: [TIMING_ALLOW_ESTIMATE=1] [TIMING_SESSIONS="ss:func ..."] scripts/timing.sh TILE_DATABASE TOP_DATABASE OUTPUT
set -uo pipefail

tile_db=$1
top_db=$2
out=$3
export LIB_DIR=${LIB_DIR:-build/flow/lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
allow_estimate=${TIMING_ALLOW_ESTIMATE:-0}
views=$out/views
mkdir -p "$views" "$out/reports"

fail() {
  echo "TIMING FAIL: $*"
  exit 1
}

for database in "$tile_db" "$top_db"; do
  [ -f "$database" ] || fail "no database '$database'"
done

# Netlist and parasitics of each level. The flow's extraction belongs to its final database
# only, so any other database gets estimated wires and the run counts as an estimate.
estimated=()
for level in sae_tile sae; do
  database=$tile_db
  [ "$level" = sae ] && database=$top_db
  directory=$(dirname "$database")
  spef=()
  if [ "$(basename "$database")" = final.odb ] &&
     [ -f "$directory/final_ss.spef" ] && [ -f "$directory/final_ff.spef" ]; then
    spef=(SPEF="$directory/final_ss.spef")
  elif [ "$allow_estimate" != 1 ]; then
    fail "no extracted parasitics (final_ss.spef, final_ff.spef) beside $database"
  fi
  env LEVEL=$level DB="$database" OUT="$views" "${spef[@]}" \
    openroad -no_init -no_splash -threads 2 -exit scripts/clock_views.tcl > "$out/${level}_views.log" 2>&1 \
    || { tail -20 "$out/${level}_views.log"; fail "$level netlist and parasitics"; }
  [ -s "$views/$level.v" ] && [ -s "$views/$level.spef" ] || fail "$level netlist and parasitics not written"
  mv "$views/$level.spef" "$views/${level}_ss.spef"
  if [ ${#spef[@]} -gt 0 ]; then
    cp "$directory/final_ff.spef" "$views/${level}_ff.spef"
  else
    # ASAP7 has one RC rule set, so the estimate serves both corners
    ln -sf "${level}_ss.spef" "$views/${level}_ff.spef"
    estimated+=("$level")
  fi
  echo "$level: $database, $(grep '^parasitics' "$out/${level}_views.log")"
done

# Sessions
status=0
summary=$out/summary.txt
printf "%-6s %-6s %-6s %10s %12s\n" corner mode check "wns ps" "tns ps" > "$summary"
for session in ${TIMING_SESSIONS:-ss:func ss:shift ff:func ff:shift}; do
  corner=${session%:*}
  mode=${session#*:}
  log=$out/${corner}_$mode.log
  start=$SECONDS
  env VIEWS="$views" REPORTS="$out/reports" CORNER=$corner MODE=$mode SDC=constraints/sae_$mode.sdc \
    sta -no_init -no_splash -threads 2 -exit scripts/timing_flat.tcl > "$log" 2>&1
  code=$?
  echo "session $corner $mode: $((SECONDS - start)) s"
  grep -E "^(TIMING|leaf|drivers|  no |budgets|unconstrained|  unconstrained|register|worst|$corner $mode)" "$log"
  awk -v corner=$corner -v mode=$mode '$1 == corner && $2 == mode && $4 == "wns" {
    printf "%-6s %-6s %-6s %10s %12s\n", corner, mode, $3, $5, $7 }' "$log" >> "$summary"
  stale=$(grep -c "\.spef line [0-9]" "$log")
  if [ "$stale" -gt 0 ]; then
    grep -m 3 "\.spef line [0-9]" "$log"
    echo "TIMING FAIL: $stale SPEF warnings, so the parasitics do not belong to this netlist"
    status=1
  fi
  if [ $code -ne 0 ] || ! grep -qx "session ${corner}_$mode clean" "$log"; then
    grep -q "^TIMING FAIL" "$log" || { tail -5 "$log"; echo "TIMING FAIL: session $corner $mode ended with code $code"; }
    status=1
  fi
done

# An endpoint or clock pin that one mode leaves untimed must be timed in the other
for corner in ss ff; do
  for kind in unconstrained no_clock; do
    lists=("$out/reports/${corner}_func_$kind.list" "$out/reports/${corner}_shift_$kind.list")
    [ -f "${lists[0]}" ] && [ -f "${lists[1]}" ] || continue
    comm -12 <(grep . "${lists[0]}" | sort) <(grep . "${lists[1]}" | sort) > "$out/reports/${corner}_$kind.both"
    count=$(wc -l < "$out/reports/${corner}_$kind.both")
    echo "$corner: $count ${kind/_/ } pins in both modes, $(grep -c . "${lists[0]}") in func, $(grep -c . "${lists[1]}") in shift"
    if [ "$count" -gt 0 ]; then
      head -5 "$out/reports/${corner}_$kind.both" | sed 's/^/  /'
      echo "TIMING FAIL: $count ${kind/_/ } pins in every mode"
      status=1
    fi
  done
done
sessions=$(( $(awk 'NR > 1 && NF == 5' "$summary" | wc -l) / 2 ))
if [ $sessions -ne 4 ]; then
  echo "TIMING FAIL: slack from $sessions of the 4 corner and mode sessions"
  status=1
fi

echo
cat "$summary"
if [ ${#estimated[@]} -gt 0 ]; then
  echo "parasitics estimated from placement for ${estimated[*]}, so every figure is an estimate"
fi
if [ $status -ne 0 ]; then
  echo "TIMING FAIL"
  exit 1
fi
if [ ${#estimated[@]} -gt 0 ]; then
  echo "TIMING ESTIMATE"
  exit 1
fi
echo "TIMING PASS"
