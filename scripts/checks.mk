# ============================================================================
# checks.mk
# Netlist share checks outside the sign-off command
# ============================================================================

PYTHON          ?= python3
CHECK_DIR       ?= build/checks
SLVT_LIMIT_PCT  := 28
GATED_LIMIT_PCT := 90

# ----------------------------------------------------------------------------
# Netlists, placed where a placement exists
# ----------------------------------------------------------------------------
PG_CHECK_NETLIST  ?= $(firstword $(wildcard build/port_group/3_place.v build/port_group/synth/synth.v) build/port_group/3_place.v)
TOP_CHECK_NETLIST ?= $(firstword $(wildcard build/bulwark_fe/3_place.v build/bulwark_fe/synth/synth.v) build/bulwark_fe/3_place.v)


.PHONY: check-slvt check-gating check-cell-classes check-idle-power check-idle-power-port_group \
	check-idle-power-bulwark_fe check-power-classes check-power-classes-port_group check-power-classes-bulwark_fe
checks: check-slvt check-gating check-cell-classes check-idle-power

check-slvt:
	@echo "SLVT share, $(PG_CHECK_NETLIST)"
	@$(PYTHON) scripts/check_slvt.py $(PG_CHECK_NETLIST) --limit $(SLVT_LIMIT_PCT)
	@echo "SLVT share, $(TOP_CHECK_NETLIST) with four partitions"
	@$(PYTHON) scripts/check_slvt.py $(TOP_CHECK_NETLIST) --block port_group $(PG_CHECK_NETLIST) \
		--limit $(SLVT_LIMIT_PCT)

# The share is a target of the whole slice, so only the top is judged
check-gating:
	@echo "core_clk flops behind a clock gate, $(TOP_CHECK_NETLIST) with four partitions"
	@$(PYTHON) scripts/check_gating.py $(TOP_CHECK_NETLIST) --clock core_clk \
		--block port_group $(PG_CHECK_NETLIST) --limit $(GATED_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Cell classes by stage
# ----------------------------------------------------------------------------
# Counts only, so a finished build passes unless an input is missing or unread
check-cell-classes:
	@echo "cell classes, both levels at every stage"
	@$(PYTHON) scripts/cell_classes.py --build build --out $(CHECK_DIR)/cell_classes.txt

# ----------------------------------------------------------------------------
# Power at the workload by cell class
# ----------------------------------------------------------------------------
# The tables are the sign-off's own, so this runs after make signoff and is
# not part of checks. Where the top has only a release run, that run is read.
PG_SIGNOFF_RUN  ?= build/signoff/port_group_full
TOP_SIGNOFF_RUN ?= $(firstword $(wildcard build/signoff/bulwark_fe_full build/release/bulwark_fe) \
	build/signoff/bulwark_fe_full)

check-power-classes: check-power-classes-port_group check-power-classes-bulwark_fe

check-power-classes-port_group:
	@echo "port_group: power at the workload by cell class"
	@$(PYTHON) scripts/power_classes.py --level port_group --def build/port_group/final/6_final.def \
		--power $(PG_SIGNOFF_RUN)/power/instances.tsv --report $(PG_SIGNOFF_RUN)/report.json \
		--out $(CHECK_DIR)/power_classes_port_group.txt

# Each partition instance counts with the partition's run, and each SRAM
# with the fixed figure of the top's limits, as in the sign-off's total
check-power-classes-bulwark_fe:
	@echo "bulwark_fe: power at the workload by cell class"
	@$(PYTHON) scripts/power_classes.py --level bulwark_fe --def build/bulwark_fe/final/6_final.def \
		--power $(TOP_SIGNOFF_RUN)/power/instances.tsv --report $(TOP_SIGNOFF_RUN)/report.json \
		--partition-report $(PG_SIGNOFF_RUN)/report.json --macro-figures signoff/bulwark_fe.limits.toml \
		--out $(CHECK_DIR)/power_classes_bulwark_fe.txt

# ----------------------------------------------------------------------------
# Power at idle
# ----------------------------------------------------------------------------
# The window is the testbench's first idle window of its idle_wake run, after
# power-up, the reachability rows and two group writes and before the first
# cell. The flow's own extraction is read at both levels, so the check runs
# before the sign-off.
IDLE_WINDOW_ARGS := +test=idle_wake +idle_window=1
IDLE_FLOPS_PCT   := 95
REGIONAL_GATES   := 9
STA              ?= sta

IDLE_COMMON = --gates $(REGIONAL_GATES) --min-flops-pct $(IDLE_FLOPS_PCT) --platform $(PLATFORM_DIR) --corner TT \
	--sta $(STA) --threads $(TOOL_THREADS)
IDLE_PG_ARGS = --level port_group --scope u_port_group0 $(IDLE_COMMON) --def build/port_group/final/6_final.def \
	--netlist build/port_group/final/6_final.v --spef build/port_group/views/port_group.spef --sdc $(PG_SDC)
IDLE_TOP_ARGS = --level bulwark_fe $(IDLE_COMMON) --def build/bulwark_fe/final/6_final.def \
	--netlist build/bulwark_fe/final/6_final.v --spef build/bulwark_fe/final/6_final.spef --sdc $(TOP_SDC) \
	--macro $(TOP_MACROS) --block-lib build/port_group/views/port_group_typical.lib

check-idle-power: check-idle-power-port_group check-idle-power-bulwark_fe

check-idle-power-port_group: idle-dump
	@echo "port_group: power at idle, signals of u_port_group0"
	@$(PYTHON) scripts/idle_power.py $(IDLE_PG_ARGS) --run $(CHECK_DIR)/idle_power \
		--out $(CHECK_DIR)/idle_power_port_group.txt

check-idle-power-bulwark_fe: idle-dump check-idle-power-port_group
	@echo "bulwark_fe: power at idle, partitions from the partition's result"
	@$(PYTHON) scripts/idle_power.py $(IDLE_TOP_ARGS) --run $(CHECK_DIR)/idle_power \
		--partition-result $(CHECK_DIR)/idle_power_port_group.txt --out $(CHECK_DIR)/idle_power_bulwark_fe.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
check-bad-inputs: $(notdir $(wildcard tests/cases/slvt_bad_* tests/cases/gating_bad_* \
	tests/cases/cell_classes_bad_* tests/cases/power_classes_bad_*))

slvt_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/check_slvt.py tests/cases/$@/netlist.v --limit $(SLVT_LIMIT_PCT) > $(CASE_DIR)/verdict.txt; \
		$(EXPECT_FAILURE)

gating_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/check_gating.py tests/cases/$@/netlist.v --clock core_clk --limit $(GATED_LIMIT_PCT) \
		> $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)

cell_classes_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/cell_classes.py --input port_group place tests/cases/$@/place.def \
		--out $(CASE_DIR)/cell_classes.txt > $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)

power_classes_bad_%:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/power_classes.py --level port_group --def tests/cases/$@/final.def \
		--power tests/cases/$@/instances.tsv --report tests/cases/$@/report.json \
		--out $(CASE_DIR)/power_classes.txt > $(CASE_DIR)/verdict.txt; $(EXPECT_FAILURE)
