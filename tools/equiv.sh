#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
stages=$3
threads=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

# LIBRARIES
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# INPUTS
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

"${GATESYN:-gatesyn}" ref --top pnc "${lib_flags[@]}" --remove-port scan_out --ignore-assertions -D "PNC_GRADE=${PNC_GRADE:?}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# The chains drive scan_out only in shift mode, which the proof leaves out.
python3 - "$netlist" "$work/in/net.v" scan_out <<'EOF'
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
head_end = text.index(");", text.index("module "))
head = re.sub(r",\s*\\?%s\b(?=\s*[,)]|\s*$)" % port, "", text[:head_end])
head = re.sub(r"\(\s*\\?%s\s*,\s*" % port, "(", head)
text = head + text[head_end:]
output = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % port, re.M)
if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;" % port, text, re.M):
    text = output.sub("", text)
else:
    text = output.sub(r"\1wire\2", text)
open(target, "w").write(text)
EOF

if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pnc'
verilog_design2_top: 'pnc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'lane_a_clk', 'lane_b_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1200
EOF

# PROOF
# The search's time varies between runs on the same inputs: in one CI run on a clean clone it was still searching the
# routed 1.5 netlist after 1,800 s, where three other runs proved it in 20 to 62 s. A run that ends with no answer
# (exit 2) within its budget is started once more, and only a proof passes.
cd "$work"
for attempt in 1 2; do
    status=0
    "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
    grep "Verdict" run.log || tail -20 run.log
    if [ $status -ne 2 ]; then
        break
    fi
    cp run.log "run_$attempt.log"
    echo "equiv.sh: no answer in attempt $attempt"
done
exit $status
