#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
threads=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The stitched netlist with the kit's cell and memory models, timing paths off.
{
    echo "-nospecify"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "-v $kit/sg13g2_sram/verilog/$model.v"
    done
    echo "$netlist"
    echo "tests/scan_shift_tb.v"
} > "$work/files.f"

# RUN
status=0
"${POPPY:-poppy}" sim -f "$work/files.f" --top scan_shift_tb --seed 1 --threads "$threads" > "$work/sim.log" 2>&1 || status=$?
grep -E "^chain|SCAN SHIFT" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$work/sim.log"; then
    exit 1
fi
