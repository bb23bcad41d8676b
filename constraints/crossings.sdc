# =============================================================================
# crossings.sdc -- commit handshake crossings and initialization write data
# =============================================================================

# The bound on every crossing is one functional core period in all modes,
# crossing_bound, which the speed grade's top file sets.

set sram_write_data [get_pins -hierarchical *.u_sram/wd_in*]

# -----------------------------------------------------------------------------
# Commit request, hclk to clk
# -----------------------------------------------------------------------------

set commit_request      [get_cells u_ahb_slave.commit_req_q*]
set request_first_stage [get_cells u_maint.u_req_sync.stage1_q*]

# The request level enters clk through a two-flop synchronizer. The bound
# keeps the wire short so that the first stage has most of a cycle to
# resolve, and the hold check is cut because hclk and clk are unrelated.
set_max_delay $crossing_bound -ignore_clock_latency -from $commit_request -to $request_first_stage
set_false_path -hold -from $commit_request -to $request_first_stage

# -----------------------------------------------------------------------------
# Staging words, commit fields and inject bit, hclk to clk
# -----------------------------------------------------------------------------

set commit_held   [get_cells {u_ahb_slave.g_stage*.stage_q* u_ahb_slave.commit_type_q* u_ahb_slave.commit_bank_q*
                              u_ahb_slave.commit_row_q* u_ahb_slave.commit_inject_q*}]
set commit_takers [concat $sram_write_data [get_cells u_maint.*_q*]]

# These registers are written only while the handshake is idle, so they are
# stable whenever the maintenance unit or a bank write samples them. Their
# paths into clk are bounded by one core period and their hold checks are cut,
# which keeps hold buffers off the SRAM write-data pins.
set_max_delay $crossing_bound -ignore_clock_latency -from $commit_held -to $commit_takers
set_false_path -hold -from $commit_held -to $commit_takers

# -----------------------------------------------------------------------------
# Acknowledge and core ready, clk to hclk
# -----------------------------------------------------------------------------

set core_levels        [get_cells {u_maint.commit_ack_q* u_maint.init_zero_q*}]
set fabric_first_stage [get_cells {u_ahb_slave.u_ack_sync.stage1_q* u_ahb_slave.u_ready_sync.stage1_q*}]

# The acknowledge and the core-ready level each enter hclk through a two-flop
# synchronizer. Bounded to one core period, hold cut as for the request.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_levels -to $fabric_first_stage
set_false_path -hold -from $core_levels -to $fabric_first_stage

# -----------------------------------------------------------------------------
# Initialization write data, clk
# -----------------------------------------------------------------------------

# The initialization level forces every bank's write data to zero. It rises
# and falls only in cycles with no bank write, which an assertion in the
# maintenance unit checks, so its hold check to the write-data pins is cut.
# Setup stays timed.
set_false_path -hold -from [get_cells u_maint.init_zero_q*] -to $sram_write_data
