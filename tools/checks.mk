# ============================================================================
# checks.mk
# Flat timing and scan shift checks of both levels
# ============================================================================

CHECKS := $(BUILD)/checks

level_env = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The routed netlists and the sign-off parasitics are taken once all of them
# exist. Until then the placed netlists are timed with parasitics estimated
# from the placement, which every report line names.
FLAT_CORNERS := slow fast
FLAT_MODES   := func shift capture
FLAT         := $(CHECKS)/flat

SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C

FINAL_NETLIST = $(BUILD)/$(1)/final/final.v
SIGNOFF_SPEF  = $(BUILD)/signoff/$(1)/parasitics/$(SPEF_CORNER_$(2)).spef

FLAT_FINAL_FILES := $(foreach level,mlse_branch mlse_top,$(call FINAL_NETLIST,$(level)) \
    $(foreach corner,$(FLAT_CORNERS),$(call SIGNOFF_SPEF,$(level),$(corner))))
FLAT_PARASITICS ?= $(if $(filter $(words $(FLAT_FINAL_FILES)),$(words $(wildcard $(FLAT_FINAL_FILES)))),extracted,placed)

ifeq ($(FLAT_PARASITICS),extracted)
flat_netlist = $(call FINAL_NETLIST,$(1))
flat_spef    = $(call SIGNOFF_SPEF,$(1),$(2))
else
flat_netlist = $(BUILD)/$(1)/6_place.v
flat_spef    = $(FLAT)/placed/$(1).$(2).spef
endif

# $(1) level, $(2) corner
define placed_spef_rule
$(FLAT)/placed/$(1).$(2).spef: $(BUILD)/$(1)/6_place.odb flow/placed_spef.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call level_env,$(1)) CORNER=$(2) SPEF_OUT=$$@ \
	  $$(LAYPNR) -threads $$(THREADS) -no_splash -exit \
	  -log $$(@D)/$(1).$(2).log flow/placed_spef.tcl > /dev/null || { rm -f $$@; exit 1; }
endef

# $(1) corner, $(2) mode
define flat_rule
$(FLAT)/$(FLAT_PARASITICS)/$(1).$(2).rpt: $(call flat_netlist,mlse_branch) $(call flat_netlist,mlse_top) \
    $(call flat_spef,mlse_branch,$(1)) $(call flat_spef,mlse_top,$(1)) \
    flow/flat_timing.tcl flow/top_registers.tcl flow/common.tcl constraints/mlse_top.$(2).sdc
	@mkdir -p $$(@D)
	rm -f $$@ $$@.paths
	$$(call level_env,mlse_top) CORNER=$(1) MODE=$(2) PARASITICS=$(FLAT_PARASITICS) REPORT=$$@ \
	  PARTITION_NETLIST=$(call flat_netlist,mlse_branch) TOP_NETLIST=$(call flat_netlist,mlse_top) \
	  PARTITION_SPEF=$(call flat_spef,mlse_branch,$(1)) TOP_SPEF=$(call flat_spef,mlse_top,$(1)) \
	  $$(LAYPNR) -threads $$(THREADS) -no_splash -exit \
	  -log $$(@D)/$(1).$(2).log flow/flat_timing.tcl > /dev/null || { rm -f $$@; exit 1; }
endef

$(foreach level,mlse_branch mlse_top,$(foreach corner,$(FLAT_CORNERS),\
    $(eval $(call placed_spef_rule,$(level),$(corner)))))
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
    $(eval $(call flat_rule,$(corner),$(mode)))))

FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
    $(FLAT)/$(FLAT_PARASITICS)/$(corner).$(mode).rpt))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_timing_check.py --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" \
	  --parasitics $(FLAT_PARASITICS) $^ | tee $(FLAT)/$(FLAT_PARASITICS)/verdict.txt

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The stitched netlists by default, SCAN_STAGE=final for the routed ones.
# The chain lists written at stitching hold for every later stage.
SCAN_STAGE ?= 5_stitch
SCAN       := $(CHECKS)/scan/$(SCAN_STAGE)

scan_netlist = $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/$(1)/final/final.v,$(BUILD)/$(1)/$(SCAN_STAGE).v)
scan_chains  = $(BUILD)/$(1)/reports/scan_chains.txt

# $(1) run folder, $(2) defines, $(3) netlists
scan_sim_cmd = mkdir -p $(1) && rm -f $(1)/sim.log && \
    $(POPPY) sim --top mlse_scan_tb --timescale 1ns/1ps --threads $(THREADS) --cache $(1)/cache \
    -DFUNCTIONAL -D$(LANES_DEFINE) $(2) $(SIM_MODELS) $(3) tb/mlse_scan_tb.sv > $(1)/sim.log 2>&1

# The checker runs even when the simulator fails, so that its verdict
# tells which chains were lost.
.PHONY: scan-shift-branch
scan-shift-branch: $(call scan_netlist,mlse_branch) $(call scan_chains,mlse_branch) tb/mlse_scan_tb.sv
	@status=0; $(call scan_sim_cmd,$(SCAN)/mlse_branch,-DSCAN_BRANCH,$(call scan_netlist,mlse_branch)) || status=$$?; \
	$(PYTHON) scripts/scan_check.py --log $(SCAN)/mlse_branch/sim.log --level mlse_branch \
	  --chains $(call scan_chains,mlse_branch) | tee $(SCAN)/mlse_branch/verdict.txt && exit $$status

.PHONY: scan-shift-top
scan-shift-top: $(call scan_netlist,mlse_branch) $(call scan_netlist,mlse_top) \
    $(call scan_chains,mlse_branch) $(call scan_chains,mlse_top) tb/mlse_scan_tb.sv
	@status=0; $(call scan_sim_cmd,$(SCAN)/mlse_top,,$(call scan_netlist,mlse_branch) $(call scan_netlist,mlse_top)) || status=$$?; \
	$(PYTHON) scripts/scan_check.py --log $(SCAN)/mlse_top/sim.log --level mlse_top \
	  --chains $(call scan_chains,mlse_top) --partition-chains $(call scan_chains,mlse_branch) \
	  | tee $(SCAN)/mlse_top/verdict.txt && exit $$status

# The partition's chain 3 loses its 201st flip-flop in a copy of the
# netlist, which the run must find as a chain one too short.
SCAN_CUT := $(CHECKS)/scan/cut

.PHONY: scan-shift-cut
scan-shift-cut: $(call scan_netlist,mlse_branch) $(call scan_chains,mlse_branch) tb/mlse_scan_tb.sv
	@mkdir -p $(SCAN_CUT)
	$(PYTHON) scripts/cut_scan_chain.py --netlist $(call scan_netlist,mlse_branch) \
	  --chains $(call scan_chains,mlse_branch) --chain 3 --position 200 --out $(SCAN_CUT)/mlse_branch.v
	$(call scan_sim_cmd,$(SCAN_CUT),-DSCAN_BRANCH,$(SCAN_CUT)/mlse_branch.v)
	@if $(PYTHON) scripts/scan_check.py --log $(SCAN_CUT)/sim.log --level mlse_branch \
	    --chains $(call scan_chains,mlse_branch) > $(SCAN_CUT)/verdict.txt; then \
	  cat $(SCAN_CUT)/verdict.txt; echo "cut chain: passed, but must fail"; exit 1; fi; \
	grep '^FAIL' $(SCAN_CUT)/verdict.txt; \
	if grep -qx 'FAIL chain 3: too short by 1' $(SCAN_CUT)/verdict.txt; then \
	  echo "cut chain: failed as it must"; else echo "cut chain: failed for another reason"; exit 1; fi

# ----------------------------------------------------------------------------
# Checker cases
# ----------------------------------------------------------------------------
# A case with an empty expected.txt must pass. Every other case must fail
# with each line of its expected.txt among the checker's messages.
# $(1) case folders, $(2) checker command, which reads $$case
define run_cases
@[ -n "$(strip $(1))" ] || { echo "no checker cases found"; exit 1; }
@mkdir -p $(CHECKS)/cases; status=0; for case in $(1); do \
  out=$(CHECKS)/cases/$${case##*/}.out; echo "== $$case"; \
  if $(2) > $$out 2>&1; then verdict=passed; else verdict=failed; fi; \
  { grep '^FAIL' $$out || true; } | sed 's/^/   /'; \
  if [ ! -f $$case/expected.txt ]; then echo "   no expected.txt"; status=1; \
  elif [ ! -s $$case/expected.txt ]; then \
    if [ $$verdict = passed ]; then echo "   passed as it must"; \
    else echo "   failed, but must pass"; status=1; fi; \
  elif [ $$verdict = passed ]; then echo "   passed, but must fail"; status=1; \
  elif grep -vxF -f $$out $$case/expected.txt > $$out.lacks; then \
    sed 's/^/   lacks: /' $$out.lacks; status=1; \
  else echo "   failed as it must"; fi; \
done; exit $$status
endef

.PHONY: flat-timing-cases
flat-timing-cases:
	$(call run_cases,$(wildcard tests/cases/flat_timing_*),$(PYTHON) scripts/flat_timing_check.py \
	  --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" $$case/*.rpt)

.PHONY: scan-shift-cases
scan-shift-cases:
	$(call run_cases,$(wildcard tests/cases/scan_*),$(PYTHON) scripts/scan_check.py --log $$case/sim.log \
	  --level mlse_top --chains $$case/top_chains.txt --partition-chains $$case/branch_chains.txt)

.PHONY: checks-cases
checks-cases: flat-timing-cases clock-slew-cases scan-shift-cases
