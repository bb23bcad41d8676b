# =============================================================================
# eco.tcl -- kahayan_ctu repair round on the routed design
# =============================================================================
# Runs only where extracted timing misses setup or hold at a corner. The
# repairs move and add cells, so the touched nets are routed again from the
# wires that remain.

extract_for_timing $build_dir/9_finish.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "routed slack: setup %.1f, hold %.1f" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer
    extract_for_timing $build_dir/9_finish.spef
}
