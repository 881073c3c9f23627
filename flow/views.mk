# ============================================================================
# views.mk
# Top-level timing views and view checks of both levels
# ============================================================================

TOP_VIEWS      := $(BUILD)/bulwark_fe/views
TOP_SHIFT_SDC  := constraints/bulwark_fe_shift.sdc
VIEW_CORNERS   := SS TT FF
VIEW_BOUND     := 10
PG_VIEW_LIBS   := $(foreach view,slow typical fast,$(PG_VIEWS)/port_group_$(view).lib)
TOP_VIEW_LIBS  := $(foreach view,slow typical fast,$(TOP_VIEWS)/bulwark_fe_$(view).lib)
TOP_VIEW_SDC   := $(TOP_VIEWS)/bulwark_fe_func.sdc $(TOP_VIEWS)/bulwark_fe_shift.sdc

view_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# ----------------------------------------------------------------------------
# Top-level views, one corner a session
# ----------------------------------------------------------------------------
# $(1) log name, $(2) extra environment. The logs stay in the views folder,
# and a failed session removes the slow view, so the next make runs them all.
define run_top_view
	@mkdir -p $(TOP_VIEWS)/logs
	@echo "bulwark_fe: $(1)"
	@env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(TOP) $(TOP_ENV) FINAL_DIR=$(TOP_FINAL) $(2) \
	  $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/bulwark_fe/views.tcl > $(TOP_VIEWS)/logs/$(1).log 2>&1 \
	  || { rm -f $(TOP_VIEWS)/bulwark_fe_slow.lib; tail -40 $(TOP_VIEWS)/logs/$(1).log; exit 1; }
endef

$(TOP_FINAL)/6_final.spef: $(TOP_FINAL)/6_final.odb
	@test -f $@

$(TOP_VIEWS)/views.sum: private STAMP_SETTINGS = $(TOP_ENV)
$(TOP_VIEWS)/views.sum: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(PG_VIEWS)/port_group.lef $(PG_VIEW_LIBS) $(COMMON_TCL) $(FLOW_DIR)/bulwark_fe/views.tcl FORCE
	$(stamp)

$(TOP_VIEWS)/bulwark_fe_slow.lib: $(TOP_VIEWS)/views.sum
	$(call run_top_view,views_slow,CORNER=SS VIEW=slow MODE=func)
	$(call run_top_view,views_typical,CORNER=TT VIEW=typical MODE=func)
	$(call run_top_view,views_fast,CORNER=FF VIEW=fast MODE=func)
	$(call run_top_view,views_shift,CORNER=SS VIEW=slow MODE=shift SDC=$(TOP_SHIFT_SDC))

$(filter-out %_slow.lib,$(TOP_VIEW_LIBS)) $(TOP_VIEW_SDC): $(TOP_VIEWS)/bulwark_fe_slow.lib
	@test -f $@

.PHONY: views-bulwark_fe
views-bulwark_fe: $(TOP_VIEW_LIBS) $(TOP_VIEW_SDC)

# ============================================================================
# Check of the views against their netlists
# ============================================================================
# Each corner is timed twice, the netlist with its parasitics and then the
# view in a wrapper, and every port's worst setup and hold slack is compared.
# A comparison report is rewritten on every run and holds its own result, so
# that all corners of both levels are reported before the check fails.
PG_REPORTS     := $(PG)/reports
TOP_REPORTS    := $(TOP)/reports
PG_VIEW_CHECK  := $(foreach corner,$(VIEW_CORNERS),$(PG_REPORTS)/views_$(corner).txt)
TOP_VIEW_CHECK := $(foreach corner,$(VIEW_CORNERS),$(TOP_REPORTS)/views_$(corner).txt)
COMPARE_ENV     = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BOUND=$(VIEW_BOUND)
PG_CUT_PORTS   := core_rst_n pg_rst_n
TOP_CUT_PORTS  := core_rst_n mgmt_rst_n pg_rst_n0 pg_rst_n1 pg_rst_n2 pg_rst_n3
PG_COMPARE_ENV  = $(COMPARE_ENV) DESIGN=port_group SDC=$(PG_SDC) CUT_PORTS="$(PG_CUT_PORTS)"
TOP_COMPARE_ENV = $(COMPARE_ENV) DESIGN=bulwark_fe SDC=$(TOP_SDC) CUT_PORTS="$(TOP_CUT_PORTS)" MACRO_NAMES="$(TOP_MACROS)" \
                  BLOCK_LEF=$(PG_VIEWS)/port_group.lef BLOCK_LIB=$(PG_VIEWS)/port_group_slow.lib

# $(1) level, $(2) environment. The log is written beside the table.
define compare_netlist
	@mkdir -p $(@D)
	@echo "$(1): netlist timing for the view check $*"
	@env $(2) CORNER=$* REPORT=$@ $(PNR) $(PNR_FLAGS) scripts/view_compare.tcl > $(@:.txt=_log.txt) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.txt=_log.txt); exit 1; }
endef

# $(1) level, $(2) environment, $(3) view
define compare_view
	@rm -f $@
	@echo "$(1): view check $*"
	@env $(2) CORNER=$* REFERENCE=$< VIEW_LIB=$(3) REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) scripts/view_compare.tcl > $(@:.txt=_log.txt) 2>&1 || true
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
PG_NETLIST_ENV = $(PG_COMPARE_ENV) NETLIST=$(PG_FINAL)/6_final.v SPEF=$(PG_VIEWS)/port_group.spef
PG_VIEW_ENV    = $(PG_COMPARE_ENV) VIEW_LEF=$(PG_VIEWS)/port_group.lef

$(PG_REPORTS)/views_%_netlist.txt: $(PG_FINAL)/6_final.odb $(PG_VIEWS)/port_group.lef \
		$(call source_stamps,$(PG_SDC) $(COMMON_TCL) scripts/view_compare.tcl)
	$(call compare_netlist,port_group,$(PG_NETLIST_ENV))

$(PG_VIEW_CHECK): $(PG_REPORTS)/views_%.txt: $(PG_REPORTS)/views_%_netlist.txt $(PG_VIEW_LIBS)
	$(call compare_view,port_group,$(PG_VIEW_ENV),$(PG_VIEWS)/port_group_$(call view_of,$*).lib)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The reference is the routed top with its parasitics and the partitions as
# their views, the same design that the views stage models.
TOP_NETLIST_ENV = $(TOP_COMPARE_ENV) NETLIST=$(TOP_FINAL)/6_final.v SPEF=$(TOP_FINAL)/6_final.spef
TOP_VIEW_ENV    = $(TOP_COMPARE_ENV) VIEW_LEF=$(TOP_FINAL)/bulwark_fe.lef

$(TOP_REPORTS)/views_%_netlist.txt: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(PG_VIEWS)/port_group.lef \
		$(PG_VIEW_LIBS) $(call source_stamps,$(TOP_SDC) $(COMMON_TCL) scripts/view_compare.tcl)
	$(call compare_netlist,bulwark_fe,$(TOP_NETLIST_ENV))

$(TOP_VIEW_CHECK): $(TOP_REPORTS)/views_%.txt: $(TOP_REPORTS)/views_%_netlist.txt $(TOP_VIEW_LIBS) \
		$(TOP_FINAL)/bulwark_fe.lef
	$(call compare_view,bulwark_fe,$(TOP_VIEW_ENV),$(TOP_VIEWS)/bulwark_fe_$(call view_of,$*).lib)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A report without a result line counts as a failure, because its session
# stopped before the comparison.
.PHONY: check-views check-view_compare-cases
check-views: $(PG_VIEW_CHECK) $(TOP_VIEW_CHECK) check-view_compare-cases
	@failed=0; \
	for report in $(PG_VIEW_CHECK) $(TOP_VIEW_CHECK); do \
	  result=$$(sed -n 's/^Result *//p' $$report 2>/dev/null); \
	  largest=$$(sed -n 's/^Largest difference *//p' $$report 2>/dev/null); \
	  printf "%-40s %-5s %s\n" $$report "$${result:-FAIL}" "$${largest:-no comparison, see the log beside it}"; \
	  test "$$result" = PASS || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
check-view_compare-cases: $(PG_REPORTS)/views_SS_netlist.txt
	$(call run_cases,view_compare_bad_*,$(PG_VIEW_ENV) CORNER=SS REFERENCE=$(PG_REPORTS)/views_SS_netlist.txt \
	  VIEW_LIB=$(PG_VIEWS)/port_group_slow.lib,scripts/view_compare.tcl)
