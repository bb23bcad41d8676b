# =============================================================================
# flow_mode.sdc -- implementation constraints, functional and shift together
# =============================================================================

set here [file dirname [info script]]

# The speed grade's figures (core_period, request_budget, result_budget,
# crossing_bound) are set by the top file that sources this one.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period  $core_period
set hclk_period 2500.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold   8.0 [get_clocks hclk]

# -----------------------------------------------------------------------------
# Environment and functional ports
# -----------------------------------------------------------------------------

source [file join $here environment.sdc]
source [file join $here interfaces.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# scan_en and test_mode carry no case analysis here, so that the scan paths,
# the open clock gates and the reset bypass are repaired at the functional
# periods and the shift mode closes with them.
set scan_enable [get_ports scan_en]
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$core_frame   -max [expr {0.20 * $clk_period}]  $test_inputs
set_input_delay {*}$core_frame   -min 0.0                          $test_inputs
set_input_delay {*}$fabric_frame -max [expr {0.20 * $hclk_period}] -add_delay $scan_enable
set_input_delay {*}$fabric_frame -min 0.0                          -add_delay $scan_enable

# scan_en feeds scan flops and clock gates of both domains. Each of its two
# input delays times only the loads of its own clock, since hclk and clk have
# no common edge to time the other pair against.
set_false_path -from [get_clocks clk]  -through $scan_enable -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is a clk input here so that its bypass to the core flops gets hold
# repair for shift mode.
set reset_input [get_ports rst_n]

set_input_delay {*}$core_frame -max [expr {0.20 * $clk_period}] $reset_input
set_input_delay {*}$core_frame -min 0.0                         $reset_input

set reset_async_loads [get_cells {u_reset_sync.sync_stage1_q* u_reset_sync.sync_stage2_q*
                                  u_ahb_slave.u_ready_sync.stage1_q*}]

# In functional mode rst_n is asynchronous. Its paths to the clear pins of the
# reset synchronizer and into the core-ready synchronizer are bounded by one
# core period with their hold and removal checks cut.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_input -to $reset_async_loads
set_false_path -hold -from $reset_input -to $reset_async_loads

# rst_n also closes the request and result ports through two gates. Here those paths are timed as clk paths from
# the input budget above, which is tighter than the functional bound.

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

source [file join $here crossings.sdc]
