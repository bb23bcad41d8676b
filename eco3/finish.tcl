# =============================================================================
# finish.tcl -- ECO 3 database, parasitics and timing of the new paths
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO3_PATCH)

read_technology
read_corners {ss ff}
read_def $::env(ECO3_FINAL_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
check_antennas -report_file $report_dir/9_finish.antenna.rpt
if {[check_antennas] > 0} {
    error "ECO3: the changed nets break the antenna rule"
}

# The database goes out before extraction, which drops the router's patches
write_db $::env(ECO3_OUT_DB)

extract_for_timing $::env(ECO3_OUT_SPEF)
report_stage 9_finish

# Slew and capacitance limits, every pin of the block
report_check_types -max_slew -max_capacitance -violators > $report_dir/9_finish.limits.rpt
set limit_misses [llength [regexp -all -inline {VIOLATED} [read_file $report_dir/9_finish.limits.rpt]]]
puts "ECO3: $limit_misses slew or capacitance misses ([file tail $report_dir/9_finish.limits.rpt])"

# Worst path through each unit's new term, at each corner
set channel [open $report_dir/9_finish.eco3_paths.rpt w]
foreach corner {ss ff} {
    for {set port 0} {$port < 4} {incr port} {
        set pin [get_pins -of_objects [get_nets eco3_p${port}_invalid] -filter "direction == output"]
        set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0] slack]
        puts $channel [format "ECO3: port %d %s setup %8.1f hold %8.1f" $port $corner $setup $hold]
        puts [format "ECO3: port %d %s setup %8.1f hold %8.1f" $port $corner $setup $hold]
    }
}
for {set port 0} {$port < 4} {incr port} {
    puts $channel "\nport $port, through eco3_p${port}_invalid, ss"
    close $channel
    report_checks -through [get_nets eco3_p${port}_invalid] -path_delay max -corner ss \
        -fields {slew cap input fanout} -digits 1 >> $report_dir/9_finish.eco3_paths.rpt
    set channel [open $report_dir/9_finish.eco3_paths.rpt a]
}
close $channel
