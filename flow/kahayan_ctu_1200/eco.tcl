# =============================================================================
# eco.tcl -- kahayan_ctu repair round on the routed design, release 2.0
# =============================================================================
# Runs only where extracted timing misses setup, or the hold margin, at a
# corner. Hold repair before routing leaves its ends at the margin on
# estimated wires, and a few fall below it once extracted. The repairs move
# and add cells, so the touched nets are routed again from the wires that
# remain.

# Sign-off reads hold at FF on the request port paths up to 6 ps below this
# session (run 25: 5.1 ps here, -0.8 ps in sign-off, from req3_offset[2]),
# so the routed round of 2.0 repairs hold to 12 ps.
set hold_margin 12.0

extract_for_timing $build_dir/9_finish.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "routed slack: setup %.1f, hold %.1f" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < $hold_margin} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_slack < $hold_margin} {
        repair_hold $hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer
    extract_for_timing $build_dir/9_finish.spef
}
