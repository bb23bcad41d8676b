# =============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# =============================================================================
# CHECK_START_DEF is the design at placement start, CHECK_PLACED_DEF the
# placed design; BLOCK_DIR gives the block's settings and pin order.

set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
source $::env(FLOW_DIR)/lib/pins.tcl

set passed 0
set failed 0
proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc load_def {file} {
    if {[ord::get_db_block] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $file
    return [ord::get_db_block]
}

# -----------------------------------------------------------------------------
# Utilization at placement start
# -----------------------------------------------------------------------------
set block [load_def $::env(CHECK_START_DEF)]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the area free of macros and halos, target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------
set block [load_def $::env(CHECK_PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
verdict [expr {[llength $macros] == 16}] macro_count "[llength $macros] macros"

# Halos: no cell within the halo of a macro
set halo_dbu [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo_dbu}]
    set ly [expr {[$box yMin] - $halo_dbu}]
    set ux [expr {[$box xMax] + $halo_dbu}]
    set uy [expr {[$box yMax] + $halo_dbu}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] halos \
    "[llength $intruders] cells inside a $macro_halo um macro halo [lrange $intruders 0 4]"

# Macro pin edges: the side that holds the pins must face rows, never a macro
set facing_macro {}
set no_channel {}
foreach macro $macros {
    set box [$macro getBBox]
    set pin_x {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend pin_x $x
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set side [expr {abs($mean - [$box xMin]) < abs($mean - [$box xMax]) ? "west" : "east"}]
    set probe_lx [expr {$side eq "west" ? [$box xMin] - 4 * $halo_dbu : [$box xMax]}]
    set probe_ux [expr {$probe_lx + 4 * $halo_dbu}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMax] > $probe_lx && [$other_box xMin] < $probe_ux
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend facing_macro [$macro getName]
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $probe_lx && [$row_box xMin] < $probe_ux
            && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
            incr rows
        }
    }
    if {$rows == 0} {
        lappend no_channel [$macro getName]
    }
}
verdict [expr {[llength $facing_macro] == 0 && [llength $no_channel] == 0}] macro_orientation \
    "pin edges facing a macro: [llength $facing_macro] [lrange $facing_macro 0 3], without a channel: [llength $no_channel] [lrange $no_channel 0 3]"

# Supply straps on M5 across every descriptor bank, three of each net at least
set thin_banks {}
foreach macro $macros {
    if {[[$macro getMaster] getName] ne $desc_master} {
        continue
    }
    set box [$macro getBBox]
    foreach supply {VDD VSS} {
        set straps {}
        set net [$block findNet $supply]
        set swires [expr {$net eq "NULL" ? {} : [$net getSWires]}]
        foreach swire $swires {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax]
                    && [$wire yMin] <= [$box yMin] + 1000 && [$wire yMax] >= [$box yMax] - 1000} {
                    dict set straps $x 1
                }
            }
        }
        if {[dict size $straps] < 3} {
            lappend thin_banks "[$macro getName] $supply [dict size $straps]"
        }
    }
}
verdict [expr {[llength $thin_banks] == 0}] macro_straps \
    "descriptor banks with fewer than three M5 straps of a supply: [llength $thin_banks] [lrange $thin_banks 0 3]"

# Pins on their edges, in order, nothing on the south edge
set misplaced {}
set out_of_order {}
dict for {edge pins} [read_pin_order $block_dir/pin_order.txt] {
    lassign $edge side layer from to
    set last {}
    foreach pin $pins {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced "$pin (missing)"
            continue
        }
        set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $side {
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {-$y}] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {-$y}] }
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
        }
        set position [um [expr {$side eq "north" ? $x : $y}]]
        set inside [expr {$position >= min($from, $to) - 1.0 && $position <= max($from, $to) + 1.0}]
        if {!$on_edge || !$inside} {
            lappend misplaced $pin
        }
        if {$last ne {} && $along <= $last} {
            lappend out_of_order $pin
        }
        set last $along
    }
}
set south {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getBox] yMin] == [$die yMin]} {
                lappend south [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0 && [llength $out_of_order] == 0 && [llength $south] == 0}] pin_sides \
    "off their edge or span: [llength $misplaced] [lrange $misplaced 0 3], out of order: [llength $out_of_order] [lrange $out_of_order 0 3], south: [llength $south]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The next scan input or scan port behind a net, through buffers and the
# inverter pairs that repair builds
proc next_scan_stop {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop [$iterm getInst]]
            }
            if {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return {}
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain <= $scan_hclk_chain} {incr chain} {
    set expected [expr {$chain == $scan_hclk_chain ? "hclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
        lappend chain_faults "chain $chain has no scan input"
        lappend chain_lengths 0
        continue
    }
    set length 0
    set previous ""
    set ended ""
    while {$length <= $scan_max_length + 1} {
        set stop [next_scan_stop $net]
        if {[llength $stop] == 0} {
            lappend chain_faults "chain $chain breaks after $length flops, at [$net getName]"
            break
        }
        lassign $stop kind object
        if {$kind eq "port"} {
            set ended $object
            break
        }
        set name [$object getName]
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain passes $name twice"
            break
        }
        dict set scan_flops $name 1
        incr length
        set clock [clock_source [[$object findITerm CLK] getNet]]
        if {$clock ne $expected} {
            lappend chain_faults "chain $chain holds $name of $clock"
        }
        if {[regexp $sync_second_regexp $name -> prefix] && ![string match "${prefix}stage1_q*" $previous]} {
            lappend chain_faults "chain $chain splits a synchronizer at $name"
        }
        set previous $name
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain ends open at $name"
            break
        }
    }
    lappend chain_lengths $length
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain leaves at '$ended'"
    }
    if {$length > $scan_max_length} {
        lappend chain_faults "chain $chain holds $length flops"
    }
    if {[regexp $sync_first_regexp $previous]} {
        lappend chain_faults "chain $chain ends on a first stage"
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops on no chain"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
    "lengths $chain_lengths, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach range [list $signal_layers $clock_layers] {
    set upper [[$tech findLayer [lindex [split $range -] end]] getRoutingLevel]
    if {$upper > $top_level} {
        lappend high $range
    }
}
dict for {edge pins} [read_pin_order $block_dir/pin_order.txt] {
    if {[[$tech findLayer [lindex $edge 1]] getRoutingLevel] > $top_level} {
        lappend high "pins on [lindex $edge 1]"
    }
}
# Signal wires as the DEF writes them, special nets aside
set channel [open $::env(CHECK_PLACED_DEF) r]
set in_nets 0
set net_name {}
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        regexp {^\s*-\s+(\S+)} $line -> net_name
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
            set level [$tech findLayer $layer]
            if {$level ne "NULL" && [$level getRoutingLevel] > $top_level} {
                lappend high $net_name
            }
        }
    }
}
close $channel
verdict [expr {[llength $high] == 0 && $top_signal_layer eq "M7"}] routing_layers \
    "signals $signal_layers, clocks $clock_layers, top $top_signal_layer, above it: [llength $high] [lrange $high 0 3]"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# From release 1.2 on, CHECK_SPARE_PLAN names the plan that spare_plan.py
# wrote: the cells of one group, the group points, the reach and the
# centre zone. Spares and their tie cells are the instances named spare_*.
set spare_insts {}
set core_cells {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_insts $inst
    } elseif {![string match FILLER* $master_name] && ![string match TAPCELL* $master_name]} {
        lappend core_cells $inst
    }
}
if {![info exists ::env(CHECK_SPARE_PLAN)] || $::env(CHECK_SPARE_PLAN) eq ""} {
    if {[llength $spare_insts] > 0} {
        verdict 0 spare_plan "[llength $spare_insts] spare cells in the layout and no spare plan given"
    }
} else {
    source $::env(CHECK_SPARE_PLAN)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # From release 1.3 on, CHECK_SPARE_USED names the ECO's list of the spare
    # pins that it takes, each with its net. A listed pin must be on its
    # listed net; every other spare pin keeps the rules of the plan.
    set used_pins [dict create]
    if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
        source $::env(CHECK_SPARE_USED)
        foreach connection $eco3_connections {
            lassign $connection inst_name pin_name net_name
            dict set used_pins $inst_name/$pin_name $net_name
        }
        set mismatched {}
        dict for {pin_path net_name} $used_pins {
            lassign [split $pin_path /] inst_name pin_name
            set inst [$block findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                lappend mismatched $pin_path
            }
        }
        verdict [expr {[dict size $used_pins] > 0 && [llength $mismatched] == 0}] spare_used \
            "[dict size $used_pins] spare pins listed by the ECO, [llength $mismatched] not on their listed net [lrange $mismatched 0 3]"
    }

    # Counts of each cell type, in every group and in all
    set expected [dict create $spare_tie_master 1]
    foreach entry $spare_group_cells {
        dict incr expected [lindex $entry 0] [lindex $entry 1]
    }
    set found [dict create]
    set points [dict create]
    foreach inst $spare_insts {
        if {![regexp {^spare_(g\d+)_(c\d+|tie\d+)$} [$inst getName] -> group_name]} {
            lappend bad_names [$inst getName]
            continue
        }
        dict incr found "$group_name [[$inst getMaster] getName]"
        set box [$inst getBBox]
        dict lappend points $group_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                             [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set count_faults {}
    if {[info exists bad_names]} {
        lappend count_faults "names outside spare_gNN_cMM and spare_gNN_tieN: [lrange $bad_names 0 3]"
    }
    set totals [dict create]
    foreach group $spare_groups {
        set group_name [lindex $group 0]
        dict for {master count} $expected {
            set have [expr {[dict exists $found "$group_name $master"] ? [dict get $found "$group_name $master"] : 0}]
            dict incr totals $master $have
            if {$have != $count} {
                lappend count_faults "$group_name has $have $master, the plan $count"
            }
        }
    }
    set listed 0
    dict for {key count} $found {
        incr listed $count
    }
    set planned [expr {[llength $spare_groups] * [tcl::mathop::+ {*}[dict values $expected]]}]
    if {$listed != $planned || [llength $spare_insts] != $planned} {
        lappend count_faults "[llength $spare_insts] spare cells, the plan $planned"
    }
    set summary {}
    dict for {master count} $totals {
        lappend summary "[regsub {_ASAP7_75t_.*} $master {}] $count"
    }
    verdict [expr {[llength $count_faults] == 0}] spare_counts \
        "[llength $spare_groups] groups, [join $summary {, }]; [llength $count_faults] faults [lrange $count_faults 0 2]"

    # Reach: every standard cell of the core within the stated Manhattan
    # distance of a group's centre, closer in the centre zone
    set centres {}
    dict for {group_name list} $points {
        set sx 0.0
        set sy 0.0
        foreach point $list {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend centres [expr {$sx / [llength $list]}] [expr {$sy / [llength $list]}]
    }
    set worst 0.0
    set worst_zone 0.0
    set far {}
    foreach inst $core_cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best 1e9
        foreach {cx cy} $centres {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        set zone 0
        foreach rectangle $spare_zones {
            lassign $rectangle lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set zone 1
            }
        }
        if {$zone} {
            set worst_zone [expr {max($worst_zone, $best)}]
        } else {
            set worst [expr {max($worst, $best)}]
        }
        if {$best > ($zone ? $spare_zone_reach : $spare_reach)} {
            lappend far [$inst getName]
        }
    }
    verdict [expr {[llength $centres] > 0 && [llength $far] == 0}] spare_reach \
        [format "farthest cell %.1f um from a group (reach %.0f), %.1f um in the centre zone (reach %.0f); %d beyond %s" \
            $worst $spare_reach $worst_zone $spare_zone_reach [llength $far] [lrange $far 0 3]]

    # Ties: every spare input on a net that a spare tie cell drives
    set untied {}
    set tie_loads 0
    foreach inst $spare_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $used_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]
                || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                incr tie_loads
            }
        }
    }
    verdict [expr {[llength $spare_insts] > 0 && [llength $untied] == 0}] spare_ties \
        "$tie_loads spare inputs on spare tie cells, [llength $untied] not [lrange $untied 0 3]"

    # Isolation: no spare pin on a net with a pin of another cell or a port,
    # so that no spare is on a clock, scan or functional net, and no spare
    # is a scan flop
    set joined {}
    foreach inst $spare_insts {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend joined "[$inst getName] is a scan flop"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $used_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend joined "[$inst getName]/[[$iterm getMTerm] getName] on port net [$net getName]"
                continue
            }
            foreach other [$net getITerms] {
                if {![string match spare_* [[$other getInst] getName]]} {
                    lappend joined "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
                    break
                }
            }
        }
    }
    verdict [expr {[llength $spare_insts] > 0 && [llength $joined] == 0}] spare_isolation \
        "spare pins on a net of the block: [llength $joined] [lrange $joined 0 3]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
