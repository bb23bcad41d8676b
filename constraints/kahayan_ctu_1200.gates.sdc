# =============================================================================
# kahayan_ctu_1200.gates.sdc -- reset gates of the commit handshake crossings
# =============================================================================

# Release 2.0 gates the request with the ahb_hresetn level and the
# acknowledge with the core reset, so that neither level leaves its domain
# before that domain's reset has acted. The speed grade's top files source
# this file after the mode file.

set reset_gated_request     [get_cells u_maint.u_req_sync.stage1_q*]
set reset_gated_acknowledge [get_cells u_ahb_slave.u_ack_sync.stage1_q*]
set core_reset_levels       [get_cells {u_reset_sync.sync_stage2_q* u_reset_sync.core_reset_n_q*}]

# -----------------------------------------------------------------------------
# Acknowledge gate, core reset to hclk
# -----------------------------------------------------------------------------

# The reset synchronizer's second stage and retiming flop gate the
# acknowledge ahead of its hclk synchronizer. Bounded by one core period,
# hold cut, as for the acknowledge itself.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_levels -to $reset_gated_acknowledge
set_false_path -hold -from $core_reset_levels -to $reset_gated_acknowledge

# -----------------------------------------------------------------------------
# Request gate, ahb_hresetn to clk
# -----------------------------------------------------------------------------

# ahb_hresetn enters the request synchronizer as a level that stays for at
# least two hclk edges. Its input delay alone (1.0 ns after hclk) is more
# than the crossing bound, and a late arrival only moves the clk edge that
# takes it, so the path is cut.
set_false_path -from [get_ports ahb_hresetn] -to $reset_gated_request

# -----------------------------------------------------------------------------
# Acknowledge gate, rst_n to hclk
# -----------------------------------------------------------------------------

# rst_n enters the acknowledge synchronizer as a level, hold cut as for the
# acknowledge. The bound counts from the clk edge of its input delay. In scan
# shift that delay is 20% of the 10 ns shift period, so there the path is
# timed over that period, as rst_n into the core-ready synchronizer is.
set_false_path -hold -from [get_ports rst_n] -to $reset_gated_acknowledge
if {$clk_period == $core_period} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated_acknowledge
}
