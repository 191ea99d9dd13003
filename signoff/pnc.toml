include = ["signoff/pnc.limits.toml", "$power_sources", "$decks"]
design = "design.json"

# The chip grid's feed points on the block. The drop with a sparser grid is run from another
# file of scripts/power_sources.py, with -D power_sources=FILE. The deck settings come from a file
# of their own, so the kit's extra rules can be run alone with -D decks=signoff/pnc.decks_extra.toml,
# and a copy of the layout with -D layout=FOLDER.
[vars]
power_sources = "signoff/pnc.power.toml"
decks = "signoff/pnc.decks.toml"
layout = "build/flow/results/ihp-sg13g2/pnc/r1_2"

[files]
synth = "build/synth/pnc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# METAL-ONLY CHANGE
# Release 1.2 is made on the final 1.1 layout, after fill, which the build rebuilds from the
# derived 1.1 sources and checks against the 1.1 release checksum. Only metal and vias change, so
# every cell, fill included, stays where 1.1 placed it, and the boundary that the chip integrated
# stays.
[frozen]
start = "build/flow/results/ihp-sg13g2/pnc/r1_1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.2 is a metal-only change of the released 1.1 layout, whose base layers are in the fab and whose outline, pins and port timing the chip has integrated"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"   # trace banks

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # sweep-phase estimate

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # kernel store

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"   # residual phase

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # output I and Q

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, each bit through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.mem", "u_fifo_b.mem"]
modes = ["func"]
reason = "FIFO words, read by the core only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released by a reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins clear the flops directly, and the tester holds them released through shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the eight chains after global placement"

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

# POWER
[power]
workload = "test=workload"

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
