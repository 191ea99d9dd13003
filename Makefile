FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
YOSYS_EXE ?= $(shell command -v yosys)
OPENROAD_OPEN ?= $(shell command -v openroad)
SYNTH_NETLIST ?= build/synth/pnc.v
FLOW_SDC ?= $(CURDIR)/constraints/pnc_func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pnc/base
STAMPS = $(FLOW_WORK)/stamps
VIEWS = $(CURDIR)/build/views
CHECKS = $(CURDIR)/build/checks

# Extraction corners, with their factors on the capacitance of the nominal rules
CORNER_LIST = slow fast
CAP_FACTOR_slow = 1.12
CAP_FACTOR_fast = 0.88

# The tool include needs the folders above.
include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       OPENROAD_EXE=$(OPENROAD_EXE) \
       YOSYS_EXE=$(YOSYS_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       SDC_FILE=$(FLOW_SDC)

.PHONY: synth floorplan place cts grt route eco fill final gds views image signoff \
        check-floorplan check-floorplan-bad check-lane-spread check-lane-spread-bad \
        check-clock-tree check-clock-tree-bad checks ci FORCE

synth: $(SYNTH_NETLIST)

floorplan: $(RESULTS)/2_floorplan.def

place: $(RESULTS)/3_place.def

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_2_route.odb

eco: $(RESULTS)/5_2_eco.odb

fill: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.def

gds: $(RESULTS)/6_final.gds

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stage's checksum file holds the
# checksums alone, without paths, and is rewritten only then, so its date stands for the content.
STAGE_INPUTS_synth = $(SYNTH_INPUTS)
STAGE_INPUTS_floorplan = $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/setRC.tcl flow/tracks.tcl flow/fastroute.tcl \
                         flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/fences.tcl flow/pdn.tcl
STAGE_INPUTS_place = flow/config.mk flow/scan_stitch.tcl
STAGE_INPUTS_cts = flow/config.mk flow/setRC.tcl flow/cts.tcl flow/post_cts.tcl $(FLOW_SDC)
STAGE_INPUTS_grt = flow/config.mk flow/setRC.tcl flow/pre_grt.tcl flow/post_grt.tcl
STAGE_INPUTS_route = flow/config.mk
STAGE_INPUTS_eco = flow/config.mk flow/setRC.tcl flow/extract.tcl flow/eco.tcl $(FLOW_SDC) constraints/pnc_shift.sdc \
                   tools/tools.mk
STAGE_INPUTS_fill = flow/config.mk flow/fill.tcl
STAGE_INPUTS_final = flow/config.mk
STAGE_INPUTS_views = flow/views.tcl flow/abstract.tcl flow/extract.tcl

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
# Global placement with the chains stitched, repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# CLOCK TREES
# The hooks build the trunk and the lane clusters, and repair at both corners after the tree.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

# GLOBAL ROUTE
# Repair on routed estimates, antennas, and the congestion report to judge before going on
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# DETAILED ROUTE
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route

# POST-ROUTE ECO
# Two rounds, each timed on its own extraction of the layout before it, as for the views. The
# second one times the wires that the first one laid, so it reports the figures after the ECO,
# and it repairs what those wires took.
ECO_WORK = $(FLOW_WORK)/eco
ECO_ENV = ECO_FUNC_SDC=$(FLOW_SDC) ECO_SHIFT_SDC=$(CURDIR)/constraints/pnc_shift.sdc

# eco_parasitics CORNER: a routed DEF's parasitics at that corner
define eco_parasitics
$(ECO_WORK)/$(1)/%.spef: $(RESULTS)/%.def $(STAMPS)/eco.sum
	@mkdir -p $$(@D)
	EXTRACT_LEFS="$$(CHECK_LEFS)" EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$(1)) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $$(@D)/$$*.log 2>&1 || { tail -5 $$(@D)/$$*.log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(CORNER_LIST),$(eval $(call eco_parasitics,$(corner))))

# eco_round IN OUT: the ECO from one routed database to the next
define eco_round
	rm -f $(RESULTS)/$(2).odb
	$(ECO_ENV) ECO_INPUT_DB=$(RESULTS)/$(1).odb ECO_OUTPUT_DB=$(RESULTS)/$(2).odb \
	$(foreach corner,$(CORNER_LIST),ECO_SPEF_$(corner)=$(ECO_WORK)/$(corner)/$(1).spef) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2)
	test -s $(RESULTS)/$(2).odb
endef

$(RESULTS)/5_2_eco_1.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/eco.sum $(foreach corner,$(CORNER_LIST),$(ECO_WORK)/$(corner)/5_2_route.spef)
	$(call eco_round,5_2_route,5_2_eco_1)

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_2_eco_1.odb $(STAMPS)/eco.sum $(foreach corner,$(CORNER_LIST),$(ECO_WORK)/$(corner)/5_2_eco_1.spef)
	$(call eco_round,5_2_eco_1,5_2_eco)

# FILL CELLS
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_eco.odb $(STAMPS)/fill.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc

# FINAL DATABASE
# The final report writes the database, DEF, netlist and parasitics together.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb
	@test -f $@

# GDS
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# DEF VIEWS
# The sign-off's early run and the floorplan check read DEF.
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def

# LAYOUT PICTURE
image: $(FLOW_WORK)/final.png

$(FLOW_WORK)/final.png: $(RESULTS)/6_final.def flow/image.tcl
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_OPEN) -no_init -no_splash -exit flow/image.tcl > $(FLOW_WORK)/image.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/image.log; exit 1; }
	test -s $@

# HAND-OFF VIEWS
# Each corner's parasitics come from the routed DEF with that corner's capacitance, and its timing
# model from a session that loads that corner alone, so the fast model cannot take the slow
# corner's delays. The models read the final constraints without the driving cells, which name
# the slow library and would add the port driver to every arc.
VIEW_FILES = $(VIEWS)/pnc.gds $(VIEWS)/pnc.lef $(VIEWS)/pnc.v $(VIEWS)/pnc.sdc \
             $(foreach corner,$(CORNER_LIST),$(VIEWS)/pnc_$(corner).lib $(VIEWS)/pnc_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS)/pnc.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pnc.v: $(RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pnc.sdc: $(RESULTS)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_WORK)/views/model.sdc: $(RESULTS)/6_final.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell .*sg13g2_stdcell_slow' $< > $@

$(VIEWS)/pnc.lef: $(RESULTS)/6_final.odb $(STAMPS)/views.sum
	@mkdir -p $(@D)
	VIEW_LEF=$@ $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_lef > /dev/null
	test -s $@

$(VIEWS)/pnc_%.spef: $(RESULTS)/6_final.def $(STAMPS)/views.sum
	@mkdir -p $(@D) $(FLOW_WORK)/views
	EXTRACT_LEFS="$(CHECK_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$*) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $(FLOW_WORK)/views/extract_$*.log 2>&1 || { tail -5 $(FLOW_WORK)/views/extract_$*.log; exit 1; }
	test -s $@

$(VIEWS)/pnc_%.lib: $(RESULTS)/6_final.odb $(VIEWS)/pnc_%.spef $(FLOW_WORK)/views/model.sdc $(STAMPS)/views.sum
	VIEW_CORNER=$* VIEW_SDC=$(FLOW_WORK)/views/model.sdc VIEW_LIB=$@ VIEW_SPEF=$(VIEWS)/pnc_$*.spef \
	$(ORFS) run CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* > /dev/null
	test -s $@

# FLOORPLAN CHECK
# The bad case runs first, so a check that has stopped catching faults cannot pass.
check-floorplan: check-floorplan-bad $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	CHECK_FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(RESULTS)/3_place.def \
	CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a floorplan that breaks the plan, on each fault listed with the case.
BAD_CASE = $(CURDIR)/tests/cases/bad_floorplan
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@if CHECK_FLOORPLAN_DEF=$(BAD_CASE)/floorplan.def CHECK_PLACED_DEF=$(BAD_CASE)/floorplan.def \
	    CHECK_CONFIG=$(BAD_CASE)/config.mk \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@missed=0; while read -r item; do \
	  if ! grep -qF "FAIL $$item " $(FLOW_WORK)/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: $$item was not caught"; missed=1; \
	  fi; \
	done < $(BAD_CASE)/expected_failures; \
	if [ $$missed -eq 0 ]; then echo "check-floorplan-bad: every fault of the bad case was caught"; fi; \
	exit $$missed

# LANE SPREAD AND CLOCK TREE CHECKS
# Both read the routed DEF, one corner's Liberty and that corner's extracted parasitics.
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lef/$(macro).lef)
CHECK_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
CHECK_ENV = LEFS="$(CHECK_LEFS)" SDC=$(FLOW_SDC) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CHECK_TOOL = $(OPENROAD_OPEN) -no_init -no_splash -threads 4 -exit

# check_run NAME SCRIPT CORNER DEF SPEF: runs one check and keeps its log beside the report
define check_run
	@mkdir -p $(CHECKS)
	@$(CHECK_ENV) CORNER=$(3) LIBS="$(CHECK_LIBS_$(3))" DEF=$(4) SPEF=$(5) REPORT=$(CHECKS)/$(1).rpt \
	$(CHECK_TOOL) $(2) > $(CHECKS)/$(1).log 2>&1 || { tail -5 $(CHECKS)/$(1).log; exit 1; }
	@tail -1 $(CHECKS)/$(1).log
endef

# check_bad NAME SCRIPT CORNER DEF PATTERN: the check must fail, with PATTERN in its report
define check_bad
	@mkdir -p $(CHECKS)
	@if $(CHECK_ENV) CORNER=$(3) LIBS="$(CHECK_LIBS_$(3))" DEF=$(4) SPEF= REPORT=$(CHECKS)/$(1).rpt \
	    $(CHECK_TOOL) $(2) > $(CHECKS)/$(1).log 2>&1; then \
	  echo "$(1): the bad case passed"; exit 1; \
	fi
	@grep -qE '$(5)' $(CHECKS)/$(1).rpt || { echo "$(1): failed, but not on '$(5)'"; tail -5 $(CHECKS)/$(1).log; exit 1; }
	@echo "$(1): the bad case failed as it must"
endef

check-lane-spread: check-lane-spread-bad $(RESULTS)/6_final.def $(VIEWS)/pnc_slow.spef $(VIEWS)/pnc_fast.spef
	$(call check_run,lane_spread_slow,scripts/lane_spread.tcl,slow,$(RESULTS)/6_final.def,$(VIEWS)/pnc_slow.spef)
	$(call check_run,lane_spread_fast,scripts/lane_spread.tcl,fast,$(RESULTS)/6_final.def,$(VIEWS)/pnc_fast.spef)

check-clock-tree: check-clock-tree-bad $(RESULTS)/6_final.def $(VIEWS)/pnc_slow.spef
	$(call check_run,clock_tree_slow,scripts/clock_tree.tcl,slow,$(RESULTS)/6_final.def,$(VIEWS)/pnc_slow.spef)

# Bad layouts: the first lane A data buffer moved 600 um from its pin, and an ungated leaf buffer
# of the core tree moved 900 um from its flops. Their wires no longer reach the moved cells, so
# these cases are timed on placement estimates.
BAD_LANE_CELL = foreach iterm [[[ord::get_db_block] findNet {lane_a_data[0]}] getITerms] \
                { if {[string match sg13g2_buf_* [[[$$iterm getInst] getMaster] getName]]} { set cell [$$iterm getInst] } }
BAD_TREE_CELL = foreach inst [[ord::get_db_block] getInsts] \
                { if {![info exists cell] && [string match clkbuf_leaf_*_core_clk_tree [$$inst getName]]} { set cell $$inst } }

# bad_def NAME FIND DX DY: a copy of the final DEF with the cell that FIND sets moved
define bad_def
	@mkdir -p $(CHECKS)/bad
	@printf '%s\n' 'foreach lef {$(CHECK_LEFS)} { read_lef $$lef }' 'read_def $<' '$(2)' \
	  'set dbu [[ord::get_db_block] getDbUnitsPerMicron]' 'lassign [$$cell getLocation] x y' '$$cell setPlacementStatus PLACED' \
	  '$$cell setLocation [expr {$$x + $(3) * $$dbu}] [expr {$$y + $(4) * $$dbu}]' \
	  'puts "moved [$$cell getName] by $(3) and $(4) um"' 'write_def $@' > $(CHECKS)/bad/$(1).tcl
	@$(OPENROAD_OPEN) -no_init -no_splash -exit $(CHECKS)/bad/$(1).tcl > $(CHECKS)/bad/$(1).log 2>&1 \
		|| { tail -5 $(CHECKS)/bad/$(1).log; exit 1; }
	@grep moved $(CHECKS)/bad/$(1).log
endef

$(CHECKS)/bad/lane_spread.def: $(RESULTS)/6_final.def
	$(call bad_def,lane_spread,$(BAD_LANE_CELL),600,300)

$(CHECKS)/bad/clock_tree.def: $(RESULTS)/6_final.def
	$(call bad_def,clock_tree,$(BAD_TREE_CELL),900,500)

check-lane-spread-bad: $(CHECKS)/bad/lane_spread.def
	$(call check_bad,lane_spread_bad,scripts/lane_spread.tcl,slow,$<,^SPREAD slow lane_a .* FAIL)

check-clock-tree-bad: $(CHECKS)/bad/clock_tree.def
	$(call check_bad,clock_tree_bad,scripts/clock_tree.tcl,slow,$<,^SKEW .* FAIL)

# Each own check runs after its bad case, which must fail.
checks: check-lane-spread check-clock-tree check-floorplan scan-shift-bad scan-shift reset-state-bad reset-state

# SIGN-OFF
# The whole flow to GDS, the sign-off run and then the project's own checks, which run even when
# the sign-off fails, so one run shows both.
signoff: $(RESULTS)/6_final.gds $(VIEW_FILES) $(FLOW_WORK)/final.png
	@status=0; \
	signoff run signoff/pnc.toml --out build/signoff/pnc || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

ci:
	./.ci/run
