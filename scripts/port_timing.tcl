# =============================================================================
# port_timing.tcl -- worst path at each port, one corner
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(PORT_CORNER)
set spef   $::env(PORT_SPEF)
read_technology
read_corners [list $corner]
read_db $::env(PORT_DB)

# The timer times as sign-off's (tools/timer_hooks.tcl)
source $::env(TIMER_HOOKS)
timer_as_signoff

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# The port budgets count from the clock arrival at one register of each
# clock, the one nearest the mean, which sign-off's timing record names and
# the package's table of reference registers gives for each corner. This
# session's clock arrivals differ from sign-off's by tenths of a picosecond,
# enough to choose another register of the same mean whose late arrival lies
# over a picosecond away (327.0 against 328.4 ps at the slow corner in run
# 23). The session takes sign-off's registers: the constraints source
# sign-off's helper, which defines at_mean_arrival anew each time, and after
# each such source the procedure below stands in for it.
set references [dict create]
foreach line [split [string trim [read_file $::env(PORT_REFERENCES)]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "unparsed line in $::env(PORT_REFERENCES): $line"
    }
    if {[lindex $fields 0] eq [string toupper $corner]} {
        dict set references [lindex $fields 1] [lindex $fields 2]
    }
}
if {![dict size $references]} {
    error "no reference register of corner $corner in $::env(PORT_REFERENCES)"
}

proc signoff_reference {clock} {
    if {![dict exists $::references $clock]} {
        error "no reference register of clock $clock at corner [string toupper $::corner]"
    }
    set pin [get_pins [dict get $::references $clock]]
    if {[llength $pin] != 1} {
        error "the reference register of clock $clock, [dict get $::references $clock], is not in the layout"
    }
    list -clock $clock -reference_pin $pin
}

proc take_signoff_references {command code result operation} {
    if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} signoff_reference
    }
}
trace add execution source leave take_signoff_references

# As at sign-off, the parasitics are read before the constraints, whose port
# budgets look up the mean clock arrival, and again after them, so that the
# port loads reach every net.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

trace remove execution source leave take_signoff_references
if {[llength [interp alias {} ::at_mean_arrival]] == 0} {
    error "the constraints did not source sign-off's helper, so its reference registers were not taken"
}

set report [open $::env(PORT_REPORT) w]
puts $report [format "worst\t%.3f\t%.3f" [worst_slack -max] [worst_slack -min]]

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------
# The arrival at a clock pin is read at the first cell input behind it, which
# holds the port's driving cell and the short wire to that cell.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set loads [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
        set load [lindex $loads 0]
        puts $report [format "clock\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" [get_name $clock] [get_full_name $source] \
            [get_property $load arrival_max_rise] [get_property $load arrival_min_rise] \
            [get_property $source slew_max_rise] [get_property $source slew_min_rise] [get_property $clock period]]
    }
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Each port's worst path for each edge, with the arrival and required time at
# the port pin. At an input they follow the driving cell. Outputs take only
# paths launched by a clock, since the path from rst_n to the closing gates
# of the ports is bounded by its own exception and has no clock arc.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    foreach analysis {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $analysis -group_path_count 1]
            } else {
                set ends [find_timing_paths -from [all_clocks] -${edge}_to $port -path_delay $analysis -group_path_count 1]
            }
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set points [get_property $end points]
            set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
            if {[get_full_name [get_property $point pin]] ne $name} {
                error "the worst path of $name does not hold the port"
            }
            puts $report [format "port\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name $direction $analysis $edge \
                [get_property $end slack] [get_property $point arrival] [get_property $point required] \
                [get_property $port slew_${analysis}_$edge] [get_full_name [get_property $end endpoint]]]
        }
    }
}
close $report
