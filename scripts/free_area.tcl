# =============================================================================
# free_area.tcl -- row area left free per floorplan zone
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_scan_swap {ss}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set left  [expr {[$core xMin] / double($dbu)}]

proc master_width {name} {
    return [expr {[[[ord::get_db] findMaster $name] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set desc_width [master_width $desc_master]
set page_width [master_width $page_master]

# Zones from west to east, as the floorplan builds them
set zones [list \
    "West strip"                             $zone_west \
    "Descriptor columns, mid channel"        [expr {2 * $desc_width}] \
    "Descriptor pin channel"                 $zone_desc_pins \
    "Descriptor columns, mid channel "       [expr {2 * $desc_width}] \
    "Centre"                                 $zone_centre \
    "P0 to P5 columns, horizontal channel"   [expr {2 * $page_width}] \
    "Page pin channel"                       $zone_page_pins \
    "P6 and P7 column, gap"                  $page_width \
    "East strip"                             [expr {1e6}]]

set totals {}
set edge $left
set bounds {}
foreach {name width} $zones {
    lappend bounds [string trim $name] $edge [expr {$edge + $width}]
    set edge [expr {$edge + $width}]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    foreach {name from to} $bounds {
        set overlap [expr {min($ux, $to) - max($lx, $from)}]
        if {$overlap > 0} {
            if {![dict exists $totals $name]} {
                dict set totals $name 0.0
            }
            dict set totals $name [expr {[dict get $totals $name] + $overlap * $height}]
        }
    }
}

set sum 0.0
foreach name [dict keys $totals] {
    set area [dict get $totals $name]
    set sum [expr {$sum + $area}]
    puts [format "free %-40s %8.1f" $name $area]
}
puts [format "free %-40s %8.1f" Sum $sum]
