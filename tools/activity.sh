#!/usr/bin/env bash
set -euo pipefail

out=$1
threads=$2
design=$3
# The nominal run, dr9_nominal, ends 22,090 cycles after its first sweep starts, short of three
# sweeps. Of the longer runs other than workload, dr6_clock_stop streams whole sweeps and never
# holds the stream back; dr4_backpressure holds it back for 77% of the time, and dr5_triggers pulses
# the trigger in every second cycle. The window is its first three sweeps, which end before its
# lane clocks stop at cycle 37,106.
run=${4:-dr6_clock_stop}
units="u_sweep_ctrl u_reg_if u_resid_gen u_kernel_gen"
window=33333
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=$out/work
for unit in $units; do
    rm -f "$out/$unit.vcd.gz"
done
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The bench of the design description with the observing harness as a second top.
{
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for model in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "-v $kit/sg13g2_sram/verilog/$model.v"
    done
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
    echo tests/activity_dump.sv
} > "$work/files.f"

# RUN
# The design starts from random two-state values, as in the gray pointer bench.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D %s=%s" % item for item in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design")
start=$(date +%s)
status=0
# shellcheck disable=SC2086
"${POPPY:-poppy}" sim -f "$work/files.f" --top pnc_tb --top activity_dump --seed 1 --threads "$threads" \
    --timescale 1ns/1ps $defines --two-state=random:1 --two-state-module pnc \
    "+test=$run" "+period_ns=$period" "+activity_dir=$work" "+activity_clocks=$window" > "$work/sim.log" 2>&1 || status=$?
echo "activity: $run ran in $(( $(date +%s) - start )) s"
grep "^activity:" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log" || grep -q "BENCH FAIL" "$work/sim.log"; then
    echo "ACTIVITY FAIL: the run $run failed (exit $status)"
    grep -m3 -E "ERROR|BENCH FAIL|error" "$work/sim.log" || tail -3 "$work/sim.log"
    exit 1
fi
if ! grep -q "^activity: sweep boundary at" "$work/sim.log"; then
    echo "ACTIVITY FAIL: no sweep boundary in the run $run"
    exit 1
fi
if grep -q "from scan_clk in test mode" "$work/sim.log"; then
    echo "ACTIVITY FAIL: the run $run entered test mode during the dump"
    exit 1
fi

# PLAIN VCD
# The simulator writes each unit's ports as an extended VCD. Each is rewritten as a plain VCD with
# the instance path as nested scopes and the ports' values in four states. It ends at the stop of
# the dump, or at the end of the run where that came first.
python3 - "$work" "$out" "$threads" $units <<'EOF'
import gzip, io, multiprocessing, sys

work, out, threads, units = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
states = str.maketrans("DdLl0UuHh1ZzTFf", "000001111122222")


def code(index):
    text = ""
    while True:
        text += chr(33 + index % 94)
        index //= 94
        if index == 0:
            return text


def value(states_text, ident, width):
    bits = "".join(c if c in "012" else "x" for c in states_text.translate(states)).replace("2", "z")
    return bits + ident if width == 1 else "b%s %s" % (bits, ident)


def convert(unit):
    ports = {}
    scope = None
    with open("%s/%s.evcd" % (work, unit)) as source, \
            io.TextIOWrapper(gzip.GzipFile("%s/%s.vcd.gz" % (out, unit), "wb", compresslevel=6, mtime=0)) as target:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                target.write(line)
            elif words[0] == "$scope":
                scope = words[2].split(".")
                for name in scope:
                    target.write("$scope module %s $end\n" % name)
            elif words[0] == "$var":
                left, _, right = words[2].strip("[]").partition(":")
                width = abs(int(left) - int(right or left)) + 1
                ident = code(len(ports))
                ports[words[3]] = (ident, width)
                bus = "" if words[2] == "1" else " " + words[2]
                target.write("$var wire %d %s %s%s $end\n" % (width, ident, words[4], bus))
            elif words[0] == "$enddefinitions":
                target.write("$upscope $end\n" * len(scope))
                target.write(line)
            elif words[0] == "$dumpports":
                target.write("$dumpvars\n")
            elif words[0] == "$end":
                target.write(line)
            elif words[0] == "$dumpportsoff":
                break
            elif line[0] == "#":
                target.write(line)
            elif line[0] == "p":
                ident, width = ports[words[3]]
                target.write(value(words[0][1:], ident, width) + "\n")
    return unit, len(ports)


with multiprocessing.Pool(min(threads, len(units))) as pool:
    for unit, count in pool.imap(convert, units):
        print("activity: %s, %d ports" % (unit, count))
EOF

# WINDOW OF EACH DUMP
# Rising edges of each unit's clk port after the dump's first values.
failed=0
for unit in $units; do
    vcd=$out/$unit.vcd.gz
    if [ ! -s "$vcd" ]; then
        echo "ACTIVITY FAIL: $vcd is missing"
        failed=1
        continue
    fi
    edges=$(gzip -dc "$vcd" | awk '
        $1 == "$var" && $5 == "clk" { clock = $4 }
        $1 == "$dumpvars" { initial = 1 }
        $1 == "$end" { initial = 0 }
        !initial && $0 == ("1" clock) { count++ }
        END { print count + 0 }')
    echo "activity: $vcd, $edges core clocks, $(stat -c %s "$vcd") bytes"
    if [ "$edges" -lt $window ]; then
        echo "ACTIVITY FAIL: $vcd holds $edges core clocks, fewer than $window"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
rm -f "$work"/*.evcd
echo "ACTIVITY PASS: $run, $(wc -w <<< "$units") units, $window core clocks each"
