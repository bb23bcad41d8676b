# =============================================================================
# spare_place.tcl -- spare-cell groups placed and tied on the routed 1.1 layout
# =============================================================================
# SPARE_PLAN is the plan that spare/spare_plan.py writes: the cells of one
# group, its tie cell and the point of every group. Every 1.1 cell is locked
# while the spares are legalized on free sites near their group's point;
# the fill is taken out first and put back at the end. Only the tie nets are
# new, and they are routed incrementally.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO_DIR)/eco_common.tcl
source $::env(SPARE_PLAN)

read_technology
read_corners {ss ff}
read_db $::env(SPARE_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set start [cell_snapshot]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Spare cells and their tie nets
# -----------------------------------------------------------------------------
# Names: spare_gNN_cMM for the spares of group NN, spare_gNN_tie0 for its
# tie cell and spare_gNN_tielo for the net that ties every spare input.
set spares {}
foreach group $spare_groups {
    lassign $group group_name x y
    set location [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${group_name}_tie0]
    set net [odb::dbNet_create $block spare_${group_name}_tielo]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    lappend spares $tie
    set index 0
    foreach entry $spare_group_cells {
        lassign $entry master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "SPARE: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_c%02d" $group_name $index]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net
                }
            }
            lappend spares $inst
            incr index
        }
    }
    foreach inst [lrange $spares end-$index end] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}
global_connect
puts "SPARE: [llength $spare_groups] groups, [llength $spares] cells with their tie cells"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place_new_cells $start
check_placement -verbose

set moved 0.0
foreach inst $spares {
    regexp {^spare_(g\d+)_} [$inst getName] -> group_name
    set point [lsearch -inline -index 0 $spare_groups $group_name]
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx / double($units) - [lindex $point 1]) + abs($ly / double($units) - [lindex $point 2])}]
    set moved [expr {max($moved, $distance)}]
}
puts [format "SPARE: farthest spare %.1f um from its group's point" $moved]

foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Routing of the tie nets
# -----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/spare_global_route.congestion.rpt
set violations [route_rounds $report_dir/spare_detail_route.drc.rpt]

check_antennas -report_file $report_dir/spare_antenna.rpt
if {[check_antennas] > 0} {
    error "SPARE: the tie nets break the antenna rule"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# The spare table: instance, cell, group, place of the lower left corner
set channel [open [file rootname $::env(SPARE_OUT_DB)].spares.csv w]
puts $channel "instance,cell,group,x_um,y_um"
foreach inst $spares {
    regexp {^spare_(g\d+)_} [$inst getName] -> group_name
    lassign [$inst getLocation] lx ly
    puts $channel [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $group_name \
        [expr {$lx / double($units)}] [expr {$ly / double($units)}]]
}
close $channel

set channel [open [file rootname $::env(SPARE_OUT_DB)].new_cells w]
foreach inst $spares {
    puts $channel [$inst getName]
}
close $channel

write_db $::env(SPARE_OUT_DB)
write_def $::env(SPARE_OUT_DEF)
extract_for_timing $::env(SPARE_OUT_SPEF)
report_stage [file rootname [file tail $::env(SPARE_OUT_DB)]]
puts "SPARE: $violations routing violations"
