# ============================================================================
# rte_channel.func.sdc : channel partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Port budget derivation
# ----------------------------------------------------------------------------
# Every partition port is registered at the partition edge. A path between a
# top register and a partition register is split 60% outside the partition
# and 40% inside, so each side of the partition edge sees the outside share
# as its port delay:
#
#   outside share   = 0.60 x 7.518 ns = 4.51 ns   (rb_*, ep_*, ms_*, mb_*, smp_*)
#   inside share    = 0.40 x 7.518 ns = 3.01 ns   (left for the partition)
#
# The test ports take half of the period, as the tester interface at the top
# does. Delays count from the mean clock arrival at the partition registers.

set period_ns        7.518
set outside_ns       [expr {0.60 * $period_ns}]
set test_ns          [expr {0.50 * $period_ns}]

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
# Functional mode holds the scan controls low, which closes every clock gate's
# test enable and routes the reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port groups
# ============================================================================
set functional_inputs  [get_ports -filter "direction == input"  {smp_* rb_* ep_* ms_* mb_*}]
set functional_outputs [get_ports -filter "direction == output" {smp_* rb_* ep_* ms_* mb_*}]
set test_inputs        [get_ports {test_mode scan_en scan_in*}]
set test_outputs       [get_ports {scan_out*}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $functional_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Functional ports
# ============================================================================
set_input_delay  {*}$outside -max $outside_ns $functional_inputs
set_input_delay  {*}$outside -min 0.0         $functional_inputs
set_output_delay {*}$outside -max $outside_ns $functional_outputs
set_output_delay {*}$outside -min 0.0         $functional_outputs

# ============================================================================
# Test ports
# ============================================================================
set_input_delay  {*}$outside -max $test_ns $test_inputs
set_input_delay  {*}$outside -min 0.0      $test_inputs
set_output_delay {*}$outside -max $test_ns $test_outputs
set_output_delay {*}$outside -min 0.0      $test_outputs

# ============================================================================
# Reset
# ============================================================================
# rst_n is asserted asynchronously and reaches only the clears of the reset
# synchronizer. Bound its path to one period, and drop the hold check because
# the synchronizer, not the timer, takes care of the release.
set_max_delay $period_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
