# =============================================================================
# scan_swap.tcl -- swap plain flops for their scan twins
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# The scan twin has the same D, CLK and QN, plus SE and SI. The master
# can't be swapped in place because the pin counts differ, so each flop is
# made anew under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap_map $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[string match $scan_exclude_pattern $name]} {
        continue
    }
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap_map $master_name]] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Only the reset synchronizer may keep plain flops
set unswapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match $scan_exclude_pattern [$inst getName]]} {
        puts "not swapped: [$inst getName] $master_name"
        incr unswapped
    }
}
puts "scan swap: $swapped flops swapped"
if {$unswapped > 0} {
    error "$unswapped flops have no scan twin"
}

# Utilization at placement start, over the core less macros and halos
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {$cell_area / $row_area}]
set channel [open $report_dir/placement_start.rpt w]
puts $channel [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $channel [format "free_area_um2 %.1f" [expr {$row_area / $dbu / $dbu}]]
puts $channel [format "utilization %.4f" $utilization]
close $channel
puts [format "utilization at placement start %.1f%%" [expr {100 * $utilization}]]

report_stage 2_scan_swap
save_stage 2_scan_swap
