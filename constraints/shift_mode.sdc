# =============================================================================
# shift_mode.sdc -- scan shift mode constraints for sign-off
# =============================================================================

set here [file dirname [info script]]

# The speed grade's figures (core_period, request_budget, result_budget,
# crossing_bound) are set by the top file that sources this one.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period  10000.0
set hclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold   8.0 [get_clocks hclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# In scan shift every scan flop takes its scan input, every clock gate is held
# open and the core reset comes straight from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

source [file join $here environment.sdc]

# -----------------------------------------------------------------------------
# Ports, 20% of the period of their clock
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_frame   [at_mean_arrival clk]
set fabric_frame [at_mean_arrival hclk]

# Chains 0 to 18 hold clk flops, chain 19 the hclk flops. The tester drives
# rst_n as a clk input because it resets the core directly in this mode.
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set fabric_chain 19

set core_inputs [get_ports -filter "direction == input" {req* rsp* rst_n}]
set core_inputs [concat $core_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports -filter "direction == output" {req* rsp*}]
set core_outputs [concat $core_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]

set fabric_inputs [get_ports -filter "direction == input" ahb_*]
set fabric_inputs [concat $fabric_inputs [get_ports [format {scan_in[%d]} $fabric_chain]]]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set fabric_outputs [concat $fabric_outputs [get_ports [format {scan_out[%d]} $fabric_chain]]]

set_input_delay  {*}$core_frame   -max [expr {0.20 * $clk_period}]  $core_inputs
set_input_delay  {*}$core_frame   -min 0.0                          $core_inputs
set_output_delay {*}$core_frame   -max [expr {0.20 * $clk_period}]  $core_outputs
set_output_delay {*}$core_frame   -min 0.0                          $core_outputs
set_input_delay  {*}$fabric_frame -max [expr {0.20 * $hclk_period}] $fabric_inputs
set_input_delay  {*}$fabric_frame -min 0.0                          $fabric_inputs
set_output_delay {*}$fabric_frame -max [expr {0.20 * $hclk_period}] $fabric_outputs
set_output_delay {*}$fabric_frame -min 0.0                          $fabric_outputs

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

set reset_async_loads [get_cells {u_reset_sync.sync_stage1_q* u_reset_sync.sync_stage2_q*
                                  u_ahb_slave.u_ready_sync.stage1_q*}]

# rst_n still clears the reset synchronizer, whose output test_mode bypasses,
# and gates core ready ahead of an hclk synchronizer. Both paths stay
# asynchronous, so their hold and removal checks are cut as in the
# implementation constraints. Setup and recovery stay timed.
set_false_path -hold -from [get_ports rst_n] -to $reset_async_loads

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

source [file join $here crossings.sdc]
