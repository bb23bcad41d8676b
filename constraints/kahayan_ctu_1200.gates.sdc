# =============================================================================
# kahayan_ctu_1200.gates.sdc -- reset gates of the commit handshake crossings
# =============================================================================

# Release 2.0 gates the request with the ahb_hresetn level and the
# acknowledge with the core reset, so that neither level leaves its domain
# before that domain's reset has acted. The speed grade's top files source
# this file after the mode file.

# -----------------------------------------------------------------------------
# Request gate, ahb_hresetn to clk
# -----------------------------------------------------------------------------

set reset_gated_request [get_cells u_maint.u_req_sync.stage1_q*]

# ahb_hresetn enters the request synchronizer as a level. The bound counts
# from the hclk edge of its input delay, so it adds the AHB input budget
# (1.0 ns) to one core period. The hold check is cut as for the request.
set_max_delay [expr {1000.0 + $crossing_bound}] -ignore_clock_latency -from [get_ports ahb_hresetn] \
    -to $reset_gated_request
set_false_path -hold -from [get_ports ahb_hresetn] -to $reset_gated_request

# -----------------------------------------------------------------------------
# Acknowledge gate, core reset to hclk
# -----------------------------------------------------------------------------

set reset_gated_acknowledge [get_cells u_ahb_slave.u_ack_sync.stage1_q*]
set core_reset_levels       [get_cells {u_reset_sync.sync_stage2_q* u_reset_sync.core_reset_n_q*}]

# The reset synchronizer's second stage and retiming flop, and the rst_n
# pin, gate the acknowledge ahead of its hclk synchronizer. Bounded by one
# core period, hold cut, as for the acknowledge itself.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_levels -to $reset_gated_acknowledge
set_false_path -hold -from $core_reset_levels -to $reset_gated_acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated_acknowledge
set_false_path -hold -from [get_ports rst_n] -to $reset_gated_acknowledge
