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

# SYNTHESIS
# The sources of each release are synthesized by the same script: the current sources, the
# reference of the sign-off's equivalence, into build/synth, and those of 1.0 and 1.1, from which
# their layouts rebuild, into build/r1_0/synth and build/r1_1/synth. Each is redone when the content
# of its inputs changes, through the stage checksums of the including Makefile.
STAGE_INPUTS_synth = $(RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r10_synth = $(R10_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r11_synth = $(R11_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
STAGE_INPUTS_r12_synth = $(R12_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl

$(STAMPS)/r10_synth.sum: $(R10_SRC)/applied
$(STAMPS)/r11_synth.sum: $(R11_SRC)/applied
$(STAMPS)/r12_synth.sum: $(R12_SRC)/applied

# synth_rule DIR STAGE FILES GRADE PERIOD: the netlist of one release or grade, with the grade's
# define (PNC_GRADE) and the core clock period of its constraints (CORE_PERIOD)
define synth_rule
$(1)/pnc.v: $(STAMPS)/$(2).sum
	rm -rf $(1)/stages
	mkdir -p $(1)
	PNC_GRADE=$(4) CORE_PERIOD=$(5) $$(GATESYN) tools/synth.tcl $(1) $$(TOOL_THREADS) $(3) > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	grep -F "[FLOW-040]" $(1)/synth.log
endef
$(eval $(call synth_rule,$(SYNTH_DIR),synth,$$(RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R10_SYNTH_DIR),r10_synth,$$(R10_RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R11_SYNTH_DIR),r11_synth,$$(R11_RTL_FILES),115,8.7))
$(eval $(call synth_rule,$(R12_SYNTH_DIR),r12_synth,$$(R12_RTL_FILES),115,8.7))

# The 133 MHz grade pnc133: the current sources with PNC_GRADE 133, constrained at 7.5 ns, in the
# grade's own build folder.
G133_SYNTH_DIR = $(G133)/synth
G133_SYNTH_NETLIST = $(G133_SYNTH_DIR)/pnc.v
STAGE_INPUTS_g133_synth = $(RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl
$(eval $(call synth_rule,$(G133_SYNTH_DIR),g133_synth,$$(RTL_FILES),133,7.5))

.PHONY: synth r10-synth r11-synth synth-133
synth: $(SYNTH_NETLIST)
r10-synth: $(R10_SYNTH_NETLIST)
r11-synth: $(R11_SYNTH_NETLIST)
synth-133: $(G133_SYNTH_NETLIST)

# THE 1.2 NETLIST AT THE 115 MHz GRADE
# The current sources at PNC_GRADE 115 must synthesize to the very netlist of the release 1.2
# sources, derived from them by taking off the patches of eco/r1_3. The bad case synthesizes the
# current sources at PNC_GRADE 133, which must differ.
.PHONY: check-grade-115 check-grade-115-bad
check-grade-115: check-grade-115-bad $(SYNTH_NETLIST) $(R12_SYNTH_NETLIST)
	cmp $(SYNTH_NETLIST) $(R12_SYNTH_NETLIST) \
		|| { echo "check-grade-115: the current sources at 115 MHz do not synthesize to the 1.2 netlist"; exit 1; }
	@echo "check-grade-115: the current sources at 115 MHz synthesize to the 1.2 netlist, byte for byte"

check-grade-115-bad: $(R12_SYNTH_NETLIST)
	rm -rf $(CHECKS)/grade_bad && mkdir -p $(CHECKS)/grade_bad
	PNC_GRADE=133 CORE_PERIOD=8.7 $(GATESYN) tools/synth.tcl $(CHECKS)/grade_bad $(TOOL_THREADS) $(RTL_FILES) \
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

# The placed layout of the grade pnc133 against the current RTL at PNC_GRADE 133, with the grade's
# synthesis stages as hints.
G133_PLACED_NETLIST = $(G133_SYNTH_DIR)/place/pnc.v

$(G133_PLACED_NETLIST): $(G133_RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(LAYPNR) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

.PHONY: equiv-place-133
equiv-place-133: $(G133_PLACED_NETLIST) $(G133_SYNTH_NETLIST)
	PNC_GRADE=133 tools/equiv.sh $(G133_PLACED_NETLIST) $(G133_SYNTH_DIR)/equiv_place $(G133_SYNTH_DIR)/stages \
		$(TOOL_THREADS) $(RTL_FILES)

# The routed netlist of the current release against its RTL, with its synthesis stages as hints.
ROUTED_NETLIST ?= $(LAYOUT)/6_final.v

.PHONY: equiv-routed
equiv-routed: $(SYNTH_NETLIST)
	tools/equiv.sh $(ROUTED_NETLIST) $(SYNTH_DIR)/equiv_routed $(SYNTH_DIR)/stages $(TOOL_THREADS) $(RTL_FILES)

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
