include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
YOSYS_EXE ?= $(shell command -v yosys)
SYNTH_NETLIST ?= build/synth/pnc.v
FLOW_SDC ?= $(CURDIR)/constraints/pnc_func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pnc/base
STAMPS = $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       OPENROAD_EXE=$(OPENROAD_EXE) \
       YOSYS_EXE=$(YOSYS_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       SDC_FILE=$(FLOW_SDC)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad ci FORCE

synth: $(SYNTH_NETLIST)

floorplan: $(RESULTS)/2_floorplan.def

place: $(RESULTS)/3_place.def

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stage's checksum file is
# rewritten only then, so its date stands for the content.
STAGE_INPUTS_floorplan = $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/tracks.tcl flow/fastroute.tcl \
                         flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/fences.tcl flow/pdn.tcl
STAGE_INPUTS_place = flow/config.mk flow/scan_stitch.tcl

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
# Global placement with the chains stitched, repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# DEF VIEWS
# The sign-off's early run and the floorplan check read DEF.
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def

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

ci:
	./.ci/run
