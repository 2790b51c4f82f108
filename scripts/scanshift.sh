#!/usr/bin/env bash
# Scan shift simulation of one level's netlist, after tracing its chains on the database
# Usage: scripts/scanshift.sh LEVEL DATABASE OUTPUT [TILE_CHAINS]
set -euo pipefail

level=$1
database=$2
out=$3
tile_chains=${4:-}
mkdir -p "$out"

if [ ! -f "$database" ]; then
  echo "SCAN FAIL: $level has no database ($database)"
  exit 1
fi

# Chains and netlist
env LEVEL="$level" DB="$database" OUT="$out" ${tile_chains:+TILE_CHAINS="$tile_chains"} \
  openroad -no_init -no_splash -threads "${THREADS:-2}" -exit scripts/scan_trace.tcl > "$out/trace.log" 2>&1 \
  || { tail -20 "$out/trace.log"; echo "SCAN FAIL: $level chain trace"; exit 1; }
echo "$level: $database"
cat "$out/${level}_chains.txt"
cp "$out/${level}_chains.svh" "$out/chains.svh"

scripts/cell_models.sh "$out/cells.v" || { echo "SCAN FAIL: cell models"; exit 1; }

status=0
if grep -q "^chain .* broken" "$out/${level}_chains.txt"; then
  echo "SCAN FAIL: $level has chains that are not stitched"
  status=1
fi
if ! grep -q "unchained 0 " "$out/${level}_chains.txt"; then
  echo "SCAN FAIL: $level has scan flops on no chain"
  status=1
fi
if ! grep -q "length" "$out/${level}_chains.txt"; then
  echo "SCAN FAIL: $level has no chain to shift"
  exit 1
fi

# Shift
netlists=("$out/$level.v")
defines=()
if [ "$level" = sae ]; then
  netlists+=("$(dirname "$tile_chains")/sae_tile.v" tb/fakeram7_64x256.sv)
  defines+=(+define+SCAN_TOP)
fi
verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module scanshift_tb "${defines[@]}" -I"$out" --Mdir "$out/obj" -o sim \
  scripts/scanshift_tb.sv "${netlists[@]}" "$out/cells.v" scripts/icg_cell.sv \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; echo "SCAN FAIL: $level build"; exit 1; }
"$out/obj/sim" > "$out/shift.log" 2>&1 || { tail -20 "$out/shift.log"; echo "SCAN FAIL: $level simulation"; exit 1; }
grep "^SCAN" "$out/shift.log"

# A netlist net that keeps a port's name drives the port in Verilog as well
if grep -q "MULTIDRIVEN.*'scan_out'" "$out/verilate.log"; then
  echo "SCAN FAIL: scan_out has more than one driver in the $level netlist"
  status=1
fi

if grep -q "not stitched" "$out/shift.log" || grep -Eq "[1-9][0-9]* wrong" "$out/shift.log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: $level"
else
  echo "SCAN PASS: $level"
fi
exit $status
