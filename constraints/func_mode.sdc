# =============================================================================
# func_mode.sdc -- functional mode constraints for sign-off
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
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan shift off and takes the core reset from its
# synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Environment and ports
# -----------------------------------------------------------------------------

source [file join $here environment.sdc]
source [file join $here interfaces.sdc]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous. It reaches the clear pins of the reset synchronizer
# and the core-ready gate ahead of an hclk synchronizer, so it is bounded by
# one core period with its hold and removal checks cut.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rst_n also closes the request and result ports through two gates, ahead of
# the synchronized core reset. The bound less the output budget leaves the ports
# quiet at the attached logic within one core period of rst_n falling.
set quiet_ports [get_ports {req*_ready rsp*_valid}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $quiet_ports

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

source [file join $here crossings.sdc]
