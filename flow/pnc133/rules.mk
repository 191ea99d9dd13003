# GRADE pnc133
# The grade's layout runs in a work folder of its own, with the floorplan, pins and clock plan of
# release 1.2 and the grade's settings and hooks in flow/pnc133, so the release builds stay apart.
G133_STAMPS = $(G133_WORK)/stamps

G133_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(G133_CONFIG) \
            FLOW_HOME=$(FLOW_HOME) \
            WORK_HOME=$(G133_WORK) \
            NUM_CORES=$(NUM_CORES) \
            OPENROAD_EXE=$(OPENROAD_EXE) \
            YOSYS_EXE=$(YOSYS_EXE) \
            SYNTH_NETLIST_FILES=$(abspath $(G133_SYNTH_NETLIST)) \
            SDC_FILE=$(FLOW_SDC)

.PHONY: floorplan-133 place-133 cts-133 grt-133 route-133 eco-133 final-133 gds-133

floorplan-133: $(G133_RESULTS)/2_floorplan.def

place-133: $(G133_RESULTS)/3_place.def

cts-133: $(G133_RESULTS)/4_cts.def

grt-133: $(G133_RESULTS)/5_1_grt.odb

route-133: $(G133_RESULTS)/5_2_route.def

eco-133: $(G133_RESULTS)/5_2_eco.odb

final-133: $(G133_R15_RESULTS)/6_final.def

gds-133: $(G133_R15_RESULTS)/6_final.gds

# STAGE INPUTS
G133_SETTINGS = $(sort flow/config.mk flow/pnc133/config.mk $(G133_CONFIG))
G133_INPUTS_floorplan = $(G133_SYNTH_NETLIST) $(FLOW_SDC) $(G133_SETTINGS) flow/setRC.tcl flow/tracks.tcl \
                        flow/fastroute.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pins.tcl flow/fences.tcl flow/pdn.tcl \
                        flow/pnc133/read_flops.tcl flow/pnc133/tracks.tcl $(G133_HOOKS_floorplan)
G133_INPUTS_place = $(G133_SETTINGS) flow/scan_stitch.tcl
G133_INPUTS_cts = $(G133_SETTINGS) flow/setRC.tcl flow/cts.tcl flow/post_cts.tcl flow/pnc133/cts.tcl flow/pnc133/post_cts.tcl eco/r1_1/spares.tcl \
                  $(FLOW_SDC) $(G133_HOOKS_cts)
G133_INPUTS_grt = $(G133_SETTINGS) flow/setRC.tcl flow/pre_grt.tcl flow/post_grt.tcl
G133_INPUTS_route = $(G133_SETTINGS)
G133_INPUTS_eco = $(G133_SETTINGS) flow/setRC.tcl flow/extract.tcl flow/eco.tcl $(FLOW_SDC) constraints/pnc_shift.sdc
G133_INPUTS_fill = $(G133_SETTINGS) flow/fill.tcl
G133_INPUTS_final = $(G133_SETTINGS)

$(G133_STAMPS)/floorplan.sum: $(G133_SYNTH_NETLIST)

$(G133_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sums=$$(sha256sum $(G133_INPUTS_$*)) && echo "$$sums" | cut -c1-64 > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# STAGES
$(G133_RESULTS)/2_floorplan.odb: $(G133_STAMPS)/floorplan.sum
	$(G133_ORFS) do-yosys do-1_synth do-floorplan

$(G133_RESULTS)/3_place.odb: $(G133_RESULTS)/2_floorplan.odb $(G133_STAMPS)/place.sum
	$(G133_ORFS) do-place

$(G133_RESULTS)/4_cts.odb: $(G133_RESULTS)/3_place.odb $(G133_STAMPS)/cts.sum
	$(G133_ORFS) do-cts

$(G133_RESULTS)/5_1_grt.odb: $(G133_RESULTS)/4_cts.odb $(G133_STAMPS)/grt.sum
	$(G133_ORFS) do-5_1_grt

$(G133_RESULTS)/5_2_route.odb: $(G133_RESULTS)/5_1_grt.odb $(G133_STAMPS)/route.sum
	$(G133_ORFS) do-5_2_route

# POST-ROUTE ECO, FILL, FINAL DATABASE AND GDS
# As for the releases: two ECO rounds, each timed on its own extraction of the layout before it, in
# both modes at the slow and fast corners, with the grade's period from its settings.
G133_ECO_WORK = $(G133_WORK)/eco
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_parasitics,$(corner),$(G133_ECO_WORK),$(G133_RESULTS),$(G133_STAMPS))))
$(eval $(call finish_rules,$(G133_RESULTS),G133_ORFS,base,$(G133_STAMPS),$(G133_ECO_WORK)))

# Parasitics of the routed layout at each corner, extracted as for the release views
$(G133_WORK)/spef/%.spef: $(G133_RESULTS)/5_2_route.def flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_LEFS="$(CHECK_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$*) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; exit 1; }
	test -s $@

$(G133_RESULTS)/%.def: $(G133_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(G133_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_def

# FAILING ENDPOINTS BY CLASS
# The failing setup endpoints of a stage at the slow corner, by class, with the worst path of each.
G133_REPORTS = $(CURDIR)/$(G133)/reports

.PHONY: paths-133
paths-133: $(G133_REPORTS)/classes_3_place.rpt $(G133_REPORTS)/classes_4_cts.rpt

$(G133_REPORTS)/classes_%.rpt: $(G133_RESULTS)/%.odb scripts/endpoint_classes.tcl
	@mkdir -p $(@D)
	$(G133_REPORT_ENV) REPORT_STAGE=$* REPORT=$@ PATHS_REPORT=$(G133_REPORTS)/paths_$*.rpt \
	$(G133_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/endpoint_classes.tcl RUN_LOG_NAME_STEM=classes_$* > $(G133_REPORTS)/classes_$*.log 2>&1 \
		|| { tail -5 $(G133_REPORTS)/classes_$*.log; exit 1; }
	@tail -1 $(G133_REPORTS)/classes_$*.log
	@cat $@

# GATE ENABLES
# The setup slack of every clock gate's enable at the slow corner, with the gate's clock arrival,
# after placement (ideal clocks) and after the tree (propagated).
.PHONY: gate-enables-133
gate-enables-133: $(G133_REPORTS)/gate_enables_3_place.rpt $(G133_REPORTS)/gate_enables_4_cts.rpt

$(G133_REPORTS)/gate_enables_%.rpt: $(G133_RESULTS)/%.odb scripts/gate_enables.tcl
	@mkdir -p $(@D)
	$(G133_REPORT_ENV) REPORT_STAGE=$* REPORT=$@ \
	$(G133_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/gate_enables.tcl RUN_LOG_NAME_STEM=gate_enables_$* > $(G133_REPORTS)/gate_enables_$*.log 2>&1 \
		|| { tail -5 $(G133_REPORTS)/gate_enables_$*.log; exit 1; }
	@grep -v '^  ' $@

# SRAM READ BITS
# Every read data bit of the listed SRAMs with its register, distance and slack at the slow corner,
# and for every SRAM the clock lead and the margins into its inputs, at placement and after the tree.
G133_READ_SRAMS = u_resid_ram u_out_i_ram u_out_q_ram

.PHONY: read-bits-133
read-bits-133: $(G133_REPORTS)/read_bits_3_place.rpt $(G133_REPORTS)/read_bits_4_cts.rpt

$(G133_REPORTS)/read_bits_%.rpt: $(G133_RESULTS)/%.odb scripts/read_bits.tcl
	@mkdir -p $(@D)
	$(G133_REPORT_ENV) REPORT_STAGE=$* REPORT=$@ READ_SRAMS="$(G133_READ_SRAMS)" \
	$(G133_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/read_bits.tcl RUN_LOG_NAME_STEM=read_bits_$* > $(G133_REPORTS)/read_bits_$*.log 2>&1 \
		|| { tail -5 $(G133_REPORTS)/read_bits_$*.log; exit 1; }
	@tail -1 $(G133_REPORTS)/read_bits_$*.log
	@sed -n '/^sram  *bits/,$$p' $@

# CLOCK TREE CHECK
# Before routing the grade's tree is timed on placement estimates, and release 1.2 the same way on
# its final DEF, because the estimates read 1.2's tree far from its routed figures. The routed grade
# (G133_TREE_STAGE=5_2_route) is timed on its extracted parasitics against the routed 1.2 figures.
# The insertion delay must lie within 25 ps of the reference at each corner.
G133_TREE_STAGE ?= 5_2_route
G133_TREE_DEF ?= $(G133_RESULTS)/$(G133_TREE_STAGE).def
G133_ROUTED = $(filter 5_2_route,$(G133_TREE_STAGE))
G133_INSERTION_TOLERANCE_NS = 0.025
G133_INSERTION_REF = $(CHECKS)/g133_insertion_ref.txt
G133_TREE_REF = $(if $(G133_ROUTED),$(RELEASED_INSERTION),$(G133_INSERTION_REF))
G133_TREE_LABEL = $(if $(G133_ROUTED),routed 1.2,1.2 on estimates)
g133_tree_spef = $(if $(G133_ROUTED),$(G133_WORK)/spef/$(1).spef)

.PHONY: check-clock-tree-133 check-clock-tree-133-bad

# The grade's period goes to the checks alone: a variable exported for these targets would also
# reach the release builds that the reference needs.
check-clock-tree-133 check-clock-tree-133-bad: CHECK_ENV += CORE_PERIOD=7.5

$(G133_INSERTION_REF): $(RESULTS)/6_final.def scripts/clock_tree.tcl
	$(call check_run,g133_ref_clock_tree_slow,scripts/clock_tree.tcl,slow,$<,)
	$(call check_run,g133_ref_clock_tree_typ,scripts/clock_tree.tcl,typ,$<,)
	$(call check_run,g133_ref_clock_tree_fast,scripts/clock_tree.tcl,fast,$<,)
	@for corner in $(CORNER_LIST); do \
	  sed -n "s/^INSERTION \([0-9.]*\) ns .*/$$corner \1/p" $(CHECKS)/g133_ref_clock_tree_$$corner.rpt; \
	done > $@.new
	@test $$(wc -l < $@.new) = 3 || { echo "$@: not every corner has an insertion figure"; exit 1; }
	@mv $@.new $@

check-clock-tree-133: check-clock-tree-133-bad $(G133_TREE_DEF) $(G133_TREE_REF) \
                      $(foreach corner,$(CORNER_LIST),$(call g133_tree_spef,$(corner)))
	$(call check_run,g133_clock_tree_slow,scripts/clock_tree.tcl,slow,$(G133_TREE_DEF),$(call g133_tree_spef,slow))
	$(call check_run,g133_clock_tree_typ,scripts/clock_tree.tcl,typ,$(G133_TREE_DEF),$(call g133_tree_spef,typ))
	$(call check_run,g133_clock_tree_fast,scripts/clock_tree.tcl,fast,$(G133_TREE_DEF),$(call g133_tree_spef,fast))
	@grep -h '^sram' $(CHECKS)/g133_clock_tree_slow.rpt
	@status=0; for corner in $(CORNER_LIST); do \
	  python3 scripts/compare_insertion.py --tolerance $(G133_INSERTION_TOLERANCE_NS) $(G133_TREE_REF) \
	    $$corner $(CHECKS)/g133_clock_tree_$$corner.rpt > $(CHECKS)/g133_insertion_$$corner.rpt || status=1; \
	  sed 's/released/$(G133_TREE_LABEL)/' $(CHECKS)/g133_insertion_$$corner.rpt; \
	done; exit $$status

# Bad case: the grade's tree with an ungated leaf buffer moved 900 um from its flops
$(CHECKS)/bad/g133_clock_tree.def: $(G133_TREE_DEF)
	$(call bad_def,g133_clock_tree,$(BAD_TREE_CELL),900,500)

check-clock-tree-133-bad: $(CHECKS)/bad/g133_clock_tree.def
	$(call check_bad,g133_clock_tree_bad,scripts/clock_tree.tcl,slow,$<,^SKEW .* FAIL)

# ROUTED REPORTS
# The same two reports on the routed layout, timed on its extracted parasitics. The routed layout
# has had no repair after routing, so these are a measurement.
G133_ROUTED_REPORTS = $(G133_REPORTS)/classes_5_2_route.rpt $(G133_REPORTS)/read_bits_5_2_route.rpt

.PHONY: routed-reports-133
routed-reports-133: $(G133_ROUTED_REPORTS)

$(G133_ROUTED_REPORTS): G133_REPORT_ENV = REPORT_SPEF_DIR=$(G133_WORK)/spef
$(G133_ROUTED_REPORTS): $(G133_WORK)/spef/slow.spef $(G133_WORK)/spef/fast.spef

# LAYOUT PICTURE
.PHONY: image-133
image-133: $(G133_WORK)/cts.png

$(G133_WORK)/cts.png: $(G133_RESULTS)/4_cts.def flow/image.tcl
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_OPEN) -no_init -no_splash -exit flow/image.tcl > $(G133_WORK)/image.log 2>&1 \
		|| { tail -20 $(G133_WORK)/image.log; exit 1; }
	test -s $@

# READ REGISTER QUERY
# The floorplan hook must stop on a read net with a buffer before its register.
.PHONY: check-read-flops-133-bad
check-read-flops-133-bad: $(G133_RESULTS)/2_floorplan.odb
	@mkdir -p $(G133_REPORTS)
	@READ_FLOPS_SCRIPT=$(CURDIR)/flow/pnc133/read_flops.tcl \
	$(G133_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/read_flops_bad.tcl RUN_LOG_NAME_STEM=read_flops_bad \
		> $(G133_REPORTS)/read_flops_bad.log 2>&1 || { tail -3 $(G133_REPORTS)/read_flops_bad.log; exit 1; }
	@grep '^read_flops' $(G133_REPORTS)/read_flops_bad.log

# READ BITS CHECK
# The read bits of the listed SRAMs on the final layout, read from its DEF and timed on the
# parasitics extracted from that DEF at the slow and fast corners. Every read pin must drive its
# register's D with no cell between, and every bit must have +0.1 ns of setup slack or more at the
# slow corner. The check reads the DEF rather than the database because the DEF is what the layout
# hands on.
G133_FINAL_DEF = $(G133_R15_RESULTS)/6_final.def
G133_FINAL_SPEF = $(G133_WORK)/spef_final
READ_BITS_FAIL = READ BITS FAIL

.PHONY: check-read-bits-133 check-read-bits-133-bad

# The check judges the final DEF as it stands and builds no layout ("make final-133" does), so its
# files follow the DEF's checksum rather than the DEF's own rule. A fault copy of the build whose
# stage checksums are older would otherwise run the whole flow again.
$(G133_FINAL_SPEF)/def.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(G133_FINAL_DEF) || { echo "$(G133_FINAL_DEF): no final layout, run make final-133"; exit 1; }
	@sha256sum $(G133_FINAL_DEF) | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G133_FINAL_SPEF)/%.spef: $(G133_FINAL_SPEF)/def.sum flow/extract.tcl
	EXTRACT_LEFS="$(CHECK_LEFS)" EXTRACT_DEF=$(G133_FINAL_DEF) EXTRACT_SPEF=$@.new EXTRACT_CAP_FACTOR=$(CAP_FACTOR_$*) \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	$(OPENROAD_OPEN) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
		> $(@D)/extract_$*.log 2>&1 || { tail -5 $(@D)/extract_$*.log; rm -f $@.new; exit 1; }
	test -s $@.new
	mv $@.new $@

# read_bits_check NAME DEF SPEF_DIR: the read-bit report of DEF in the checks folder, timed on the
# parasitics in SPEF_DIR or on placement estimates without one. It prints each listed SRAM's
# verdict and fails with the phrase in READ_BITS_FAIL when any of them fails.
define read_bits_check
rm -f $(CHECKS)/$(1).rpt; \
$(if $(3),REPORT_SPEF_DIR=$(3)) REPORT_STAGE=6_final REPORT_DEF=$(abspath $(2)) REPORT=$(CHECKS)/$(1).rpt \
READ_SRAMS="$(G133_READ_SRAMS)" $(G133_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/read_bits.tcl RUN_LOG_NAME_STEM=$(1) \
	> $(CHECKS)/$(1).log 2>&1 || { tail -5 $(CHECKS)/$(1).log; echo "$(1): the read-bit report did not run"; exit 1; }; \
grep '^verdict ' $(CHECKS)/$(1).rpt; \
if [ $$(grep -cE '^verdict .*: (PASS|FAIL)$$' $(CHECKS)/$(1).rpt) -ne $(words $(G133_READ_SRAMS)) ]; then \
  echo "$(1): no verdict for every listed SRAM"; exit 1; \
fi; \
if grep -q '^verdict .*: FAIL$$' $(CHECKS)/$(1).rpt; then \
  echo "$(READ_BITS_FAIL): $$(grep -c '^verdict .*: FAIL$$' $(CHECKS)/$(1).rpt) of $(words $(G133_READ_SRAMS)) SRAMs"; exit 1; \
fi
endef

check-read-bits-133: check-read-bits-133-bad $(G133_FINAL_SPEF)/slow.spef $(G133_FINAL_SPEF)/fast.spef
	@mkdir -p $(CHECKS)
	@$(call read_bits_check,g133_read_bits,$(G133_FINAL_DEF),$(G133_FINAL_SPEF))
	@echo "check-read-bits-133: $$(awk '/^verdict /{bits += $$3} END {print bits}' $(CHECKS)/g133_read_bits.rpt) read bits of" \
	  "$(words $(G133_READ_SRAMS)) SRAMs at their registers with +0.1 ns or more"

# Bad case: a copy of the final DEF with a buffer between u_out_q_ram's A_DOUT[0] and its read
# register, timed on placement estimates. It must fail with the phrase, on that SRAM's buffered bit.
# Its output keeps the phrase to itself, so the phrase printed by a clean run always means a failure.
$(CHECKS)/bad/g133_read_bits.def: $(G133_FINAL_SPEF)/def.sum scripts/buffer_read_bit.tcl
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) READ_DEF=$(G133_FINAL_DEF) BAD_DEF=$@.new \
	$(OPENROAD_OPEN) -no_init -no_splash -exit scripts/buffer_read_bit.tcl > $(CHECKS)/bad/g133_read_bits.log 2>&1 \
		|| { tail -5 $(CHECKS)/bad/g133_read_bits.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^planted' $(CHECKS)/bad/g133_read_bits.log

check-read-bits-133-bad: $(CHECKS)/bad/g133_read_bits.def
	@mkdir -p $(CHECKS)
	@if ( $(call read_bits_check,g133_read_bits_bad,$<,) ) > $(CHECKS)/g133_read_bits_bad.out 2>&1; then \
	  cat $(CHECKS)/g133_read_bits_bad.out; echo "check-read-bits-133-bad: the buffered read register passed"; exit 1; \
	fi
	@grep '^verdict ' $(CHECKS)/g133_read_bits_bad.out
	@grep -q '^$(READ_BITS_FAIL): ' $(CHECKS)/g133_read_bits_bad.out \
	  && grep -qE '^verdict u_out_q_ram .* [1-9][0-9]* buffered, .*: FAIL$$' $(CHECKS)/g133_read_bits_bad.rpt \
		|| { cat $(CHECKS)/g133_read_bits_bad.out; echo "check-read-bits-133-bad: failed, but not on the buffered read register"; exit 1; }
	@echo "check-read-bits-133-bad: the buffered read register of u_out_q_ram failed the check as it must"

# CLOCK GATES CHECK
# The clock gates of release 1.4 on its final DEF, read with the kit's LEFs alone. Every gate's test
# enable must come from scan_en through buffers and inverters, no register of the ungated list may
# have a gate on its clock path, and each synthesis gate must drive a single leaf of at most 8
# register clock pins. CLOCK_GATES_DEF names another layout.
CLOCK_GATES_DEF ?= $(G133_FINAL_DEF)
CLOCK_GATES_UNGATED ?= $(G133_R15_UNGATED)
CLOCK_GATES_FAIL = CLOCK GATES FAIL
CLOCK_GATES_EDIT = FLOW_HOME=$(FLOW_HOME) $(OPENROAD_OPEN) -no_init -no_splash -threads 4 -exit

.PHONY: check-clock-gates-133 check-clock-gates-133-bad

# clock_gates_check NAME DEF: the report of DEF in the checks folder. It fails only when the report
# does not end in a verdict that agrees with the exit status.
define clock_gates_check
rm -f $(CHECKS)/$(1).rpt; \
test -f $(2) || { echo "$(2): no layout to check"; exit 1; }; \
test -f $(CLOCK_GATES_UNGATED) || { echo "$(CLOCK_GATES_UNGATED): no list of ungated registers"; exit 1; }; \
LEFS="$(CHECK_LEFS)" DEF=$(2) UNGATED=$(CLOCK_GATES_UNGATED) PENDING=tb/pending REPORT=$(CHECKS)/$(1).rpt \
$(CHECK_TOOL) scripts/clock_gates.tcl > $(CHECKS)/$(1).log 2>&1; \
case "$$? $$(tail -1 $(CHECKS)/$(1).rpt 2>/dev/null)" in \
  "0 CLOCK GATES PASS"|"1 CLOCK GATES FAIL: "[1-9]*) ;; \
  *) tail -5 $(CHECKS)/$(1).log; echo "$(1): the clock gate report did not finish"; exit 1;; \
esac
endef

# The registers that keep ungated clocks in release 1.5, found in the netlist of the current
# sources as for 1.4, which the receivers' removed synchronizers leave four shorter.
G133_R15_UNGATED = $(CURDIR)/$(G133)/synth-r1_5/ungated_registers.tsv

$(G133_R15_UNGATED): $(SYNTH_NETLIST) scripts/ungated_registers.tcl constraints/pnc_func.sdc
	@mkdir -p $(@D)
	NETLIST=$(SYNTH_NETLIST) SDC=constraints/pnc_func.sdc CORE_PERIOD=7.5 REPORT=$@.new SRAM_MACROS="$(SRAM_MACROS)" \
	$(STA_TOOL) scripts/ungated_registers.tcl > $(@D)/ungated_registers.log 2>&1 \
		|| { tail -5 $(@D)/ungated_registers.log; exit 1; }
	@tail -1 $(@D)/ungated_registers.log
	@mv $@.new $@

check-clock-gates-133: check-clock-gates-133-bad $(CLOCK_GATES_UNGATED)
	@mkdir -p $(CHECKS)
	@$(call clock_gates_check,g133_clock_gates,$(CLOCK_GATES_DEF))
	@grep -E '^(synthesis gates|unit gates|other gates|bits behind|largest synthesis gate|gated flip-flops|clock roots|ungated list)' $(CHECKS)/g133_clock_gates.rpt
	@if grep -q '^FAIL' $(CHECKS)/g133_clock_gates.rpt; then \
	  grep '^FAIL' $(CHECKS)/g133_clock_gates.rpt | head -20; tail -1 $(CHECKS)/g133_clock_gates.rpt; exit 1; \
	fi
	@tail -1 $(CHECKS)/g133_clock_gates.rpt

# Bad case: a copy of the layout with the first synthesis gate's test enable on a new tie-low net,
# and the read register of u_out_q_ram's A_DOUT[0] clocked by that gate. Both must be reported.
# The bad copy follows the layout's checksum, because the layout's own rule would build it.
CLOCK_GATES_BAD_FAULTS = '^FAIL test enable [^ ]*clockgate[^ ]*/SCE: net gate_enable_tied_[0-9]+ comes from sg13g2_tielo ' \
                         '^FAIL ungated u_out_q_ram\.[^ ]+: clock through [^ ]*clockgate'

$(CHECKS)/bad/g133_clock_gates.source: FORCE
	@mkdir -p $(@D)
	@test -f $(CLOCK_GATES_DEF) || { echo "$(CLOCK_GATES_DEF): no layout to check"; exit 1; }
	@{ echo $(abspath $(CLOCK_GATES_DEF)); sha256sum < $(CLOCK_GATES_DEF) | cut -c1-64; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS)/bad/g133_clock_gates.def: $(CHECKS)/bad/g133_clock_gates.source scripts/tie_gate_enable.tcl scripts/gate_read_registers.tcl
	@READ_DEF=$(CLOCK_GATES_DEF) BAD_DEF=$@.tied $(CLOCK_GATES_EDIT) scripts/tie_gate_enable.tcl \
		> $(CHECKS)/bad/g133_clock_gates.log 2>&1 || { tail -5 $(CHECKS)/bad/g133_clock_gates.log; rm -f $@.tied; exit 1; }
	@READ_BIT=0 READ_DEF=$@.tied BAD_DEF=$@.new $(CLOCK_GATES_EDIT) scripts/gate_read_registers.tcl \
		>> $(CHECKS)/bad/g133_clock_gates.log 2>&1 || { tail -5 $(CHECKS)/bad/g133_clock_gates.log; rm -f $@.tied $@.new; exit 1; }
	@rm $@.tied
	@mv $@.new $@
	@grep '^planted' $(CHECKS)/bad/g133_clock_gates.log

# Its output keeps the verdict's phrase to itself, so the phrase printed by a clean run always
# means a failure.
check-clock-gates-133-bad: $(CHECKS)/bad/g133_clock_gates.def $(CLOCK_GATES_UNGATED)
	@mkdir -p $(CHECKS)
	@if ( $(call clock_gates_check,g133_clock_gates_bad,$<) ) > $(CHECKS)/g133_clock_gates_bad.out 2>&1; then \
	  grep -q '^$(CLOCK_GATES_FAIL): ' $(CHECKS)/g133_clock_gates_bad.rpt \
	    || { echo "check-clock-gates-133-bad: the bad case passed"; exit 1; }; \
	else \
	  cat $(CHECKS)/g133_clock_gates_bad.out; exit 1; \
	fi
	@missed=0; for fault in $(CLOCK_GATES_BAD_FAULTS); do \
	  grep -m1 -E "$$fault" $(CHECKS)/g133_clock_gates_bad.rpt || { echo "check-clock-gates-133-bad: not reported: $$fault"; missed=1; }; \
	done; exit $$missed
	@echo "check-clock-gates-133-bad: the tied test enable and the gated read register failed the check as they must"

# RELEASE CHECKSUMS OF THE GRADE
# Release 1.3 is release 1.2 and the grade without the clock gates of synthesis, which rebuilds in a
# folder of its own (G133_RELEASE=1.3). Release 1.4 is the current grade. Each grade's final DEF must
# rebuild to that of its release record, and the releases before it to theirs.
RELEASE_1_3_DEF_SHA256 = 498dbe5839e68358
RELEASE_1_4_DEF_SHA256 = a65e0125eeef315a
G133_RELEASE_TAG = $(subst .,_,$(G133_RELEASE))
G133_RELEASE_SHA256 = $(RELEASE_$(G133_RELEASE_TAG)_DEF_SHA256)

$(G133_RESULTS)/release_$(G133_RELEASE_TAG).ok: $(G133_RESULTS)/6_final.def
	@sum=$$(sha256sum $< | cut -c1-64); \
	case $$sum in $(G133_RELEASE_SHA256)*) ;; \
	  *) echo "release $(G133_RELEASE) does not rebuild: the grade's 6_final.def has SHA-256 $$sum"; exit 1;; esac
	@echo "release $(G133_RELEASE) rebuilt: the grade's 6_final.def SHA-256 $(G133_RELEASE_SHA256)..."
	@touch $@

.PHONY: release-1.3 release-1.4 release-grade
release-grade: $(G133_RESULTS)/6_final.gds $(G133_RESULTS)/release_$(G133_RELEASE_TAG).ok

release-1.3: release-1.2
	$(MAKE) --no-print-directory G133_RELEASE=1.3 release-grade

release-1.4: release-1.3
	$(MAKE) --no-print-directory G133_RELEASE=1.4 release-grade

# RELEASE 1.5: RESET SYNCHRONIZER REPAIR
# The change goes onto the 1.4 final layout, which the build first checks against its release
# checksum: each lane's receiver takes the write side's synchronized reset, its own synchronizer
# goes, and the read-side synchronizers take the lane reset alone. Only the nets whose pins change
# are routed again; the final report, parasitics and GDS then run on it as on the earlier releases.
G133_R15_ECO = $(CURDIR)/$(G133)/r1_5
G133_INPUTS_reset_eco = $(G133_SETTINGS) eco/r1_5/reset.tcl

$(G133_R15_RESULTS)/6_1_fill.odb: $(G133_RESULTS)/6_final.odb $(G133_RESULTS)/release_1_4.ok $(G133_STAMPS)/reset_eco.sum
	@mkdir -p $(@D) $(G133_R15_ECO)
	cp $(G133_RESULTS)/5_route.sdc $(G133_RESULTS)/6_1_fill.sdc $(@D)/
	RESET_ECO_INPUT_DB=$< RESET_ECO_OUTPUT_DB=$@ RESET_ECO_DRC=$(G133_R15_ECO)/drc.rpt \
	RESET_ECO_CHANGES=$(G133_R15_ECO)/changes.txt \
	$(G133_ORFS) FLOW_VARIANT=r1_5 run RUN_SCRIPT=$(CURDIR)/eco/r1_5/reset.tcl RUN_LOG_NAME_STEM=6_1_reset
	test -s $@

$(G133_R15_RESULTS)/6_final.odb: $(G133_R15_RESULTS)/6_1_fill.odb $(G133_STAMPS)/final.sum
	$(G133_ORFS) FLOW_VARIANT=r1_5 do-6_final.sdc do-6_report

$(G133_R15_RESULTS)/6_final.def $(G133_R15_RESULTS)/6_final.v $(G133_R15_RESULTS)/6_final.sdc: $(G133_R15_RESULTS)/6_final.odb
	@test -f $@

$(G133_R15_RESULTS)/6_final.gds: $(G133_R15_RESULTS)/6_final.def
	$(G133_ORFS) FLOW_VARIANT=r1_5 do-gds
