# ============================================================================
# sky130.mk
# sky130 reference synthesis, gate-level runs and kit checks
# ============================================================================

BUILD       ?= build
THREADS     ?= 4
PYTHON      ?= python3
PDK_ROOT    ?= /opt/pdk
SIGNOFF_DIR ?= /opt/signoff
GATESYN     ?= gatesyn
POPPY       ?= poppy

SKY130_BUILD := $(BUILD)/sky130

# ----------------------------------------------------------------------------
# Kits
# ----------------------------------------------------------------------------
# Typical corner, because the memory macro is characterized there alone.
SKY130_HD        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_MACRO     := sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_LIBS      := $(SKY130_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                    $(SKY130_SRAM)/lib/$(SKY130_MACRO)_TT_1p8V_25C.lib
SKY130_TECH_LEF  := $(SKY130_HD)/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_LEFS      := $(SKY130_HD)/lef/sky130_fd_sc_hd.lef $(SKY130_SRAM)/lef/$(SKY130_MACRO).lef
SKY130_GATE      := sky130_fd_sc_hd__sdlclkp_1
SKY130_DONT_USE  := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* \
                    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell

IHP_CELLS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
IHP_LIBS         := $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
IHP_TECH_LEF     := $(IHP_CELLS)/lef/sg13g2_tech.lef
IHP_LEFS         := $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(foreach macro,$(IHP_MACROS),$(IHP_SRAM)/lef/$(macro).lef)
IHP_GATE         := sg13g2_slgcp_1
IHP_DONT_USE     := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON_PKG := rtl/common/mlse_pkg.sv
COMMON_RTL := $(COMMON_PKG) $(filter-out $(COMMON_PKG),$(sort $(wildcard rtl/common/*.sv)))
SKY130_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/sky130/*.sv))
IHP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/ihp/*.sv))

SKY130_NETLIST := $(SKY130_BUILD)/synth/netlist.v
IHP_NETLIST    := $(SKY130_BUILD)/ihp/synth/netlist.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The functional constraints name an IHP driving cell, so the sky130 run
# reads them without it and adds its own.
$(SKY130_BUILD)/mlse_top.func.sdc: constraints/mlse_top.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# $(1) output folder, $(2) Liberty, $(3) technology LEF, $(4) LEFs,
# $(5) barred cells, $(6) clock gate, $(7) sources, $(8) constraints
whole_synth_cmd = mkdir -p $(1)/synth && \
    env SYNTH_TOP=mlse_top SYNTH_WHOLE=1 SYNTH_OUT=$(1)/synth SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(2)" SYNTH_TECH_LEF=$(3) SYNTH_LEFS="$(4)" \
    SYNTH_DONT_USE="$(5)" SYNTH_CLOCK_GATE=$(6) SYNTH_RTL="$(7)" SYNTH_DEFINES="$(LANES_DEFINE)" \
    SYNTH_SDC="$(8)" SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
    $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1

$(SKY130_NETLIST): $(SKY130_RTL) tools/synth.tcl $(SKY130_BUILD)/mlse_top.func.sdc constraints/mlse_top.sky130.sdc
	$(call whole_synth_cmd,$(SKY130_BUILD),$(SKY130_LIBS),$(SKY130_TECH_LEF),$(SKY130_LEFS),\
	  $(SKY130_DONT_USE),$(SKY130_GATE),$(SKY130_RTL),$(SKY130_BUILD)/mlse_top.func.sdc constraints/mlse_top.sky130.sdc)

$(IHP_NETLIST): $(IHP_RTL) tools/synth.tcl constraints/mlse_top.func.sdc
	$(call whole_synth_cmd,$(SKY130_BUILD)/ihp,$(IHP_LIBS),$(IHP_TECH_LEF),$(IHP_LEFS),\
	  $(IHP_DONT_USE),$(IHP_GATE),$(IHP_RTL),constraints/mlse_top.func.sdc)

$(SKY130_BUILD)/synth/summary.rpt: $(SKY130_NETLIST) scripts/synth_summary.py
	$(PYTHON) scripts/synth_summary.py --kit sky130 --cells $(<D)/cells.rpt --results $(<D)/results.rpt -o $@

$(SKY130_BUILD)/ihp/synth/summary.rpt: $(IHP_NETLIST) scripts/synth_summary.py
	$(PYTHON) scripts/synth_summary.py --kit ihp --cells $(<D)/cells.rpt --results $(<D)/results.rpt -o $@

.PHONY: sky130-synth sky130-ihp-synth
sky130-synth:     $(SKY130_BUILD)/synth/summary.rpt
sky130-ihp-synth: $(SKY130_BUILD)/ihp/synth/summary.rpt

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------
# Each run takes a few seconds, so all of the bench's runs are taken.
GATESIM_TESTS ?= workload training overflow backpressure registers reset_core reset_fe \
                 reset_fabric reset_min reset_sweep midrun frames

SKY130_MODELS := $(SKY130_HD)/verilog/primitives.v $(SKY130_HD)/verilog/sky130_fd_sc_hd.v \
                 $(SKY130_BUILD)/models/$(SKY130_MACRO).v
IHP_MODELS    := $(IHP_CELLS)/verilog/sg13g2_udp.v $(IHP_CELLS)/verilog/sg13g2_stdcell.v \
                 $(IHP_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(IHP_SRAM)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The memory model prints every access, so the run takes a silenced copy.
$(SKY130_BUILD)/models/$(SKY130_MACRO).v: $(SKY130_SRAM)/verilog/$(SKY130_MACRO).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

GATESIM_BENCH := tb/mlse_tb_pkg.sv tb/mlse_tb_clocks.sv tb/mlse_tb_fabric.sv tb/mlse_tb.sv

# The sky130 cells run without their specify blocks. The IHP cells keep
# theirs, because the kit's clock gate and flip-flops take their inputs
# through the delayed copies that the timing checks drive.
# $(1) run folder, $(2) netlist, $(3) models and options, $(4) test
gatesim_cmd = mkdir -p $(1) && start=$$(date +%s.%N) && \
    if $(POPPY) sim --top mlse_tb --timescale 1ns/1ps --threads $(THREADS) --cache $(1)/cache \
         -D$(LANES_DEFINE) rtl/common/mlse_pkg.sv $(2) $(GATESIM_BENCH) $(3) +test=$(4) +print_decisions \
         > $(1)/$(4).log.run 2>&1; \
    then mv $(1)/$(4).log.run $(1)/$(4).log; \
    else mv $(1)/$(4).log.run $(1)/$(4).log.failed; echo "simulator failed: $(1)/$(4).log.failed"; exit 1; fi && \
    echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(1)/$(4).seconds

$(SKY130_BUILD)/gatesim/%.log: $(SKY130_NETLIST) $(SKY130_BUILD)/models/$(SKY130_MACRO).v $(GATESIM_BENCH)
	$(call gatesim_cmd,$(@D),$(SKY130_NETLIST),-DFUNCTIONAL -DUNIT_DELAY= -nospecify $(SKY130_MODELS),$*)

$(SKY130_BUILD)/ihp/gatesim/%.log: $(IHP_NETLIST) $(GATESIM_BENCH)
	$(call gatesim_cmd,$(@D),$(IHP_NETLIST),-DFUNCTIONAL $(IHP_MODELS),$*)

SKY130_GATE_LOGS := $(foreach test,$(GATESIM_TESTS),$(SKY130_BUILD)/gatesim/$(test).log)
IHP_GATE_LOGS    := $(foreach test,$(GATESIM_TESTS),$(SKY130_BUILD)/ihp/gatesim/$(test).log)

.PHONY: sky130-gatesim
sky130-gatesim: $(IHP_GATE_LOGS) $(SKY130_GATE_LOGS)
	@status=0; for log in $^; do \
	  if grep -qx 'BENCH PASS' $$log; then result=passed; else result=FAILED; status=1; fi; \
	  printf '  %-48s %-7s %6s s  %5s decisions\n' $$log $$result $$(cat $${log%.log}.seconds 2>/dev/null || echo -) \
	    $$(grep -c '^DECISION ' $$log); \
	done; exit $$status

# ----------------------------------------------------------------------------
# Decision streams
# ----------------------------------------------------------------------------
# The registers run transfers no decision, so it has no stream to compare.
STREAM_TESTS ?= $(filter-out registers,$(GATESIM_TESTS))

.PHONY: stream-compare check-stream-cases
stream-compare: $(foreach test,$(STREAM_TESTS),$(SKY130_BUILD)/ihp/gatesim/$(test).log $(SKY130_BUILD)/gatesim/$(test).log)
	@status=0; for test in $(STREAM_TESTS); do \
	  $(PYTHON) scripts/compare_streams.py $(SKY130_BUILD)/ihp/gatesim/$$test.log \
	    $(SKY130_BUILD)/gatesim/$$test.log || status=1; \
	done; exit $$status

# Every case under tests/cases/streams_* must fail the comparison.
check-stream-cases:
	@status=0; for case in tests/cases/streams_*; do \
	  echo "== $$case"; \
	  if $(PYTHON) scripts/compare_streams.py $$case/ihp.log $$case/sky130.log; then \
	    echo "   passed, but must fail"; status=1; \
	  else echo "   failed as it must"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Memory and clock-cell map
# ----------------------------------------------------------------------------
.PHONY: remap-check check-remap-cases
# Map check of this grade
REMAP_CHECK := $(PYTHON) scripts/remap_check.py --lanes $(LANES) --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST)

remap-check: $(IHP_NETLIST) $(SKY130_NETLIST)
	$(REMAP_CHECK) --table README.md

# Every table under tests/cases/remap_* must fail against the grade's netlists.
check-remap-cases: $(IHP_NETLIST) $(SKY130_NETLIST)
	@status=0; for case in tests/cases/remap_*; do \
	  echo "== $$case"; \
	  if $(REMAP_CHECK) --table $$case/README.md; then \
	    echo "   passed, but must fail"; status=1; \
	  else echo "   failed as it must"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# All of the reference
# ----------------------------------------------------------------------------
.PHONY: sky130-reference
sky130-reference: sky130-synth sky130-ihp-synth sky130-gatesim stream-compare remap-check \
                  check-stream-cases check-remap-cases
