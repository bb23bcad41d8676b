# =============================================================================
# clock.tcl -- kahayan_ctu clock trees from the north-centre pins
# =============================================================================

set block [ord::get_db_block]

# Clock wires go on M5 and above, so estimate them as M5.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own that runs
# early against the bank registers. Their clock pins come off the net while
# the register tree is built and join its nearest ungated leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------
# A leaf qualifies when buffers alone lead from it to the clk port.
proc ungated_leaf {net} {
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]
                  && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers > 0 && $driver ne "NULL" && [ungated_leaf $net] eq "clk"} {
        lappend leaves [list $net [$driver getAvgXY]]
    }
}
puts "clock tree: [llength $leaves] ungated clk leaves"

# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin,
# driven by the parent of the nearest leaf. Hung on the leaf itself, two
# SRAMs slowed their leaf's registers by 60 ps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [lindex $leaf 1] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $leaf 0]
        }
    }
    set leaf_driver {}
    foreach other [$best getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_driver [$other getInst]
        }
    }
    set parent [[$leaf_driver findITerm A] getNet]

    set macro [$iterm getInst]
    set box [$macro getBBox]
    set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
    set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset - [$buffer_master getWidth] : [$box xMax] + $offset}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s from %s" [$macro getName] [$buffer getName] [$parent getName]]
    incr index
}
global_connect
