#!/usr/bin/env bash
# Verilog models of the kit cells for netlist simulation
# Usage: scripts/cell_models.sh OUTPUT [untraced]
set -euo pipefail

out=$1
lib_dir=${LIB_DIR:-build/flow/lib}

# Functions from the Liberty. Yosys leaves out the clock gates, whose state table it cannot read.
reads=""
libs=()
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
               SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
    libs+=("$lib_dir/asap7sc7p5t_$group.lib")
    reads+="read_liberty -ignore_miss_func -ignore_miss_dir -ignore_buses $lib_dir/asap7sc7p5t_$group.lib; "
  done
done
# RVT logic comes only from the ECO stage's hold swaps
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  libs+=("$lib_dir/asap7sc7p5t_$group.lib")
  reads+="read_liberty -ignore_miss_func -ignore_miss_dir -ignore_buses $lib_dir/asap7sc7p5t_$group.lib; "
done
yosys -q -p "$reads write_verilog -noattr $out.functions" > "$out.log" 2>&1 \
  || { tail -5 "$out.log"; echo "cell models failed"; exit 1; }

# Every clock gate of the kit behaves as the ICGx1 model
{
  if [ "${2:-}" = untraced ]; then
    echo "// verilator tracing_off"
  fi
  cat "$out.functions"
  for cell in $(sed -n 's/^ *cell *(\(ICG[^)]*\)).*/\1/p' "${libs[@]}" | sort -u); do
    if [ "$cell" != ICGx1_ASAP7_75t_L ]; then
      echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
      echo "  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
      echo "endmodule"
    fi
  done
} > "$out"
