FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
YOSYS_EXE ?= $(shell command -v yosys)
OPENROAD_OPEN ?= $(shell command -v openroad)
FLOW_SDC ?= $(CURDIR)/constraints/pnc_func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pnc
BASE = $(FLOW_RESULTS)/base
R11_RESULTS = $(FLOW_RESULTS)/r1_1
RELEASE_VARIANT = r1_2
RESULTS = $(FLOW_RESULTS)/$(RELEASE_VARIANT)
STAMPS = $(FLOW_WORK)/stamps

# Extraction corners, with their factors on the capacitance of the nominal rules
CORNER_LIST = slow typ fast
CAP_FACTOR_slow = 1.12
CAP_FACTOR_typ = 1.00
CAP_FACTOR_fast = 0.88
# The ECO repairs at the sign-off's corners.
ECO_CORNERS = slow fast

# SOURCES OF EACH RELEASE
# rtl/, model/, tb/ and tests/ hold the current sources: release 1.5 of both grades, pnc and
# pnc133, which PNC_GRADE chooses at synthesis. Each later change stands in eco/RELEASE/ as patches
# from the release before it, so the earlier sources are derived by taking the patches off again,
# newest first: 1.4 (the grade's 1.3 and 1.4, and at PNC_GRADE 115 the 1.2 netlist) from the
# current sources, 1.2 from 1.4, 1.1 from 1.2 and 1.0 from 1.1.
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
R14 = build/r1_4
R14_SRC = $(R14)/src
R15_PATCHES = $(sort $(wildcard eco/r1_5/*.patch))
R12 = build/r1_2
R12_SRC = $(R12)/src
R13_PATCHES = $(sort $(wildcard eco/r1_3/*.patch))
R11 = build/r1_1
R11_SRC = $(R11)/src
R11_PATCHES = $(sort $(wildcard eco/r1_1/*.patch))
R12_PATCHES = $(sort $(wildcard eco/r1_2/*.patch))
R10 = build/r1_0
R10_SRC = $(R10)/src
# added_files PATCHES: the files that the patches create
added_files = $(shell sed -n '/^--- \/dev\/null/{n;s|^+++ b/\([^\t ]*\).*|\1|p}' $(1) /dev/null)
R14_RTL_FILES = $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(filter-out $(call added_files,$(R15_PATCHES)),$(RTL_FILES)))
R12_RTL_FILES = $(patsubst $(R14_SRC)/rtl/%,$(R12_SRC)/rtl/%, \
                  $(filter-out $(addprefix $(R14_SRC)/,$(call added_files,$(R13_PATCHES))),$(R14_RTL_FILES)))
R11_RTL_FILES = $(patsubst $(R12_SRC)/rtl/%,$(R11_SRC)/rtl/%, \
                  $(filter-out $(addprefix $(R12_SRC)/,$(call added_files,$(R12_PATCHES))),$(R12_RTL_FILES)))
R10_RTL_FILES = $(patsubst $(R11_SRC)/rtl/%,$(R10_SRC)/rtl/%, \
                  $(filter-out $(addprefix $(R11_SRC)/,$(call added_files,$(R11_PATCHES))),$(R11_RTL_FILES)))

# The 133 MHz grade pnc133 builds in a folder of its own, apart from every release of pnc. The
# current grade is release 1.4, whose synthesis gates register clocks unit by unit. Release 1.3,
# the same sources without those gates, rebuilds in a folder of its own with G133_RELEASE=1.3.
G133_RELEASE ?= 1.4
ifeq ($(G133_RELEASE),1.4)
G133 ?= build/pnc133
G133_CONFIG = flow/pnc133/r1_4.mk
G133_HOOKS_floorplan = flow/pnc133/scan_r1_4.tcl
else ifeq ($(G133_RELEASE),1.3)
G133 ?= build/pnc133-r1_3
G133_CONFIG = flow/pnc133/config.mk
else
$(error G133_RELEASE is 1.4 (the current grade) or 1.3, not $(G133_RELEASE))
endif
G133_WORK = $(CURDIR)/$(G133)/flow
G133_RESULTS = $(G133_WORK)/results/ihp-sg13g2/pnc/base
# Release 1.5 of both grades changes the 1.2 and 1.4 layouts in a variant of each flow folder.
R15_VARIANT = r1_5
R15_RESULTS = $(FLOW_RESULTS)/$(R15_VARIANT)
G133_R15_RESULTS = $(G133_WORK)/results/ihp-sg13g2/pnc/$(R15_VARIANT)

# LAYOUT OF THE VIEWS AND CHECKS
# The hand-off views, the sign-off and the project's checks take one layout: the current release
# of pnc (1.5) by default, or with GRADE=133 that of the grade pnc133, each with build folders of
# its own. The grade's views are committed in views/pnc133, and both grades' boundaries are
# compared with the 1.2 views.
GRADE ?= 115
ifeq ($(GRADE),133)
LAYOUT = $(G133_R15_RESULTS)
LAYOUT_WORK = $(G133_WORK)
LAYOUT_RUN = $(G133_ORFS) FLOW_VARIANT=$(R15_VARIANT)
LAYOUT_SYNTH_DIR = $(G133)/synth-r1_5
LAYOUT_DESIGN = design133.json
LAYOUT_CONFIG = signoff/pnc133.toml
LAYOUT_PERIOD = 7.5
VIEWS = $(CURDIR)/$(G133)/views
CHECKS = $(CURDIR)/$(G133)/checks
COMMITTED_VIEWS = views/pnc133
GRADE_ARG = $(space)GRADE=133
PNC_GRADE = 133
else ifeq ($(GRADE),115)
LAYOUT = $(R15_RESULTS)
LAYOUT_WORK = $(FLOW_WORK)
LAYOUT_RUN = $(ORFS) FLOW_VARIANT=$(R15_VARIANT)
LAYOUT_SYNTH_DIR = build/synth
LAYOUT_DESIGN = design.json
LAYOUT_CONFIG = signoff/pnc.toml
LAYOUT_PERIOD = 8.7
VIEWS = $(CURDIR)/build/views
CHECKS = $(CURDIR)/build/checks
COMMITTED_VIEWS = views
GRADE_ARG =
else
$(error GRADE is 115 (pnc) or 133 (pnc133), not $(GRADE))
endif
space := $(subst ,, )
VIEW_STAMPS = $(VIEWS)/stamps

# The tool include needs the folders above.
include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       OPENROAD_EXE=$(OPENROAD_EXE) \
       YOSYS_EXE=$(YOSYS_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(R10_SYNTH_NETLIST)) \
       SDC_FILE=$(FLOW_SDC)

.PHONY: synth floorplan place cts grt route release-1.0 functional eco fill final gds views image image-change image-reset-change signoff \
        check-floorplan check-floorplan-bad check-lane-spread check-lane-spread-bad \
        check-clock-tree check-clock-tree-bad checks closure-paths ci FORCE

synth: $(SYNTH_NETLIST)

# Release 1.0, from the floorplan to detailed routing and on to its own GDS
floorplan: $(BASE)/2_floorplan.def

place: $(BASE)/3_place.def

cts: $(BASE)/4_cts.odb

grt: $(BASE)/5_1_grt.odb

route: $(BASE)/5_2_route.odb

release-1.0: $(BASE)/6_final.gds $(BASE)/release_1_0.ok

# Release 1.1, the engineering change on the 1.0 layout
functional: $(R11_RESULTS)/5_2_route.odb

eco: $(R11_RESULTS)/5_2_eco.odb

fill: $(R11_RESULTS)/5_route.odb

# Release 1.2, the metal-only change on the 1.1 layout
final: $(R15_RESULTS)/6_final.def

gds: $(R15_RESULTS)/6_final.gds

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stage's checksum file holds the
# checksums alone, without paths, and is rewritten only then, so its date stands for the content.
STAGE_INPUTS_floorplan = $(R10_SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/setRC.tcl flow/tracks.tcl flow/fastroute.tcl \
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

$(STAMPS)/floorplan.sum: $(R10_SYNTH_NETLIST)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sums=$$(sha256sum $(STAGE_INPUTS_$*)) && echo "$$sums" | cut -c1-64 > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(VIEW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sums=$$(sha256sum $(STAGE_INPUTS_$*)) && echo "$$sums" | cut -c1-64 > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# EARLIER SOURCES
# Release 1.4 is the current sources without the patches of eco/r1_5, 1.2 is 1.4 without those of
# eco/r1_3, 1.1 is 1.2 without those of eco/r1_2, and release 1.0 is 1.1 without those of
# eco/r1_1. A patch that no longer comes off cleanly stops the build. scripts/release_patches.sh
# writes the patches of eco/r1_5 from the release 1.4 commit, and those of eco/r1_3 from 1.2's.
STAGE_INPUTS_sources = $(sort $(wildcard rtl/*.v model/* tb/* tests/*.v)) $(R11_PATCHES) $(R12_PATCHES) $(R13_PATCHES) \
                       $(R15_PATCHES)

.PHONY: release-sources
release-sources: $(R14_SRC)/applied $(R12_SRC)/applied $(R11_SRC)/applied $(R10_SRC)/applied

# unpatch PATCHES: takes the patches off the sources in the target's folder, the last one first
define unpatch
	for patch in $(shell printf '%s\n' $(1) | sort -r); do \
	  patch -R -F0 -d $(@D) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not come off"; exit 1; }; \
	done
endef

$(R14_SRC)/applied: $(STAMPS)/sources.sum
	rm -rf $(@D)
	mkdir -p $(@D)/tests
	cp -r rtl model tb $(@D)/
	cp tests/*.v $(@D)/tests/
	$(call unpatch,$(R15_PATCHES))
	touch $@

$(R12_SRC)/applied: $(R14_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/model $(R14_SRC)/tb $(R14_SRC)/tests $(@D)/
	$(call unpatch,$(R13_PATCHES))
	touch $@

$(R11_SRC)/applied: $(R12_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/model $(R12_SRC)/tb $(R12_SRC)/tests $(@D)/
	$(call unpatch,$(R12_PATCHES))
	touch $@

$(R10_SRC)/applied: $(R11_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/model $(R11_SRC)/tb $(R11_SRC)/tests $(@D)/
	$(call unpatch,$(R11_PATCHES))
	touch $@

# FLOORPLAN
$(BASE)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
# Global placement with the chains stitched, repair and detailed placement
$(BASE)/3_place.odb: $(BASE)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# CLOCK TREES
# The hooks build the trunk and the lane clusters, and repair at both corners after the tree.
$(BASE)/4_cts.odb: $(BASE)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

# GLOBAL ROUTE
# Repair on routed estimates, antennas, and the congestion report to judge before going on
$(BASE)/5_1_grt.odb: $(BASE)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# DETAILED ROUTE
$(BASE)/5_2_route.odb: $(BASE)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route

# POST-ROUTE ECO
# Two rounds, each timed on its own extraction of the layout before it, as for the views. The
# second one times the wires that the first one laid, so it reports the figures after the ECO,
# and it repairs what those wires took. Both releases take these steps, and the fill, the final
# report and the GDS below, from their own routed database.
ECO_WORK = $(FLOW_WORK)/eco
ECO_ENV = ECO_FUNC_SDC=$(FLOW_SDC) ECO_SHIFT_SDC=$(CURDIR)/constraints/pnc_shift.sdc

# eco_parasitics CORNER ECO_DIR RESULTS STAMPS: the parasitics of a routed DEF under RESULTS at
# that corner, in ECO_DIR
define eco_parasitics
$(2)/%.$(1).spef: $(3)/%.def $(4)/eco.sum
	@mkdir -p $$(@D)
	EXTRACT_LEFS="$$(CHECK_LEFS)" EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$(1)) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_parasitics,$(corner),$(ECO_WORK),$(FLOW_RESULTS),$(STAMPS))))

# eco_round RESULTS ORFS VARIANT SPEF_DIR IN OUT: the ECO from one routed database to the next,
# with the flow command named by ORFS
define eco_round
	rm -f $(1)/$(6).odb
	$(ECO_ENV) $(ECO_ENV_$(3)) ECO_INPUT_DB=$(1)/$(5).odb ECO_OUTPUT_DB=$(1)/$(6).odb \
	$(foreach corner,$(ECO_CORNERS),ECO_SPEF_$(corner)=$(4)/$(5).$(corner).spef) \
	$($(2)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(6)
	test -s $(1)/$(6).odb
endef

# finish_rules RESULTS ORFS VARIANT STAMPS SPEF_DIR: post-route ECO, fill, final database and GDS of
# one layout, whose flow command ORFS names
define finish_rules
$(1)/5_2_eco_1.odb: $(1)/5_2_route.odb $(4)/eco.sum $(foreach corner,$(ECO_CORNERS),$(5)/5_2_route.$(corner).spef)
	$$(call eco_round,$(1),$(2),$(3),$(5),5_2_route,5_2_eco_1)

$(1)/5_2_eco.odb: $(1)/5_2_eco_1.odb $(4)/eco.sum $(foreach corner,$(ECO_CORNERS),$(5)/5_2_eco_1.$(corner).spef)
	$$(call eco_round,$(1),$(2),$(3),$(5),5_2_eco_1,5_2_eco)

$(1)/5_route.odb: $(1)/5_2_eco.odb $(4)/fill.sum
	$$($(2)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$$($(2)) FLOW_VARIANT=$(3) do-5_route do-5_route.sdc

# The final report writes the database, DEF, netlist and parasitics together.
$(1)/6_final.odb: $(1)/5_route.odb $(4)/final.sum
	$$($(2)) FLOW_VARIANT=$(3) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.sdc: $(1)/6_final.odb
	@test -f $$@

$(1)/6_final.gds: $(1)/6_final.def
	$$($(2)) FLOW_VARIANT=$(3) do-gds
endef
$(eval $(call finish_rules,$(FLOW_RESULTS)/base,ORFS,base,$(STAMPS),$(ECO_WORK)/base))
$(eval $(call finish_rules,$(FLOW_RESULTS)/r1_1,ORFS,r1_1,$(STAMPS),$(ECO_WORK)/r1_1))

# DEF VIEWS
# The sign-off's early run, the floorplan check and the extraction read DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ORFS) FLOW_VARIANT=$(patsubst %/,%,$(dir $*)) \
		run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(notdir $*)_def

# RELEASE 1.0 CHECKSUM
# Release 1.1 starts from the 1.0 routed database, so the build first shows that this checkout
# still rebuilds release 1.0 to the routed DEF of its release record.
RELEASE_1_0_DEF_SHA256 = 8405818d6d61f723
$(BASE)/release_1_0.ok: $(BASE)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(RELEASE_1_0_DEF_SHA256)*) ;; \
	  *) echo "release 1.0 does not rebuild: 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release 1.0 rebuilt: 6_final.def SHA-256 $(RELEASE_1_0_DEF_SHA256)..."
	@touch $@

# RELEASE 1.1 CHECKSUM
RELEASE_1_1_DEF_SHA256 = 3d6eb2f49b085c56
$(R11_RESULTS)/release_1_1.ok: $(R11_RESULTS)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(RELEASE_1_1_DEF_SHA256)*) ;; \
	  *) echo "release 1.1 does not rebuild: 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release 1.1 rebuilt: 6_final.def SHA-256 $(RELEASE_1_1_DEF_SHA256)..."
	@touch $@

.PHONY: release-1.1
release-1.1: $(R11_RESULTS)/6_final.gds $(R11_RESULTS)/release_1_1.ok

# FUNCTIONAL ECO OF RELEASE 1.1
# The change goes onto the 1.0 routed database before fill: the cones of the added registers from
# the 1.1 synthesis, the read data selection, the revision ties and the spare cells, placed in the
# gaps beside what they connect to, with only the touched nets routed again. The post-route ECO,
# fill and the final steps then run on it as on 1.0.
R11_CONES = $(R11)/eco/cones.tcl
STAGE_INPUTS_functional = eco/r1_1/functional.tcl eco/r1_1/spares.tcl flow/config.mk

$(R11_CONES): $(R10_SYNTH_NETLIST) $(R11_SYNTH_NETLIST) eco/r1_1/cone_patch.py
	@mkdir -p $(@D)
	python3 eco/r1_1/cone_patch.py $(R10_SYNTH_NETLIST) $(R11_SYNTH_NETLIST) $@

# The DEF of the start is the frozen layout that the sign-off compares the change with.
$(R11_RESULTS)/5_2_route.odb: $(BASE)/5_2_eco.odb $(BASE)/5_2_eco.def $(BASE)/release_1_0.ok $(R11_CONES) $(STAMPS)/functional.sum
	@mkdir -p $(@D)
	cp $(BASE)/5_1_grt.sdc $(@D)/
	ECO_INPUT_DB=$(BASE)/5_2_eco.odb ECO_OUTPUT_DB=$@ ECO_CONES=$(abspath $(R11_CONES)) \
	$(ORFS) FLOW_VARIANT=r1_1 run RUN_SCRIPT=$(CURDIR)/eco/r1_1/functional.tcl RUN_LOG_NAME_STEM=5_2_functional
	test -s $@

# METAL-ONLY CHANGE OF RELEASE 1.2
# The change goes onto the 1.1 final layout, after fill, which the build first checks against the
# 1.1 release checksum. The nets that it needs are found by function in the 1.1 netlist, and the
# logic is wired from spare cells of the nearest clusters. The router routes the changed nets
# alone, with every other wire held as it stands, and their wiring is spliced into the released
# DEF. The final report, parasitics and GDS then run on it as on the earlier releases.
R12_QUERY = $(R12)/eco/nets.tcl
R12_ROUTED = $(R12)/eco/routed.def
R12_CHANGED = $(R12)/eco/changed.txt
STAGE_INPUTS_metal = eco/r1_2/metal.tcl eco/r1_2/splice_def.py flow/config.mk flow/fastroute.tcl

$(R12_QUERY): $(R11_RESULTS)/6_final.v $(R11_RESULTS)/release_1_1.ok eco/r1_2/net_query.py
	@mkdir -p $(@D)
	python3 eco/r1_2/net_query.py $< $(firstword $(CHECK_LIBS_typ)) $@ > $(@D)/nets.log || { cat $(@D)/nets.log; exit 1; }
	cat $(@D)/nets.log

$(R12_ROUTED) $(R12_CHANGED): $(R11_RESULTS)/6_final.def $(R11_RESULTS)/release_1_1.ok $(R12_QUERY) $(STAMPS)/metal.sum
	@mkdir -p $(@D)
	rm -f $(R12_ROUTED) $(R12_CHANGED)
	METAL_DEF_IN=$(R11_RESULTS)/6_final.def METAL_QUERY=$(abspath $(R12_QUERY)) METAL_ROUTED_DEF=$(abspath $(R12_ROUTED)) \
	METAL_CHANGED=$(abspath $(R12_CHANGED)) METAL_DRC_REPORT=$(abspath $(R12)/eco/drc.rpt) \
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/r1_2/metal.tcl RUN_LOG_NAME_STEM=6_1_metal
	test -s $(R12_ROUTED) && test -s $(R12_CHANGED)

# The spliced DEF becomes the filled database of the release, which the final report takes.
$(RESULTS)/6_1_fill.def: $(R11_RESULTS)/6_final.def $(R12_ROUTED) $(R12_CHANGED)
	@mkdir -p $(@D)
	python3 eco/r1_2/splice_def.py $(R11_RESULTS)/6_final.def $(R12_ROUTED) $(R12_CHANGED) $@

$(RESULTS)/6_1_fill.odb: $(RESULTS)/6_1_fill.def
	cp $(R11_RESULTS)/5_route.sdc $(R11_RESULTS)/6_1_fill.sdc $(@D)/
	METAL_DEF_IN=$(abspath $<) METAL_DB_OUT=$@ \
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/r1_2/load_def.tcl RUN_LOG_NAME_STEM=6_1_load
	test -s $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-6_final.sdc do-6_report

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb
	@test -f $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-gds

.PHONY: metal
metal: $(RESULTS)/6_1_fill.odb

# RELEASE 1.2 CHECKSUM
# The 133 MHz grade changes the sources but not the 1.2 netlist, so this checkout must still
# rebuild release 1.2 to the final DEF of its release record.
RELEASE_1_2_DEF_SHA256 = 00f559100bdb4415
$(RESULTS)/release_1_2.ok: $(RESULTS)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(RELEASE_1_2_DEF_SHA256)*) ;; \
	  *) echo "release 1.2 does not rebuild: 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release 1.2 rebuilt: 6_final.def SHA-256 $(RELEASE_1_2_DEF_SHA256)..."
	@touch $@

.PHONY: release-1.2
release-1.2: $(RESULTS)/6_final.gds $(RESULTS)/release_1_2.ok

# RELEASE 1.5: RESET SYNCHRONIZER REPAIR
# The change goes onto the 1.2 final layout, which the build first checks against its release
# checksum: each lane's receiver takes the write side's synchronized reset, its own synchronizer
# goes, and the read-side synchronizers take the lane reset alone. Only the nets whose pins change
# are routed again; the final report, parasitics and GDS then run on it as on 1.2.
R15_ECO = $(CURDIR)/build/r1_5/eco
STAGE_INPUTS_reset_eco = flow/config.mk eco/r1_5/reset.tcl

$(R15_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/release_1_2.ok $(STAMPS)/reset_eco.sum
	@mkdir -p $(@D) $(R15_ECO)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(@D)/
	RESET_ECO_INPUT_DB=$< RESET_ECO_OUTPUT_DB=$@ RESET_ECO_DRC=$(R15_ECO)/drc.rpt RESET_ECO_CHANGES=$(R15_ECO)/changes.txt \
	$(ORFS) FLOW_VARIANT=$(R15_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/r1_5/reset.tcl RUN_LOG_NAME_STEM=6_1_reset
	test -s $@

$(R15_RESULTS)/6_final.odb: $(R15_RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	$(ORFS) FLOW_VARIANT=$(R15_VARIANT) do-6_final.sdc do-6_report

$(R15_RESULTS)/6_final.def $(R15_RESULTS)/6_final.v $(R15_RESULTS)/6_final.sdc: $(R15_RESULTS)/6_final.odb
	@test -f $@

$(R15_RESULTS)/6_final.gds: $(R15_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(R15_VARIANT) do-gds

# LAYOUT PICTURE
image: $(LAYOUT_WORK)/final.png

$(LAYOUT_WORK)/final.png: $(LAYOUT)/6_final.def flow/image.tcl
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_OPEN) -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_WORK)/image.log 2>&1 \
		|| { tail -20 $(LAYOUT_WORK)/image.log; exit 1; }
	test -s $@

# The nets of the metal-only change, highlighted over the cells around them
image-change: $(FLOW_WORK)/change.png

$(FLOW_WORK)/change.png: $(RESULTS)/6_final.def $(R12_CHANGED) flow/image_change.tcl
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_NETS=$(R12_CHANGED) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_OPEN) -no_init -no_splash -exit flow/image_change.tcl > $(FLOW_WORK)/image_change.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/image_change.log; exit 1; }
	test -s $@

# RELEASE 1.5 CHECKSUMS
# The final DEFs of both grades' 1.5 layouts as run 029 signed them off. make release-1.5 rebuilds
# every release before them to its own checksum first.
RELEASE_1_5_DEF_SHA256 = 569a66a1f60d3a0f
RELEASE_1_5_GRADE_DEF_SHA256 = 97769d8534a7e19f

$(R15_RESULTS)/release_1_5.ok: $(R15_RESULTS)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(RELEASE_1_5_DEF_SHA256)*) ;; \
	  *) echo "release 1.5 does not rebuild: 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release 1.5 rebuilt: 6_final.def SHA-256 $(RELEASE_1_5_DEF_SHA256)..."
	@touch $@

$(G133_R15_RESULTS)/release_1_5.ok: $(G133_R15_RESULTS)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(RELEASE_1_5_GRADE_DEF_SHA256)*) ;; \
	  *) echo "release 1.5 of the grade does not rebuild: 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release 1.5 of the grade rebuilt: 6_final.def SHA-256 $(RELEASE_1_5_GRADE_DEF_SHA256)..."
	@touch $@

.PHONY: release-1.5
release-1.5: release-1.4
	$(MAKE) --no-print-directory $(R15_RESULTS)/6_final.gds $(R15_RESULTS)/release_1_5.ok \
		$(G133_R15_RESULTS)/6_final.gds $(G133_R15_RESULTS)/release_1_5.ok

# The nets that the 1.5 change routed again, highlighted over the cells of the layout under check
R15_CHANGES = $(if $(filter 133,$(GRADE)),$(CURDIR)/$(G133)/r1_5/changes.txt,$(R15_ECO)/changes.txt)
image-reset-change: $(LAYOUT_WORK)/reset_change.png

$(LAYOUT_WORK)/reset_change.png: $(LAYOUT)/6_final.def flow/image_change.tcl
	sed -n 's/^rerouted /net /p' $(R15_CHANGES) > $(LAYOUT_WORK)/reset_change_nets.txt
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_NETS=$(LAYOUT_WORK)/reset_change_nets.txt IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_OPEN) -no_init -no_splash -exit flow/image_change.tcl > $(LAYOUT_WORK)/reset_change.log 2>&1 \
		|| { tail -20 $(LAYOUT_WORK)/reset_change.log; exit 1; }
	test -s $@

# HAND-OFF VIEWS
# Each corner's parasitics come from the routed DEF with that corner's capacitance, and its timing
# model from a session that loads that corner alone, so the fast model cannot take the slow
# corner's delays. The models read the functional hand-off constraints without the driving cells,
# which would add the port driver to every arc.
MODE_LIST = func shift
TEXT_VIEWS = pnc.lef $(foreach corner,$(CORNER_LIST),pnc_$(corner).lib) $(foreach mode,$(MODE_LIST),pnc_$(mode).sdc)
VIEW_FILES = $(VIEWS)/pnc.gds $(VIEWS)/pnc.v $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) \
             $(foreach corner,$(CORNER_LIST),$(VIEWS)/pnc_$(corner).spef)
VIEW_WORK = $(LAYOUT_WORK)/views
STAGE_INPUTS_netlist = flow/netlist.tcl
STAGE_INPUTS_handoff = flow/handoff_sdc.tcl constraints/pnc_func.sdc constraints/pnc_shift.sdc

.PHONY: update-views
# Intermediate files, the routed DEFs among them, are kept for the checks and records.
.SECONDARY:

views: $(VIEW_FILES)

# The text views are committed in views/. After a layout change, "make update-views" copies the
# new ones there, and the sign-off compares the two.
update-views: $(addprefix $(VIEWS)/,$(TEXT_VIEWS))
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# view_header OPEN CLOSE SCRIPT: the comment that heads a text view
view_header = printf '%s\n' '$(strip $(1) Generated by "make views" ($(3)) and copied to $(COMMITTED_VIEWS)/ by "make update-views$(GRADE_ARG)" $(2))'

# The view is the flow's GDS written again without its time stamps. The sign-off reads the flow's
# own file.
PYTHON_EXE ?= python3
STAGE_INPUTS_gds_view = flow/gds_view.py

$(VIEWS)/pnc.gds: $(LAYOUT)/6_final.gds $(VIEW_STAMPS)/gds_view.sum
	@mkdir -p $(@D) $(VIEW_WORK)
	$(PYTHON_EXE) flow/gds_view.py $< $@.new > $(VIEW_WORK)/gds_view.log 2>&1 || { tail -5 $(VIEW_WORK)/gds_view.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The antenna diodes stay in the netlist, since the parasitics extracted from the layout connect them.
$(VIEWS)/pnc.v: $(LAYOUT)/6_final.odb $(VIEW_STAMPS)/netlist.sum
	@mkdir -p $(@D)
	VIEW_NETLIST=$@ $(LAYOUT_RUN) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=views_netlist > /dev/null
	test -s $@

$(VIEW_WORK)/pnc.lef: $(LAYOUT)/6_final.odb $(VIEW_STAMPS)/views.sum
	@mkdir -p $(@D)
	VIEW_LEF=$@ $(LAYOUT_RUN) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_lef > /dev/null
	test -s $@

$(VIEWS)/pnc.lef: $(VIEW_WORK)/pnc.lef
	@mkdir -p $(@D)
	{ $(call view_header,#,,flow/abstract.tcl); sed '/^# generated-by:/d' $<; } > $@

# The extraction writes the time of the run into the *DATE line of the header, the only part of the
# file that changes between two runs on the same layout. The line is set to a fixed date, so that
# the view's checksum stands for its content and a rebuild can be compared byte for byte.
SPEF_DATE = 00:00:00 Thursday January 1, 1970

$(VIEWS)/pnc_%.spef: $(LAYOUT)/6_final.def $(VIEW_STAMPS)/views.sum
	@mkdir -p $(@D) $(VIEW_WORK)
	EXTRACT_LEFS="$(CHECK_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$(VIEW_WORK)/pnc_$*.spef EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$*) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $(VIEW_WORK)/extract_$*.log 2>&1 || { tail -5 $(VIEW_WORK)/extract_$*.log; exit 1; }
	sed '1,20s/^\*DATE ".*"$$/*DATE "$(SPEF_DATE)"/' $(VIEW_WORK)/pnc_$*.spef > $@.new
	@test "$$(head -20 $@.new | grep -c '^\*DATE ')" = 1 && head -20 $@.new | grep -qxF '*DATE "$(SPEF_DATE)"' \
		|| { echo "$@: no date line to fix in the header"; rm $@.new; exit 1; }
	mv $@.new $@
	rm $(VIEW_WORK)/pnc_$*.spef

# The port budgets are measured on the routed netlist with all three corners' parasitics, so one
# reference register serves every corner, and written as plain SDC. The driving cells lose their
# library name, which is the slow corner's.
$(VIEW_WORK)/pnc_%.sdc: $(VIEWS)/pnc.v $(foreach corner,$(CORNER_LIST),$(VIEWS)/pnc_$(corner).spef) $(VIEW_STAMPS)/handoff.sum
	@mkdir -p $(@D)
	VIEW_NETLIST=$(VIEWS)/pnc.v VIEW_SPEFS="$(foreach corner,$(CORNER_LIST),$(VIEWS)/pnc_$(corner).spef)" \
	VIEW_MODE_SDC=$(CURDIR)/constraints/pnc_$*.sdc VIEW_SDC=$@ \
	$(LAYOUT_RUN) run CORNERS="$(CORNER_LIST)" RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* > /dev/null
	test -s $@

$(VIEWS)/pnc_%.sdc: $(VIEW_WORK)/pnc_%.sdc
	{ $(call view_header,#,,flow/handoff_sdc.tcl on constraints/pnc_$*.sdc); \
	  sed -e '/^# generated-by:/d' -e '/^# libraries:/d' -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $<; } > $@
	@if grep -nE '^source|at_mean_arrival|-library ' $@; then echo "$@: names the sign-off's script or a library"; rm $@; exit 1; fi

$(VIEW_WORK)/model.sdc: $(VIEWS)/pnc_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEW_WORK)/pnc_%.lib: $(LAYOUT)/6_final.odb $(VIEWS)/pnc_%.spef $(VIEW_WORK)/model.sdc $(VIEW_STAMPS)/views.sum
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_LIB=$@ VIEW_SPEF=$(VIEWS)/pnc_$*.spef \
	$(LAYOUT_RUN) run CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* > /dev/null
	test -s $@

$(VIEWS)/pnc_%.lib: $(VIEW_WORK)/pnc_%.lib
	{ $(call view_header,/*,*/,flow/views.tcl at the $* corner alone); sed '/^\/\* generated-by:.*\*\/$$/d' $<; } > $@

# FLOORPLAN CHECK
# The bad case runs first, so a check that has stopped catching faults cannot pass.
# The grade has the floorplan settings of release 1.0 (flow/config.mk) and a floorplan of its own.
FLOORPLAN_RESULTS = $(if $(filter 133,$(GRADE)),$(G133_RESULTS),$(BASE))
FLOORPLAN_RUN = $(if $(filter 133,$(GRADE)),$(G133_ORFS),$(ORFS))
# The grade's read registers stand in the two rows under the pin edge of these SRAMs (its plan,
# SRAM read), which stay open in the halo.
FLOORPLAN_READ_BANDS = $(if $(filter 133,$(GRADE)),$(G133_READ_SRAMS))

check-floorplan: check-floorplan-bad $(FLOORPLAN_RESULTS)/2_floorplan.def $(FLOORPLAN_RESULTS)/3_place.def
	CHECK_FLOORPLAN_DEF=$(FLOORPLAN_RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(FLOORPLAN_RESULTS)/3_place.def \
	CHECK_CONFIG=$(CURDIR)/flow/config.mk READ_BAND_SRAMS="$(FLOORPLAN_READ_BANDS)" \
	$(FLOORPLAN_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a floorplan that breaks the plan, on each fault listed with the case.
BAD_CASE = $(CURDIR)/tests/cases/bad_floorplan
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	@if CHECK_FLOORPLAN_DEF=$(BAD_CASE)/floorplan.def CHECK_PLACED_DEF=$(BAD_CASE)/floorplan.def \
	    CHECK_CONFIG=$(BAD_CASE)/config.mk \
	    $(FLOORPLAN_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    > $(CHECKS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@missed=0; while read -r item; do \
	  if ! grep -qF "FAIL $$item " $(CHECKS)/check_floorplan_bad.log; then \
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
CHECK_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_ENV = LEFS="$(CHECK_LEFS)" SDC=$(FLOW_SDC) CORE_PERIOD=$(LAYOUT_PERIOD) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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

# One run a corner, each after the bad case; the corners run side by side under make -j.
.PHONY: $(foreach corner,$(CORNER_LIST),check-lane-spread-$(corner) check-clock-tree-$(corner))
check-lane-spread: $(foreach corner,$(CORNER_LIST),check-lane-spread-$(corner))
$(foreach corner,$(CORNER_LIST),check-lane-spread-$(corner)): check-lane-spread-%: check-lane-spread-bad $(LAYOUT)/6_final.def $(VIEWS)/pnc_%.spef
	$(call check_run,lane_spread_$*,scripts/lane_spread.tcl,$*,$(LAYOUT)/6_final.def,$(VIEWS)/pnc_$*.spef)

# The limits are the slow corner's, and the other two corners give the insertion delay that the
# chip's neighbours see.
check-clock-tree: $(foreach corner,$(CORNER_LIST),check-clock-tree-$(corner))
$(foreach corner,$(CORNER_LIST),check-clock-tree-$(corner)): check-clock-tree-%: check-clock-tree-bad $(LAYOUT)/6_final.def $(VIEWS)/pnc_%.spef
	$(call check_run,clock_tree_$*,scripts/clock_tree.tcl,$*,$(LAYOUT)/6_final.def,$(VIEWS)/pnc_$*.spef)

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

$(CHECKS)/bad/lane_spread.def: $(LAYOUT)/6_final.def
	$(call bad_def,lane_spread,$(BAD_LANE_CELL),600,300)

$(CHECKS)/bad/clock_tree.def: $(LAYOUT)/6_final.def
	$(call bad_def,clock_tree,$(BAD_TREE_CELL),900,500)

check-lane-spread-bad: $(CHECKS)/bad/lane_spread.def
	$(call check_bad,lane_spread_bad,scripts/lane_spread.tcl,slow,$<,^SPREAD slow lane_a .* FAIL)

check-clock-tree-bad: $(CHECKS)/bad/clock_tree.def
	$(call check_bad,clock_tree_bad,scripts/clock_tree.tcl,slow,$<,^SKEW .* FAIL)

# SPARE CELLS
# The spare clusters and the revision tie cells of the release, read from its routed DEF with the
# kit's LEFs alone, and the spares that a metal-only change used, listed with their nets. Another
# layout can be checked with SPARES_DEF, and SPARES_REVISION gives the revision byte it must read.
SPARES_DEF ?= $(LAYOUT)/6_final.def
SPARES_REVISION ?= 0x03
SPARES_TOOL = LEFS="$(CHECK_LEFS)" $(CHECK_TOOL)

.PHONY: check-spares check-spares-bad

check-spares: check-spares-bad $(SPARES_DEF)
	@mkdir -p $(CHECKS)
	@DEF=$(SPARES_DEF) REVISION=$(SPARES_REVISION) REPORT=$(CHECKS)/spares.rpt $(SPARES_TOOL) scripts/check_spares.tcl \
		> $(CHECKS)/spares.log 2>&1 \
		|| { grep '^FAIL' $(CHECKS)/spares.rpt | head; tail -1 $(CHECKS)/spares.log; exit 1; }
	@grep -E '^(used |flip-flop |WARN |revision byte)' $(CHECKS)/spares.rpt; tail -1 $(CHECKS)/spares.log

# Bad case: a copy of the layout with the cluster that leaves the largest hole deleted, a cluster
# without its mux2, a spare NAND2 of the wrong size, a spare input cut from its tie cell, a spare
# buffer driving lane_a_data[0] against its port, a spare NOR2 with one input moved to a signal net
# and its output left open, the spare of revision bit 3 set 30 um from its tie cell, both cells of
# revision bit 5 driving the bit and neither cell of bit 6. Each must be reported. The layout may
# have a smaller hole of its own, so the row distance reported must reach the deleted cluster's
# distance to its neighbours, less the 10 um that the row samples can miss.
SPARES_BAD_FAULTS = '^FAIL cluster x[0-9]{2}_y[0-9]{2}: no mux2$$' \
                    '^FAIL master spare_x[0-9]{2}_y[0-9]{2}_nand2: sg13g2_nand2_2, not sg13g2_nand2_1$$' \
                    '^FAIL input spare_x[0-9]{2}_y[0-9]{2}_a21o/B1: open$$' \
                    '^FAIL output spare_x[0-9]{2}_y[0-9]{2}_buf/X: short on lane_a_data\[0\] with port lane_a_data\[0\]$$' \
                    '^FAIL half-wired spare_x[0-9]{2}_y[0-9]{2}_nor2: Y open, B <- lane_b_data\[0\]$$' \
                    '^FAIL flip-flop spare_x[0-9]{2}_y[0-9]{2}_sdff: CLK on spare_x[0-9]{2}_y[0-9]{2}_tie[0-9]_net, not an ungated clock leaf$$' \
                    '^FAIL revision bit 3: the spare stands 30\.0 um from the tie cell, over 10 um$$' \
                    '^FAIL revision bit 5: both the tie cell and its spare drive, on [^ ]+$$' \
                    '^FAIL revision bit 6: neither the tie cell nor its spare drives the bit$$'

# The bad copy is made again whenever SPARES_DEF names another layout, which may be older.
$(CHECKS)/bad/spares.source: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(SPARES_DEF)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS)/bad/spares.def: $(SPARES_DEF) scripts/spare_faults.tcl $(CHECKS)/bad/spares.source
	@mkdir -p $(@D)
	@DEF=$< BAD_DEF=$@.new $(SPARES_TOOL) scripts/spare_faults.tcl > $(CHECKS)/bad/spares.log 2>&1 \
		|| { tail -5 $(CHECKS)/bad/spares.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^planted' $(CHECKS)/bad/spares.log

check-spares-bad: $(CHECKS)/bad/spares.def
	@mkdir -p $(CHECKS)
	@if DEF=$< REPORT=$(CHECKS)/spares_bad.rpt $(SPARES_TOOL) scripts/check_spares.tcl > $(CHECKS)/spares_bad.log 2>&1; then \
	  echo "check-spares-bad: the bad case passed"; exit 1; \
	fi
	@missed=0; for fault in $(SPARES_BAD_FAULTS); do \
	  grep -qE "$$fault" $(CHECKS)/spares_bad.rpt || { echo "check-spares-bad: not reported: $$fault"; missed=1; }; \
	done; \
	hole=$$(sed -n 's/^planted: cluster .* deleted, \([0-9.]*\) um .*/\1/p' $(CHECKS)/bad/spares.log); \
	worst=$$(sed -n 's/^FAIL rows: .* is \([0-9.]*\) um from .*/\1/p' $(CHECKS)/spares_bad.rpt); \
	if [ -z "$$hole" ] || [ -z "$$worst" ] || ! awk -v hole=$$hole -v worst=$$worst 'BEGIN { exit !(worst >= hole - 10) }'; then \
	  echo "check-spares-bad: not reported: the hole of the deleted cluster, $$hole um"; missed=1; \
	fi; \
	if [ $$missed -eq 0 ]; then echo "check-spares-bad: every fault of the bad case was reported"; fi; \
	exit $$missed

# HAND-OFF SDC CHECK
# Each hand-off SDC is read in a timer session of its own with the routed netlist and the typical
# parasitics, and nothing else loaded but the kit's Liberty. The block's clock pins need no port
# budget, and neither do ports under case analysis. Every other budget needs a min and a max delay
# on both data edges for each clock edge that it names.
STA_EXE ?= $(shell command -v sta)
STA_TOOL = $(STA_EXE) -no_init -no_splash -threads 4 -exit
BLOCK_CLOCK_PORTS = core_clk lane_a_clk lane_b_clk scan_clk

.PHONY: check-sdc check-sdc-bad

# sdc_check NAME SDC: reads SDC and keeps the log and the report in the checks folder
define sdc_check
rm -f $(CHECKS)/$(1).rpt && LIBS="$(CHECK_LIBS_typ)" NETLIST=$(VIEWS)/pnc.v SPEF=$(VIEWS)/pnc_typ.spef SDC=$(2) \
	CLOCK_PORTS="$(BLOCK_CLOCK_PORTS)" REPORT=$(CHECKS)/$(1).rpt \
	$(STA_TOOL) scripts/check_sdc.tcl > $(CHECKS)/$(1).log 2>&1
endef

# A warning on the parasitics means that they name a net or cell which the netlist lacks.
check-sdc: check-sdc-bad $(VIEWS)/pnc.v $(VIEWS)/pnc_typ.spef $(foreach mode,$(MODE_LIST),$(VIEWS)/pnc_$(mode).sdc)
	@mkdir -p $(CHECKS)
	@for mode in $(MODE_LIST); do \
	  $(call sdc_check,sdc_$$mode,$(VIEWS)/pnc_$$mode.sdc) \
	    || { grep -v '^SET ASIDE' $(CHECKS)/sdc_$$mode.rpt; tail -3 $(CHECKS)/sdc_$$mode.log; exit 1; }; \
	  if grep -E '^Warning [0-9]+: .*\.spef' $(CHECKS)/sdc_$$mode.log | head -3 | grep .; then \
	    echo "check-sdc: the parasitics and the netlist disagree"; exit 1; \
	  fi; \
	  tail -1 $(CHECKS)/sdc_$$mode.log; \
	done

# Bad case: a copy of the functional SDC with a misspelt port, the sign-off's script sourced, the
# input delays of stream_ready removed and the min delay of lane_b_data[3] to the falling lane
# clock removed. Each must be reported.
SDC_BAD_FAULTS = '^UNMATCHED .*get_ports reg_wdta\[3\]' '^UNKNOWN line [0-9]+: source ' '^UNCONSTRAINED input stream_ready:' \
                 '^ONE-SIDED input lane_b_data\[3\]: no -min delay \(rise, fall\) to lane_b_clk falling edge$$'

$(CHECKS)/bad/pnc_func.sdc: $(VIEWS)/pnc_func.sdc
	@mkdir -p $(@D)
	@{ sed -e 's/^\(set_load .*\[get_ports {\)reg_wdata\[3\]}\]$$/\1reg_wdta[3]}]/' \
	       -e '/^set_input_delay .*\[get_ports {stream_ready}\]$$/d' \
	       -e '/^set_input_delay .* -clock_fall -min .*\[get_ports {lane_b_data\[3\]}\]$$/d' $<; \
	   echo 'source /opt/signoff/sdc.tcl'; } > $@
	@grep -q 'reg_wdta\[3\]' $@ && ! grep -q '^set_input_delay .*{stream_ready}' $@ \
	  && ! grep -q '^set_input_delay .* -clock_fall -min .*{lane_b_data\[3\]}' $@ \
	  && grep -q '^set_input_delay .* -clock_fall -max .*{lane_b_data\[3\]}' $@ \
		|| { echo "$@: the faults were not planted"; rm $@; exit 1; }

check-sdc-bad: $(CHECKS)/bad/pnc_func.sdc $(VIEWS)/pnc.v $(VIEWS)/pnc_typ.spef
	@if $(call sdc_check,sdc_bad,$<); then echo "check-sdc-bad: the bad case passed"; exit 1; fi
	@missed=0; for fault in $(SDC_BAD_FAULTS); do \
	  grep -qE "$$fault" $(CHECKS)/sdc_bad.rpt || { echo "check-sdc-bad: not reported: $$fault"; missed=1; }; \
	done; \
	if [ $$missed -eq 0 ]; then echo "check-sdc-bad: every fault of the bad case was reported"; fi; \
	exit $$missed

# TIMING MODEL CHECK
# At each corner the block's boundary is timed through its model alone, in a wrapper of one
# instance, and through the routed netlist with that corner's parasitics, both under the functional
# hand-off constraints. Every port's setup and hold slack must agree within the tolerance, which
# the run record on the views derives.
MODEL_TOLERANCE_NS = 0.025
MODEL_CHECKS = $(CHECKS)/model

.PHONY: check-model check-model-bad

$(MODEL_CHECKS)/routed_%.txt: $(VIEWS)/pnc.v $(VIEWS)/pnc_%.spef $(VIEWS)/pnc_func.sdc \
                              scripts/boundary_routed.tcl scripts/boundary_items.tcl
	@mkdir -p $(@D)
	@CORNER=$* LIBS="$(CHECK_LIBS_$*)" NETLIST=$(VIEWS)/pnc.v SPEF=$(VIEWS)/pnc_$*.spef SDC=$(VIEWS)/pnc_func.sdc \
	TABLE=$@.new WRAPPER=$(MODEL_CHECKS)/wrapper_$*.v $(STA_TOOL) scripts/boundary_routed.tcl \
		> $(MODEL_CHECKS)/routed_$*.log 2>&1 || { tail -5 $(MODEL_CHECKS)/routed_$*.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(MODEL_CHECKS)/routed_$*.log

# model_check NAME CORNER MODEL: times MODEL against the routed table of CORNER
define model_check
rm -f $(MODEL_CHECKS)/$(1).rpt && CORNER=$(2) LIBS=$(firstword $(CHECK_LIBS_$(2))) MODEL=$(3) WRAPPER=$(MODEL_CHECKS)/wrapper_$(2).v \
	TABLE=$(MODEL_CHECKS)/routed_$(2).txt SDC=$(VIEWS)/pnc_func.sdc WRAPPER_SDC=$(MODEL_CHECKS)/$(1).sdc \
	TOLERANCE_NS=$(MODEL_TOLERANCE_NS) REPORT=$(MODEL_CHECKS)/$(1).rpt \
	$(STA_TOOL) scripts/boundary_model.tcl > $(MODEL_CHECKS)/$(1).log 2>&1
endef

define model_run
	@$(call model_check,model_$(1),$(1),$(VIEWS)/pnc_$(1).lib) \
		|| { grep '^FAIL' $(MODEL_CHECKS)/model_$(1).rpt | head; tail -1 $(MODEL_CHECKS)/model_$(1).log; exit 1; }
	@tail -1 $(MODEL_CHECKS)/model_$(1).log

endef

check-model: check-model-bad $(foreach corner,$(CORNER_LIST),$(MODEL_CHECKS)/routed_$(corner).txt $(VIEWS)/pnc_$(corner).lib)
	$(foreach corner,$(CORNER_LIST),$(call model_run,$(corner)))

# Bad models: the fast model under the slow name, and the typical model without the setup arc
# of lane_b_data[5] to the falling lane clock edge.
$(MODEL_CHECKS)/bad/pnc_slow.lib: $(VIEWS)/pnc_fast.lib
	@mkdir -p $(@D)
	@sed 's/^library (pnc_fast)/library (pnc_slow)/' $< > $@
	@grep -q '^library (pnc_slow)' $@ || { echo "$@: not renamed"; rm $@; exit 1; }

$(MODEL_CHECKS)/bad/pnc_typ.lib: $(VIEWS)/pnc_typ.lib scripts/drop_arc.py
	@mkdir -p $(@D)
	@python3 scripts/drop_arc.py $< 'lane_b_data[5]' setup_falling $@

check-model-bad: $(MODEL_CHECKS)/bad/pnc_slow.lib $(MODEL_CHECKS)/bad/pnc_typ.lib \
                 $(MODEL_CHECKS)/routed_slow.txt $(MODEL_CHECKS)/routed_typ.txt
	@if $(call model_check,model_bad_slow,slow,$(MODEL_CHECKS)/bad/pnc_slow.lib); then \
	  echo "check-model-bad: the fast model passed as the slow one"; exit 1; \
	fi
	@grep -qE '^FAIL .*: model .*, routed .*ns$$' $(MODEL_CHECKS)/model_bad_slow.rpt \
		|| { echo "check-model-bad: the fast model failed, but not on its slack"; exit 1; }
	@if $(call model_check,model_bad_typ,typ,$(MODEL_CHECKS)/bad/pnc_typ.lib); then \
	  echo "check-model-bad: the model with a dropped arc passed"; exit 1; \
	fi
	@grep -qE '^FAIL lane_b_fall lane_b_data\[5\] setup: no path through the model' $(MODEL_CHECKS)/model_bad_typ.rpt \
		|| { echo "check-model-bad: the dropped arc was not reported"; exit 1; }
	@echo "check-model-bad: the fast model under the slow name failed on $$(grep -c '^FAIL' $(MODEL_CHECKS)/model_bad_slow.rpt) slacks, and the dropped arc was reported"

# BOUNDARY AGAINST THE RELEASED VIEWS
# The chip holds the views of release 1.2, and release 1.5 must keep its boundary. At each corner the
# released model is timed port by port, as the model check times a model, under the new hand-off
# constraints with the new layout's reference arrivals, and the new model must give every port's
# setup and hold slack within the model tolerance of it. The core clock insertion delay of the
# clock-tree check must stay within 20 ps of the released figure, that of 1.1, which 1.2's
# metal-only change left as it was.
# The grade takes the place of release 1.2 in the chip, so its boundary is compared with the 1.2
# views, within the model tolerance, and its insertion delay with the routed 1.2 figures within 25 ps.
RELEASED_VIEWS = views/release-1.2
RELEASED_INSERTION = views/release-1.1/clock_insertion.txt
ifeq ($(GRADE),133)
INSERTION_TOLERANCE_NS = 0.025
BAD_INSERTION_NS = 0.030
else
INSERTION_TOLERANCE_NS = 0.020
BAD_INSERTION_NS = 0.025
endif
BOUNDARY_CHECKS = $(CHECKS)/boundary
BOUNDARY_BAD = $(BOUNDARY_CHECKS)/bad

.PHONY: check-boundary check-boundary-bad

$(BOUNDARY_CHECKS)/released_%.txt: $(RELEASED_VIEWS)/pnc_%.lib $(MODEL_CHECKS)/routed_%.txt scripts/boundary_model.tcl
	@mkdir -p $(@D)
	@CORNER=$* LIBS=$(firstword $(CHECK_LIBS_$*)) MODEL=$< WRAPPER=$(MODEL_CHECKS)/wrapper_$*.v \
	TABLE=$(MODEL_CHECKS)/routed_$*.txt SDC=$(VIEWS)/pnc_func.sdc WRAPPER_SDC=$(BOUNDARY_CHECKS)/released_$*.sdc \
	TOLERANCE_NS=$(MODEL_TOLERANCE_NS) REPORT=$(BOUNDARY_CHECKS)/released_$*.rpt TABLE_OUT=$@.new \
	$(STA_TOOL) scripts/boundary_model.tcl > $(BOUNDARY_CHECKS)/released_$*.log 2>&1 \
		|| { tail -5 $(BOUNDARY_CHECKS)/released_$*.log; exit 1; }
	@mv $@.new $@

# boundary_models NAME CORNER MODEL: times MODEL against the released model's table of CORNER
define boundary_models
rm -f $(BOUNDARY_CHECKS)/$(1).rpt && CORNER=$(2) LIBS=$(firstword $(CHECK_LIBS_$(2))) MODEL=$(3) \
	WRAPPER=$(MODEL_CHECKS)/wrapper_$(2).v TABLE=$(BOUNDARY_CHECKS)/released_$(2).txt TABLE_LABEL=released \
	SDC=$(VIEWS)/pnc_func.sdc WRAPPER_SDC=$(BOUNDARY_CHECKS)/$(1).sdc TOLERANCE_NS=$(MODEL_TOLERANCE_NS) \
	REPORT=$(BOUNDARY_CHECKS)/$(1).rpt $(STA_TOOL) scripts/boundary_model.tcl > $(BOUNDARY_CHECKS)/$(1).log 2>&1
endef

# boundary_insertion NAME CORNER REPORT [OPTIONS]: compares the insertion delay of a clock-tree report
define boundary_insertion
python3 scripts/compare_insertion.py --tolerance $(INSERTION_TOLERANCE_NS) $(4) $(RELEASED_INSERTION) \
	$(2) $(3) > $(BOUNDARY_CHECKS)/$(1).rpt 2>&1
endef

# A corner's insertion delay that misses the tolerance passes only while tb/pending lists it under
# this key, followed by "insertion CORNER:" and the reason.
BOUNDARY_INSERTION_KEY = $(if $(filter 133,$(GRADE)),check-boundary-133,check-boundary)

# A port slack of release 1.2 that misses the tolerance passes only while tb/pending lists it. The
# grade's port timing is its own, so its differences are listed by interface and not judged, but
# a port that its model cannot time still fails.
ifeq ($(GRADE),133)
BOUNDARY_MODELS_VERDICT = python3 scripts/boundary_differences.py $(BOUNDARY_CHECKS)/models_$(1).rpt \
	> $(BOUNDARY_CHECKS)/differences_$(1).txt
BOUNDARY_SUMMARY = $(BOUNDARY_CHECKS)/differences_$(1).txt
else
BOUNDARY_MODELS_VERDICT = python3 scripts/boundary_pending.py $(BOUNDARY_CHECKS)/models_$(1).rpt $(1) tb/pending
BOUNDARY_SUMMARY = $(BOUNDARY_CHECKS)/models_$(1).log
endif

# boundary_corner CORNER: the models and the insertion delay of one corner, into status
define boundary_corner
	report=$(CHECKS)/clock_tree_$(1).rpt; \
	$(call boundary_models,models_$(1),$(1),$(VIEWS)/pnc_$(1).lib) \
	  || $(BOUNDARY_MODELS_VERDICT) || status=1; \
	if [ -f $$report ] && [ ! $$report -nt $(VIEWS)/pnc_$(1).lib ]; then \
	  echo "insertion FAIL: $$report is older than pnc_$(1).lib, run make check-clock-tree" \
	    > $(BOUNDARY_CHECKS)/insertion_$(1).rpt; \
	  status=1; \
	else \
	  $(call boundary_insertion,insertion_$(1),$(1),$$report,--pending tb/pending --key $(BOUNDARY_INSERTION_KEY)) || status=1; \
	fi; \
	echo "boundary $(1): $$(tail -1 $(BOUNDARY_SUMMARY)); $$(tail -1 $(BOUNDARY_CHECKS)/insertion_$(1).rpt)"; \
	$(empty)
endef

# The clock-tree reports are written by "make check-clock-tree", which this target does not run. A
# report older than the model of its corner may come from an earlier layout, so it fails. A slack
# that misses passes only while tb/pending lists it as open, with its figure and reason.
check-boundary: check-boundary-bad $(foreach corner,$(CORNER_LIST),$(VIEWS)/pnc_$(corner).lib $(BOUNDARY_CHECKS)/released_$(corner).txt)
	@status=0; \
	$(foreach corner,$(CORNER_LIST),$(call boundary_corner,$(corner))) \
	if [ $$status -ne 0 ]; then grep -h '^FAIL' $(BOUNDARY_CHECKS)/models_*.rpt | head -20; fi; \
	exit $$status

# Bad cases: the released fast model under the slow name, the released typical model without the
# setup arc of lane_b_data[5] to the falling lane clock edge, and a slow clock-tree report 25 ps off
# the released insertion delay.
$(BOUNDARY_BAD)/pnc_slow.lib: $(RELEASED_VIEWS)/pnc_fast.lib
	@mkdir -p $(@D)
	@sed 's/^library (pnc_fast)/library (pnc_slow)/' $< > $@
	@grep -q '^library (pnc_slow)' $@ || { echo "$@: not renamed"; rm $@; exit 1; }

$(BOUNDARY_BAD)/pnc_typ.lib: $(RELEASED_VIEWS)/pnc_typ.lib scripts/drop_arc.py
	@mkdir -p $(@D)
	@python3 scripts/drop_arc.py $< 'lane_b_data[5]' setup_falling $@

$(BOUNDARY_BAD)/clock_tree_slow.rpt: $(RELEASED_INSERTION)
	@mkdir -p $(@D)
	@awk '$$1 == "slow" { printf "corner slow\nINSERTION %.3f ns limit 2.700 PASS\n", $$2 + $(BAD_INSERTION_NS) }' $< > $@
	@grep -q '^INSERTION' $@ || { echo "$@: no slow figure in $<"; rm $@; exit 1; }

check-boundary-bad: $(BOUNDARY_BAD)/pnc_slow.lib $(BOUNDARY_BAD)/pnc_typ.lib $(BOUNDARY_BAD)/clock_tree_slow.rpt \
                    $(BOUNDARY_CHECKS)/released_slow.txt $(BOUNDARY_CHECKS)/released_typ.txt
	@if $(call boundary_models,bad_corner,slow,$(BOUNDARY_BAD)/pnc_slow.lib); then \
	  echo "check-boundary-bad: the fast model passed as the slow one"; exit 1; \
	fi
	@grep -qE '^FAIL .*: model .*, released .*ns$$' $(BOUNDARY_CHECKS)/bad_corner.rpt \
		|| { echo "check-boundary-bad: the fast model failed, but not on its slack"; exit 1; }
	@if $(call boundary_models,bad_arc,typ,$(BOUNDARY_BAD)/pnc_typ.lib); then \
	  echo "check-boundary-bad: the model with a dropped arc passed"; exit 1; \
	fi
	@grep -qE '^FAIL lane_b_fall lane_b_data\[5\] setup: no path through the model' $(BOUNDARY_CHECKS)/bad_arc.rpt \
		|| { echo "check-boundary-bad: the dropped arc was not reported"; exit 1; }
	@if python3 scripts/boundary_differences.py $(BOUNDARY_CHECKS)/bad_arc.rpt > $(BOUNDARY_CHECKS)/bad_arc_differences.txt; then \
	  echo "check-boundary-bad: the listing of differences passed the dropped arc"; exit 1; \
	fi
	@if $(call boundary_insertion,bad_insertion,slow,$(BOUNDARY_BAD)/clock_tree_slow.rpt); then \
	  echo "check-boundary-bad: the insertion delay $(BAD_INSERTION_NS) ns off passed"; exit 1; \
	fi
	@grep -qE '^insertion FAIL: .* difference $(subst .,\.,$(BAD_INSERTION_NS)) ns' $(BOUNDARY_CHECKS)/bad_insertion.rpt \
		|| { echo "check-boundary-bad: the insertion delay failed, but not on its difference"; cat $(BOUNDARY_CHECKS)/bad_insertion.rpt; exit 1; }
	@echo "check-boundary-bad: the fast model under the slow name failed on $$(grep -c '^FAIL' $(BOUNDARY_CHECKS)/bad_corner.rpt) slacks, the dropped arc and the insertion delay $(BAD_INSERTION_NS) ns off were reported"

# ABSTRACT PINS
# The grade takes the place of release 1.2 in the chip, so its abstract must give the macro size and
# every pin of the 1.2 abstract: direction, use and each shape on each layer. Obstructions and
# antenna figures follow the routing and may differ. The bad case is a copy of the new abstract with
# the first shape of lane_b_data[5] moved one track to the right and scan_en made an output.
LEF_PINS = $(CHECKS)/lef_pins
LEF_PINS_REFERENCE = views/release-1.2/pnc.lef

.PHONY: check-lef-pins check-lef-pins-bad

$(LEF_PINS)/bad.lef: $(VIEWS)/pnc.lef
	@mkdir -p $(@D)
	@awk '/^  PIN lane_b_data\[5\]$$/ { pin = 1 } /^  PIN scan_en$$/ { enable = 1 } \
	  enable && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); enable = 0 } \
	  pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; pin = 0 } { print }' $< > $@
	@cmp -s $< $@ && { echo "$@: nothing was changed"; rm $@; exit 1; } || true

check-lef-pins-bad: $(LEF_PINS)/bad.lef scripts/compare_lef_pins.py
	@if python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $< $(LEF_PINS)/bad.rpt > /dev/null; then \
	  echo "check-lef-pins-bad: the moved shape passed"; exit 1; \
	fi
	@grep -q '^FAIL pin lane_b_data\[5\]: shapes differ' $(LEF_PINS)/bad.rpt \
	  && grep -q '^FAIL pin scan_en: OUTPUT SIGNAL, reference INPUT SIGNAL' $(LEF_PINS)/bad.rpt \
		|| { echo "check-lef-pins-bad: failed, but not on both planted faults"; cat $(LEF_PINS)/bad.rpt; exit 1; }
	@echo "check-lef-pins-bad: the moved shape and the turned pin were reported"

check-lef-pins: check-lef-pins-bad $(VIEWS)/pnc.lef scripts/compare_lef_pins.py
	@mkdir -p $(LEF_PINS)
	@python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(VIEWS)/pnc.lef $(LEF_PINS)/pins.rpt \
		|| { grep '^FAIL' $(LEF_PINS)/pins.rpt | head; exit 1; }

# Each own check runs after its bad case, which must fail. The mask comparison and the 1.2 netlist
# at 115 MHz belong to release 1.2, and the read bits to the grade.
CHECK_TARGETS = check-lane-spread check-clock-tree check-floorplan scan-shift-bad scan-shift reset-state-bad reset-state \
                reset-release-bad reset-release \
                check-gray-bad check-gray check-sdc check-model check-boundary-bad check-boundary check-spares-bad check-spares
ifeq ($(GRADE),133)
CHECK_TARGETS += check-lef-pins check-read-bits-133 check-clock-gates-133
else
CHECK_TARGETS += check-masks-bad check-masks check-grade-115
endif

checks: $(CHECK_TARGETS)

# The order of the list above holds under make -j too: each check that names its bad case only in
# the list waits for it here. Alone, check-gray runs without its bad case, whose message a planted
# fault's command looks for.
scan-shift: scan-shift-bad
reset-state: reset-state-bad
reset-release: reset-release-bad

# Within the checks, the boundary comparison reads the clock-tree reports of this run, and each
# report is written after the timing model of its corner.
ifneq ($(filter checks,$(MAKECMDGOALS)),)
check-gray: check-gray-bad
check-boundary: check-clock-tree
$(foreach corner,$(CORNER_LIST),$(eval check-clock-tree-$(corner): $(VIEWS)/pnc_$(corner).lib))
endif

# MASKS
# A metal-only change of the released layout may touch the routing metals and vias alone: every
# base layer must stay identical. The comparison XORs the two GDS files layer by layer and names
# the masks that differ. It fails on a base layer that differs, on a layer that the kit's layer
# table does not name and on files that it cannot compare. Another pair of files can be compared
# with MASKS_OLD and MASKS_NEW.
MASKS_OLD ?= $(R11_RESULTS)/6_final.gds
MASKS_NEW ?= $(RESULTS)/6_final.gds
MASKS = $(CHECKS)/masks
MASKS_TOOL = $(PYTHON_EXE) scripts/mask_diff.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_BAD_CELL = sg13g2_inv_1
STAGE_INPUTS_masks_bad = $(MASKS_NEW) scripts/move_instance.py

.PHONY: check-masks check-masks-bad

check-masks: check-masks-bad $(MASKS_OLD) $(MASKS_NEW) scripts/mask_diff.py
	@mkdir -p $(MASKS)
	@rm -f $(MASKS)/masks.rpt && $(MASKS_TOOL) $(MASKS_OLD) $(MASKS_NEW) $(MASKS)/masks.rpt > $(MASKS)/masks.log 2>&1 \
		|| { grep -sE '^(MASK|SUMMARY) ' $(MASKS)/masks.rpt || tail -5 $(MASKS)/masks.log; exit 1; }
	@grep -E '^(MASK|SUMMARY) ' $(MASKS)/masks.rpt

# Bad case: a copy of the new layout with the first sg13g2_inv_1 of the top cell, the lowest and
# then the leftmost, moved 5 um to the right. The comparison must fail on it, with Activ and
# GatPoly among the layers that differ.
$(STAMPS)/masks_bad.sum: $(MASKS_NEW)

$(MASKS)/bad/moved.gds: $(STAMPS)/masks_bad.sum
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/move_instance.py $(MASKS_NEW) $@.new $(MASKS_BAD_CELL) 5 0 > $(MASKS)/bad/moved.log 2>&1 \
		|| { tail -5 $(MASKS)/bad/moved.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(MASKS)/bad/moved.log

check-masks-bad: $(MASKS)/bad/moved.gds $(MASKS_OLD) scripts/mask_diff.py
	@rm -f $(MASKS)/bad.rpt
	@if $(MASKS_TOOL) $(MASKS_OLD) $< $(MASKS)/bad.rpt > $(MASKS)/bad.log 2>&1; then \
	  echo "check-masks-bad: the copy with a moved cell passed"; exit 1; \
	fi
	@grep -qsE '^LAYER 1/0 Activ\.drawing: differs, .*, base ' $(MASKS)/bad.rpt \
	  && grep -qE '^LAYER 5/0 GatPoly\.drawing: differs, .*, base ' $(MASKS)/bad.rpt \
	  && grep -qE '^SUMMARY FAIL: .*; base masks that differ: [^;]*Activ' $(MASKS)/bad.rpt \
		|| { echo "check-masks-bad: failed, but not on Activ and GatPoly"; grep -s '^SUMMARY' $(MASKS)/bad.rpt || tail -5 $(MASKS)/bad.log; exit 1; }
	@echo "check-masks-bad: the moved cell failed the check, base masks $$(sed -n 's/^SUMMARY FAIL: .*; base masks that differ: \([^;]*\);.*/\1/p' $(MASKS)/bad.rpt) differ"

# CLOSURE PATHS
# The worst setup and hold endpoints of each mode at each corner, with what their delay is made
# of, for the closure record. Nothing is judged here.
CLOSURE = $(CHECKS)/closure

# closure_run MODE CORNER: one mode at one corner, in a session of its own, as the sign-off times
# it: the corner's Liberty and SPEF alone, and the grade's core period as CORE_PERIOD, without
# which the functional SDC falls back to 8.7 ns.
define closure_run
	@LEFS="$(CHECK_LEFS)" LIBS="$(CHECK_LIBS_$(2))" DEF=$(LAYOUT)/6_final.def SPEF=$(VIEWS)/pnc_$(2).spef \
	SDC=$(CURDIR)/constraints/pnc_$(1).sdc CORE_PERIOD=$(LAYOUT_PERIOD) MODE=$(1) CORNER=$(2) REPORT=$(CLOSURE)/paths_$(1)_$(2).rpt \
	$(CHECK_TOOL) scripts/closure_paths.tcl > $(CLOSURE)/paths_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(CLOSURE)/paths_$(1)_$(2).log; exit 1; }
	@tail -1 $(CLOSURE)/paths_$(1)_$(2).log
endef

closure-paths: $(LAYOUT)/6_final.def $(VIEWS)/pnc_slow.spef $(VIEWS)/pnc_typ.spef $(VIEWS)/pnc_fast.spef
	@mkdir -p $(CLOSURE)
	@sha256sum $(LAYOUT)/6_final.def | tee $(CLOSURE)/layout.sha256
	$(call closure_run,func,slow)
	$(call closure_run,func,typ)
	$(call closure_run,func,fast)
	$(call closure_run,shift,slow)
	$(call closure_run,shift,typ)
	$(call closure_run,shift,fast)

# SIGN-OFF
# Both grades in turn: for each, the whole flow to GDS, the synthesis of the current sources that
# the equivalence checks take, the views, the sign-off run and then the project's own checks, which
# run even when the sign-off fails, so one run shows both. Each grade's frozen start is its released
# final layout (1.2, and the grade's 1.4), which its build checks against the release checksum.
.PHONY: signoff signoff-layout

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout GRADE=115 || status=1; \
	$(MAKE) --no-print-directory signoff-layout GRADE=133 || status=1; \
	exit $$status

SIGNOFF_INPUTS = $(LAYOUT)/6_final.gds $(VIEW_FILES) $(LAYOUT_WORK)/final.png $(LAYOUT_SYNTH_DIR)/pnc.v
ifeq ($(GRADE),133)
SIGNOFF_INPUTS += $(G133_RESULTS)/release_1_4.ok
else
SIGNOFF_INPUTS += $(RESULTS)/release_1_2.ok
endif

signoff-layout: $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run $(LAYOUT_CONFIG) --out build/signoff/$(basename $(notdir $(LAYOUT_CONFIG))) || status=1; \
	$(MAKE) --no-print-directory checks GRADE=$(GRADE) || status=1; \
	exit $$status

ci:
	./.ci/run

# GRADE pnc133
include flow/pnc133/rules.mk
