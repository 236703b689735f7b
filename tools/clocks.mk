# ============================================================================
# clocks.mk
# Clock tree reports and clock slew check of both routed levels
# ============================================================================

CLOCK_CORNERS := slow fast
CLOCK_REPORTS := $(BUILD)/checks/clocks

CLOCK_SPEF_NAME_slow := slow_1p08V_125C
CLOCK_SPEF_NAME_fast := fast_1p32V_m40C
CLOCK_SPEF_NAME_typ  := typ_1p20V_25C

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

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Every pin of the clock networks against the constraints' clock-path
# limit, one session a level, corner and mode: every mode whose constraints
# set the limit, scan capture included. The verdict names every level,
# corner and mode that it expects, and also fails on a missing report,
# section or clock and on any line it cannot read.
SLEW_CORNERS := slow typ fast
SLEW_MODES   := func shift capture
SLEW_LEVELS  := mlse_branch mlse_top
SLEW_CLOCKS  := mlse_branch=clk mlse_top=clk,fe_clk,hclk
SLEW_REPORTS := $(CHECKS)/slew

# The specification's limit, which no clock's constraint may exceed
SLEW_LIMIT := 0.25

# $(1) level, $(2) corner, $(3) mode
define slew_rule
$(SLEW_REPORTS)/$(1).$(2).$(3).rpt: $(BUILD)/$(1)/final/final.odb $(call clock_spef,$(1),$(2)) \
    flow/clock_slew.tcl flow/common.tcl flow/$(1).cfg.tcl constraints/$(1).$(3).sdc
	@mkdir -p $$(@D)
	rm -f $$@ $$@.tmp
	$$(call level_env,$(1)) CORNER=$(2) MODE=$(3) SPEF=$(call clock_spef,$(1),$(2)) REPORT=$$@ \
	  $$(LAYPNR) -threads $$(THREADS) -no_splash -exit \
	  -log $$(@D)/$(1).$(2).$(3).log flow/clock_slew.tcl > /dev/null || { rm -f $$@ $$@.tmp; exit 1; }
endef

$(foreach level,$(SLEW_LEVELS),$(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),\
    $(eval $(call slew_rule,$(level),$(corner),$(mode))))))

SLEW_FILES := $(foreach level,$(SLEW_LEVELS),$(foreach corner,$(SLEW_CORNERS),\
    $(foreach mode,$(SLEW_MODES),$(SLEW_REPORTS)/$(level).$(corner).$(mode).rpt)))

# A session that stops leaves no report, and the verdict names it.
.PHONY: clock-slew
clock-slew:
	@mkdir -p $(SLEW_REPORTS)
	@status=0; $(MAKE) -k $(SLEW_FILES) || status=1; \
	$(PYTHON) scripts/clock_slew_check.py $(SLEW_CHECK_ARGS) $(SLEW_FILES) \
	  | tee $(SLEW_REPORTS)/verdict.txt && exit $$status

SLEW_CHECK_ARGS = --levels "$(SLEW_LEVELS)" --corners "$(SLEW_CORNERS)" --modes "$(SLEW_MODES)" \
    --clocks "$(SLEW_CLOCKS)" --limit $(SLEW_LIMIT)

# Each case holds the reports of every level, corner and mode, shortened to
# the pins that the verdict names. A case with an empty expected.txt must
# pass, every other must fail with the faults that it lists.
.PHONY: clock-slew-cases
clock-slew-cases:
	$(call run_cases,$(wildcard tests/cases/clock_slew_*),$(PYTHON) scripts/clock_slew_check.py \
	  $(SLEW_CHECK_ARGS) $$case/*.rpt)
