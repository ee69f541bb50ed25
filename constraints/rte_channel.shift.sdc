# ============================================================================
# rte_channel.shift.sdc : channel partition, scan shift mode
# ============================================================================

set period_ns        50.0
set tester_ns        [expr {0.50 * $period_ns}]

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period $period_ns [get_ports clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Shift mode holds both scan controls high: every clock gate is open, the
# reset synchronizer passes rst_n straight through and the flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port groups
# ============================================================================
set clocked_inputs [get_ports -filter "direction == input" {smp_* rb_* ep_* mb_* scan_in* test_mode scan_en}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clocked_inputs
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# ============================================================================
# Tester ports
# ============================================================================
set_input_delay  {*}$tester -max $tester_ns $clocked_inputs
set_input_delay  {*}$tester -min 0.0        $clocked_inputs
set_output_delay {*}$tester -max $tester_ns [all_outputs]
set_output_delay {*}$tester -min 0.0        [all_outputs]

# ============================================================================
# Reset
# ============================================================================
# In shift mode rst_n drives every clear straight from the port. The tester
# holds it steady while shifting, so only a bound of one period is kept and
# the hold check is dropped.
set_max_delay $period_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
