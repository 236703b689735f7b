# ============================================================================
# clocks.mk
# Clock tree reports of both routed levels
# ============================================================================

CLOCK_CORNERS := slow fast
CLOCK_REPORTS := $(BUILD)/checks/clocks

CLOCK_SPEF_NAME_slow := slow_1p08V_125C
CLOCK_SPEF_NAME_fast := fast_1p32V_m40C

# The sign-off extraction of a corner where it exists, else the router's
# $(1) level, $(2) corner
clock_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(CLOCK_SPEF_NAME_$(2)).spef) \
    $(BUILD)/$(1)/final/final.spef)

# The top reads the partition's own insertion delay from its report.
# $(1) level, $(2) corner, $(3) partition's report
define clock_rule
$(CLOCK_REPORTS)/$(1).$(2).rpt: $(BUILD)/$(1)/final/final.odb $(call clock_spef,$(1),$(2)) $(3) \
    flow/clock_report.tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	rm -f $$@ $$@.tmp
	$$(call level_env,$(1)) CORNER=$(2) SPEF=$(call clock_spef,$(1),$(2)) REPORT=$$@ \
	  PARTITION_REPORT=$(3) $$(LAYPNR) -threads $$(THREADS) -no_splash -exit \
	  -log $$(@D)/$(1).$(2).log flow/clock_report.tcl > /dev/null || { rm -f $$@ $$@.tmp; exit 1; }
endef

$(foreach corner,$(CLOCK_CORNERS),\
    $(eval $(call clock_rule,mlse_branch,$(corner),))\
    $(eval $(call clock_rule,mlse_top,$(corner),$(CLOCK_REPORTS)/mlse_branch.$(corner).rpt)))

.PHONY: clock-report
clock-report: $(foreach level,mlse_branch mlse_top,$(foreach corner,$(CLOCK_CORNERS),\
    $(CLOCK_REPORTS)/$(level).$(corner).rpt))
