# ============================================================================
# handoff.mk
# Abstract check and hand-off folders of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------
# Each level's LEF is read back into a scratch floorplan and compared with
# its GDS. TOP_NOTCH is the corner of the PLL's notch as the Bulwark-FE
# Integration Notes give it in section 3.
TOP_NOTCH      := 275.3 220.5
ABSTRACT_CHECK  = $(PYTHON) scripts/check_abstract.py \
                  --kit-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  --kit-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --pnr "$(PNR) $(PNR_FLAGS)"
PG_ABSTRACT     = --level port_group --gds $(PG_FINAL)/6_final.gds
TOP_ABSTRACT    = --level bulwark_fe --gds $(TOP_FINAL)/6_final.gds --bumps $(TOP_BUMPS) --notch $(TOP_NOTCH)

.PHONY: check-abstract check-abstract-port_group check-abstract-bulwark_fe check-abstract-cases
check-abstract: check-abstract-port_group check-abstract-bulwark_fe check-abstract-cases

check-abstract-port_group: $(PG_VIEWS)/port_group.lef $(PG_FINAL)/6_final.gds scripts/check_abstract.py
	@mkdir -p $(PG)/reports
	@$(ABSTRACT_CHECK) $(PG_ABSTRACT) --lef $< --work $(PG)/reports/abstract_read_back \
	  | tee $(PG)/reports/abstract_check.txt; exit $${PIPESTATUS[0]}

check-abstract-bulwark_fe: $(TOP_FINAL)/bulwark_fe.lef $(TOP_FINAL)/6_final.gds $(TOP_BUMPS) scripts/check_abstract.py
	@mkdir -p $(TOP)/reports
	@$(ABSTRACT_CHECK) $(TOP_ABSTRACT) --lef $< --work $(TOP)/reports/abstract_read_back \
	  | tee $(TOP)/reports/abstract_check.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Bad abstracts
# ----------------------------------------------------------------------------
# Each case holds the level it edits, a sed script applied to that level's
# built LEF, and the item on which the check must fail.
ABSTRACT_CASES := $(wildcard tests/cases/abstract_bad_*)

check-abstract-cases: $(PG_VIEWS)/port_group.lef $(PG_FINAL)/6_final.gds $(TOP_FINAL)/bulwark_fe.lef \
		$(TOP_FINAL)/6_final.gds $(TOP_BUMPS) scripts/check_abstract.py
	@test -n "$(ABSTRACT_CASES)" || { echo "no abstract cases"; exit 1; }
	@for case in $(ABSTRACT_CASES); do \
	  level=$$(cat $$case/level); \
	  case $$level in \
	    port_group) lef=$(PG_VIEWS)/port_group.lef; options="$(PG_ABSTRACT)";; \
	    bulwark_fe) lef=$(TOP_FINAL)/bulwark_fe.lef; options="$(TOP_ABSTRACT)";; \
	    *) echo "$$case: unknown level $$level"; exit 1;; \
	  esac; \
	  run=$(BUILD)/$$level/reports/abstract_cases/$$(basename $$case); mkdir -p $$run; \
	  sed -f $$case/edit.sed $$lef > $$run/$$level.lef; \
	  if cmp -s $$lef $$run/$$level.lef; then echo "$$case: the edit changed nothing"; exit 1; fi; \
	  if $(ABSTRACT_CHECK) $$options --lef $$run/$$level.lef --work $$run > $$run/check.txt 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $$(cat $$case/expect) " $$run/check.txt \
	    || { echo "$$case: did not fail on $$(cat $$case/expect)"; cat $$run/check.txt; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^FAIL  $$(cat $$case/expect) " $$run/check.txt)"; \
	done

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
# Files are copied, not linked, because the stages rewrite their outputs in
# place. The kit has one set of extraction rules, so each level has one SPEF
# for all three corners, listed once in its manifest.
HANDOFF      := $(BUILD)/handoff
CORNER_VIEWS := slow typical fast
handoff_copy  = @mkdir -p $(@D) && cp $< $@.part && mv $@.part $@

PG_HANDOFF   := $(addprefix $(HANDOFF)/port_group/,port_group.gds port_group.lef \
                $(foreach view,$(CORNER_VIEWS),port_group_$(view).lib) port_group.v port_group.spef \
                port_group_func.sdc port_group_shift.sdc)
TOP_HANDOFF  := $(addprefix $(HANDOFF)/bulwark_fe/,bulwark_fe.gds bulwark_fe.lef \
                $(foreach view,$(CORNER_VIEWS),bulwark_fe_$(view).lib) bulwark_fe.v bulwark_fe.spef \
                bulwark_fe_func.sdc bulwark_fe_shift.sdc)

$(HANDOFF)/port_group/port_group.gds:   $(PG_FINAL)/6_final.gds ; $(handoff_copy)
$(HANDOFF)/port_group/port_group.lef:   $(PG_VIEWS)/port_group.lef ; $(handoff_copy)
$(HANDOFF)/port_group/port_group_%.lib: $(PG_VIEWS)/port_group_%.lib ; $(handoff_copy)
$(HANDOFF)/port_group/port_group.v:     $(PG_FINAL)/6_final.v ; $(handoff_copy)
$(HANDOFF)/port_group/port_group.spef:  $(PG_VIEWS)/port_group.spef ; $(handoff_copy)
$(HANDOFF)/port_group/port_group_%.sdc: constraints/port_group_%.sdc ; $(handoff_copy)

$(HANDOFF)/bulwark_fe/bulwark_fe.gds:   $(TOP_FINAL)/6_final.gds ; $(handoff_copy)
$(HANDOFF)/bulwark_fe/bulwark_fe.lef:   $(TOP_FINAL)/bulwark_fe.lef ; $(handoff_copy)
$(HANDOFF)/bulwark_fe/bulwark_fe_%.lib: $(BUILD)/bulwark_fe/views/bulwark_fe_%.lib ; $(handoff_copy)
$(HANDOFF)/bulwark_fe/bulwark_fe.v:     $(TOP_FINAL)/6_final.v ; $(handoff_copy)
$(HANDOFF)/bulwark_fe/bulwark_fe.spef:  $(TOP_FINAL)/6_final.spef ; $(handoff_copy)
$(HANDOFF)/bulwark_fe/bulwark_fe_%.sdc: constraints/bulwark_fe_%.sdc ; $(handoff_copy)

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
# Stage of each file: the make target, then the stage's log in parentheses
STAGE.port_group.gds          := final-port_group (6_gds)
STAGE.port_group.lef          := views-port_group (views_slow)
STAGE.port_group_slow.lib     := views-port_group (views_slow)
STAGE.port_group_typical.lib  := views-port_group (views_typical)
STAGE.port_group_fast.lib     := views-port_group (views_fast)
STAGE.port_group.v            := final-port_group (6_final)
STAGE.port_group.spef         := views-port_group (views_fast, the last of the three sessions that write it)
STAGE.port_group_func.sdc     := source file constraints/port_group_func.sdc
STAGE.port_group_shift.sdc    := source file constraints/port_group_shift.sdc
STAGE.bulwark_fe.gds          := final-bulwark_fe (6_gds)
STAGE.bulwark_fe.lef          := abstract-bulwark_fe (abstract)
STAGE.bulwark_fe_slow.lib     := views-bulwark_fe (views_slow)
STAGE.bulwark_fe_typical.lib  := views-bulwark_fe (views_typical)
STAGE.bulwark_fe_fast.lib     := views-bulwark_fe (views_fast)
STAGE.bulwark_fe.v            := final-bulwark_fe (6_final)
STAGE.bulwark_fe.spef         := final-bulwark_fe (6_final)
STAGE.bulwark_fe_func.sdc     := source file constraints/bulwark_fe_func.sdc
STAGE.bulwark_fe_shift.sdc    := source file constraints/bulwark_fe_shift.sdc

define manifest
	@{ echo "Hand-off views of $(1)"; \
	   echo "The SPEF serves the slow, typical and fast corners, because the kit has one set of extraction rules."; \
	   echo; \
	   printf "%-26s %-64s  %s\n" File SHA-256 Stage; \
	   $(foreach file,$(notdir $(filter $(HANDOFF)/%,$^)),printf "%-26s %-64s  %s\n" $(file) \
	     $$(sha256sum $(@D)/$(file) | cut -d' ' -f1) "$(STAGE.$(file))";) \
	 } > $@.part && mv $@.part $@
	@echo "$(1): $(words $(filter $(HANDOFF)/%,$^)) files in $(@D)"
endef

$(HANDOFF)/port_group/MANIFEST.txt: $(PG_HANDOFF) flow/handoff.mk
	$(call manifest,port_group)

$(HANDOFF)/bulwark_fe/MANIFEST.txt: $(TOP_HANDOFF) flow/handoff.mk
	$(call manifest,bulwark_fe)

.PHONY: handoff handoff-port_group handoff-bulwark_fe
handoff: handoff-port_group handoff-bulwark_fe
handoff-port_group: $(HANDOFF)/port_group/MANIFEST.txt
handoff-bulwark_fe: $(HANDOFF)/bulwark_fe/MANIFEST.txt
