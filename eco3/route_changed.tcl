# =============================================================================
# route_changed.tcl -- changed nets routed against every held wire
# =============================================================================
# A scratch session from the patched DEF. Every routed net outside the
# change becomes a special net with its shapes as special wires, so that
# the router sees them as fixed and cannot reroute them; only the changed
# nets are left to route, on the layers given. The wires of the changed
# nets are then spliced into the patched DEF. ECO3_OWNERS lists the nets
# that keep old pieces above M4 (reuse.py), which are joined from below.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO3_PATCH)
source $::env(ECO3_SETTINGS)

read_technology
read_def $::env(ECO3_PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
foreach name $eco3_changed_nets {
    dict set changed $name 1
}

# -----------------------------------------------------------------------------
# Held nets as special wires
# -----------------------------------------------------------------------------
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO3: $held nets held as special wires"

# -----------------------------------------------------------------------------
# Kept pieces on M4 and above
# -----------------------------------------------------------------------------
# An owner's kept pieces are held on a net of their own, less the V3 vias
# where they land on M3. The pieces fall into connected groups, which the
# routes below them joined. Each cell pin of the owner is joined to its
# nearest landing, through a sub-net whose pins are those cell pins and
# that landing (on M3), and the groups are joined again by their nearest
# landings. Every other landing is dropped, and listed for the splice.
set tech [ord::get_db_tech]
set landing_via [$tech findVia VIA34]
set landing_layer [$tech findLayer M3]
set landing_top [$tech findLayer M4]
set landing_cut [$tech findLayer V3]
foreach box [$landing_via getBoxes] {
    if {[$box getTechLayer] eq $landing_layer} {
        set landing_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $landing_top} {
        set landing_top_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $landing_cut} {
        set landing_cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc offset_box {box x y} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

proc touching {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

proc nearest {points x y} {
    set best -1
    set best_distance 0
    foreach {index px py} $points {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

set owners {}
foreach line [split [read_file $::env(ECO3_OWNERS)] "\n"] {
    if {[llength $line]} {
        lappend owners [lindex $line 0]
    }
}
set sub_nets {}
set dropped_channel [open $::env(ECO3_DROPPED) w]
foreach owner $owners {
    set net [$block findNet $owner]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "ECO3: $owner has no kept pieces"
    }

    # Shapes by metal layer, a via on each of its metal layers
    set items {}
    set landings {}
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq $landing_via} {
                lappend landings $count $x $y
            }
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "ROUTING"} {
                    lappend items [list $count [[$box getTechLayer] getName] \
                        [offset_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x $y]]
                }
            }
            lappend kept [list $count via $via $x $y]
        } else {
            lappend items [list $count [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            lappend kept [list $count box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        incr count
    }
    if {[llength $landings] == 0} {
        error "ECO3: the kept pieces of $owner do not land on M3"
    }

    # Connected groups, the landings' M3 parts aside
    set parents {}
    for {set index 0} {$index < $count} {incr index} {
        lappend parents $index
    }
    foreach a $items {
        foreach b $items {
            lassign $a ia la ba
            lassign $b ib lb bb
            if {$ia < $ib && $la eq $lb && $la ne [$landing_layer getName] && [touching $ba $bb]} {
                set ra [find_root $parents $ia]
                set rb [find_root $parents $ib]
                if {$ra != $rb} {
                    lset parents $ra $rb
                }
            }
        }
    }

    # Each cell pin to its nearest landing, whose sub-net it joins. Then the
    # groups are joined one at a time, each by the pair of landings nearest
    # between it and the groups already joined: the new group's landing
    # becomes a pin of the other's sub-net, or the two sub-nets merge.
    set position [dict create]
    set group_of [dict create]
    foreach {index x y} $landings {
        dict set position $index [list $x $y]
        dict set group_of $index [find_root $parents $index]
    }
    set key [dict create]
    set members [dict create]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set index [nearest $landings [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set key $index $index
        dict lappend members $index $iterm
    }
    set joined_groups [dict create [dict get $group_of [lindex [dict keys $key] 0]] 1]
    set group_count [llength [lsort -unique [dict values $group_of]]]
    while {[dict size $joined_groups] < $group_count} {
        set best {}
        dict for {a -} $key {
            if {![dict exists $joined_groups [dict get $group_of $a]]} {
                continue
            }
            lassign [dict get $position $a] ax ay
            dict for {b group} $group_of {
                if {[dict exists $joined_groups $group]} {
                    continue
                }
                lassign [dict get $position $b] bx by
                set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
                if {$best eq {} || $distance < [lindex $best 2]} {
                    set best [list $a $b $distance]
                }
            }
        }
        lassign $best a b
        set target [dict get $key $a]
        if {[dict exists $key $b]} {
            set old [dict get $key $b]
            dict for {landing value} $key {
                if {$value == $old} {
                    dict set key $landing $target
                }
            }
            if {[dict exists $members $old]} {
                foreach iterm [dict get $members $old] {
                    dict lappend members $target $iterm
                }
                dict unset members $old
            }
        } else {
            dict set key $b $target
        }
        dict set joined_groups [dict get $group_of $b] 1
    }
    set joined $key
    set groups [lsort -unique [dict values $group_of]]

    # Held pieces: everything but the landings, whose M4 part and cut are
    # held only where the landing stays, so that new cuts keep their spacing
    # to it
    set hold [odb::dbNet_create $block eco3_hold_$owner]
    $hold setSigType SIGNAL
    set swire [odb::dbSWire_create $hold ROUTED]
    foreach piece $kept {
        set index [lindex $piece 0]
        if {[lindex $piece 1] eq "via"} {
            lassign $piece - - via x y
            if {$via eq $landing_via} {
                if {[dict exists $joined $index]} {
                    odb::dbSBox_create $swire $landing_top {*}[offset_box $landing_top_box $x $y] NONE
                    odb::dbSBox_create $swire $landing_cut {*}[offset_box $landing_cut_box $x $y] NONE
                } else {
                    puts $dropped_channel "$owner $x $y"
                }
            } else {
                odb::dbSBox_create $swire $via $x $y NONE
            }
        } else {
            lassign $piece - - layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    unset kept
    odb::dbWire_destroy $wire
    $hold setSpecial

    # Sub-nets
    set subs [dict create]
    dict for {index iterms} $members {
        set sub [odb::dbNet_create $block eco3_sub_${owner}_$index]
        $sub setSigType SIGNAL
        lappend sub_nets $sub
        dict set subs $index $sub
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $sub
        }
    }
    dict for {index target} $joined {
        lassign [dict get $position $index] x y
        set bterm [odb::dbBTerm_create [dict get $subs $target] eco3_landing_${owner}_$index]
        $bterm setIoType INOUT
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $landing_layer {*}[offset_box $landing_box $x $y]
        $pin setPlacementStatus FIRM
    }
    puts "ECO3: $owner keeps [llength $items] shapes on M4 and above in [llength $groups] groups, [expr {[llength $landings] / 3}] landings,\
        [dict size $joined] joined by [dict size $members] sub-nets"
}
close $dropped_channel

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set layers $eco3_layers
set_routing_layers -signal $layers
global_route -congestion_report_file $report_dir/eco3_global_route.congestion.rpt -verbose

# The held cut of a kept landing has its M3 enclosure in the landing's pin,
# which belongs to another net in this session, so the router reports it as
# an enclosure miss of the held net alone. In the final DEF the via is whole.
# Such reports are counted apart; every other one counts.
proc routing_violations {report} {
    set counted 0
    set landing_cuts 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    foreach {- type sources} [regexp -all -inline {violation type: (\S+)\s+srcs: ([^\n]*)} [read_file $report]] {
        set held 1
        foreach source $sources {
            if {![string match net:eco3_hold_* $source]} {
                set held 0
            }
        }
        if {$held && $type eq "Lef58Enclosure"} {
            incr landing_cuts
        } else {
            incr counted
        }
    }
    return [list $counted $landing_cuts]
}

# A further call goes on from the wires left and may close the last knots
set drc_report $report_dir/eco3_detail_route.drc.rpt
for {set round 0} {$round < 3} {incr round} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $layers -] 0] \
        -top_routing_layer [lindex [split $layers -] 1] \
        -verbose 1
    lassign [routing_violations $drc_report] violations landing_cuts
    puts "ECO3: detailed route round $round, $violations violations ($landing_cuts enclosure reports of kept landing cuts apart)"
    if {$violations == 0} {
        break
    }
}

set unrouted {}
foreach name $eco3_changed_nets {
    if {$name ni $owners && [[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
foreach sub $sub_nets {
    if {[$sub getWire] eq "NULL"} {
        lappend unrouted [$sub getName]
    }
}
if {[llength $unrouted]} {
    error "ECO3: nets left unrouted: $unrouted"
}
write_def $::env(ECO3_ROUTED_DEF)
if {$violations > 0} {
    error "ECO3: $violations routing violations, see $drc_report"
}
