R14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(R14_DIR)/config.mk

# FLOORPLAN
# The clock gates of synthesis take scan_en as their test enable, after the scan flops are swapped.
export POST_FLOORPLAN_TCL = $(R14_DIR)/scan_r1_4.tcl



# POST-ROUTE ECO
# The trunk's head keeps its half drive but stays at its place: with the gates of synthesis the tree
# came out 49, 36 and 18 ps late against release 1.2 with the head moved, and moving it had added
# 31, 19 and 10 ps in release 1.3.
export ECO_CELL_PLACES =
