# ============================================================================
# margins.mk
# Schedule margins measured in the main testbench
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
POPPY   ?= poppy
THREADS ?= 4

MARGIN_DIR     := $(BUILD)/margins
MARGIN_TESTS   := workload training overflow backpressure registers reset_core reset_fe \
                  reset_fabric reset_min reset_sweep midrun frames
MARGIN_MONITOR := tb/mlse_schedule_monitor.sv tb/mlse_schedule_bind.sv

# Least margins of the specification, sections 3.3, 3.4 and 4.3, by lanes
MARGIN_LEAST_4 := tap_write_read=16 hold_fields=16 hold_taps=17 hold_symbols=32 \
                  hold_next_symbol=0 traceback_slack=74
MARGIN_LEAST_8 := tap_write_read=9 hold_fields=0 hold_taps=1 hold_symbols=16 \
                  hold_next_symbol=0 traceback_slack=5

margin_check = $(PYTHON) scripts/schedule_margins.py --lanes $(1) $(addprefix --least ,$(MARGIN_LEAST_$(1)))

# $(1) log, $(2) plusargs
margin_sim = $(POPPY) sim -f tb/mlse_tb$(GRADE_SUFFIX).f $(MARGIN_MONITOR) $(SIM_MODELS) \
    -DFUNCTIONAL --timescale 1ns/1ps --top mlse_tb --seed 1 --threads $(THREADS) $(2) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Margins over the main testbench's runs
# ----------------------------------------------------------------------------
# Every run goes to the end, and the checker judges the logs either way.
.PHONY: margins
margins:
	@mkdir -p $(MARGIN_DIR); status=0; \
	for test in $(MARGIN_TESTS); do \
	  code=0; $(call margin_sim,$(MARGIN_DIR)/$$test.log,+test=$$test) || code=$$?; \
	  echo "  $$test: exit $$code"; [ $$code -eq 0 ] || status=1; \
	done; \
	$(call margin_check,$(LANES)) $(foreach test,$(MARGIN_TESTS),$(MARGIN_DIR)/$(test).log) \
	  | tee $(MARGIN_DIR)/verdict.txt && exit $$status

# ----------------------------------------------------------------------------
# Schedule assertions of the RTL
# ----------------------------------------------------------------------------
# The monitor upsets one register of a partition on request, and the run
# must then end with exit 1 and the assertion's message.
MARGIN_FAULTS            := write_read slot_rule holding
MARGIN_MESSAGE_write_read := read before its write
MARGIN_MESSAGE_slot_rule  := loaded before the last fetch of its group
MARGIN_MESSAGE_holding    := changed its group fields without a load

.PHONY: margins-faults
margins-faults:
	@mkdir -p $(MARGIN_DIR); status=0; \
	$(foreach fault,$(MARGIN_FAULTS), \
	  log=$(MARGIN_DIR)/fault_$(fault).log; code=0; \
	  $(call margin_sim,$$log,+test=workload +schedule_fault=$(fault)) || code=$$?; \
	  if [ $$code -eq 1 ] && grep -q '$(MARGIN_MESSAGE_$(fault))' $$log; then \
	    echo "  $(fault): exit 1, $$(grep -m1 '$(MARGIN_MESSAGE_$(fault))' $$log)"; \
	  else echo "  $(fault): exit $$code without the assertion '$(MARGIN_MESSAGE_$(fault))'"; status=1; fi;) \
	exit $$status

# ----------------------------------------------------------------------------
# Checker cases
# ----------------------------------------------------------------------------
.PHONY: margins-cases
margins-cases:
	$(call run_cases,$(wildcard tests/cases/margins_*),$(call margin_check,8) $$case/*.log)
