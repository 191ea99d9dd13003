GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../config.mk

# GRADE
# The constraints take the core period from the environment at every stage that reads them.
export CORE_PERIOD = 7.5

# FLOORPLAN
# The tracks hook also holds the revision tie cells through the tie fanout repair.
export MAKE_TRACKS = $(GRADE_DIR)/tracks.tcl
# The read registers of the SRAMs whose read leaves no room for a wire are fixed at their pins.
export POST_PDN_TCL = $(GRADE_DIR)/read_flops.tcl
export READ_FLOP_SRAMS = u_resid_ram u_out_i_ram u_out_q_ram

# CLOCK TREE
# The spare cells are placed first, in the same hook. Those SRAMs are clocked ahead of their read registers by an early branch of the tree.
export PRE_CTS_TCL = $(GRADE_DIR)/cts.tcl
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.3

# POST-ROUTE ECO
# With the spare cells in, the routed tree came out 33 ps early at the slow corner against release
# 1.2, 2 ps early at the typical one and 14 ps late at the fast one, so against 1.2 the grade's
# tree has less cell delay and more wire delay. The trunk's head is set to half drive and moved
# 100 um along the trunk, so the scan clock mux drives more of the trunk wire, which gave +5, +13
# and +17 ps against 1.2 on the routed parasitics. Half drive alone gave -26, -6 and +7 ps.
export ECO_CELL_SIZES = core_clk_trunk_buf_0 sg13g2_buf_8
export ECO_CELL_PLACES = core_clk_trunk_buf_0 941.76 245.7
