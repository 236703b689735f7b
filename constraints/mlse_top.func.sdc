# ============================================================================
# mlse_top.func.sdc
# Detector top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   7.30
set front_period  16.276
set fabric_period 10.0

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
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# rst_n is asserted asynchronously and released through the core's
# two-stage reset synchronizer, so it reaches only the clear pins of that
# synchronizer, the first stages of the synchronizers that take it into the
# fe_clk and hclk domains, and the synchronizer's test-mode bypass mux, where
# case analysis stops it, besides any antenna diode on its wire. The bound
# keeps the assertion within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fe_rst_n reaches only the front end's reset synchronizer with its bypass
# mux and the first stages of the synchronizers in the clk and hclk domains,
# in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Sample buffer pointers cross between fe_clk and clk in Gray code through
# three-stage synchronizers. Their bits must arrive within one core cycle of
# each other, so that a pointer is never read between two values.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# The register set crosses between hclk and clk by toggle request and
# acknowledge, with the data held while a transfer is pending. One core
# cycle bounds the data against the toggle that announces it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn reaches the core domain through the core's two-stage
# synchronizers (u_fabric_sync, u_config_cdc.u_fabric_reset_sync). It also
# clears the fabric end's request toggle at once, and the cleared toggle
# reaches the core's three-stage synchronizer from the same port under the
# same bound of one fabric cycle, longer than a core cycle. It can
# therefore arrive one clk edge ahead of the two-stage reset. The core then
# copies the registers' reset values, with no start, one cycle before the
# reset clears the copy, which is harmless. The core bound above would
# leave the port's wire across the die less than 0.7 ns once hclk's tree
# is built.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The overflow event crosses from fe_clk to hclk by toggle through a
# three-stage synchronizer. One fabric cycle bounds it. Nothing crosses the
# other way.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks hclk]
