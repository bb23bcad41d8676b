# =============================================================================
# global_route.tcl -- global routing and repair on routed estimates
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_global_route.congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved cells: route again around them
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/7_global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage 7_global_route
save_stage 7_global_route
