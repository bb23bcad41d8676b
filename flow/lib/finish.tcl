# =============================================================================
# finish.tcl -- repair round, fill and the final database
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 8_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

source $block_dir/eco.tcl

# Fillers only: decaps placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF go out before extraction, which drops the
# router's patches.
save_stage 9_finish
write_def $build_dir/final.def

extract_for_timing $build_dir/final.spef
report_stage 9_finish
report_clock_skew >> $report_dir/9_finish.rpt
report_clock_latency >> $report_dir/9_finish.rpt
report_macro_hold_buffers $report_dir/9_finish.hold_buffers.rpt
report_design_figures $report_dir/9_finish.figures.rpt
