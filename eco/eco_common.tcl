# =============================================================================
# eco_common.tcl -- placement locks and rerouting for ECO rounds
# =============================================================================

# Name, place and master of every cell, to tell later which ones an edit
# added, moved or resized
proc cell_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}

# Only cells outside the snapshot move: the others are locked around
# legalization and given back their status after it.
proc place_new_cells {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells of the snapshot, and nets outside the list given, that the repairs
# may not change. Returns what it held, for release_held.
proc hold_unchanged {snapshot free_nets} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $snapshot [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set free [dict create]
    foreach net $free_nets {
        dict set free [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_held {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Nets on a cell that is new or changed since the snapshot, plus the names
# given
proc changed_nets {snapshot {names {}}} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

# The router keeps the wires of every other net
proc unroute_nets {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Detailed routing in rounds, each going on from the wires left
proc route_rounds {drc_report} {
    for {set round 0} {$round < 3} {incr round} {
        file delete -force $drc_report
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
            -top_routing_layer $::top_signal_layer \
            -verbose 1
        set violations 0
        if {[file exists $drc_report]} {
            set violations [llength [regexp -all -inline {violation type} [read_file $drc_report]]]
        }
        puts "detailed route round $round: $violations violations"
        if {$violations == 0} {
            return 0
        }
    }
    return $violations
}
