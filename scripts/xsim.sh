#!/usr/bin/env bash
# Four-state reset check of the RTL top in Icarus
# Usage: scripts/xsim.sh [output folder] [folder holding a copy of rtl/]
set -euo pipefail

out=${1:-build/checks/xsim}
source_root=${2:-.}
mkdir -p "$out"

# Icarus 13 from PATH only, since the older one in /usr/bin lacks the SystemVerilog we use
if ! iverilog -V 2>/dev/null | head -1 | grep -q "version 13"; then
  echo "XSIM FAIL: iverilog on PATH is not version 13"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))')
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done

iverilog -g2012 -o "$out/xsim.vvp" -s xsim_tb \
  "${sources[@]}" tb/fakeram7_64x256.sv scripts/icg_cell.sv scripts/xsim_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "XSIM FAIL: compile"; exit 1; }

timeout 1200 vvp -n "$out/xsim.vvp" > "$out/xsim.log" 2>&1 || true
grep "^XSIM" "$out/xsim.log" || true
grep -q "^XSIM PASS" "$out/xsim.log"
