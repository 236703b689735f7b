# ============================================================================
# mlse_top.capture.sdc
# Detector top level, scan capture mode
# ============================================================================

# ----------------------------------------------------------------------------
# Capture clock
# ----------------------------------------------------------------------------
# The tester pulses every clock port at the 25 MHz shift rate for a capture,
# each from a channel of its own. The three clocks keep their names, so that
# each domain's ports and crossings read as in the functional mode.
set core_period   40.0
set front_period  40.0
set fabric_period 40.0

create_clock -name clk    -period $core_period   [get_ports clk]
create_clock -name fe_clk -period $front_period  [get_ports fe_clk]
create_clock -name hclk   -period $fabric_period [get_ports hclk]

foreach {clock period} [list clk $core_period fe_clk $front_period hclk $fabric_period] {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold  0.05                    [get_clocks $clock]
}

# Clock network slew limit (specification, section 5.6)
set_max_transition -clock_path 0.25 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds test_mode high and scan_en low for each capture, so the
# resets bypass their synchronizers, the scan flip-flops take their
# functional inputs and the clock gates follow their functional enables.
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
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set front  [at_mean_arrival fe_clk]
set fabric [at_mean_arrival hclk]

# Functional ports keep their functional budgets, which the capture period
# covers many times over. The tester forces the inputs and strobes the
# outputs against the capture pulses of each port's clock.

# Samples, west edge
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$front -max 7.3 $samples
set_input_delay {*}$front -min 0.0 $samples

# Decisions, east edge
set_input_delay  {*}$core -max 4.75 [get_ports dec_ready]
set_input_delay  {*}$core -min 0.0  [get_ports dec_ready]
set_output_delay {*}$core -max 4.75 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {dec_valid dec_data[*]}]

# AHB-Lite, north edge
set fabric_inputs  [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay  {*}$fabric -max 5.0 $fabric_inputs
set_input_delay  {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 5.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Scan ports, each on the clock of its chain. The partitions' chains and
# the top's chains 32 to 45 run on the core clock, chain 46 on the front-end
# clock and chain 47 on the fabric clock, as the layout stitches them.
set scan_share 0.30
set scan_core {}
for {set chain 0} {$chain <= 45} {incr chain} { lappend scan_core $chain }
foreach {outside period chains} [list \
    $core   $core_period   $scan_core \
    $front  $front_period  {46} \
    $fabric $fabric_period {47}] {
    set delay   [expr {$scan_share * $period}]
    set inputs  [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
    set outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
    set_input_delay  {*}$outside -max $delay $inputs
    set_input_delay  {*}$outside -min 0.0    $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0    $outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core  -max 0.0 [get_ports rst_n]
set_input_delay {*}$core  -min 0.0 [get_ports rst_n]
set_input_delay {*}$front -max 0.0 [get_ports fe_rst_n]
set_input_delay {*}$front -min 0.0 [get_ports fe_rst_n]

# test_mode takes both resets straight from their ports past the
# synchronizers to every clear pin of their domains, and rst_n on to the
# partitions' reset inputs. Each also feeds the first stage of the
# synchronizers that take it into the other domains. The tester changes them
# only with the clocks stopped or between capture pulses, at least one shift
# period before the next pulse, so one shift period bounds them. The endpoints
# are left open (no -to), because the partitions' clear pins are inside
# them in flat timing and their reset inputs are the endpoints at this
# level.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The three trees are not balanced against each other (the core clock reaches
# its registers 1.0 to 1.4 ns after the other two at the slow corner), so a
# crossing that two pulses of one tester cycle launch and capture would race.
# The tester pulses one clock per capture cycle, or masks the flip-flops that
# receive a crossing, and a crossing launched by one pulse is taken at the
# next pulse of the receiving clock, one shift period or more later. The
# functional crossings therefore stay asynchronous, with a bound of one shift
# period and no hold check. Nothing crosses from hclk to fe_clk.
foreach {from to} {fe_clk clk clk fe_clk hclk clk clk hclk fe_clk hclk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
