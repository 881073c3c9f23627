# ============================================================================
# flow.mk
# Floorplan, power grid and placement stages per level
# ============================================================================

-include tools/tools.mk
include tools/pnr.mk

FLOW_DIR      := flow
BUILD         ?= build
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
PYTHON        ?= python3

PG_NETLIST    ?= $(BUILD)/port_group/synth/synth.v
PG_SDC        ?= constraints/port_group_func.sdc
TOP_NETLIST   ?= $(BUILD)/bulwark_fe/synth/synth.v
TOP_SDC       ?= constraints/bulwark_fe_func.sdc
TOP_MACROS    := fakeram7_64x256 fakeram_256x128 fakeram_256x64
PG_VIEWS      := $(BUILD)/port_group/views

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .sum holds the checksums of its inputs and is rewritten only when
# they change, so make reruns a stage on new content, not on a new date.
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(PNR) $(PNR_FLAGS) $(STAMP_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) stage script, $(3) log name, $(4) extra environment.
# A failed stage leaves no target behind, so the next make runs it again.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	@env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(BUILD)/$(1) $(4) \
	  $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1)/$(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { rm -f $@; tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

COMMON_TCL := $(FLOW_DIR)/kit.tcl
SCAN_TCL   := $(FLOW_DIR)/scan_swap.tcl
PLACE_TCL  := $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/report_place.tcl

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
PG_ENV := NETLIST=$(PG_NETLIST) SDC=$(PG_SDC)
PG     := $(BUILD)/port_group

$(PG)/2_floorplan.sum: private STAMP_SETTINGS = $(PG_ENV)
$(PG)/2_floorplan.sum: $(PG_NETLIST) $(PG_SDC) $(COMMON_TCL) $(SCAN_TCL) $(FLOW_DIR)/port_group/floorplan.tcl FORCE
	$(stamp)
$(PG)/2_floorplan.odb: $(PG)/2_floorplan.sum
	$(call run_stage,port_group,floorplan.tcl,2_floorplan,$(PG_ENV))

$(PG)/2_power_grid.sum: $(PG)/2_floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/port_group/power_grid.tcl FORCE
	$(stamp)
$(PG)/2_power_grid.odb: $(PG)/2_power_grid.sum
	$(call run_stage,port_group,power_grid.tcl,2_power_grid,$(PG_ENV))

$(PG)/3_place.sum: $(PG)/2_power_grid.odb $(PG_SDC) $(COMMON_TCL) $(PLACE_TCL) $(FLOW_DIR)/port_group/place.tcl FORCE
	$(stamp)
$(PG)/3_place.odb: private PNR_THREADS = 8
$(PG)/3_place.odb: $(PG)/3_place.sum
	$(call run_stage,port_group,place.tcl,3_place,$(PG_ENV))

# Abstract and one timing view per corner, each in a session of its own
$(PG_VIEWS)/views.sum: $(PG)/3_place.odb $(PG_SDC) $(COMMON_TCL) $(FLOW_DIR)/port_group/views.tcl FORCE
	$(stamp)
$(PG_VIEWS)/port_group.lef: $(PG_VIEWS)/views.sum
	$(call run_stage,port_group,views.tcl,views_slow,$(PG_ENV) CORNER=SS VIEW=slow)
	$(call run_stage,port_group,views.tcl,views_typical,$(PG_ENV) CORNER=TT VIEW=typical)
	$(call run_stage,port_group,views.tcl,views_fast,$(PG_ENV) CORNER=FF VIEW=fast)

$(foreach corner,slow typical fast,$(PG_VIEWS)/port_group_$(corner).lib): $(PG_VIEWS)/port_group.lef
	@test -f $@

.PHONY: floorplan-port_group place-port_group views-port_group
floorplan-port_group: $(PG)/2_power_grid.odb
place-port_group:     $(PG)/3_place.odb
views-port_group:     $(PG_VIEWS)/port_group.lef

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) MACRO_NAMES="$(TOP_MACROS)" \
           BLOCK_LEF=$(PG_VIEWS)/port_group.lef BLOCK_LIB=$(PG_VIEWS)/port_group_slow.lib
TOP     := $(BUILD)/bulwark_fe

$(TOP)/2_floorplan.sum: private STAMP_SETTINGS = $(TOP_ENV)
$(TOP)/2_floorplan.sum: $(TOP_NETLIST) $(TOP_SDC) $(PG_VIEWS)/port_group.lef $(COMMON_TCL) $(SCAN_TCL) $(FLOW_DIR)/bulwark_fe/floorplan.tcl FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call run_stage,bulwark_fe,floorplan.tcl,2_floorplan,$(TOP_ENV))

$(TOP)/2_power_grid.sum: $(TOP)/2_floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/bulwark_fe/power_grid.tcl FORCE
	$(stamp)
$(TOP)/2_power_grid.odb: $(TOP)/2_power_grid.sum
	$(call run_stage,bulwark_fe,power_grid.tcl,2_power_grid,$(TOP_ENV))

$(TOP)/3_place.sum: $(TOP)/2_power_grid.odb $(TOP_SDC) $(COMMON_TCL) $(PLACE_TCL) $(FLOW_DIR)/bulwark_fe/place.tcl FORCE
	$(stamp)
$(TOP)/3_place.odb: private PNR_THREADS = 8
$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call run_stage,bulwark_fe,place.tcl,3_place,$(TOP_ENV))

.PHONY: floorplan-bulwark_fe place-bulwark_fe
floorplan-bulwark_fe: $(TOP)/2_power_grid.odb
place-bulwark_fe:     $(TOP)/3_place.odb

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR)

doc/images/port_group.png: $(PG)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(@D) $(PG)/logs
	env $(PICTURE_ENV) PICTURE_WIDTH=400 PICTURE_DEF=$(PG)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(PG)/logs/picture.log 2>&1

doc/images/bulwark_fe.png: $(TOP)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(@D) $(TOP)/logs
	env $(PICTURE_ENV) PICTURE_WIDTH=480 PICTURE_HIDE=Layers/M5 PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PG_VIEWS)/port_group.lef" \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1

.PHONY: pictures
pictures: doc/images/port_group.png doc/images/bulwark_fe.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-port_group check-floorplan-bulwark_fe check-floorplan-cases
check-floorplan: check-floorplan-port_group check-floorplan-bulwark_fe check-floorplan-cases

check-floorplan-port_group: $(PG)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PG)/3_place.def --flow $(FLOW_DIR)

check-floorplan-bulwark_fe: $(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TOP)/3_place.def --flow $(FLOW_DIR) \
	  --lef $(PG_VIEWS)/port_group.lef

# Every bad case must fail the check on the item named in its expect file
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_bad_*)

check-floorplan-cases:
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases"; exit 1; }
	@mkdir -p $(BUILD)/floorplan_cases
	@for case in $(FLOORPLAN_CASES); do \
	  flow=$(FLOW_DIR); test -d $$case/flow && flow=$$case/flow; \
	  lef=; test -f $$case/port_group.lef && lef="--lef $$case/port_group.lef"; \
	  log=$(BUILD)/floorplan_cases/$$(basename $$case).log; \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case/layout.def --flow $$flow $$lef > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $$(cat $$case/expect) " $$log \
	    || { echo "$$case: did not fail on $$(cat $$case/expect)"; cat $$log; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^FAIL  $$(cat $$case/expect) " $$log)"; \
	done
