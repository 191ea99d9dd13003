include = ["signoff/pnc.limits.toml", "signoff/common.toml", "$power_sources", "$decks"]
design = "design.json"

# The chip grid's feed points on the block. The drop with a sparser grid is run from another
# file of scripts/power_sources.py, with -D power_sources=FILE. The deck settings come from a file
# of their own, so the kit's extra rules can be run alone with -D decks=signoff/pnc.decks_extra.toml,
# and a copy of the layout with -D layout=FOLDER.
[vars]
power_sources = "signoff/pnc.power.toml"
decks = "signoff/pnc.decks.toml"
layout = "build/flow/results/ihp-sg13g2/pnc/r1_5"

[files]
synth = "build/synth/pnc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RESET SYNCHRONIZER REPAIR
# Release 1.5 is made on the final 1.2 layout, which the build rebuilds from the derived sources
# and checks against the 1.2 release checksum. The two receiver synchronizers and the buffers that
# fed only them are removed, and no other cell moves; fill takes their sites. The outline, pins
# and port timing that the chip integrated stay.
[frozen]
start = "build/flow/results/ihp-sg13g2/pnc/r1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_lane_a_rx_rst_sync.*", "u_lane_b_rx_rst_sync.*", "load_slew10970", "load_slew5833"]
reason = "release 1.5 changes the released 1.2 layout, whose outline, pins and port timing the chip has integrated; the receiver synchronizers that the repair removes are the only cells that go"

# MODES
# The functional constraints serve both grades, with the grade's core period as CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { CORE_PERIOD = "8.7" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# CROSSING BOUNDS
# The reset pins and the FIFO crossings are bounded to one core period, so no set_max_delay may
# exceed the grade's 8.7 ns.
[timing]
max_delay_ns = 8.7

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# PLANTED FAULTS
# Each fault patches the current sources, which the bench reads as they stand.
[[fault]]
patch = "tests/faults/lane_a_fall_on_rise.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/passthrough_stage_removed.patch"
fails = "bench:run/test=passthrough"

# The pointer checker of the bench binds into async_fifo, which the sign-off's own bench may not do,
# so it runs as the project's own check.
[[fault]]
name = "fifo_a_binary_pointer_bench"
patch = "tests/faults/fifo_a_binary_pointer.patch"
command = "make check-gray"
says = "FIFO write pointer crossing not Gray coded"

# The crossing search needs no layout, so these two link the resynthesized netlist in place of the routed DEF.
[[fault]]
patch = "tests/faults/fifo_a_binary_pointer.patch"
build = "make synth && openroad -no_init -no_splash -exit tests/faults/link_synth.tcl"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/lane_b_reset_sync_bypassed.patch"
build = "make synth && openroad -no_init -no_splash -exit tests/faults/link_synth.tcl"
fails = "crossings:reset/core_rst_n"

[[fault]]
patch = "tests/faults/lane_b_window_widened.patch"
fails = "sdc:input_delay/func"

[[fault]]
patch = "tests/faults/fifo_b_words_false_path.patch"
fails = "constrained"
