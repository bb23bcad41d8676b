# =============================================================================
# cone_paths.tcl -- worst paths through the new invalid terms
# =============================================================================
# One session per mode and corner, on sign-off's parasitics of the 1.3
# layout: the worst setup and hold path through each unit's new term.

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(CONE_CORNER)
set mode   $::env(CONE_MODE)
read_technology
read_corners [list $corner]
read_db $::env(CONE_DB)
read_spef $::env(CONE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set channel [open $::env(CONE_OUT) w]
puts $channel "# port check mode corner slack_ps startpoint endpoint"
for {set port 0} {$port < 4} {incr port} {
    set pin [get_pins -of_objects [get_nets eco3_p${port}_invalid] -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            error "ECO3: no $check path through eco3_p${port}_invalid"
        }
        puts $channel [format "%d %s %s %s %.1f %s %s" $port $check $mode $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
