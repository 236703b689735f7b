# ============================================================================
# views.mk
# Timing views against the routed levels and flat timing
# ============================================================================

VIEWS_CHECKS    := $(BUILD)/checks/views
VIEWS_RC_slow   := slow_1p08V_125C
VIEWS_RC_typ    := typ_1p20V_25C
VIEWS_RC_fast   := fast_1p32V_m40C

# $(1) level, $(2) corner, $(3) model, $(4) report
views_env = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) CORNER=$(2) MODEL=$(3) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_HOOKS=$(PNR_HOOKS) REPORT=$(4)
# $(1) report, $(2) script
views_run = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(basename $(1)).log $(2) > /dev/null

# ----------------------------------------------------------------------------
# View against its level
# ----------------------------------------------------------------------------
# One corner's view is timed as the one cell of a wrapper, and the routed
# level on that corner's parasitics, sign-off's by default. A difference
# beyond the tolerance in any port group fails.
VIEWS_LEVEL     ?= mlse_branch
VIEWS_CORNER    ?= slow
VIEWS_LIB       ?= $(BUILD)/$(VIEWS_LEVEL)/views/$(VIEWS_LEVEL)_$(VIEWS_CORNER).lib
VIEWS_SPEF      ?= $(BUILD)/signoff/$(VIEWS_LEVEL)/parasitics/$(VIEWS_RC_$(VIEWS_CORNER)).spef
VIEWS_TOLERANCE ?= 0.005
VIEWS_ARCS      := $(VIEWS_CHECKS)/arcs

.PHONY: views-compare
views-compare: $(BUILD)/$(VIEWS_LEVEL)/final/final.odb $(BUILD)/$(VIEWS_LEVEL)/views/views.sdc \
    $(VIEWS_LIB) $(VIEWS_SPEF) flow/views_compare.tcl scripts/views_compare.py
	@mkdir -p $(VIEWS_ARCS)
	rm -f $(VIEWS_ARCS)/level.rpt $(VIEWS_ARCS)/view.rpt $(VIEWS_ARCS)/verdict.txt
	$(call views_env,$(VIEWS_LEVEL),$(VIEWS_CORNER),level,$(VIEWS_ARCS)/level.rpt) SPEF=$(VIEWS_SPEF) \
	  $(call views_run,$(VIEWS_ARCS)/level.rpt,flow/views_compare.tcl)
	$(call views_env,$(VIEWS_LEVEL),$(VIEWS_CORNER),view,$(VIEWS_ARCS)/view.rpt) VIEW=$(VIEWS_LIB) \
	  $(call views_run,$(VIEWS_ARCS)/view.rpt,flow/views_compare.tcl)
	$(PYTHON) scripts/views_compare.py arcs --level $(VIEWS_ARCS)/level.rpt \
	  --view $(VIEWS_ARCS)/view.rpt --tolerance $(VIEWS_TOLERANCE) | tee $(VIEWS_ARCS)/verdict.txt

# ----------------------------------------------------------------------------
# Top through the views against flat timing
# ----------------------------------------------------------------------------
# Both sessions read the parasitics that the views rule extracted for each
# level and corner, and must apply the same constraints, port budgets
# included. Paths between registers into and out of the partitions must
# agree within the tolerance.
VIEWS_TOP_CORNERS   := slow fast
VIEWS_TOP_TOLERANCE ?= 0.010
VIEWS_TOP           := $(VIEWS_CHECKS)/top

views_spef = $(BUILD)/$(1)/views/$(1)_$(2).spef

# $(1) corner
define views_top_rules
$(VIEWS_TOP)/$(1).flat.rpt: $(BUILD)/mlse_branch/final/final.v $(BUILD)/mlse_top/final/final.v \
    $(call views_spef,mlse_branch,$(1)) $(call views_spef,mlse_top,$(1)) \
    flow/views_top.tcl flow/top_registers.tcl flow/common.tcl constraints/mlse_top.func.sdc
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call views_env,mlse_top,$(1),flat,$$@) SPEF=$(call views_spef,mlse_top,$(1)) \
	  PARTITION_SPEF=$(call views_spef,mlse_branch,$(1)) \
	  PARTITION_NETLIST=$(BUILD)/mlse_branch/final/final.v TOP_NETLIST=$(BUILD)/mlse_top/final/final.v \
	  $$(call views_run,$$@,flow/views_top.tcl) || { rm -f $$@; exit 1; }

$(VIEWS_TOP)/$(1).top.rpt: $(BUILD)/mlse_top/final/final.odb $(BUILD)/mlse_branch/views/mlse_branch_$(1).lib \
    $(call views_spef,mlse_top,$(1)) flow/views_top.tcl flow/top_registers.tcl flow/common.tcl constraints/mlse_top.func.sdc
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call views_env,mlse_top,$(1),top,$$@) SPEF=$(call views_spef,mlse_top,$(1)) \
	  VIEWS=$(BUILD)/mlse_branch/views/mlse_branch_$(1).lib \
	  $$(call views_run,$$@,flow/views_top.tcl) || { rm -f $$@; exit 1; }
endef

$(foreach corner,$(VIEWS_TOP_CORNERS),$(eval $(call views_top_rules,$(corner))))

.PHONY: views-top
views-top: $(foreach corner,$(VIEWS_TOP_CORNERS),$(VIEWS_TOP)/$(corner).top.rpt $(VIEWS_TOP)/$(corner).flat.rpt)
	$(PYTHON) scripts/views_compare.py top --tolerance $(VIEWS_TOP_TOLERANCE) \
	  $(foreach corner,$(VIEWS_TOP_CORNERS),--pair $(VIEWS_TOP)/$(corner).top.rpt $(VIEWS_TOP)/$(corner).flat.rpt) \
	  | tee $(VIEWS_TOP)/verdict.txt

# Checker cases of the comparison, which report-cases runs with its own
.PHONY: views-top-cases
views-top-cases:
	$(call run_cases,$(wildcard tests/cases/views_top_*),$(PYTHON) scripts/views_compare.py top \
	  --tolerance $(VIEWS_TOP_TOLERANCE) --pair $$case/slow.top.rpt $$case/slow.flat.rpt)

report-cases: views-top-cases
