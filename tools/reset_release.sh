#!/usr/bin/env bash
set -euo pipefail

work=$1
threads=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# SOURCES
{
    echo "-nospecify"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "-v $kit/sg13g2_sram/verilog/$model.v"
    done
    printf '%s\n' "$@"
    echo "${RESET_RELEASE_TB:-tests/reset_release_tb.sv}"
} > "$work/files.f"

# RUN
# RESET_RELEASE_CASE runs one case alone (1 to 5); all five run by default.
status=0
"${POPPY:-poppy}" sim -f "$work/files.f" --top reset_release_tb --seed 1 --threads "$threads" -D "PNC_GRADE=${PNC_GRADE:?}" \
    ${RESET_RELEASE_CASE:+"+case=$RESET_RELEASE_CASE"} > "$work/sim.log" 2>&1 || status=$?
grep -E "^case [1-5]: |RESET RELEASE" "$work/sim.log" || tail -5 "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "RESET RELEASE PASS" "$work/sim.log"; then
    exit 1
fi
