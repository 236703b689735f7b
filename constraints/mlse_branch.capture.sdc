# ============================================================================
# mlse_branch.capture.sdc
# Diversity branch partition, scan capture mode
# ============================================================================

# ----------------------------------------------------------------------------
# Capture clock
# ----------------------------------------------------------------------------
# The tester pulses the clock at the 25 MHz shift rate for each capture.
set period 40.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold  0.05                    [get_clocks clk]

# Clock network slew limit (specification, section 5.6)
set_max_transition -clock_path 0.25 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds test_mode high and scan_en low for each capture, so the
# scan flip-flops take their functional inputs and the clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top keeps 60% of the capture period on every partition port, as in
# the other modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budget  [expr {0.60 * $period}]
set inputs  [get_ports {rst_n scan_in[*] cmd_* win_* seed_*}]
set outputs [get_ports {scan_out[*] contrib_*}]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0.0     $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0     $outputs
