# =============================================================================
# cts.tcl -- clock trees, then repair at SS and FF
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 5_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/clock.tcl
source $::env(FLOW_DIR)/lib/scan_reorder.tcl
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists
# only now: the constraints are read again over the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The reordered chains load other outputs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clock_skew >> $report_dir/6_cts.rpt
report_clock_latency >> $report_dir/6_cts.rpt
report_macro_hold_buffers $report_dir/6_cts.hold_buffers.rpt
save_stage 6_cts
