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
