# ============================================================================
# handoff.mk
# Hand-off set of each speed grade
# ============================================================================

HANDOFF         ?= build/handoff/$(GRADE_NAME)
HANDOFF_WORK    ?= $(HANDOFF).work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_GUIDE   ?= doc/integration.rst
HANDOFF_LEVELS  := mlse_branch mlse_top
HANDOFF_MODES   := func shift capture
HANDOFF_RC      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SKY130  := $(BUILD)/sky130/synth/summary.rpt
HANDOFF_REMAP   := $(HANDOFF_WORK)/remap_counts.rst
HANDOFF_SPARES  := $(BUILD)/checks/spares

handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's constraints are written with the port delays resolved, then
# read again in a fresh session, which must give the working constraints'
# worst setup and hold slack within 1 ps.
# $(1) level, $(2) mode, $(3) output, $(4) step
handoff_sdc_cmd = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MODE=$(2) STEP=$(4) \
    SPEF=$(call handoff_spef,$(1),slow_1p08V_125C) SDC_OUT=$(3) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(3).$(4).log flow/handoff_sdc.tcl

# $(1) level, $(2) mode
define handoff_sdc_rule
$(HANDOFF_WORK)/$(1).$(2).sdc: $(BUILD)/$(1)/final/final.odb constraints/$(1).$(2).sdc \
    $(call handoff_spef,$(1),slow_1p08V_125C) flow/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $$@.slack
	$$(call handoff_sdc_cmd,$(1),$(2),$$@,write) > /dev/null || { rm -f $$@; tail -n 3 $$@.write.log; exit 1; }
	$$(call handoff_sdc_cmd,$(1),$(2),$$@,check) | grep -a -e '^PASS' -e '^FAIL' -e 'Error' \
	  || { rm -f $$@; tail -n 3 $$@.check.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc_rule,$(level),$(mode)))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(HANDOFF_WORK)/$(level).$(mode).sdc))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

# ----------------------------------------------------------------------------
# Memory and clock-cell map
# ----------------------------------------------------------------------------
# The README's map with the counts of this grade, written only where both
# netlists of the grade match it.
$(HANDOFF_REMAP): README.md scripts/remap_check.py $(IHP_NETLIST) $(SKY130_NETLIST)
	@mkdir -p $(@D)
	rm -f $@
	$(REMAP_CHECK) --table README.md --counts-out $@

# ----------------------------------------------------------------------------
# Set
# ----------------------------------------------------------------------------
# Without GRADE each grade's set is written by a make of its own, into
# build/handoff/lanes4 and build/handoff/lanes8.
.PHONY: handoff grade-handoff
ifeq ($(GRADE),)
handoff:
	@status=0; for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade grade-handoff || { echo "handoff: grade $$grade FAILED"; status=1; }; \
	done; exit $$status
else
handoff: grade-handoff
endif

HANDOFF_INPUTS := README.md $(HANDOFF_GUIDE) $(HANDOFF_SKY130) $(HANDOFF_REMAP) \
    $(foreach level,$(HANDOFF_LEVELS),\
      $(foreach name,final.gds final.v final.def,$(BUILD)/$(level)/final/$(name)) \
      $(HANDOFF_SPARES)/$(level).spares.csv \
      $(foreach name,$(level).lef $(level)_slow.lib $(level)_typ.lib $(level)_fast.lib,$(BUILD)/$(level)/views/$(name)) \
      $(foreach corner,$(HANDOFF_RC),$(call handoff_spef,$(level),$(corner))))

# Parasitics older than the level's DEF pass only where sign-off's own copy
# of the DEF it extracted equals that DEF, because a rerun of the final
# stage rewrites the same DEF with a new date.
# The views' rules stand later in the Makefile, so their stamps are named
# here in full.
grade-handoff: $(HANDOFF_SDCS) scripts/handoff_manifest.py $(HANDOFF_SKY130) $(HANDOFF_REMAP) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SPARES)/$(level).spares.csv) \
    $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/views/views.ok)
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "missing $$file"; status=1; }; \
	done; exit $$status
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  def=$(BUILD)/$$level/final/final.def; \
	  for corner in $(HANDOFF_RC); do \
	    spef=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef; \
	    if [ $$spef -ot $$def ] && ! cmp -s $(HANDOFF_SIGNOFF)/$$level/layout/final.def $$def; then \
	      echo "stale $$spef: older than $$def, which sign-off did not extract"; status=1; fi; \
	  done; \
	done; exit $$status
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/final/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/final/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/ && \
	  cp $(HANDOFF_SPARES)/$$level.spares.csv $(HANDOFF)/$$level/ && \
	  for corner in slow typ fast; do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	  done && \
	  for corner in $(HANDOFF_RC); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; \
	  done && \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_WORK)/$$level.$$mode.sdc $(HANDOFF)/$$level/ || exit 1; \
	  done || exit 1; \
	done
	cp README.md $(HANDOFF_GUIDE) $(HANDOFF)/
	cp $(HANDOFF_SKY130) $(HANDOFF)/sky130_synthesis.rpt
	cp $(HANDOFF_REMAP) $(HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --lanes $(LANES) $(HANDOFF)
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS
