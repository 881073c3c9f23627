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

build/sources/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
SCAN_TCL   := $(FLOW_DIR)/register_polarity.tcl $(FLOW_DIR)/scan_swap.tcl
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

.PHONY: floorplan-port_group place-port_group
floorplan-port_group: $(PG)/2_power_grid.odb
place-port_group:     $(PG)/3_place.odb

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
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-port_group check-floorplan-bulwark_fe check-floorplan-cases
check-floorplan: check-floorplan-port_group check-floorplan-bulwark_fe check-floorplan-cases
checks: check-floorplan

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
	  pending=/dev/null; test -f $$case/pending && pending=$$case/pending; \
	  log=$(BUILD)/floorplan_cases/$$(basename $$case).log; \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case/layout.def --flow $$flow $$lef --pending $$pending > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $$(cat $$case/expect) " $$log \
	    || { echo "$$case: did not fail on $$(cat $$case/expect)"; cat $$log; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^FAIL  $$(cat $$case/expect) " $$log)"; \
	done

# ============================================================================
# Partition clock tree, routing, finish and hand-off views
# ============================================================================
# Setup and hold are repaired at the slow and fast corners together. Views
# and clock reports load one corner a session.
PG_REPAIR_ENV := $(PG_ENV) CORNERS="SS FF"
PG_FINAL      := $(PG)/final
CELL_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(PG)/4_cts.sum: $(PG)/3_place.odb $(PG_SDC) $(COMMON_TCL) $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/port_group/cts.tcl FORCE
	$(stamp)
$(PG)/4_cts.odb: private PNR_THREADS = 8
$(PG)/4_cts.odb: $(PG)/4_cts.sum
	$(call run_stage,port_group,cts.tcl,4_cts,$(PG_REPAIR_ENV))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(PG)/5_route.sum: $(PG)/4_cts.odb $(PG_SDC) $(COMMON_TCL) $(FLOW_DIR)/hold_endpoints.tcl $(FLOW_DIR)/port_group/route.tcl FORCE
	$(stamp)
$(PG)/5_2_route.odb: private PNR_THREADS = 8
$(PG)/5_2_route.odb: $(PG)/5_route.sum
	$(call run_stage,port_group,route.tcl,5_route,$(PG_REPAIR_ENV))

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
$(PG_FINAL)/final.sum: $(PG)/5_2_route.odb $(PG_SDC) $(COMMON_TCL) $(FLOW_DIR)/port_group/finish.tcl FORCE
	$(stamp)
$(PG_FINAL)/6_final.odb: $(PG_FINAL)/final.sum
	$(call run_stage,port_group,finish.tcl,6_final,$(PG_ENV) FINAL_DIR=$(PG_FINAL))

$(PG_FINAL)/6_final.gds: $(PG_FINAL)/6_final.odb $(call source_stamps,scripts/gds_merge.py)
	@echo "port_group: 6_final.gds"
	@$(PYTHON) scripts/gds_merge.py --def $(PG_FINAL)/6_final.def --top port_group \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --out $@ > $(PG)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PG)/logs/6_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock report per corner
# ----------------------------------------------------------------------------
PG_CLOCK_REPORTS := $(foreach corner,SS TT FF,$(PG)/reports/clocks_$(corner).txt)

$(PG)/reports/clocks_%.txt: $(PG_FINAL)/6_final.odb $(call source_stamps,scripts/clock_report.tcl $(PG_SDC) $(COMMON_TCL))
	@mkdir -p $(@D)
	@echo "port_group: clock report $*"
	@env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(PG_SDC) CORNER=$* \
	  DATABASE=$(PG_FINAL)/6_final.odb GATE=u_core_clock_gate.u_icg REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl > $(PG)/logs/clocks_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(PG)/logs/clocks_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views, one corner a session
# ----------------------------------------------------------------------------
$(PG_VIEWS)/views.sum: $(PG_FINAL)/6_final.odb $(PG_SDC) $(COMMON_TCL) $(FLOW_DIR)/port_group/views.tcl FORCE
	$(stamp)
$(PG_VIEWS)/port_group.lef: $(PG_VIEWS)/views.sum
	$(call run_stage,port_group,views.tcl,views_slow,$(PG_ENV) FINAL_DIR=$(PG_FINAL) CORNER=SS VIEW=slow)
	$(call run_stage,port_group,views.tcl,views_typical,$(PG_ENV) FINAL_DIR=$(PG_FINAL) CORNER=TT VIEW=typical)
	$(call run_stage,port_group,views.tcl,views_fast,$(PG_ENV) FINAL_DIR=$(PG_FINAL) CORNER=FF VIEW=fast)

$(foreach corner,slow typical fast,$(PG_VIEWS)/port_group_$(corner).lib): $(PG_VIEWS)/port_group.lef
	@test -f $@

.PHONY: cts-port_group route-port_group final-port_group clocks-port_group views-port_group
cts-port_group:    $(PG)/4_cts.odb
route-port_group:  $(PG)/5_2_route.odb
final-port_group:  $(PG_FINAL)/6_final.gds
clocks-port_group: $(PG_CLOCK_REPORTS)
views-port_group:  $(PG_VIEWS)/port_group.lef

# ============================================================================
# Top-level clock tree, routing and finish
# ============================================================================
# The trunk and the regional trees are built to the partition's measured
# clock figures, so the top's tree follows the routed partition.
TOP_REPAIR_ENV := $(TOP_ENV) CORNERS="SS FF" PARTITION_CLOCKS=$(PG)/reports/clocks_SS.txt
TOP_FINAL      := $(TOP)/final
TOP_MACRO_LEF  := $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

$(TOP)/4_cts.sum: $(TOP)/3_place.odb $(TOP_SDC) $(COMMON_TCL) $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/bulwark_fe/cts.tcl \
		$(PG)/reports/clocks_SS.txt FORCE
	$(stamp)
$(TOP)/4_cts.odb: private PNR_THREADS = 8
$(TOP)/4_cts.odb: $(TOP)/4_cts.sum
	$(call run_stage,bulwark_fe,cts.tcl,4_cts,$(TOP_REPAIR_ENV))

$(TOP)/5_route.sum: $(TOP)/4_cts.odb $(TOP_SDC) $(COMMON_TCL) $(FLOW_DIR)/hold_endpoints.tcl $(FLOW_DIR)/bulwark_fe/route.tcl FORCE
	$(stamp)
$(TOP)/5_2_route.odb: private PNR_THREADS = 8
$(TOP)/5_2_route.odb: $(TOP)/5_route.sum
	$(call run_stage,bulwark_fe,route.tcl,5_route,$(TOP_REPAIR_ENV))

# The ECO session reads the finished database and its extracted parasitics,
# swaps the threshold of any driver over its slew limit, checks hold at both
# corners and writes the final files again.
$(TOP_FINAL)/final.sum: $(TOP)/5_2_route.odb $(TOP_SDC) $(COMMON_TCL) $(FLOW_DIR)/bulwark_fe/finish.tcl \
		$(FLOW_DIR)/bulwark_fe/eco.tcl FORCE
	$(stamp)
$(TOP_FINAL)/6_final.odb: $(TOP_FINAL)/final.sum
	$(call run_stage,bulwark_fe,finish.tcl,6_final,$(TOP_ENV) FINAL_DIR=$(TOP_FINAL))
	$(call run_stage,bulwark_fe,eco.tcl,6_eco,$(TOP_REPAIR_ENV) FINAL_DIR=$(TOP_FINAL))

# The SRAMs have no layout in the kit and stay empty cells, as black boxes
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(PG_FINAL)/6_final.gds $(call source_stamps,scripts/gds_merge.py)
	@echo "bulwark_fe: 6_final.gds"
	@$(PYTHON) scripts/gds_merge.py --def $(TOP_FINAL)/6_final.def --top bulwark_fe \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEF) $(TOP_MACRO_LEF) $(PG_VIEWS)/port_group.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(PG_FINAL)/6_final.gds) --allow-empty 'fakeram.*' --out $@ \
	  > $(TOP)/logs/6_gds.log 2>&1 || { rm -f $@; tail -20 $(TOP)/logs/6_gds.log; exit 1; }

.PHONY: cts-bulwark_fe route-bulwark_fe final-bulwark_fe
cts-bulwark_fe:   $(TOP)/4_cts.odb
route-bulwark_fe: $(TOP)/5_2_route.odb
final-bulwark_fe: $(TOP_FINAL)/6_final.gds

# ----------------------------------------------------------------------------
# Top abstract and picture of the routed top
# ----------------------------------------------------------------------------
# Supply pins of the abstract stand at the bump sites
TOP_BUMPS := signoff/bulwark_fe.bumps.toml

$(TOP_FINAL)/bulwark_fe.lef: $(TOP_FINAL)/6_final.odb \
		$(call source_stamps,$(COMMON_TCL) $(FLOW_DIR)/bulwark_fe/abstract.tcl $(TOP_BUMPS))
	$(call run_stage,bulwark_fe,abstract.tcl,abstract,$(TOP_ENV) FINAL_DIR=$(TOP_FINAL) BUMPS=$(TOP_BUMPS))

.PHONY: abstract-bulwark_fe picture-bulwark_fe-routed
abstract-bulwark_fe: $(TOP_FINAL)/bulwark_fe.lef

picture-bulwark_fe-routed: $(TOP_FINAL)/6_final.odb scripts/layout_picture.tcl
	@mkdir -p doc/images $(TOP)/logs
	env $(PICTURE_ENV) PICTURE_WIDTH=480 PICTURE_HIDE=Layers/M5 PICTURE_DEF=$(TOP_FINAL)/6_final.def \
	  PICTURE_PNG=doc/images/bulwark_fe.png \
	  PICTURE_LEFS="$(TOP_MACRO_LEF) $(PG_VIEWS)/port_group.lef" \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------
# The partition's own report gives its gate and sinks behind its pin, which
# the top's report adds to each copy's pin arrival. The routed netlists of
# both levels, read flat in a session of their own, give the pg_clk sinks of
# every copy and the core_clk sinks seen inside them, and the top's report of
# the same corner takes those figures in.
TRUNK_ENV      = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
TRUNK_CORNERS := SS FF
TRUNK_REPORTS := $(foreach corner,$(TRUNK_CORNERS),$(TOP)/reports/trunk_$(corner).txt)
TRUNK_FLAT    := $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
                 $(PG_FINAL)/6_final.odb $(PG_FINAL)/6_final.v $(PG_VIEWS)/port_group.lef $(PG_VIEWS)/port_group.spef

$(PG)/reports/trunk_%.txt: $(PG_FINAL)/6_final.odb $(call source_stamps,scripts/trunk_report.tcl $(PG_SDC) $(COMMON_TCL))
	@mkdir -p $(@D)
	@echo "port_group: trunk report $*"
	@env $(TRUNK_ENV) SDC=$(PG_SDC) CORNER=$* DATABASE=$(PG_FINAL)/6_final.odb REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl > $(PG)/logs/trunk_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(PG)/logs/trunk_$*.log; exit 1; }

$(TOP)/reports/clock_sinks_%.txt: $(TRUNK_FLAT) $(call source_stamps,scripts/trunk_report.tcl $(TOP_SDC) $(COMMON_TCL))
	@mkdir -p $(@D)
	@echo "bulwark_fe: flat clock sinks $*"
	@env $(FLAT_ENV) LOAD=flat CORNER=$* SDC=$(TOP_SDC) PARTITION_INSTANCES="$(PG_INSTANCES)" REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl > $(TOP)/logs/clock_sinks_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP)/logs/clock_sinks_$*.log; exit 1; }

$(TOP)/reports/trunk_%.txt: $(TOP_FINAL)/6_final.odb $(PG)/reports/trunk_%.txt $(TOP)/reports/clock_sinks_%.txt \
		$(call source_stamps,scripts/trunk_report.tcl $(TOP_SDC) $(COMMON_TCL))
	@mkdir -p $(@D)
	@echo "bulwark_fe: trunk report $*"
	@env $(TRUNK_ENV) $(TOP_ENV) CORNER=$* DATABASE=$(TOP_FINAL)/6_final.odb \
	  PARTITION_REPORT=$(PG)/reports/trunk_$*.txt FLAT_REPORT=$(TOP)/reports/clock_sinks_$*.txt REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl > $(TOP)/logs/trunk_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP)/logs/trunk_$*.log; exit 1; }

# Make would delete the partition's and the flat session's reports after use
# as intermediate files, and then run both again for the top's next report
.SECONDARY: $(foreach corner,$(TRUNK_CORNERS),$(PG)/reports/trunk_$(corner).txt $(TOP)/reports/clock_sinks_$(corner).txt)

.PHONY: trunk-report trunk-doc
trunk-report: $(TRUNK_REPORTS)
trunk-doc: doc/trunk_report.rst

doc/trunk_report.rst: $(TRUNK_REPORTS) $(call source_stamps,scripts/trunk_doc.py)
	$(PYTHON) scripts/trunk_doc.py --slow $(TOP)/reports/trunk_SS.txt --fast $(TOP)/reports/trunk_FF.txt \
	  $(if $(TRUNK_RUN),--run "$(TRUNK_RUN)") --out $@

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a session of its own, with the routed
# netlists of both levels and their extracted parasitics.
FLAT_MODES    := func shift
FLAT_CORNERS  := SS FF
FLAT_REPORTS  := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP)/reports/flat_$(mode)_$(corner).txt))
PG_INSTANCES  := u_port_group0 u_port_group1 u_port_group2 u_port_group3
PG_CLOCK_MAP  := $(foreach group,0 1 2 3,u_port_group$(group) pg_clk pg_clk$(group))
FLAT_ENV       = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(TOP_MACROS)" \
                 TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
                 PARTITION_NETLIST=$(PG_FINAL)/6_final.v PARTITION_SPEF=$(PG_VIEWS)/port_group.spef \
                 PARTITION_CLOCK_MAP="$(PG_CLOCK_MAP)"

$(TOP)/reports/flat_%.txt: $(TOP_FINAL)/6_final.odb $(PG_VIEWS)/port_group.lef $(call source_stamps,scripts/flat_timing.tcl \
		$(TOP_SDC) constraints/bulwark_fe_shift.sdc $(PG_SDC) constraints/port_group_shift.sdc $(COMMON_TCL))
	@mkdir -p $(@D)
	@echo "bulwark_fe: flat timing $*"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  env $(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=constraints/bulwark_fe_$$mode.sdc \
	  PARTITION_SDC=constraints/port_group_$$mode.sdc PARTITION_INSTANCES="$(PG_INSTANCES)" REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(TOP)/logs/flat_$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/flat_$*.log; exit 1; }

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)

# ----------------------------------------------------------------------------
# Bad inputs of the trunk report and flat timing
# ----------------------------------------------------------------------------
# Each case folder holds a file settings, whose lines replace the script's
# inputs, and a file expect with the text that the failed run must print.
CASES_DIR := $(BUILD)/cases

# $(1) case pattern, $(2) environment, $(3) script
define run_cases
	@test -n "$(wildcard tests/cases/$(1))" || { echo "no cases tests/cases/$(1)"; exit 1; }
	@for case in $(wildcard tests/cases/$(1)); do \
	  run=$(CASES_DIR)/$$(basename $$case); mkdir -p $$run; \
	  if env $(2) REPORT=$$run/report.txt $$(cat $$case/settings) \
	      $(PNR) $(PNR_FLAGS) $(3) > $$run/run.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -qF -f $$case/expect $$run/run.log \
	    || { tail -20 $$run/run.log; echo "$$case: failed, but not as expected"; exit 1; }; \
	  echo "$$case: $$(grep -m1 -F -f $$case/expect $$run/run.log)"; \
	done
endef

.PHONY: check-trunk_report-cases check-flat_timing-cases
# A trunk case replaces one input of the slow corner's passing run. A case of
# the flat session sets LOAD=flat in its settings.
check-trunk_report-cases: $(TOP_FINAL)/6_final.odb $(PG)/reports/trunk_SS.txt $(TOP)/reports/clock_sinks_SS.txt
	$(call run_cases,trunk_report_bad_*,$(TRUNK_ENV) $(TOP_ENV) $(FLAT_ENV) CORNER=SS DATABASE=$(TOP_FINAL)/6_final.odb \
	  PARTITION_INSTANCES="$(PG_INSTANCES)" PARTITION_REPORT=$(PG)/reports/trunk_SS.txt \
	  FLAT_REPORT=$(TOP)/reports/clock_sinks_SS.txt,scripts/trunk_report.tcl)

check-flat_timing-cases: $(TOP_FINAL)/6_final.odb
	$(call run_cases,flat_timing_bad_*,$(FLAT_ENV) MODE=func CORNER=SS SDC=$(TOP_SDC) PARTITION_SDC=$(PG_SDC) \
	  PARTITION_INSTANCES="$(PG_INSTANCES)",scripts/flat_timing.tcl)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Routed layouts with the core_clk trunk (red) and the regional gates
# (yellow). The SRAMs have no layout and are drawn from their LEF outlines.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

doc/images/port_group.png: $(PG_FINAL)/6_final.gds $(call source_stamps,scripts/routed_picture.py)
	@mkdir -p $(@D) $(PG)/logs
	$(PICTURE_PYTHON) scripts/routed_picture.py --def $(PG_FINAL)/6_final.def --gds $(PG_FINAL)/6_final.gds \
	  --wires 40 --wires 50 --width 240 --png $@ > $(PG)/logs/picture.log 2>&1

doc/images/bulwark_fe.png: $(TOP_FINAL)/6_final.gds $(PG_FINAL)/6_final.def $(PG_VIEWS)/port_group.lef \
		$(call source_stamps,scripts/routed_picture.py)
	@mkdir -p $(@D) $(TOP)/logs
	$(PICTURE_PYTHON) scripts/routed_picture.py --def $(TOP_FINAL)/6_final.def --gds $(TOP_FINAL)/6_final.gds \
	  --partition port_group --partition-def $(PG_FINAL)/6_final.def \
	  $(foreach m,$(TOP_MACROS),--lef $(PLATFORM_DIR)/lef/$(m).lef) --lef $(PG_VIEWS)/port_group.lef \
	  --width 480 --png $@ > $(TOP)/logs/picture.log 2>&1

.PHONY: pictures
pictures: doc/images/port_group.png doc/images/bulwark_fe.png

# ----------------------------------------------------------------------------
# Hold margins against the sign-off extraction
# ----------------------------------------------------------------------------
# After a whole sign-off run, each level's final database is timed at FF with
# the placement estimate and with the sign-off command's extracted
# parasitics, and both are compared with the global-route estimate that the
# route stage wrote after its repair. The repair margins of the clock tree
# and route stages rest on these differences.
HOLD_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=FF

define hold_margin
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1): hold margin"
	@env $(HOLD_ENV) $(2) DATABASE=$(BUILD)/$(1)/final/6_final.odb PARASITICS=placement \
	  REPORT=$(BUILD)/$(1)/reports/hold_placement_FF.txt $(PNR) $(PNR_FLAGS) scripts/hold_margin.tcl \
	  > $(BUILD)/$(1)/logs/hold_placement.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/hold_placement.log; exit 1; }
	@env $(HOLD_ENV) $(2) DATABASE=$(BUILD)/$(1)/final/6_final.odb PARASITICS=spef \
	  SPEF=$(BUILD)/signoff/$(1)_full/parasitics/FF.spef REPORT=$(BUILD)/$(1)/reports/hold_signoff_FF.txt \
	  $(PNR) $(PNR_FLAGS) scripts/hold_margin.tcl \
	  > $(BUILD)/$(1)/logs/hold_signoff.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/hold_signoff.log; exit 1; }
	@set -o pipefail; { echo "placement estimate against sign-off extraction" \
	   && $(PYTHON) scripts/hold_margin.py --estimate $(BUILD)/$(1)/reports/hold_placement_FF.txt \
	     --extracted $(BUILD)/$(1)/reports/hold_signoff_FF.txt \
	   && echo && echo "global-route estimate after repair against sign-off extraction" \
	   && $(PYTHON) scripts/hold_margin.py --estimate $(BUILD)/$(1)/reports/5_1_hold_endpoints.txt \
	     --extracted $(BUILD)/$(1)/reports/hold_signoff_FF.txt; } | tee $(BUILD)/$(1)/reports/hold_margin.txt
endef

.PHONY: hold-margin
hold-margin:
	$(call hold_margin,port_group,SDC=$(PG_SDC))
	$(call hold_margin,bulwark_fe,SDC=$(TOP_SDC) $(TOP_ENV))
