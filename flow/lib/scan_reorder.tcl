# =============================================================================
# scan_reorder.tcl -- chain order regrouped by clock leaf after the tree
# =============================================================================
# Sourced by the clock tree stage before hold repair. Each chain keeps its
# flops and its ports. Neighbours on one leaf share their whole clock path
# and meet hold without cells; neighbours on different leaves missed hold in
# three cases of ten.

source $::env(FLOW_DIR)/lib/scan.tcl

# The cell behind a scan output whose input the chain's last flop drives,
# through the port buffer and any repair buffers, or the port itself
proc output_entry {chain last} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set entry [list port $bterm]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq $last} {
            return $entry
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set entry [list cell [$driver findITerm A]]
        set net [[$driver findITerm A] getNet]
    }
    error "scan_out\[$chain\] is not reached from [$last getName]"
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $net $x $y]
        }
    }
    return [list $net 0 0]
}

set transitions_before 0
set transitions_after 0
for {set chain 0} {$chain <= $scan_hclk_chain} {incr chain} {
    set flops [trace_chain $chain]

    # Synchronizer pairs stay together, first stage ahead
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set next [lindex $flops [expr {$index + 1}]]
        if {[regexp $sync_first_regexp [$inst getName] -> prefix] && $next ne {}
            && [regexp $sync_second_regexp [$next getName] -> next_prefix] && $prefix eq $next_prefix} {
            lappend units [list $inst $next]
            incr index
        } else {
            lappend units [list $inst]
        }
    }

    # Leaves west to east, units of a leaf in their placed order
    set groups {}
    set leaves {}
    set last {}
    foreach unit $units {
        lassign [leaf_of [lindex $unit 0]] net x y
        if {![dict exists $groups $net]} {
            lappend leaves [list $net $x $y]
        }
        dict lappend groups $net $unit
        if {$net ne $last} {
            incr transitions_before
        }
        set last $net
    }
    set ordered {}
    foreach leaf [lsort -real -index 1 [lsort -real -index 2 $leaves]] {
        foreach unit [dict get $groups [lindex $leaf 0]] {
            lappend ordered {*}$unit
        }
    }
    incr transitions_after [llength $leaves]

    # The port buffers stay: the chain enters where its first flop did and
    # leaves through the cell that took the last flop's output.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    lassign [output_entry $chain [lindex $flops end]] kind exit
    set old_nets {}
    foreach inst $ordered {
        set iterm [$inst findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $previous
        set previous [output_net $inst]
    }
    lappend old_nets [$exit getNet]
    $exit disconnect
    $exit connect $previous
    foreach net [lsort -unique $old_nets] {
        remove_dead_driver $net {^(BUF|HB|INV)}
    }
    if {[llength [trace_chain $chain]] != [llength $flops]} {
        error "chain $chain lost flops in reordering"
    }
}
puts "scan reorder: leaf changes along the chains $transitions_before before, $transitions_after after"
