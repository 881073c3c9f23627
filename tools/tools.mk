# ============================================================================
# tools.mk
# Tool commands, synthesis and equivalence recipes
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

# The including Makefile keeps its own default goal
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS   ?= gatesyn
PLACE_ROUTE ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

# Every run is pinned to the same thread count
TOOL_THREADS ?= 4

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64, \
	$(ASAP7_LIB_DIR)/$(macro).lib)

# The top is synthesized against the partition's slow view, which the
# partition's views stage writes first. A fixed path, so that one make from
# an empty build folder gives the same netlist as a second one; an early run
# reads the partition as a black box with PORT_GROUP_LIB= on the command line.
PORT_GROUP_LIB ?= build/port_group/views/port_group_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
PORT_GROUP_FILES := rtl/port_group/files.f
BULWARK_FE_FILES := rtl/files.f

.PHONY: synth synth-port_group synth-bulwark_fe
synth: synth-port_group synth-bulwark_fe
synth-port_group: build/port_group/synth/synth.v
synth-bulwark_fe: build/bulwark_fe/synth/synth.v

build/port_group/synth/synth.v: $(call source_stamps,tools/synth.tcl constraints/port_group_func.sdc \
		$(PORT_GROUP_FILES) $(wildcard rtl/common/*.sv rtl/port_group/*.sv))
	@rm -f $@
	@mkdir -p $(@D)
	@echo "port_group: synthesis"
	@$(SYNTHESIS) tools/synth.tcl top port_group files $(PORT_GROUP_FILES) \
		sdc constraints/port_group_func.sdc out $(@D) threads $(TOOL_THREADS) \
		libs "$(CELL_LIBS)" \
		> $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/counts.txt

build/bulwark_fe/synth/synth.v: $(call source_stamps,tools/synth.tcl constraints/bulwark_fe_func.sdc \
		$(BULWARK_FE_FILES) $(wildcard rtl/*/*.sv)) $(PORT_GROUP_LIB)
	@rm -f $@
	@mkdir -p $(@D)
	@echo "bulwark_fe: synthesis"
	@$(SYNTHESIS) tools/synth.tcl top bulwark_fe files $(BULWARK_FE_FILES) \
		sdc constraints/bulwark_fe_func.sdc out $(@D) threads $(TOOL_THREADS) \
		libs "$(CELL_LIBS)" macro_libs "$(MACRO_LIBS)" \
		block port_group block_lib "$(PORT_GROUP_LIB)" \
		> $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/counts.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# make equivalence-LEVEL NETLIST=... proves any netlist of that level, the
# synthesized one by default, against the RTL. At the top the partition and
# the SRAMs are compared at their pins. The top's synthesis hints name the
# partition without declaring it, so they are not given to the checker, and
# both jobs take the inferred clock gates as enables by their settings.
EQUIVALENCE_BUDGET_S ?= 3600

.PHONY: equivalence-port_group equivalence-bulwark_fe
equivalence-port_group: NETLIST ?= build/port_group/synth/synth.v
equivalence-port_group:
	@echo "port_group: equivalence of $(NETLIST)"
	@SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) EQCHECK_THREADS=$(TOOL_THREADS) \
		tools/eqcheck/run.sh port_group $(PORT_GROUP_FILES) \
		$(NETLIST) build/port_group/eqcheck "core_clk pg_clk" "$(CELL_LIBS)" \
		$(EQUIVALENCE_BUDGET_S) $(wildcard build/port_group/synth/hints)

equivalence-bulwark_fe: NETLIST ?= build/bulwark_fe/synth/synth.v
equivalence-bulwark_fe:
	@echo "bulwark_fe: equivalence of $(NETLIST)"
	@SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) EQCHECK_THREADS=$(TOOL_THREADS) \
		EQCHECK_BLACKBOX=port_group \
		tools/eqcheck/run.sh bulwark_fe $(BULWARK_FE_FILES) \
		$(NETLIST) build/bulwark_fe/eqcheck \
		"core_clk mgmt_clk pg_clk0 pg_clk1 pg_clk2 pg_clk3" "$(CELL_LIBS) $(MACRO_LIBS)" \
		$(EQUIVALENCE_BUDGET_S)

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)

endif
