# =============================================================================
# path_classes.tcl -- worst setup path of each path class, with its delay shares
# =============================================================================
# One session a corner. CLASS_DB is a stage database, CLASS_SDC the mode's
# constraints, CLASS_SPEF the extracted parasitics (placement estimates when
# empty), CLASS_CORNER the corner and CLASS_OUT the report. Each line gives
# the class, the slack, the data delay from the launching clock pin split
# into the SRAM's own arc, the other cell arcs and the wires, the clock
# arrivals at the launching and capturing pins (for an input port its input
# delay; 0 and empty under ideal clocks), and the ends.
# A class whose pattern matches nothing, or that has no path, fails the run.

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(CLASS_CORNER)
read_technology
read_corners [list $corner]
read_db $::env(CLASS_DB)
set ::clock_tree_built [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
read_sdc $::env(CLASS_SDC)
source $platform/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

set desc_srams [get_cells -quiet {g_desc_bank*.u_desc_bank.u_sram}]
set page_srams [get_cells -quiet {g_page_bank*.u_page_bank.u_sram_page.u_sram}]

# name, description, options of find_timing_paths
set classes [list \
    [list desc_crossbar "descriptor SRAM output through the descriptor crossbar into the check units" \
        [list -from $desc_srams]] \
    [list bounds "bounds compare and base add, check unit into the stage-2 queue" \
        [list -from [get_cells -quiet {g_check*.u_check.check_*}] -to [get_cells -quiet {g_check*.u_stage2.*}]]] \
    [list page_lookup "page-bank select, tag compare and hit, from the page SRAMs" \
        [list -from $page_srams]] \
    [list page_result "into the page-bank result registers" \
        [list -to [get_cells -quiet {g_page_bank*.u_page_bank.result_*}]]] \
    [list return_order "return crossbar and ordering buffer" \
        [list -to [get_cells -quiet {g_back*.u_back.*}]]] \
    [list east_ready "east-edge ready inputs" \
        [list -from [get_ports -quiet {rsp*_ready}]]] \
    [list east_outputs "east-edge result outputs" \
        [list -to [get_ports -quiet -filter "direction == output" {rsp*}]]] \
    [list west_inputs "west-edge request inputs" \
        [list -from [get_ports -quiet -filter "direction == input" {req*}]]] \
    [list west_outputs "west-edge ready outputs" \
        [list -to [get_ports -quiet -filter "direction == output" {req*}]]] \
    [list ahb_maint "AHB slave and maintenance unit" \
        [list -to [get_cells -quiet {u_ahb_slave.* u_maint.*}]]] \
    [list front "request queue and front end" \
        [list -to [get_cells -quiet {g_front*.u_front.*}]]] \
    [list any "worst path of the mode" {}] \
]

proc is_macro {pin} {
    return [string match {fakeram*} [get_property [$pin instance] ref_name]]
}

set channel [open $::env(CLASS_OUT) w]
puts $channel "# class slack_ps data_ps sram_ps cell_ps wire_ps launch_clock_ps capture_clock_ps start end"
set failed 0
foreach class $classes {
    lassign $class name description options
    set empty 0
    foreach {flag objects} $options {
        if {[llength $objects] == 0} {
            set empty 1
        }
    }
    if {$empty} {
        puts "CLASS FAIL $name: a pattern matches nothing"
        incr failed
        continue
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {[llength $ends] == 0} {
        puts "CLASS FAIL $name: no path"
        incr failed
        continue
    }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} {
            set end $other
        }
    }
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    # The launch: the clock pin's arrival, and the clock-to-output or SRAM
    # access arc up to the first point
    set launch_clock 0.0
    set launch_arc [get_property [lindex $points 0] arrival]
    if {[$first is_top_level_port]} {
        # a port: its input delay stands in the launch column
        set launch_clock $launch_arc
        set launch_arc 0.0
    } elseif {$::clock_tree_built} {
        foreach pin [get_pins -of_objects [$first instance]] {
            if {[get_property $pin is_register_clock] || ([is_macro $pin] && [get_property $pin is_clock])} {
                set launch_clock [get_property $pin arrival_max_rise]
                set launch_arc [expr {$launch_arc - $launch_clock}]
                break
            }
        }
    }
    set capture_clock ""
    set capture_pin [get_property $end endpoint_clock_pin]
    if {$::clock_tree_built && $capture_pin ne "" && $capture_pin ne "NULL"} {
        set capture_clock [format %.1f [get_property $capture_pin arrival_min_rise]]
    }
    set sram 0.0
    set cell 0.0
    set wire 0.0
    if {![$first is_top_level_port] && [is_macro $first]} {
        set sram $launch_arc
    } else {
        set cell $launch_arc
    }
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set same_instance [expr {![$pin is_top_level_port] && ![$previous is_top_level_port]
                                     && [$pin instance] eq [$previous instance]}]
            if {$same_instance && [is_macro $pin]} {
                set sram [expr {$sram + $delta}]
            } elseif {$same_instance} {
                set cell [expr {$cell + $delta}]
            } else {
                set wire [expr {$wire + $delta}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set data [expr {$sram + $cell + $wire}]
    set start [get_full_name $first]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [format "%-14s %8.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8s %s %s" $name [get_property $end slack] \
        $data $sram $cell $wire $launch_clock $capture_clock $start $finish]
}
close $channel
puts [read_file $::env(CLASS_OUT)]
if {$failed} {
    error "path classes: $failed classes failed"
}
