# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
export GATESYN LAYPNR POPPY EQCHECK

# The grade of the RTL that the simulator and the equivalence reference read, where a target does
# not set its own: 115 (pnc).
PNC_GRADE ?= 115
export PNC_GRADE

# The layout flow runs on laypnr in place of openroad.
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# POST-ROUTE ECO
# laypnr's hold repair also pads ends that meet the margin by a little. On the routed layout that
# took 560 buffers and 374 resized cells for 92 ends under 0.1 ns; leaving those ends alone took
# 26 buffers and 69 resized cells.
export ECO_HOLD_ARGS ?= -hold_missed_only

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/pnc.v
R10_SYNTH_DIR = $(R10)/synth
R10_SYNTH_NETLIST = $(R10_SYNTH_DIR)/pnc.v
R11_SYNTH_DIR = $(R11)/synth
R11_SYNTH_NETLIST = $(R11_SYNTH_DIR)/pnc.v
R12_SYNTH_DIR = $(R12)/synth
R12_SYNTH_NETLIST = $(R12_SYNTH_DIR)/pnc.v
R14_SYNTH_DIR = $(R14)/synth
R14_SYNTH_NETLIST = $(R14_SYNTH_DIR)/pnc.v

# SYNTHESIS
# The sources of each release are synthesized by the same script: the current sources, the
# reference of the sign-off's equivalence, into build/synth, and those of 1.0, 1.1, 1.2 and 1.4,
# from which their layouts rebuild, into build/r1_0/synth and so on. Each is redone when the content
# of its inputs changes, through the stage checksums of the including Makefile.
STAGE_INPUTS_synth = $(RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r10_synth = $(R10_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r11_synth = $(R11_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r12_synth = $(R12_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r14_synth = $(R14_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl

$(STAMPS)/r10_synth.sum: $(R10_SRC)/applied
$(STAMPS)/r11_synth.sum: $(R11_SRC)/applied
$(STAMPS)/r12_synth.sum: $(R12_SRC)/applied
$(STAMPS)/r14_synth.sum: $(R14_SRC)/applied

# synth_rule DIR STAGE FILES GRADE PERIOD [SETTINGS]: the netlist of one release or grade, with the
# grade's define (PNC_GRADE), the core clock period of its constraints (CORE_PERIOD) and any
# further settings of the script
define synth_rule
$(1)/pnc.v: $(STAMPS)/$(2).sum
	rm -rf $(1)/stages
	mkdir -p $(1)
	PNC_GRADE=$(4) CORE_PERIOD=$(5) $(6) $$(GATESYN) tools/synth.tcl $(1) $$(TOOL_THREADS) $(3) > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	grep -F "[FLOW-040]" $(1)/synth.log
endef
$(eval $(call synth_rule,$(SYNTH_DIR),synth,$$(RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R10_SYNTH_DIR),r10_synth,$$(R10_RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R11_SYNTH_DIR),r11_synth,$$(R11_RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R12_SYNTH_DIR),r12_synth,$$(R12_RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R14_SYNTH_DIR),r14_synth,$$(R14_RTL_FILES),115,8.7))

# The 133 MHz grade pnc133: the 1.4 sources with PNC_GRADE 133, constrained at 7.5 ns, in the
# grade's own build folder. Its stamps carry the folder's name, since releases 1.3 and 1.4 of the
# grade build side by side. Release 1.5 of the grade is a change of the 1.4 layout, against the
# synthesis of the current sources in synth-r1_5 below.
G133_RTL_FILES = $(R14_RTL_FILES)
G133_RTL_DIR = $(R14_SRC)/rtl
G133_SYNTH_DIR = $(G133)/synth
G133_SYNTH_NETLIST = $(G133_SYNTH_DIR)/pnc.v
G133_STAGE = g133_synth_$(subst /,_,$(G133))
G133_GATED_UNITS ?= sweep_ctrl reg_if resid_gen kernel_gen
G133_ACTIVITY = $(G133)/activity

ifeq ($(G133_RELEASE),1.3)
STAGE_INPUTS_$(G133_STAGE) = $(G133_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
$(STAMPS)/$(G133_STAGE).sum: $(R14_SRC)/applied
$(eval $(call synth_rule,$(G133_SYNTH_DIR),$(G133_STAGE),$$(G133_RTL_FILES),133,7.5))
else
# RELEASE 1.4: CLOCK GATES BY UNIT
# The units whose registers hold on most cycles and are not behind a unit gate of the RTL are
# synthesized alone with clock gating (synth_unit.tcl says why), and the block is synthesized as for
# 1.3 with their gated netlists in place of their sources. The registers that the query lists keep
# ungated clocks; it runs on the netlist of the same sources without gates.
G133_UNIT_PARAMETERS_sweep_ctrl = CORE_MHZ=133
G133_UNIT_PARAMETERS_reg_if = CORE_MHZ=133
G133_UNIT_DIR = $(G133_SYNTH_DIR)/units
G133_UNIT_NETLISTS = $(foreach unit,$(G133_GATED_UNITS),$(G133_UNIT_DIR)/$(unit)/$(unit).v)
G133_UNGATED = $(G133_SYNTH_DIR)/ungated_registers.tsv
G133_BLOCK_FILES = $(filter-out $(foreach unit,$(G133_GATED_UNITS),$(G133_RTL_DIR)/$(unit).v),$(G133_RTL_FILES)) \
                   $(G133_UNIT_NETLISTS)
GATE_ENABLE_MARGIN ?= 0.4
GATE_BITS ?= 8
# A small weight on power lets the activity of the dump choose the gates, while each keeps to the
# cap on its bits; at a weight of 1, sets of up to 233 bits went behind one gate.
GATE_SYNTHESIZE_OPTIONS ?= -power 0.3

$(G133_UNGATED): $(R14_SYNTH_NETLIST) scripts/ungated_registers.tcl constraints/pnc_func.sdc
	@mkdir -p $(@D)
	NETLIST=$(R14_SYNTH_NETLIST) SDC=constraints/pnc_func.sdc CORE_PERIOD=7.5 REPORT=$@.new SRAM_MACROS="$(SRAM_MACROS)" \
	$(STA_TOOL) scripts/ungated_registers.tcl > $(@D)/ungated_registers.log 2>&1 \
		|| { tail -5 $(@D)/ungated_registers.log; exit 1; }
	@tail -1 $(@D)/ungated_registers.log
	@mv $@.new $@

define unit_rule
STAGE_INPUTS_$(G133_STAGE)_$(1) = $$(G133_RTL_FILES) constraints/unit_budget.sdc tools/synth_unit.tcl tools/tools.mk $$(G133_UNGATED) \
                                  $$(G133_ACTIVITY)/u_$(1).vcd.gz
$$(STAMPS)/$(G133_STAGE)_$(1).sum: $$(G133_UNGATED) $$(G133_ACTIVITY)/u_$(1).vcd.gz $$(R14_SRC)/applied
$$(G133_UNIT_DIR)/$(1)/$(1).v: $$(STAMPS)/$(G133_STAGE)_$(1).sum
	rm -rf $$(@D)
	mkdir -p $$(@D)
	PNC_GRADE=133 CORE_PERIOD=7.5 GATE_ENABLE_MARGIN=$$(GATE_ENABLE_MARGIN) GATE_BITS=$$(GATE_BITS) \
	GATE_SYNTHESIZE_OPTIONS="$$(GATE_SYNTHESIZE_OPTIONS)" UNGATED_REGISTERS=$$(G133_UNGATED) \
	UNIT_ACTIVITY=$$(G133_ACTIVITY)/u_$(1).vcd.gz UNIT_SCOPE=pnc_tb/dut/u_$(1) \
	$$(GATESYN) tools/synth_unit.tcl $(1) $$(@D) $$(TOOL_THREADS) "$$(G133_UNIT_PARAMETERS_$(1))" \
		$$(filter-out $$(G133_RTL_DIR)/pnc.v,$$(G133_RTL_FILES)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -F "[SEQ-011]" $$(@D)/synth.log
endef
$(foreach unit,$(G133_GATED_UNITS),$(eval $(call unit_rule,$(unit))))

STAGE_INPUTS_$(G133_STAGE) = $(G133_BLOCK_FILES) constraints/pnc_func.sdc tools/synth.tcl
$(STAMPS)/$(G133_STAGE).sum: $(G133_UNIT_NETLISTS) $(R14_SRC)/applied
$(eval $(call synth_rule,$(G133_SYNTH_DIR),$(G133_STAGE),$$(G133_BLOCK_FILES),133,7.5,SYNTH_GATED_UNITS=1))

# RELEASE 1.5 OF THE GRADE
# The current sources, with the gated netlists of the four units, whose sources 1.5 leaves as
# they are, in place of their RTL. It is the reference of the grade's sign-off for the changed
# 1.4 layout.
G133_R15_SYNTH_DIR = $(G133)/synth-r1_5
G133_R15_SYNTH_NETLIST = $(G133_R15_SYNTH_DIR)/pnc.v
G133_R15_STAGE = g133_r15_synth_$(subst /,_,$(G133))
G133_R15_BLOCK_FILES = $(filter-out $(foreach unit,$(G133_GATED_UNITS),rtl/$(unit).v),$(RTL_FILES)) $(G133_UNIT_NETLISTS)
STAGE_INPUTS_$(G133_R15_STAGE) = $(G133_R15_BLOCK_FILES) constraints/pnc_func.sdc tools/synth.tcl
$(STAMPS)/$(G133_R15_STAGE).sum: $(G133_UNIT_NETLISTS)
$(eval $(call synth_rule,$(G133_R15_SYNTH_DIR),$(G133_R15_STAGE),$$(G133_R15_BLOCK_FILES),133,7.5,SYNTH_GATED_UNITS=1))

.PHONY: units-133
units-133: $(G133_UNIT_NETLISTS)
endif

# The current sources at PNC_GRADE 133 without clock gates, which the grade's crossing faults link
# in place of its layout.
G133_PLAIN_SYNTH_DIR = build/pnc133-plain/synth
STAGE_INPUTS_g133_plain_synth = $(RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
$(eval $(call synth_rule,$(G133_PLAIN_SYNTH_DIR),g133_plain_synth,$$(RTL_FILES),133,7.5))

.PHONY: synth r10-synth r11-synth r14-synth synth-133 synth-133-r1_5 synth-133-plain
synth: $(SYNTH_NETLIST)
r10-synth: $(R10_SYNTH_NETLIST)
r11-synth: $(R11_SYNTH_NETLIST)
r14-synth: $(R14_SYNTH_NETLIST)
synth-133: $(G133_SYNTH_NETLIST)
synth-133-r1_5: $(G133_R15_SYNTH_NETLIST)
synth-133-plain: $(G133_PLAIN_SYNTH_DIR)/pnc.v

# THE 1.2 NETLIST AT THE 115 MHz GRADE
# The 1.4 sources at PNC_GRADE 115 must synthesize to the very netlist of the release 1.2 sources,
# derived from them by taking off the patches of eco/r1_3. The bad case synthesizes the 1.4
# sources at PNC_GRADE 133, which must differ.
.PHONY: check-grade-115 check-grade-115-bad
check-grade-115: check-grade-115-bad $(R14_SYNTH_NETLIST) $(R12_SYNTH_NETLIST)
	cmp $(R14_SYNTH_NETLIST) $(R12_SYNTH_NETLIST) \
		|| { echo "check-grade-115: the 1.4 sources at 115 MHz do not synthesize to the 1.2 netlist"; exit 1; }
	@echo "check-grade-115: the 1.4 sources at 115 MHz synthesize to the 1.2 netlist, byte for byte"

check-grade-115-bad: $(R12_SYNTH_NETLIST) $(R14_SRC)/applied
	rm -rf $(CHECKS)/grade_bad && mkdir -p $(CHECKS)/grade_bad
	PNC_GRADE=133 CORE_PERIOD=8.7 $(GATESYN) tools/synth.tcl $(CHECKS)/grade_bad $(TOOL_THREADS) $(R14_RTL_FILES) \
		> $(CHECKS)/grade_bad/synth.log 2>&1 || { tail -20 $(CHECKS)/grade_bad/synth.log; exit 1; }
	if cmp -s $(CHECKS)/grade_bad/pnc.v $(R12_SYNTH_NETLIST); then \
	  echo "check-grade-115-bad: the sources at 133 MHz gave the 1.2 netlist"; exit 1; \
	fi
	@echo "check-grade-115-bad: the sources at PNC_GRADE 133 differ from the 1.2 netlist"

# EQUIVALENCE
# Any netlist of the flow against the RTL, with the synthesis stages as hints.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(TOOL_THREADS) $(RTL_FILES)

# The placed layout, written as Verilog by the router that made it.
PLACED_DB ?= $(BASE)/3_place.odb
PLACED_NETLIST ?= $(R10_SYNTH_DIR)/place/pnc.v

$(PLACED_NETLIST): $(PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DB) $@ > $(@D)/write_netlist.tcl
	$(LAYPNR) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

.PHONY: equiv-place
equiv-place: $(PLACED_NETLIST) $(R10_SYNTH_NETLIST)
	tools/equiv.sh $(PLACED_NETLIST) $(R10_SYNTH_DIR)/equiv_place $(R10_SYNTH_DIR)/stages $(TOOL_THREADS) $(R10_RTL_FILES)

# The placed layout of the grade pnc133 (release 1.4) against its RTL at PNC_GRADE 133, with the
# grade's synthesis stages as hints.
G133_PLACED_NETLIST = $(G133_SYNTH_DIR)/place/pnc.v

$(G133_PLACED_NETLIST): $(G133_RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(LAYPNR) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

.PHONY: equiv-place-133
equiv-place-133: $(G133_PLACED_NETLIST) $(G133_SYNTH_NETLIST)
	PNC_GRADE=133 tools/equiv.sh $(G133_PLACED_NETLIST) $(G133_SYNTH_DIR)/equiv_place $(G133_SYNTH_DIR)/stages \
		$(TOOL_THREADS) $(G133_RTL_FILES)

# The routed netlist of the layout under check (GRADE) against the current RTL at its grade, with the
# stages of its synthesis as hints: for the grade pnc133 those of the block with the gated units.
ROUTED_NETLIST ?= $(LAYOUT)/6_final.v

.PHONY: equiv-routed
equiv-routed: $(LAYOUT_SYNTH_DIR)/pnc.v $(ROUTED_NETLIST)
	tools/equiv.sh $(ROUTED_NETLIST) $(LAYOUT_SYNTH_DIR)/equiv_routed $(LAYOUT_SYNTH_DIR)/stages $(TOOL_THREADS) $(RTL_FILES)

# RESET STATE
# Four-state runs of the current RTL and of its synthesis netlist from an unknown start, at the
# grade of the layout under check (PNC_GRADE).
.PHONY: reset-state
reset-state: $(LAYOUT_SYNTH_DIR)/pnc.v
	tools/reset_state.sh $(CHECKS)/reset_state_rtl $(TOOL_THREADS) $(RTL_FILES)
	tools/reset_state.sh $(CHECKS)/reset_state_netlist $(TOOL_THREADS) $(LAYOUT_SYNTH_DIR)/pnc.v

# A copy of the RTL whose stream_valid register has lost its reset must fail the same run.
.PHONY: reset-state-bad
reset-state-bad:
	python3 scripts/drop_reset.py rtl stream_valid $(CHECKS)/reset_state_bad/rtl
	if tools/reset_state.sh $(CHECKS)/reset_state_bad/run $(TOOL_THREADS) $(CHECKS)/reset_state_bad/rtl/*.v; then \
	  echo "reset-state-bad: the RTL with a lost reset passed"; exit 1; \
	fi
	grep -q "control output unknown" $(CHECKS)/reset_state_bad/run/sim.log \
		|| { echo "reset-state-bad: failed, but not on an unknown output"; exit 1; }
	@echo "reset-state-bad: the lost reset was caught"

# RESET RELEASE
# Directed cases that split a reset release between two synchronizers by a force on one of them,
# on the current RTL at the grade of the layout under check. The bad case runs the same bench on
# the 1.4 sources, which synchronized each lane release twice in one domain, and each of its
# split cases must fail there.
.PHONY: reset-release reset-release-bad
reset-release:
	tools/reset_release.sh $(CHECKS)/reset_release $(TOOL_THREADS) $(RTL_FILES)

reset-release-bad: $(R14_SRC)/applied
	mkdir -p $(CHECKS)
	if tools/reset_release.sh $(CHECKS)/reset_release_bad $(TOOL_THREADS) $(R14_RTL_FILES) > $(CHECKS)/reset_release_bad.log; then \
	  echo "reset-release-bad: the 1.4 sources passed"; exit 1; \
	fi
	@missed=0; for case in 1 2 4 5; do \
	  grep -m1 "^case $$case: FAIL" $(CHECKS)/reset_release_bad/sim.log || { echo "reset-release-bad: case $$case did not fail"; missed=1; }; \
	done; exit $$missed
	@echo "reset-release-bad: the split releases failed on the 1.4 sources"

# GRAY POINTERS
# Every run of the bench with a checker of the FIFO pointer crossings bound into async_fifo, which
# the sign-off's bench may not hold. A copy of the RTL whose FIFO A write pointer crosses in binary
# must fail it.
.PHONY: check-gray check-gray-bad
check-gray:
	GRAY_DESIGN=$(LAYOUT_DESIGN) tools/gray_bench.sh $(CHECKS)/gray $(TOOL_THREADS) rtl

check-gray-bad:
	rm -rf $(CHECKS)/gray_bad && mkdir -p $(CHECKS)/gray_bad
	cp -r rtl tb $(CHECKS)/gray_bad/
	patch -d $(CHECKS)/gray_bad -p1 -s < tests/faults/fifo_a_binary_pointer.patch
	if GRAY_DESIGN=$(LAYOUT_DESIGN) tools/gray_bench.sh $(CHECKS)/gray_bad/run $(TOOL_THREADS) $(CHECKS)/gray_bad/rtl > $(CHECKS)/gray_bad.log; then \
	  echo "check-gray-bad: the binary pointer passed"; exit 1; \
	fi
	grep -q "FIFO write pointer crossing not Gray coded" $(CHECKS)/gray_bad/run/run_1.log \
		|| { echo "check-gray-bad: failed, but not on the pointer"; exit 1; }
	@echo "check-gray-bad: the binary write pointer of FIFO A was caught"

# SCAN SHIFT
# Every chain of the routed netlist must return a pattern in shift mode, and a copy with one
# chain cut must fail.
.PHONY: scan-shift scan-shift-bad
scan-shift: $(ROUTED_NETLIST)
	tools/scan_shift.sh $(ROUTED_NETLIST) $(CHECKS)/scan_shift $(TOOL_THREADS)

scan-shift-bad: $(ROUTED_NETLIST)
	mkdir -p $(CHECKS)
	python3 scripts/break_chain.py $(ROUTED_NETLIST) $(CHECKS)/broken_chain.v
	if tools/scan_shift.sh $(CHECKS)/broken_chain.v $(CHECKS)/scan_shift_bad $(TOOL_THREADS); then \
	  echo "scan-shift-bad: the netlist with a cut chain passed"; exit 1; \
	fi
	@echo "scan-shift-bad: the cut chain was caught"

# SWITCHING ACTIVITY OF THE GRADE
# The ports of each unit that the grade synthesizes alone, dumped by the simulator for three sweeps
# (33,333 core clocks) from the first sweep of a bench run after setup, as the VCDs that synthesis
# reads for its clock gates. They are redone when the content of the sources, the bench, the harness or the script
# changes. The bad case takes a run without an accepted trigger (passthrough) and one that ends
# 22,090 core clocks after its first sweep (dr9_nominal).
G133_ACTIVITY_UNITS = $(addprefix u_,$(G133_GATED_UNITS))
G133_ACTIVITY_VCDS = $(G133_ACTIVITY_UNITS:%=$(G133_ACTIVITY)/%.vcd.gz)
G133_ACTIVITY_STAGE = g133_activity_$(subst /,_,$(G133))
STAGE_INPUTS_$(G133_ACTIVITY_STAGE) = design133.json tests/activity_dump.sv tools/activity.sh \
    $(shell python3 -c 'import json; d = json.load(open("design133.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(G133_ACTIVITY_VCDS) &: $(STAMPS)/$(G133_ACTIVITY_STAGE).sum
	tools/activity.sh $(G133_ACTIVITY) $(TOOL_THREADS) design133.json

.PHONY: activity-133 check-activity-bad
activity-133: $(G133_ACTIVITY_VCDS)

check-activity-bad:
	rm -rf $(G133_ACTIVITY)/bad && mkdir -p $(G133_ACTIVITY)/bad
	if tools/activity.sh $(G133_ACTIVITY)/bad/passthrough $(TOOL_THREADS) design133.json passthrough \
	    > $(G133_ACTIVITY)/bad/passthrough.log; then \
	  echo "check-activity-bad: a run without a sweep gave its dumps"; exit 1; \
	fi
	grep -q "no sweep boundary" $(G133_ACTIVITY)/bad/passthrough.log \
		|| { echo "check-activity-bad: passthrough failed, but not on the sweep boundary"; exit 1; }
	if tools/activity.sh $(G133_ACTIVITY)/bad/dr9_nominal $(TOOL_THREADS) design133.json dr9_nominal \
	    > $(G133_ACTIVITY)/bad/dr9_nominal.log; then \
	  echo "check-activity-bad: a run shorter than the window gave its dumps"; exit 1; \
	fi
	grep -q "core clocks, fewer than 33333" $(G133_ACTIVITY)/bad/dr9_nominal.log \
		|| { echo "check-activity-bad: dr9_nominal failed, but not on the length of its dumps"; exit 1; }
	@echo "check-activity-bad: the run without a sweep and the short run were caught"
