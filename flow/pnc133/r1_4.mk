R14_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(R14_DIR)/config.mk

# FLOORPLAN
# The clock gates of synthesis take scan_en as their test enable, after the scan flops are swapped.
export POST_FLOORPLAN_TCL = $(R14_DIR)/scan_r1_4.tcl
