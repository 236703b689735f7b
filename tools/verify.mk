# ============================================================================
# verify.mk
# Four-state runs of the RTL and the netlist
# ============================================================================

BUILD    ?= build
PDK_ROOT ?= /opt/pdk
PYTHON   ?= python3
POPPY    ?= poppy
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
XCHECK_DIR      := $(BUILD)/xcheck
XCHECK_BENCH    := tb/mlse_tb_pkg.sv tb/mlse_tb_clocks.sv tb/mlse_tb_fabric.sv tb/mlse_xcheck_tb.sv
XCHECK_RTL      := $(shell grep '^rtl/' tb/rtl.f)
XCHECK_ROUTED   := $(BUILD)/mlse_top/final/final.v $(BUILD)/mlse_branch/final/final.v
XCHECK_SYNTH    := $(BUILD)/mlse_top/synth/netlist.v $(BUILD)/mlse_branch/synth/netlist.v
XCHECK_FIXTURE  := tests/cases/xcheck_unknown.log

XCHECK_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

XCHECK_SIM = $(POPPY) sim +define+FUNCTIONAL +define+$(LANES_DEFINE) --threads 3 --top mlse_xcheck_tb --seed 1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: xcheck xcheck-fixture xcheck-rtl xcheck-netlist xcheck-synth

xcheck: xcheck-fixture xcheck-rtl xcheck-synth xcheck-netlist

# The log check must reject a run with unknown outputs
xcheck-fixture:
	@if $(PYTHON) scripts/xcheck.py $(XCHECK_FIXTURE); then \
	  echo "xcheck: the log check passed $(XCHECK_FIXTURE)"; exit 1; fi

# The simulator's own status is kept, and the log is judged either way
xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	status=0; $(XCHECK_SIM) $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/rtl.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/xcheck.py $(XCHECK_DIR)/rtl.log && exit $$status

# $(1) log name, $(2) netlists of both levels
define xcheck_netlist
	@mkdir -p $(XCHECK_DIR)
	@for netlist in $(2); do \
	  test -f $$netlist || { echo "xcheck: no netlist $$netlist"; exit 1; }; done
	status=0; $(XCHECK_SIM) -nospecify $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	$(PYTHON) scripts/xcheck.py $(XCHECK_DIR)/$(1).log && exit $$status
endef

# Sign-off runs the routed netlists. They hold no fill cells, which stand
# in the DEF only, and the kit's models cover every other cell in them.
xcheck-netlist:
	$(call xcheck_netlist,routed,$(XCHECK_ROUTED))

xcheck-synth:
	$(call xcheck_netlist,synth,$(XCHECK_SYNTH))
