# =============================================================================
# repair.tcl -- ECO 1 hold round on sign-off's parasitics
# =============================================================================
# The round times hold at the fast corner with sign-off's own extraction of
# the patched layout, so that the margin it repairs to is the margin that
# sign-off sees.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO_DIR)/eco_common.tcl

# The fast corner alone, with its parasitics read ahead of the constraints:
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, from the parasitics then
# loaded and over every corner loaded, as sign-off chooses it in its own
# session of one corner.
read_technology
read_corners {ff}
read_db $::env(ECO_START_DB)
read_spef -corner ff $::env(ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets in sign-off's own frame. The constraints count them from the
# register nearest the mean clock arrival, and the choice follows the
# session: in the flow's, a register some 2 ps earlier than sign-off's was
# taken on this layout. Sign-off's choice for each port is read back from
# its constraints of the fast corner, in ns.
set frames 0
foreach line [split [read_file $::env(ECO_SIGNOFF_SDC)] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock bound pin port]} {
        set_${direction}_delay [expr {$value * 1000.0}] -clock $clock -$bound -reference_pin [get_pins $pin] \
            [get_ports $port]
        incr frames
    }
}
if {$frames == 0} {
    error "ECO: no port budget in $::env(ECO_SIGNOFF_SDC)"
}

set stage [file rootname [file tail $::env(ECO_OUT_DB)]]
set report $report_dir/$stage.ports.rpt

# Worst hold slack from any input port
proc port_hold_slack {} {
    set worst 1e9
    set end ""
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set end "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list $worst $end]
}

# -----------------------------------------------------------------------------
# The two extractions, in one frame
# -----------------------------------------------------------------------------
lassign [port_hold_slack] port_hold port_end
extract_for_timing $build_dir/$stage.flow.spef
lassign [port_hold_slack] flow_port_hold flow_port_end
read_spef -corner ff $::env(ECO_SPEF_DIR)/FF.spef

set channel [open $report w]
puts $channel [format "before repair, FF hold from the ports: %.1f ps on sign-off's parasitics, %.1f ps on the flow's" \
    $port_hold $flow_port_hold]
puts $channel "    sign-off: $port_end"
puts $channel "    flow:     $flow_port_end"

set hold_slack [worst_slack -min]
puts $channel [format "before repair: hold %.1f ps (FF), margin %.1f ps" $hold_slack $hold_margin]

# -----------------------------------------------------------------------------
# Hold repair of what misses, on the new cells and new buffers only
# -----------------------------------------------------------------------------
set start [cell_snapshot]
if {$hold_slack < $hold_margin} {
    remove_fillers
    set free [dict create]
    foreach name [read_file $::env(ECO_NEW_CELLS)] {
        dict set free $name 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }

    global_route -start_incremental
    repair_hold $hold_margin
    place_new_cells $start
    release_held $held

    set nets [changed_nets $start]
    puts "ECO: [unroute_nets $nets] of [llength $nets] changed nets unrouted"
    global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
    route_rounds $report_dir/$stage.drc.rpt
    check_antennas -report_file $report_dir/$stage.antenna.rpt
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)

# Sign-off gives the figures after the round; the flow's extraction of the
# routed result stands beside them
extract_for_timing [file rootname $::env(ECO_OUT_DEF)].spef
lassign [port_hold_slack] after_port_hold after_port_end
puts $channel [format "after repair, FF hold from the ports on the flow's parasitics: %.1f ps" $after_port_hold]
puts $channel "    flow:     $after_port_end"
close $channel
report_stage $stage
report_design_figures $report_dir/$stage.figures.rpt
