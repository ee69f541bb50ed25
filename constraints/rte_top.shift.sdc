# ============================================================================
# rte_top.shift.sdc : top level, scan shift mode
# ============================================================================

set period_ns        50.0
set tester_ns        [expr {0.50 * $period_ns}]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_smp -period $period_ns [get_ports clk_smp]
create_clock -name clk_reg -period $period_ns [get_ports clk_reg]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Shift mode holds both scan controls high: every clock gate is open, each
# reset synchronizer passes its port straight through and the flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port groups
# ============================================================================
# Scan bits 0 to 38 belong to clk_smp chains and bit 39 to the clk_reg chain
set smp_scan_in  {}
set smp_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend smp_scan_in  "scan_in\[$bit\]"
    lappend smp_scan_out "scan_out\[$bit\]"
}
set smp_inputs  [get_ports [concat smp_ch* rmt_data* rmt_valid res_ready test_mode scan_en $smp_scan_in]]
set smp_outputs [get_ports [concat rmt_ready res_data* res_valid res_last $smp_scan_out]]
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[39]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[39]}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set smp_tester [at_mean_arrival clk_smp]
set reg_tester [at_mean_arrival clk_reg]

# ============================================================================
# Transition limit
# ============================================================================
# The functional mode's slope limit, since sign-off judges slopes in every mode
set_max_transition 0.60 [current_design]

# ============================================================================
# clk_smp ports
# ============================================================================
set_input_delay  {*}$smp_tester -max $tester_ns $smp_inputs
set_input_delay  {*}$smp_tester -min 0.0        $smp_inputs
set_output_delay {*}$smp_tester -max $tester_ns $smp_outputs
set_output_delay {*}$smp_tester -min 0.0        $smp_outputs

# ============================================================================
# clk_reg ports
# ============================================================================
set_input_delay  {*}$reg_tester -max $tester_ns $reg_inputs
set_input_delay  {*}$reg_tester -min 0.0        $reg_inputs
set_output_delay {*}$reg_tester -max $tester_ns $reg_outputs
set_output_delay {*}$reg_tester -min 0.0        $reg_outputs

# ============================================================================
# Resets
# ============================================================================
# In shift mode each reset drives its clears straight from the port. The
# tester holds both steady while shifting, so only a bound of one period is
# kept and the hold check is dropped.
set_max_delay $period_ns -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# rst_reg_n alike, held by the tester
set_max_delay $period_ns -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ============================================================================
# Register port crossings
# ============================================================================
# The tester runs both clocks at one period but no chain crosses domains, so
# the functional crossings stay asynchronous here too. Each keeps a bound of
# one period, and its hold check is dropped because the synchronizers, not
# the timer, settle it.
set_max_delay $period_ns -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_max_delay $period_ns -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]
