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


.PHONY: check-slvt check-gating check-cell-classes
checks: check-slvt check-gating check-cell-classes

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
# Bad inputs
# ----------------------------------------------------------------------------
check-bad-inputs: $(notdir $(wildcard tests/cases/slvt_bad_* tests/cases/gating_bad_* \
	tests/cases/cell_classes_bad_*))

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
