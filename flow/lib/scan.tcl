# =============================================================================
# scan.tcl -- scan chain procedures shared by stitching and reordering
# =============================================================================

# The clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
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

proc location {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A synchronizer's two stages form one unit, first stage then second, so
# they stay adjacent and no chain ends on a first stage.
proc make_units {flops} {
    set seconds {}
    foreach inst $flops {
        if {[regexp $::sync_second_regexp [$inst getName] -> prefix]} {
            dict set seconds $prefix $inst
        }
    }
    set units {}
    set paired {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp $::sync_first_regexp $name -> prefix]} {
            if {![dict exists $seconds $prefix]} {
                error "no second stage for synchronizer flop $name"
            }
            lappend units [list [location $inst] [list $inst [dict get $seconds $prefix]]]
            dict set paired $prefix 1
        }
    }
    foreach inst $flops {
        if {[regexp $::sync_first_regexp [$inst getName]]} {
            continue
        }
        if {[regexp $::sync_second_regexp [$inst getName] -> prefix] && [dict exists $paired $prefix]} {
            continue
        }
        lappend units [list [location $inst] [list $inst]]
    }
    return $units
}

# West to east in columns of a few microns, up and down in turn
proc order_units {units} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        set column [expr {int($x / $::scan_column_width)}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $key $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc unit_flops {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 1]
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Drop the cells of the given masters that drive nothing any more
proc remove_dead_driver {net {masters .*}} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || ![regexp $masters [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver getFirstInput]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Only cells of the given masters are removed where the port's old net dies.
proc stitch {chain flops {masters .*}} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $previous
        set previous [output_net $inst]
    }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    remove_dead_driver $old $masters
}

# The flops of a chain in order from its scan input, through the buffers and
# inverter pairs that repair puts on the way
proc trace_chain {chain} {
    set flops {}
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next {}
        set nets [list $net]
        set seen {}
        while {[llength $nets] && $next eq {}} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next [$iterm getInst]
                    break
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        if {$next eq {}} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}
