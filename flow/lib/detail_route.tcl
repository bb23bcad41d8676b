# =============================================================================
# detail_route.tcl -- detailed routing on the global guides
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 7_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $report_dir/8_detail_route.drc.rpt

# A further call goes on from the wires left and may close the last knots.
for {set round 0} {$round < 3} {incr round} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer \
        -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set violations [llength [regexp -all -inline {violation type} [read_file $drc_report]]]
    }
    puts "detailed route round $round: $violations violations"
    if {$violations == 0} {
        break
    }
}

check_antennas -report_file $report_dir/8_detail_route.antenna.rpt

extract_for_timing $build_dir/8_detail_route.spef
report_stage 8_detail_route
save_stage 8_detail_route
