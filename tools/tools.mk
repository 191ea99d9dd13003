# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
export GATESYN LAYPNR POPPY EQCHECK

# The layout flow runs on laypnr in place of openroad.
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# POST-ROUTE ECO
# laypnr's hold repair also pads ends that meet the margin by a little. On the routed layout that
# took 560 buffers and 374 resized cells for 92 ends under 0.1 ns; leaving those ends alone took
# 26 buffers and 69 resized cells.
export ECO_HOLD_ARGS ?= -hold_missed_only

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/pnc.v

# SYNTHESIS
# Redone when the content of its inputs changes, through the stage checksum of the including Makefile.
SYNTH_INPUTS = $(RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -F "[FLOW-040]" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# RELEASE 1.1 SYNTHESIS
# The patched sources of eco/, synthesized by the same script as 1.0, give the reference netlist of
# the engineering change.
R11_SYNTH_DIR = $(R11)/synth
R11_SYNTH_NETLIST = $(R11_SYNTH_DIR)/pnc.v
STAGE_INPUTS_r11_synth = $(R11_RTL_FILES) constraints/pnc_func.sdc tools/synth.tcl

$(STAMPS)/r11_synth.sum: $(R11_SRC)/applied

$(R11_SYNTH_NETLIST): $(STAMPS)/r11_synth.sum
	rm -rf $(R11_SYNTH_DIR)/stages
	mkdir -p $(R11_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(R11_SYNTH_DIR) $(TOOL_THREADS) $(R11_RTL_FILES) > $(R11_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(R11_SYNTH_DIR)/synth.log; exit 1; }
	grep -F "[FLOW-040]" $(R11_SYNTH_DIR)/synth.log

.PHONY: r11-synth
r11-synth: $(R11_SYNTH_NETLIST)

# EQUIVALENCE
# Any netlist of the flow against the RTL, with the synthesis stages as hints.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(TOOL_THREADS) $(RTL_FILES)

# The placed layout, written as Verilog by the router that made it.
PLACED_DB ?= $(CURDIR)/build/flow/results/ihp-sg13g2/pnc/base/3_place.odb
PLACED_NETLIST ?= $(SYNTH_DIR)/place/pnc.v

$(PLACED_NETLIST): $(PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DB) $@ > $(@D)/write_netlist.tcl
	$(LAYPNR) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

.PHONY: equiv-place
equiv-place: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	tools/equiv.sh $(PLACED_NETLIST) $(SYNTH_DIR)/equiv_place $(SYNTH_DIR)/stages $(TOOL_THREADS) $(RTL_FILES)

# The routed netlist of release 1.1 against the patched RTL, with the 1.1 synthesis stages as hints.
R11_ROUTED_NETLIST ?= build/flow/results/ihp-sg13g2/pnc/r1_1/6_final.v

.PHONY: equiv-r11
equiv-r11: $(R11_SYNTH_NETLIST)
	tools/equiv.sh $(R11_ROUTED_NETLIST) $(R11_SYNTH_DIR)/equiv_routed $(R11_SYNTH_DIR)/stages $(TOOL_THREADS) $(R11_RTL_FILES)

# RESET STATE
# Four-state runs of the release 1.1 RTL and of its synthesis netlist from an unknown start.
.PHONY: reset-state
reset-state: $(R11_SYNTH_NETLIST)
	RESET_STATE_TB=$(R11_SRC)/tests/reset_state_tb.v tools/reset_state.sh $(R11_SYNTH_DIR)/reset_state_rtl $(TOOL_THREADS) $(R11_RTL_FILES)
	RESET_STATE_TB=$(R11_SRC)/tests/reset_state_tb.v tools/reset_state.sh $(R11_SYNTH_DIR)/reset_state_netlist $(TOOL_THREADS) $(R11_SYNTH_NETLIST)

# A copy of the RTL whose stream_valid register has lost its reset must fail the same run.
.PHONY: reset-state-bad
reset-state-bad: $(R11_SRC)/applied
	python3 scripts/drop_reset.py $(R11_SRC)/rtl stream_valid $(R11_SYNTH_DIR)/reset_state_bad/rtl
	if RESET_STATE_TB=$(R11_SRC)/tests/reset_state_tb.v tools/reset_state.sh $(R11_SYNTH_DIR)/reset_state_bad/run $(TOOL_THREADS) $(R11_SYNTH_DIR)/reset_state_bad/rtl/*.v; then \
	  echo "reset-state-bad: the RTL with a lost reset passed"; exit 1; \
	fi
	grep -q "control output unknown" $(R11_SYNTH_DIR)/reset_state_bad/run/sim.log \
		|| { echo "reset-state-bad: failed, but not on an unknown output"; exit 1; }
	@echo "reset-state-bad: the lost reset was caught"

# GRAY POINTERS
# Every run of the 1.1 bench with a checker of the FIFO pointer crossings bound into async_fifo,
# which the sign-off's bench may not hold. A copy of the RTL whose FIFO A write pointer crosses in
# binary must fail it.
.PHONY: check-gray check-gray-bad
check-gray: $(R11_SRC)/applied
	tools/gray_bench.sh build/checks/gray $(TOOL_THREADS) $(R11_SRC)/rtl

check-gray-bad: $(R11_SRC)/applied
	rm -rf build/checks/gray_bad && mkdir -p build/checks/gray_bad
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb build/checks/gray_bad/
	patch -d build/checks/gray_bad -p1 -s < tests/faults/fifo_a_binary_pointer.patch
	if tools/gray_bench.sh build/checks/gray_bad/run $(TOOL_THREADS) build/checks/gray_bad/rtl > build/checks/gray_bad.log; then \
	  echo "check-gray-bad: the binary pointer passed"; exit 1; \
	fi
	grep -q "FIFO write pointer crossing not Gray coded" build/checks/gray_bad/run/run_1.log \
		|| { echo "check-gray-bad: failed, but not on the pointer"; exit 1; }
	@echo "check-gray-bad: the binary write pointer of FIFO A was caught"

# SCAN SHIFT
# Every chain of the routed netlist must return a pattern in shift mode, and a copy with one
# chain cut must fail.
ROUTED_NETLIST ?= build/flow/results/ihp-sg13g2/pnc/r1_1/6_final.v

.PHONY: scan-shift scan-shift-bad
scan-shift:
	tools/scan_shift.sh $(ROUTED_NETLIST) build/checks/scan_shift $(TOOL_THREADS)

scan-shift-bad:
	mkdir -p build/checks
	python3 scripts/break_chain.py $(ROUTED_NETLIST) build/checks/broken_chain.v
	if tools/scan_shift.sh build/checks/broken_chain.v build/checks/scan_shift_bad $(TOOL_THREADS); then \
	  echo "scan-shift-bad: the netlist with a cut chain passed"; exit 1; \
	fi
	@echo "scan-shift-bad: the cut chain was caught"
