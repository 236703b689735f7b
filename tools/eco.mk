# ============================================================================
# eco.mk
# Command line of the metal-only change stage
# ============================================================================

# The routed level is read from its own folder, and the variant goes to
# the folder given, with the session's log.
# $(1) level, $(2) change file, $(3) folder of the variant
eco_change_cmd = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
    ECO_CHANGE=$(2) ECO_OUT=$(3) ECO_DIODES=$(or $(ECO_DIODES),0) PYTHON=$(PYTHON) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
    -log $(3)/eco_change.log flow/eco_change.tcl > /dev/null
