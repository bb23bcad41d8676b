# =============================================================================
# patch_route.tcl -- ECO 1 cones placed and routed on the 1.0 layout
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO_DIR)/eco_common.tcl
source $::env(ECO_PATCH)

read_technology
read_corners {ss ff}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set start [cell_snapshot]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name to remove is not in the layout"
    }
    odb::dbInst_destroy $inst
}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}

foreach cell $eco_cells {
    lassign $cell name master_name x y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach pin $eco_pins {
    lassign $pin inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO: $inst_name/$pin_name or net $net_name is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Nets that the removed cells leave without pins
set dead_nets 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
global_connect
puts "ECO: [llength $eco_removed] cells removed, [llength $eco_cells] added, $dead_nets nets left without pins"

# -----------------------------------------------------------------------------
# Placement and electrical repair of the new cells
# -----------------------------------------------------------------------------
place_new_cells $start
set held [hold_unchanged $start [changed_nets $start $eco_touched_nets]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
place_new_cells $start
release_held $held
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set nets [changed_nets $start $eco_touched_nets]
puts "ECO: [unroute_nets $nets] of [llength $nets] changed nets unrouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_global_route.congestion.rpt
set violations [route_rounds $report_dir/eco_detail_route.drc.rpt]

# Long rerouted nets can break the antenna rule again
check_antennas -report_file $report_dir/eco_antenna.rpt
if {[check_antennas] > 0} {
    repair_antennas
    place_new_cells $start
    global_route -start_incremental
    global_route -end_incremental
    set violations [route_rounds $report_dir/eco_detail_route.drc.rpt]
    check_antennas -report_file $report_dir/eco_antenna.rpt
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# The cells that later rounds may resize
set channel [open [file rootname $::env(ECO_OUT_DB)].new_cells w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)

extract_for_timing [file rootname $::env(ECO_OUT_DB)].spef
report_stage [file rootname [file tail $::env(ECO_OUT_DB)]]
