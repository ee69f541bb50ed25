# ============================================================================
# rte_top.func.sdc : top level, functional mode
# ============================================================================

set smp_period_ns    7.518
set reg_period_ns    25.0

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_smp -period $smp_period_ns [get_ports clk_smp]
create_clock -name clk_reg -period $reg_period_ns [get_ports clk_reg]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the scan controls low, which closes every clock gate's
# test enable and routes each reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port groups
# ============================================================================
set sample_inputs  [get_ports {smp_ch*}]
set stream_inputs  [get_ports {rmt_data* rmt_valid res_ready}]
set stream_outputs [get_ports {rmt_ready res_data* res_valid res_last}]
set reg_inputs     [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs    [get_ports {reg_ack reg_rdata*}]

# Scan bits 0 to 38 belong to clk_smp chains and bit 39 to the clk_reg chain
set smp_scan_in  {}
set smp_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend smp_scan_in  "scan_in\[$bit\]"
    lappend smp_scan_out "scan_out\[$bit\]"
}
set smp_test_inputs  [get_ports [concat test_mode scan_en $smp_scan_in]]
set smp_test_outputs [get_ports $smp_scan_out]
set reg_test_inputs  [get_ports {scan_in[39]}]
set reg_test_outputs [get_ports {scan_out[39]}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set reg_outside [at_mean_arrival clk_reg]

# ============================================================================
# Transition limit
# ============================================================================
# Slopes are held to 0.6 ns. Below that sign-off times 99% of stages within
# 20 ps of the layout flow, and above it increasingly later (48 ps at the
# 1.47 ns NAND4 output behind run T16's setup miss).
set_max_transition 0.60 [current_design]

# ============================================================================
# clk_smp interfaces
# ============================================================================
# Sample inputs from the adjacent front end
set_input_delay  {*}$smp_outside -max 3.4 $sample_inputs
set_input_delay  {*}$smp_outside -min 0.0 $sample_inputs

# Remote measurement and result streams
set_input_delay  {*}$smp_outside -max 3.8 $stream_inputs
set_input_delay  {*}$smp_outside -min 0.0 $stream_inputs
set_output_delay {*}$smp_outside -max 3.0 $stream_outputs
set_output_delay {*}$smp_outside -min 0.0 $stream_outputs

# ============================================================================
# clk_reg interface
# ============================================================================
set_input_delay  {*}$reg_outside -max 11.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $reg_inputs
set_output_delay {*}$reg_outside -max 11.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0  $reg_outputs

# ============================================================================
# Test ports
# ============================================================================
set smp_test_ns [expr {0.50 * $smp_period_ns}]
set reg_test_ns [expr {0.50 * $reg_period_ns}]

set_input_delay  {*}$smp_outside -max $smp_test_ns $smp_test_inputs
set_input_delay  {*}$smp_outside -min 0.0          $smp_test_inputs
set_output_delay {*}$smp_outside -max $smp_test_ns $smp_test_outputs
set_output_delay {*}$smp_outside -min 0.0          $smp_test_outputs
set_input_delay  {*}$reg_outside -max $reg_test_ns $reg_test_inputs
set_input_delay  {*}$reg_outside -min 0.0          $reg_test_inputs
set_output_delay {*}$reg_outside -max $reg_test_ns $reg_test_outputs
set_output_delay {*}$reg_outside -min 0.0          $reg_test_outputs

# ============================================================================
# Resets
# ============================================================================
# Both resets are asserted asynchronously and reach only the clears of their
# two-stage synchronizers. Their paths are bounded to one period of their own
# clock, and the hold check is dropped because the synchronizer settles the
# release.
set_max_delay $smp_period_ns -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# rst_reg_n alike, bounded to one clk_reg period
set_max_delay $reg_period_ns -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ============================================================================
# Register port crossings
# ============================================================================
# clk_smp and clk_reg are asynchronous. The only paths between them are the
# request, busy and acknowledge levels into two-stage synchronizers and the
# held address, data and read data, which are sampled only while the request
# or acknowledge is stable. Each such path is bounded to one clk_smp period so
# that the held data settles before it is sampled, and its hold check is
# dropped because the two clocks have no phase relation.
set_max_delay $smp_period_ns -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_max_delay $smp_period_ns -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]
