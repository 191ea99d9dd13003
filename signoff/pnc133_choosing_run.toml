include = ["signoff/pnc133.limits.toml", "$power_sources"]
design = "design133.json"

# POWER ON THE CHOOSING RUN
# The grade's workload power at the typical corner on the bench run whose switching chose the clock
# gates of synthesis, for comparison with the sign-off's workload run. Run alone with
# "signoff run signoff/pnc133_choosing_run.toml --only power"; the sign-off is signoff/pnc133.toml.
[vars]
power_sources = "signoff/pnc.power.toml"
layout = "build/pnc133/flow/results/ihp-sg13g2/pnc/base"

[files]
synth = "build/pnc133/synth/pnc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the eight chains after global placement"

# The window of the dump that synthesis read: three sweeps from the first accepted trigger, at
# core clock edge 350 (2,617.7 ns), 33,333 core clocks of 7.5 ns.
[power]
workload = "test=dr6_clock_stop"
from_ns = 2617.7
to_ns = 252615.2
