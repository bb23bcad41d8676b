# =============================================================================
# spares.tcl -- the spare groups of the 1.2 plan, placed before the clock tree
# =============================================================================
# SPARE_PLAN names the plan of release 1.2 (spare/spare_plan.py): the cells
# of one group, its tie cell, the reach and the point of every group. Each
# group is created at its point, every spare input on the group's tie net,
# and the whole placement is legalized with the spares in it. The spares are
# then fixed and held from repair. The names are those of 1.2: spare_gNN_cMM,
# spare_gNN_tie0 and the net spare_gNN_tielo. The spare table goes to
# BUILD_DIR/spares.csv.

source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set spares {}
foreach group $spare_groups {
    lassign $group group_name x y
    set cells {}
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${group_name}_tie0]
    set net [odb::dbNet_create $block spare_${group_name}_tielo]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    lappend cells $tie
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
            lappend cells $inst
            incr index
        }
    }
    # The group's cells side by side from its point; legalizing moves them
    # and their neighbours onto free sites.
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {round($x * $units) + $offset}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
    lappend spares {*}$cells
}
global_connect
puts "SPARE: [llength $spare_groups] groups, [llength $spares] cells with their tie cells"

detailed_placement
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

# The spare table: instance, cell, group, place of the lower left corner
set channel [open $build_dir/spares.csv w]
puts $channel "instance,cell,group,x_um,y_um"
foreach inst $spares {
    regexp {^spare_(g\d+)_} [$inst getName] -> group_name
    lassign [$inst getLocation] lx ly
    puts $channel [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $group_name \
        [expr {$lx / double($units)}] [expr {$ly / double($units)}]]
}
close $channel
