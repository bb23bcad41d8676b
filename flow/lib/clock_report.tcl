# =============================================================================
# clock_report.tcl -- insertion delay and skew per clock, one corner
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(CLOCK_CORNER)
load_stage 9_finish [list $corner]
read_spef $::build_dir/final.spef
set_propagated_clock [all_clocks]

# Skew between sinks is read without the constraints' derates, so that the
# figures are the tree's own
unset_timing_derate

set report [open $::report_dir/clock_$corner.rpt w]
puts $report "corner $corner, routed parasitics"
close $report

foreach clock {clk hclk} {
    set sinks [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"]
    report_clock_latency -clock $clock > $::report_dir/clock_${corner}_$clock.latency
    report_clock_skew -clock $clock > $::report_dir/clock_${corner}_$clock.skew

    # Sinks: register clock pins and the SRAM clock pins
    set arrivals {}
    set macro_sinks 0
    foreach pin [get_pins -hierarchical */clk -filter "direction == input"] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            lappend sinks $pin
            incr macro_sinks
        }
    }
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock $clock: no sink arrival found"
    }
    set arrivals [lsort -real $arrivals]
    set report [open $::report_dir/clock_$corner.rpt a]
    puts $report [format "clock %-4s  sinks %5d (macros %2d)  insertion min %6.1f  max %6.1f ps  skew %5.1f ps" \
                      $clock [llength $arrivals] $macro_sinks [lindex $arrivals 0] [lindex $arrivals end] \
                      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    close $report
}
puts [read_file $::report_dir/clock_$corner.rpt]
