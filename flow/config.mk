FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export DESIGN_NAME = pnc
export DESIGN_NICKNAME = pnc
export PLATFORM = ihp-sg13g2
export SDC_FILE ?= $(FLOW_DIR)/../constraints/pnc_func.sdc

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setRC.tcl

# FLOORPLAN
# Core of 4,851 sites by 308 rows (2.711 mm2), 2:1, for 52% with 0.750 mm2 of cells after the
# scan swap and 0.667 mm2 of SRAMs. Rows start on multiples of their height from the die's
# origin, so the 2:1 die has margins of four rows and 63 sites.
export DIE_AREA = 0 0 2388.96 1194.48
export CORE_AREA = 30.24 15.12 2358.72 1179.36
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The floorplan script blocks each SRAM's halo itself, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/fences.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The first global placement runs inside the stitching hook, so the chains are in the netlist
# that the main placement sees. Timing-driven placement would strip the scan_en buffer tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The hooks build the core clock trunk and the lane capture clusters, give the tree builder its
# nets, and hang the SRAMs back on the register tree. Port budgets follow the built tree, so the
# constraints are read again before repair, from a path under a name of the flow's own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
