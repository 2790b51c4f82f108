#!/usr/bin/env bash
# Standard-cell power at full, quarter and idle load, from the testbench's activity on the netlists
# Usage: scripts/power.sh TILE_DATABASE TOP_DATABASE OUTPUT
set -euo pipefail

tile_db=$1
top_db=$2
out=$3
flow=${CHECKS_FLOW:-build/flow}
export LIB_DIR=${LIB_DIR:-build/flow/lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
status=0

if [ ! -f "$tile_db" ]; then
  echo "POWER FAIL: no tile database ('$tile_db')"
  exit 1
fi

# Netlists and parasitics
env LEVEL=sae_tile DB="$tile_db" OUT="$out" SPEF="$flow/sae_tile/final_ss.spef" \
  openroad -no_init -no_splash -threads "${THREADS:-2}" -exit scripts/clock_views.tcl > "$out/sae_tile_views.log" 2>&1 \
  || { tail -20 "$out/sae_tile_views.log"; echo "POWER FAIL: tile netlist"; exit 1; }
echo "tile: $tile_db, $(grep '^parasitics' "$out/sae_tile_views.log")"

# Before the tree every clock pin sees a slew of several ns, far beyond the power tables
grep -q ' clkbuf_' "$out/sae_tile.v" || { echo "POWER FAIL: the tile database has no clock tree"; exit 1; }

top_scope=()
if [ -f "$top_db" ]; then
  env LEVEL=sae DB="$top_db" OUT="$out" SPEF="$flow/sae/final_ss.spef" TILE_LIB="$flow/sae_tile/final_views/sae_tile_ss.lib" \
    openroad -no_init -no_splash -threads "${THREADS:-2}" -exit scripts/clock_views.tcl > "$out/sae_views.log" 2>&1 \
    || { tail -20 "$out/sae_views.log"; echo "POWER FAIL: top netlist"; exit 1; }
  echo "top:  $top_db, $(grep '^parasitics' "$out/sae_views.log")"
  top_sources=("$out/sae.v")
  top_scope=(TOP_SCOPE=sae_tb/dut TILE_LIB="$flow/sae_tile/final_views/sae_tile_ss.lib")
else
  # Without a top database the top runs as RTL around the tile netlists, and its own cells go uncounted
  echo "top:  no database, so the top is simulated as RTL and its own cells are not counted"
  top_sources=($(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/sae_tile.sv"))'))
  status=1
fi

# Only the netlists' own nets are traced, and most of their names start with an underscore,
# which Verilator hides by default
scripts/cell_models.sh "$out/cells.v" untraced || { echo "POWER FAIL: cell models"; exit 1; }

# The top netlist has a hold buffer on every host_data bit. Verilator 5.046 folds these traced
# buffers into the bench's host_data, which the bench writes from a task started by fork/join_none,
# and then stops in V3Localize with "AstVarRef not under function". Keeping the bench's drivers
# of the top's inputs public stops the fold at the ports.
{
  echo '`verilator_config'
  for name in 'host_*' 'apb_*' req_credit rst_n presetn 'scan_*'; do
    echo "public_flat_rd -module \"sae_tb\" -var \"$name\""
  done
} > "$out/bench.vlt"

verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --trace-saif --trace-underscore --top-module sae_tb -Itb --Mdir "$out/obj" -o sim "$out/bench.vlt" \
  "${top_sources[@]}" "$out/sae_tile.v" tb/fakeram7_64x256.sv scripts/icg_cell.sv "$out/cells.v" \
  tb/sae_tb.sv scripts/power_window.sv > "$out/verilate.log" 2>&1 \
  || { tail -20 "$out/verilate.log"; echo "POWER FAIL: simulation build"; exit 1; }

# One run for each window. The SAIF counts its durations from time 0, so its DURATION
# is set to the window's length, which leaves the toggle counts and T1 of the window.
for phase in full quarter idle; do
  test=$([ $phase = full ] && echo workload || echo quarter)
  window=$([ $phase = idle ] && echo idle || echo load)
  "$out/obj/sim" +test=$test +power_window=$window +power_saif="$out/$phase.saif" > "$out/$phase.log" 2>&1 || true
  from=$(sed -n "s/^POWER window $window from \([0-9]*\) ns/\1/p" "$out/$phase.log")
  length=$(sed -n "s/^POWER window $window to [0-9]* ns, \([0-9]*\) ns long/\1/p" "$out/$phase.log")
  if [ -z "$length" ] || [ ! -s "$out/$phase.saif" ]; then
    tail -5 "$out/$phase.log"
    echo "POWER FAIL: no $phase window"
    exit 1
  fi
  if grep -q "^BENCH FAIL" "$out/$phase.log"; then
    grep -m3 "^BENCH FAIL" "$out/$phase.log"
    echo "POWER FAIL: the testbench failed on the netlists during the $phase run"
    exit 1
  fi
  sed -i "s/^(DURATION [0-9]*)/(DURATION ${length}000)/" "$out/$phase.saif"
  echo "$phase: +test=$test, window from $from ns, $length ns long"

  # The window must lie in the phase that the testbench marks
  if [ $phase != full ]; then
    marker=$(sed -n "s/^FIGURE ${phase}_start_ns \([0-9]*\)/\1/p" "$out/$phase.log")
    if [ -z "$marker" ] || [ "$from" -lt "$marker" ] || { [ $phase = idle ] && [ $((from - marker)) -gt 1000 ]; }; then
      echo "POWER FAIL: the $phase window starts at $from ns, the testbench marks ${marker:-nothing}"
      exit 1
    fi
  fi

  # Tile copies by their scope in the SAIF
  scopes=$(awk '/\(INSTANCE /{n++; name[n] = $2; level[n] = depth; path = name[1]
                  for (i = 2; i <= n; i++) path = path "/" name[i]
                  if ($2 ~ /u_tile$/) print path}
                {depth += gsub(/\(/, "(") - gsub(/\)/, ")"); while (n > 0 && depth <= level[n]) n--}' "$out/$phase.saif")
  env PHASE=$phase SAIF="$out/$phase.saif" VIEWS="$out" TILE_SCOPES="$scopes" "${top_scope[@]}" \
    sta -no_init -exit scripts/power.tcl > "$out/power_$phase.log" 2>&1 \
    || { tail -20 "$out/power_$phase.log"; echo "POWER FAIL: $phase power"; exit 1; }
  cat "$out/power_$phase.txt"
  if awk '/of its nets annotated/ && $5 + 0 < 90 {low = 1} END {exit !low}' "$out/power_$phase.txt"; then
    echo "POWER FAIL: less than 90% of the nets got an activity from the $phase run"
    exit 1
  fi
done

# Ratios
total() {
  awk -v phase=$1 '$1 == phase && ($2 == "total" || $2 == "tiles") {value = $3} END {print value}' "$out/power_$1.txt"
}
full=$(total full)
quarter=$(total quarter)
idle=$(total idle)
awk -v full="$full" -v quarter="$quarter" -v idle="$idle" 'BEGIN {
  printf "full     %9.3f mW\n", full
  printf "quarter  %9.3f mW  %5.1f%% of full, at most 40%%\n", quarter, 100 * quarter / full
  printf "idle     %9.3f mW  %5.1f%% of full, at most 15%%\n", idle, 100 * idle / full
  exit (quarter > 0.40 * full || idle > 0.15 * full)
}' > "$out/summary.txt" || status=1
cat "$out/summary.txt"

if [ $status -ne 0 ]; then
  echo "POWER FAIL"
else
  echo "POWER PASS"
fi
exit $status
