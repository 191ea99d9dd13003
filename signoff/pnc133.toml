include = ["signoff/pnc133.limits.toml", "signoff/common.toml", "$power_sources", "$decks"]
design = "design133.json"

# GRADE pnc133
# The 133 MHz grade of the block: the current sources with PNC_GRADE 133 (design133.json), laid out
# again for a 7.5 ns core clock in the grade's own build folder, on the outline and pins of release 1.2.
[vars]
power_sources = "signoff/pnc.power.toml"
decks = "signoff/pnc.decks.toml"
layout = "build/pnc133/flow/results/ihp-sg13g2/pnc/base"

[files]
synth = "build/pnc133/synth/pnc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# DROP-IN FOR THE CHIP
# Macro placement, placement, clock tree and routing are the grade's own; the chip takes either
# grade in the place of release 1.2, so the outline, ports, pin positions and pin order are kept.
[frozen]
start = "build/flow/results/ihp-sg13g2/pnc/r1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the chip in the place of release 1.2, whose outline, pins and pin order the chip has integrated"

# MODES
# The functional constraints of both grades, with the grade's core period as CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# CROSSING BOUNDS
# The reset pins and the FIFO crossings are bounded to one core period, so no set_max_delay may
# exceed the grade's 7.5 ns.
[timing]
max_delay_ns = 7.5
