# =============================================================================
# spares.tcl -- the spare groups of the plan, placed before the clock tree
# =============================================================================
# SPARE_PLAN names the plan that spare/spare_plan.py writes with the rules
# of release 1.2: the cells of one group, its tie cell, the reach and the
# point of every group. Each
# group is created with every spare input on the group's tie net and set in
# the row of its point, centred on it and fixed; the other cells are
# legalized around the groups, and the spares are held from repair. The names are those of 1.2: spare_gNN_cMM,
# spare_gNN_tie0 and the net spare_gNN_tielo. The spare table goes to
# BUILD_DIR/spares.csv.

source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set groups {}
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
    lappend groups [list $group_name $x $y $cells]
    lappend spares {*}$cells
}

# Each group goes into the row that holds its point, centred on it, and what
# does not fit there into the rows next to it, above and below in turn, each
# row's part centred on the point as well, so that the mean of the cells'
# centres, from which the floorplan check measures the reach, stays at the
# point. A part takes the free stretch of its row segment nearest the point,
# between fixed cells (taps) and the groups placed before, and is no wider
# than twice the room on the point's nearer side. The spares are
# then fixed, and the other cells are legalized around them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [lindex [lindex $rows 0] 3]
set row_height [expr {$row_height - [lindex [lindex $rows 0] 1]}]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The row segment at height y that holds x, or the nearest one at that height
proc row_segment {x y} {
    set best {}
    set best_distance 1e18
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$y < $ry0 || $y >= $ry1} {
            continue
        }
        set distance [expr {$x < $rx0 ? $rx0 - $x : ($x > $rx1 ? $x - $rx1 : 0)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $row
        }
    }
    return $best
}

# Free stretches of a row segment, fixed cells and placed groups taken out
proc free_stretches {segment} {
    lassign $segment rx0 ry0 rx1 ry1
    set cuts {}
    foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $ry1 && $ry0 < $by1 && $bx0 < $rx1 && $rx0 < $bx1} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set stretches {}
    set from $rx0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $from} {
            lappend stretches [list $from $cx0]
        }
        set from [expr {max($from, $cx1)}]
    }
    if {$from < $rx1} {
        lappend stretches [list $from $rx1]
    }
    return $stretches
}

foreach group $groups {
    lassign $group group_name x y cells
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set left $cells
    for {set turn 0} {$turn < 16 && [llength $left] > 0} {incr turn} {
        # rows 0, +1, -1, +2, -2 ... from the point's row
        set shift [expr {($turn + 1) / 2 * ($turn % 2 ? 1 : -1)}]
        set segment [row_segment $px [expr {$py + $shift * $row_height}]]
        if {$segment eq ""} {
            continue
        }
        lassign $segment rx0 ry0 rx1 ry1 site orient
        set best {}
        set best_distance 1e18
        foreach stretch [free_stretches $segment] {
            lassign $stretch sx0 sx1
            set distance [expr {$px < $sx0 ? $sx0 - $px : ($px > $sx1 ? $px - $sx1 : 0)}]
            if {$distance < $best_distance && $sx1 - $sx0 >= [[[lindex $left 0] getMaster] getWidth]} {
                set best_distance $distance
                set best $stretch
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best sx0 sx1
        # A part no wider than twice the room on the point's nearer side, so
        # that it can be centred on the point
        set room [expr {$sx1 - $sx0}]
        if {$px > $sx0 && $px < $sx1} {
            set room [expr {min($room, 2 * min($px - $sx0, $sx1 - $px))}]
        }
        set part {}
        set width 0
        set centres 0.0
        foreach inst $left {
            set w [[$inst getMaster] getWidth]
            if {$width + $w > $room} {
                break
            }
            set centres [expr {$centres + $width + $w / 2.0}]
            incr width $w
            lappend part $inst
        }
        if {[llength $part] == 0} {
            continue
        }
        set left [lrange $left [llength $part] end]
        set ideal [expr {$px - $centres / [llength $part]}]
        set start [expr {$rx0 + round(($ideal - $rx0) / double($site)) * $site}]
        set start [expr {max($start, $sx0 + (($rx0 - $sx0) % $site + $site) % $site)}]
        if {$start + $width > $sx1} {
            set start [expr {$sx1 - $width - (($sx1 - $width - $rx0) % $site)}]
        }
        set offset 0
        foreach inst $part {
            $inst setOrient $orient
            $inst setLocation [expr {$start + $offset}] $ry0
            $inst setPlacementStatus FIRM
            incr offset [[$inst getMaster] getWidth]
        }
        lappend ::fixed_boxes [list $start $ry0 [expr {$start + $width}] $ry1]
    }
    if {[llength $left] > 0} {
        error "SPARE: no room near the point of group $group_name"
    }
}
global_connect
puts "SPARE: [llength $spare_groups] groups, [llength $spares] cells with their tie cells"

# -----------------------------------------------------------------------------
# Rows beyond reach
# -----------------------------------------------------------------------------
# The plan's grid covers the core with a reach of spare_reach, spare_zone_reach
# in the centre zone, measured from a cell's centre to the centre of its
# nearest group. Where a row's stretch lies beyond that reach (less a margin
# for the half width of a cell), it gets a placement blockage, so that the
# legalizer and every later repair keep cells out of it.
set reach_margin 0.4
set centres {}
foreach group $groups {
    lassign $group group_name x y cells
    set sx 0.0
    set sy 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    lappend centres [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}
proc in_zone {x y} {
    foreach rectangle $::spare_zones {
        lassign $rectangle lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            return 1
        }
    }
    return 0
}
# Fixed cells (the row-end and tap cells) stay out of the blockages
proc overlaps_fixed {x0 y0 x1 y1} {
    foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}
set blocked 0.0
set blockages 0
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 site
    set y [expr {($ry0 + $ry1) / 2.0 / $units}]
    set near {}
    foreach centre $centres {
        if {abs([lindex $centre 1] - $y) <= $spare_reach} {
            lappend near $centre
        }
    }
    set step [expr {4 * $site}]
    set run_start ""
    for {set at $rx0} {$at < $rx1} {incr at $step} {
        set x [expr {($at + $step / 2.0) / $units}]
        set best 1e9
        foreach centre $near {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
            }
        }
        set limit [expr {([in_zone $x $y] ? $spare_zone_reach : $spare_reach) - $reach_margin}]
        set end [expr {min($at + $step, $rx1)}]
        if {$best > $limit && ![overlaps_fixed $at $ry0 $end $ry1]} {
            if {$run_start eq ""} {
                set run_start $at
            }
        } elseif {$run_start ne ""} {
            odb::dbBlockage_create $block $run_start $ry0 $at $ry1
            set blocked [expr {$blocked + ($at - $run_start) * double($ry1 - $ry0) / $units / $units}]
            incr blockages
            set run_start ""
        }
    }
    if {$run_start ne ""} {
        odb::dbBlockage_create $block $run_start $ry0 $rx1 $ry1
        set blocked [expr {$blocked + ($rx1 - $run_start) * double($ry1 - $ry0) / $units / $units}]
        incr blockages
    }
}
puts [format "SPARE: %d placement blockages beyond reach, %.1f um2" $blockages $blocked]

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

# The centre of each group's cells, from which the floorplan check measures
# the reach, against the group's point
set shift 0.0
foreach group $spare_groups {
    lassign $group group_name x y
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst $spares {
        if {[string match spare_${group_name}_* [$inst getName]]} {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
            incr count
        }
    }
    set shift [expr {max($shift, abs($sx / $count - $x) + abs($sy / $count - $y))}]
}
puts [format "SPARE: farthest group centre %.1f um from its point" $shift]

foreach inst $spares {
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
