#!/usr/bin/env bash
set -euo pipefail

work=$1
threads=$2
rtl=$3
design=${GRAY_DESIGN:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The bench with the pointer checker bound into async_fifo, on the RTL of the given folder. The
# design starts from random two-state values, since the RTL's assertions would read its unknown
# start before reset.
{
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "-v $kit/sg13g2_sram/verilog/$model.v"
    done
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
        | sed -E "s|^(.*/)?rtl/|$rtl/|"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
    echo "$(dirname "$rtl")/tb/pnc_fifo_gray.sv"
} > "$work/files.f"

# RUNS
# Every run of the bench, each with the core clock period last, as the sign-off gives it, and the
# grade's defines of the design description.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D %s=%s" % item for item in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design")
failed=0
index=0
while read -r plusargs; do
    index=$((index + 1))
    status=0
    # shellcheck disable=SC2086
    "${POPPY:-poppy}" sim -f "$work/files.f" --top pnc_tb --seed 1 --threads "$threads" --timescale 1ns/1ps $defines \
        --two-state=random:1 --two-state-module pnc $plusargs "+period_ns=$period" > "$work/run_$index.log" 2>&1 \
        || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/run_$index.log" || grep -q "BENCH FAIL" "$work/run_$index.log"; then
        echo "gray bench: $plusargs failed"
        grep -m2 -E "not Gray coded|ERROR|BENCH FAIL" "$work/run_$index.log" || tail -2 "$work/run_$index.log"
        failed=$((failed + 1))
    else
        echo "gray bench: $plusargs passed, $(grep -c '^gray check' "$work/run_$index.log") pointer crossings watched"
    fi
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ $failed -ne 0 ]; then
    echo "GRAY BENCH FAIL: $failed runs"
    exit 1
fi
echo "GRAY BENCH PASS: $index runs"
