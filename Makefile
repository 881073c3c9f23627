# ============================================================================
# Makefile
# Build, check and hand-off targets of Bulwark-FE
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Content stamps of committed files
# ----------------------------------------------------------------------------
# Rules read committed files through a stamp that is rewritten only when the
# file's content changes, because a fresh checkout gives every file a new
# date and would otherwise rerun every stage of an existing build.
source_stamps = $(patsubst %,build/sources/%.sum,$(1))

include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include tools/checks.mk
include scripts/checks.mk

SIGNOFF ?= signoff
LEVELS  := port_group bulwark_fe

.PHONY: all ci bench early signoff release clean-build

# ----------------------------------------------------------------------------
# Default: hand-off views of both levels
# ----------------------------------------------------------------------------
# GDS, DEF, netlist and SPEF of each level come from its final stage, the
# partition's LEF, Liberty per corner and SDC from its views stage, and the
# top's L-shaped LEF and Liberty per corner from its abstract and views stages.
all: final-port_group views-port_group final-bulwark_fe abstract-bulwark_fe views-bulwark_fe \
	trunk-report flat-timing pictures

# Views read back against their netlists
checks: check-views

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Testbench through the sign-off command
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/bulwark_fe.toml --only lock,design,bench --out build/bench/bulwark_fe
	$(SIGNOFF) run signoff/port_group.toml --only lock,design,bench --out build/bench/port_group

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
# Partial runs stay out of build/signoff, which holds whole runs only.
early: place-port_group synth-bulwark_fe
	$(SIGNOFF) run signoff/port_group.toml --early build/port_group/3_place.def --out build/early/port_group
	$(SIGNOFF) run signoff/bulwark_fe.toml --early build/bulwark_fe/synth/synth.v --out build/early/bulwark_fe

# ----------------------------------------------------------------------------
# Bump sites of the top, the static drop's sources
# ----------------------------------------------------------------------------
signoff/bulwark_fe.bumps.toml: $(call source_stamps,scripts/bump_sites.py)
	python3 scripts/bump_sites.py $@

# ----------------------------------------------------------------------------
# Whole sign-off, partition first
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which CI cannot do.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=

signoff: all checks signoff/bulwark_fe.bumps.toml
	$(SIGNOFF) run signoff/port_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/port_group_full
	$(SIGNOFF) run signoff/bulwark_fe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bulwark_fe_full

# Release bars on the same build, after make signoff. Both levels run even
# when the first fails, and the target fails if either does.
release:
	@status=0; \
	$(SIGNOFF) run signoff/port_group.toml -j $(SIGNOFF_JOBS) --release --out build/release/port_group || status=1; \
	$(SIGNOFF) run signoff/bulwark_fe.toml -j $(SIGNOFF_JOBS) --release --out build/release/bulwark_fe || status=1; \
	exit $$status
