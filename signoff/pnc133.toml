include = ["signoff/pnc133.limits.toml", "signoff/common.toml", "$power_sources", "$decks"]
design = "design133.json"

# GRADE pnc133
# The 133 MHz grade of the block: the current sources with PNC_GRADE 133 (design133.json), laid out
# for a 7.5 ns core clock in the grade's own build folder, on the outline and pins of release 1.2.
# This is release 1.5 of the grade: the 1.4 layout, whose synthesis gates the clocks of four units,
# with the reset synchronizer repair.
[vars]
power_sources = "signoff/pnc.power.toml"
decks = "signoff/pnc.decks.toml"
layout = "build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5"

[files]
synth = "build/pnc133/synth-r1_5/pnc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RESET SYNCHRONIZER REPAIR
# Release 1.5 of the grade is made on its final 1.4 layout, which the build rebuilds and checks
# against the 1.4 release checksum. The two receiver synchronizers and the buffers that fed only
# them are removed, and no other cell moves. The 1.4 outline, ports, pin positions and pin order
# are those of release 1.2, in whose place the chip takes either grade.
[frozen]
start = "build/pnc133/flow/results/ihp-sg13g2/pnc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_lane_a_rx_rst_sync.*", "u_lane_b_rx_rst_sync.*", "rebuffer8213", "rebuffer8216", "rebuffer8217", "rebuffer8218"]
reason = "release 1.5 changes the grade's released 1.4 layout, which drops into the chip in the place of release 1.2 with its outline, pins and pin order; the receiver synchronizers that the repair removes are the only cells that go"

# MODES
# The functional constraints of both grades, with the grade's core period as CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# HAND-OFF VIEWS
# The grade's views stand apart from those of release 1.2.
[[rebuilt]]
committed = "views/pnc133/*.lef"
built = "build/pnc133/views/*.lef"

[[rebuilt]]
committed = "views/pnc133/*.lib"
built = "build/pnc133/views/*.lib"

[[rebuilt]]
committed = "views/pnc133/*.sdc"
built = "build/pnc133/views/*.sdc"

# CROSSING BOUNDS
# The reset pins and the FIFO crossings are bounded to one core period, so no set_max_delay may
# exceed the grade's 7.5 ns.
[timing]
max_delay_ns = 7.5

# PLANTED FAULTS
# The faults of pnc in the shared sources and constraints come first, with the grade's build where
# they need one, then the grade's own.
[[fault]]
patch = "tests/faults/lane_a_fall_on_rise.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/passthrough_stage_removed.patch"
fails = "bench:run/test=passthrough"

# The pointer checker of the bench binds into async_fifo, which the sign-off's own bench may not do,
# so it runs as the project's own check, on the grade's design description.
[[fault]]
name = "fifo_a_binary_pointer_bench"
patch = "tests/faults/fifo_a_binary_pointer.patch"
command = "make check-gray GRAY_DESIGN=design133.json"
says = "FIFO write pointer crossing not Gray coded"

# The crossing search needs no layout, so these two link the grade's resynthesized netlist in place
# of its final DEF. They take a synthesis of the sources without clock gates, whose choice of gates
# would run the bench on the faulty sources first.
[[fault]]
patch = "tests/faults/fifo_a_binary_pointer.patch"
build = "make synth-133-plain && LINK_NETLIST=build/pnc133-plain/synth/pnc.v LINK_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def openroad -no_init -no_splash -exit tests/faults/link_synth.tcl"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/lane_b_reset_sync_bypassed.patch"
build = "make synth-133-plain && LINK_NETLIST=build/pnc133-plain/synth/pnc.v LINK_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def openroad -no_init -no_splash -exit tests/faults/link_synth.tcl"
fails = "crossings:reset/core_rst_n"

[[fault]]
patch = "tests/faults/lane_b_window_widened.patch"
fails = "sdc:input_delay/func"

[[fault]]
patch = "tests/faults/fifo_b_words_false_path.patch"
fails = "constrained"

# GRADE FAULTS
[[fault]]
patch = "tests/faults/grade133_deadline_rate_115.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/grade133_register_zero.patch"
fails = "bench:run/test=workload"

# The buffer goes into the final DEF of the fault's own copy of the build, named by a relative path.
# It goes on bit 63, since the check's bad case buffers bit 0 of the same DEF first.
[[fault]]
name = "grade133_read_register_buffered"
build = "READ_BIT=63 READ_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def BAD_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def openroad -no_init -no_splash -exit scripts/buffer_read_bit.tcl"
command = "make check-read-bits-133"
says = "READ BITS FAIL"
needs = ["build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def"]

[[fault]]
patch = "tests/faults/grade133_read_pointer_bound_fixed.patch"
fails = "sdc:limits/func"

# FAULTS OF RELEASE 1.4
# Both edit the final DEF of the fault's own copy of the build, named by a relative path. The check's
# bad case edits the same DEF afterwards and takes fresh names for its own tie cell.
[[fault]]
name = "grade14_gate_test_enable_tied"
build = "READ_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def BAD_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def openroad -no_init -no_splash -threads 4 -exit scripts/tie_gate_enable.tcl"
command = "make check-clock-gates-133"
says = "CLOCK GATES FAIL"
needs = ["build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def", "build/synth/pnc.v"]

# Every read register of u_out_q_ram goes behind the first synthesis gate, as if the exceptions of
# the ungated list had been dropped.
[[fault]]
name = "grade14_exceptions_dropped"
build = "READ_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def BAD_DEF=build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def openroad -no_init -no_splash -threads 4 -exit scripts/gate_read_registers.tcl"
command = "make check-clock-gates-133"
says = "CLOCK GATES FAIL"
needs = ["build/pnc133/flow/results/ihp-sg13g2/pnc/r1_5/6_final.def", "build/synth/pnc.v"]
