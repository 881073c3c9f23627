# ============================================================================
# checks.mk
# Simulation checks outside the sign-off command
# ============================================================================

-include tools/tools.mk

PYTHON        ?= python3
CHECK_DIR     := build/checks
CHECK_TIMEOUT ?= 1200
RTL_LIST      := rtl/files.f
SRAM_MODELS   := $(wildcard models/fakeram*.sv)
RTL_MODELS    := $(wildcard models/*.sv)
KIT_VERILOG   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
LATENCY_LIMIT_CYCLES := 9

# ----------------------------------------------------------------------------
# Simulator command lines
# ----------------------------------------------------------------------------
# $(1) bench, $(2) run folder, $(3) case folder whose files replace RTL files.
# The exit status is kept for the check script, which also fails a run that
# timed out or stopped before its last line.
SIMULATE_RTL = mkdir -p $(2) && rm -f $(2)/status $(2)/sim.log \
	&& $(PYTHON) scripts/case_files.py $(RTL_LIST) $(3) > $(2)/files.f \
	&& { timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(2)/files.f $(RTL_MODELS) tests/checks/$(1).sv \
	     --top $(1) --timescale 1ns/1ps --seed 1 --threads $(TOOL_THREADS) > $(2)/sim.log 2>&1; \
	     echo $$? > $(2)/status; }

# $(1) level, $(2) run folder. The kit's cell models are read in place, and
# timing checks are off because the shift is simulated without delays.
SIMULATE_SCAN = rm -f $(2)/status $(2)/sim.log \
	&& { timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify $(KIT_VERILOG) $(2)/netlist.v \
	     $(if $(filter bulwark_fe,$(1)),$(SRAM_MODELS) tests/checks/port_group_black_box.sv) \
	     tests/checks/scan_shift_checker.sv tests/checks/scan_$(1)_tb.sv -f $(2)/lengths.f \
	     --top scan_$(1)_tb --timescale 1ns/1ps --seed 1 --threads $(TOOL_THREADS) > $(2)/sim.log 2>&1; \
	     echo $$? > $(2)/status; }

# $(1) bench, $(2) run folder holding bulwark_fe.v and port_group.v
SIMULATE_NETLIST = rm -f $(2)/status $(2)/sim.log \
	&& { timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -nospecify $(KIT_VERILOG) $(2)/bulwark_fe.v $(2)/port_group.v \
	     $(SRAM_MODELS) tests/checks/$(1).sv --top $(1) --timescale 1ns/1ps --seed 1 --threads $(TOOL_THREADS) \
	     > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }

# $(1) run folder, $(2) plusargs that choose the test and the window. The
# testbench runs unchanged, with the dump module as a second top. Arrays are
# dumped as well, because the FIFO words and the reachability rows are held
# in arrays.
TB_LIST := tb/files.f

SIMULATE_IDLE = mkdir -p $(1) && rm -f $(1)/status $(1)/sim.log $(1)/idle.vcd \
	&& { timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(RTL_LIST) $(RTL_MODELS) -f $(TB_LIST) \
	     tests/checks/idle_power_dump.sv --top bulwark_fe_tb --top idle_power_dump --timescale 1ns/1ps \
	     --seed 1 --threads $(TOOL_THREADS) +vcd_arrays +idle_dump=$(1)/idle.vcd $(2) \
	     > $(1)/sim.log 2>&1; echo $$? > $(1)/status; }

.PHONY: checks check-four-state check-four-state-netlist check-latency check-scan \
	check-scan-port_group check-scan-bulwark_fe check-bad-inputs idle-dump

checks: check-four-state check-four-state-netlist check-latency check-scan

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
check-four-state:
	@echo "four-state reset simulation"
	@$(call SIMULATE_RTL,four_state_tb,$(CHECK_DIR)/four_state,)
	@$(PYTHON) scripts/check_four_state.py $(CHECK_DIR)/four_state

# The same bench on the placed netlists of both levels, where X is not
# hidden by the RTL's if and case statements
check-four-state-netlist:
	@echo "four-state reset simulation, placed netlists"
	@mkdir -p $(CHECK_DIR)/four_state_netlist
	@$(PYTHON) scripts/netlist_reader.py simulation-copy build/bulwark_fe/3_place.v \
		$(CHECK_DIR)/four_state_netlist/bulwark_fe.v
	@$(PYTHON) scripts/netlist_reader.py simulation-copy build/port_group/3_place.v \
		$(CHECK_DIR)/four_state_netlist/port_group.v
	@$(call SIMULATE_NETLIST,four_state_tb,$(CHECK_DIR)/four_state_netlist)
	@$(PYTHON) scripts/check_four_state.py $(CHECK_DIR)/four_state_netlist

# ----------------------------------------------------------------------------
# Intake to first descriptor
# ----------------------------------------------------------------------------
check-latency:
	@echo "intake to first descriptor write"
	@$(call SIMULATE_RTL,latency_tb,$(CHECK_DIR)/latency,)
	@$(PYTHON) scripts/check_latency.py $(CHECK_DIR)/latency --limit $(LATENCY_LIMIT_CYCLES)

# ----------------------------------------------------------------------------
# Scan shift on the placed netlists
# ----------------------------------------------------------------------------
check-scan: check-scan-port_group check-scan-bulwark_fe

check-scan-port_group check-scan-bulwark_fe: check-scan-%:
	@echo "$*: scan shift"
	@$(PYTHON) scripts/check_scan.py prepare --netlist build/$*/3_place.v \
		--chains build/$*/scan_chains.txt --out $(CHECK_DIR)/scan_$*
	@$(call SIMULATE_SCAN,$*,$(CHECK_DIR)/scan_$*)
	@$(PYTHON) scripts/check_scan.py judge --chains build/$*/scan_chains.txt \
		--log $(CHECK_DIR)/scan_$*/sim.log --status $(CHECK_DIR)/scan_$*/status

# ----------------------------------------------------------------------------
# Idle window of the testbench, dumped for the power at idle
# ----------------------------------------------------------------------------
idle-dump:
	@echo "idle window of the testbench, RTL activity"
	@$(call SIMULATE_IDLE,$(CHECK_DIR)/idle_power,$(IDLE_WINDOW_ARGS))

# ----------------------------------------------------------------------------
# Bad inputs, each expected to fail for its stated reason
# ----------------------------------------------------------------------------
# A case folder holds the bad input and a file expect with the text that the
# check must print. A case that passes, or fails for another reason, fails.
BAD_CASES := $(notdir $(wildcard tests/cases/four_state_bad_* tests/cases/latency_bad_* \
	tests/cases/scan_bad_* tests/cases/idle_power_bad_*))
CASE_DIR   = $(CHECK_DIR)/cases/$@

EXPECT_FAILURE = status=$$?; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
	if ! grep -qF -f tests/cases/$@/expect $(CASE_DIR)/verdict.txt; then \
	  cat $(CASE_DIR)/verdict.txt; echo "$@: failed, but not with the expected message"; exit 1; fi; \
	echo "$@: failed as expected: $$(grep -F -f tests/cases/$@/expect $(CASE_DIR)/verdict.txt | head -1)"

check-bad-inputs: $(BAD_CASES)

four_state_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(call SIMULATE_RTL,four_state_tb,$(CASE_DIR),tests/cases/$@)
	@$(PYTHON) scripts/check_four_state.py $(CASE_DIR) > $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)

latency_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(call SIMULATE_RTL,latency_tb,$(CASE_DIR),tests/cases/$@)
	@$(PYTHON) scripts/check_latency.py $(CASE_DIR) --limit $(LATENCY_LIMIT_CYCLES) > $(CASE_DIR)/verdict.txt; \
		$(EXPECT_FAILURE)

# The broken copy is made from the partition's placed netlist by the case's rule
scan_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/check_scan.py prepare --netlist build/port_group/3_place.v \
		--chains build/port_group/scan_chains.txt --out $(CASE_DIR) --break tests/cases/$@/break.txt
	@$(call SIMULATE_SCAN,port_group,$(CASE_DIR))
	@$(PYTHON) scripts/check_scan.py judge --chains build/port_group/scan_chains.txt \
		--log $(CASE_DIR)/sim.log --status $(CASE_DIR)/status > $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)

# The case's plusargs give the window's times in place of the testbench's
# own idle window
idle_power_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(call SIMULATE_IDLE,$(CASE_DIR),$(IDLE_WINDOW_ARGS) -f tests/cases/$@/window.f)
	@$(PYTHON) scripts/idle_power.py $(IDLE_PG_ARGS) --run $(CASE_DIR) --out $(CASE_DIR)/idle_power.txt \
		> $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)
