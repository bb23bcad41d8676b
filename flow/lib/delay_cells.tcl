# =============================================================================
# delay_cells.tcl -- hold paths through delay and hold cells
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(DELAY_CORNER)
set mode   $::env(DELAY_MODE)
read_technology
read_corners [list $corner]
read_db $::env(DELAY_DB)

set ::clock_tree_built 1
read_sdc $::env(DELAY_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(DELAY_SPEF) ne ""} {
    read_spef $::env(DELAY_SPEF)
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# One line per cell: the worst hold path through its output
# -----------------------------------------------------------------------------
# Delay cells (HB*) wherever they stand, and buffers that hold repair named.
set channel [open $::env(DELAY_OUT) w]
puts $channel "# cell master mode corner slack startpoint endpoint"
foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && !([string match hold* $name] && [string match BUF* $master])} {
        continue
    }
    set pin   [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $channel [format "%s %s %s %s none - -" $name $master $mode $corner]
        continue
    }
    set path  [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s %s %s %s %.1f %s %s" $name $master $mode $corner \
        [get_property $path slack] $start $end]
}
close $channel
