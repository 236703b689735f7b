# ============================================================================
# exceptions.mk
# Endpoints under each timing exception, both levels
# ============================================================================

EXCEPTIONS_OUT ?= $(BUILD)/exceptions
EXCEPTION_MODES := func shift capture

# Sign-off's own slow parasitics, so that the budgets count from the same
# clock arrival as there
exception_spef = $(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef

# $(1) level, $(2) mode
define exception_rule
$(EXCEPTIONS_OUT)/$(1).$(2).rpt: $(BUILD)/$(1)/final/final.odb constraints/$(1).$(2).sdc \
    $(call exception_spef,$(1)) flow/exceptions.tcl flow/common.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $$@.ends
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_DIR=$(SRAM_DIR) MODE=$(2) SPEF=$(call exception_spef,$(1)) TABLE=$$@ \
	  $$(LAYPNR) -threads $$(THREADS) -no_splash -exit \
	  -log $$(@D)/$(1).$(2).log flow/exceptions.tcl > /dev/null || { rm -f $$@; tail -n 3 $$(@D)/$(1).$(2).log; exit 1; }
endef

$(foreach level,mlse_branch mlse_top,$(foreach mode,$(EXCEPTION_MODES),\
    $(eval $(call exception_rule,$(level),$(mode)))))

EXCEPTION_TABLES := $(foreach level,mlse_branch mlse_top,$(foreach mode,$(EXCEPTION_MODES),\
    $(EXCEPTIONS_OUT)/$(level).$(mode).rpt))

.PHONY: exceptions
exceptions: $(EXCEPTION_TABLES)
	@for table in $^; do echo "== $$table"; sed -n '2,/^total/p' $$table; done
