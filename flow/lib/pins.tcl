# =============================================================================
# pins.tcl -- place the ports from the block's pin order file
# =============================================================================

proc expand_pin {entry} {
    if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $entry -> name first last]} {
        return [list $entry]
    }
    set step [expr {$first > $last ? -1 : 1}]
    set pins {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc read_pin_order {file} {
    set edges {}
    set current {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] eq "edge"} {
            set current [lrange $line 1 4]
            dict set edges $current {}
            continue
        }
        foreach pin [expand_pin $line] {
            dict lappend edges $current $pin
        }
    }
    close $channel
    return $edges
}

proc place_ports {file} {
    set pin_order [read_pin_order $file]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_ux [expr {[$die xMax] / double($dbu)}]
    set die_uy [expr {[$die yMax] / double($dbu)}]
    set placed {}

    dict for {edge pins} $pin_order {
        lassign $edge side layer from to
        set count [llength $pins]
        set step [expr {($to - $from) / double(max($count - 1, 1))}]
        set position $from
        foreach pin $pins {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "pin order names $pin, which the netlist lacks"
            }
            switch $side {
                west  { set location [list 0 $position] }
                east  { set location [list $die_ux $position] }
                north { set location [list $position $die_uy] }
                default { error "pin order: unknown edge $side" }
            }
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
            lappend placed $pin
            set position [expr {$position + $step}]
        }
    }

    # Every port must have a place in the order
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $placed $name] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
            error "port $name has no place in the pin order"
        }
    }
}
