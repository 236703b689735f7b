# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) level, $(2) sources, $(3) black boxes, $(4) extra Liberty files
synth_cmd = env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth \
    SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SLOW_LIBS) $(4)" \
    SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
    SYNTH_BLACKBOX="$(3)" SYNTH_RTL="$(2)" SYNTH_DEFINES="$(LANES_DEFINE)" \
    SYNTH_SDC=constraints/$(1).func.sdc SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
    $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# laypnr's own commands stand in a hook file that the stages source.
PNR_HOOKS := tools/laypnr_hooks.tcl

# $(1) level, $(2) stage script, $(3) log name
pnr_cmd = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CORNER=$(CORNER) PNR_HOOKS=$(PNR_HOOKS) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
    -log $(BUILD)/$(1)/logs/$(3).log flow/$(2).tcl > /dev/null

# Timing of the placed level in another mode
# $(1) level, $(2) mode
mode_cmd = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MODE=$(2) PNR_HOOKS=$(PNR_HOOKS) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
    -log $(BUILD)/$(1)/logs/report_$(2).log flow/report_mode.tcl > /dev/null

# Views of a routed level, one session a corner
# $(1) level
views_cmd = $(foreach corner,slow fast typ,\
    env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CORNER=$(corner) PNR_HOOKS=$(PNR_HOOKS) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
    -log $(BUILD)/$(1)/logs/views_$(corner).log flow/views.tcl > /dev/null &&) true

# Endpoint slacks of a routed level on the flow's parasitics, for the
# correlation with sign-off
# $(1) level, $(2) corner, $(3) parasitics, $(4) table
correlate_cmd = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CORNER=$(2) MODE=func \
    PARASITICS=$(3) OUT=$(4) PNR_HOOKS=$(PNR_HOOKS) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
    -log $(basename $(4)).log flow/correlate.tcl > /dev/null

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The detector's testbench on the RTL, with the kit's memory and clock gate
# models. The file list of the grade gives the lane count. $(1) seed
SIM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sim_cmd = mkdir -p $(BUILD)/flow/sim && \
    $(POPPY) sim -f tb/mlse_tb$(GRADE_SUFFIX).f $(SIM_MODELS) -DFUNCTIONAL --timescale 1ns/1ps \
    --top mlse_tb --seed $(1) --threads $(THREADS) \
    > $(BUILD)/flow/sim/sim_$(1).log 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder of the level with its inputs one folder below, or in the real
# folder that a checker case gives, which also takes the reference's log.
# Nothing of the reference is left free: an x in it would fail the proof.
# $(1) level, $(2) netlist under check, $(3) sources, $(4) black boxes,
# $(5) name of the run's folder, $(6) run folder of a case
eq_dir     = $(realpath $(BUILD))/$(1)/$(2)
eq_folder  = $(or $(3),$(call eq_dir,$(1),$(2)))
eq_ref_log = $(if $(3),$(3)/ref.log,$(BUILD)/$(1)/logs/eq_ref.log)
eq_cmd = rm -rf $(call eq_folder,$(1),$(5),$(6)) && mkdir -p $(call eq_folder,$(1),$(5),$(6))/in && \
    $(GATESYN) ref --top $(1) -D $(LANES_DEFINE) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
      $(foreach box,$(4),--blackbox $(box)) \
      --remove-port scan_out \
      -o $(call eq_folder,$(1),$(5),$(6))/in/ref.v --findings $(call eq_folder,$(1),$(5),$(6))/in/ref.found $(3) \
      > $(call eq_ref_log,$(1),$(5),$(6)) 2>&1 && \
    perl -0pe 's/(module\s+\S+\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
      $(2) > $(call eq_folder,$(1),$(5),$(6))/in/net.v && \
    cp -r $(BUILD)/$(1)/synth/stages $(call eq_folder,$(1),$(5),$(6))/in/stages && \
    printf '%s\n' \
      "input_paths:" \
      "  - ['in/ref.v', 'in/ref.v.boxes']" \
      "  - ['in/net.v', 'in/ref.v.boxes']" \
      "verilog_design1_top: '$(1)'" \
      "verilog_design2_top: '$(1)'" \
      "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
      "mode: replace" \
      "coarse_cells: true" \
      "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_$(1)))]" \
      "constants: {scan_en: 0}" \
      "reset_cycles: 4" \
      "reset: {$(subst @, ,$(subst $(space),$(comma) ,$(foreach reset,$(EQ_RESETS_$(1)),$(reset):@0)))}" \
      $(EQ_EXTRA_$(1)) \
      "hints: ['in/stages']" \
      "budget_wall_s: $(EQ_WALL_S)" \
      "threads: $(THREADS)" \
      "report_json: 'report.json'" \
      "log_file: 'eqcheck.log'" \
      > $(call eq_folder,$(1),$(5),$(6))/job.yaml && \
    cd $(call eq_folder,$(1),$(5),$(6)) && $(EQCHECK) --config job.yaml > run.log 2>&1

# A checker case prints one line on its proof. A difference is the
# checker's exit 1 with that verdict in its report, an equal proof exits 0,
# and any other ending is no verdict and fails.
# $(1) level, $(2) netlist under check, $(3) sources, $(4) black boxes,
# $(5) run folder
eq_case_cmd = ( ended=0; ( $(call eq_cmd,$(1),$(2),$(3),$(4),,$(5)) ) || ended=$$?; \
    if [ $$ended -eq 0 ]; then echo "$(1): proved equal to the RTL"; \
    elif [ $$ended -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(5)/report.json; then \
      echo "FAIL $(1): differs from the RTL"; exit 1; \
    else echo "FAIL $(1): no verdict, exit $$ended, see $(5)"; exit 1; fi )
