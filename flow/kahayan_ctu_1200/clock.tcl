# =============================================================================
# clock.tcl -- release 2.0: spare groups, the 1.3 clock trees, a trunk rule
# =============================================================================
# The spare groups go in first, so that the tree and every repair after it
# see them. The trees are built as in 1.3 (the 1.06 GHz grade's clock.tcl),
# and every trunk net of the core clock then gets a routing rule of double
# spacing on M4 to M7 (floorplan description, the clock plan of release
# 2.0). A trunk net is a clock net that drives no register, SRAM or clock
# gate, only further clock buffers.

set here [file dirname [info script]]
source [file join $here spares.tcl]
source [file join $here .. kahayan_ctu clock.tcl]

# The kit's width tables allow no wire between the minimum and five times
# it on M4 and M5, so the rule widens the spacing alone.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock tree: $trunks trunk nets on the rule clock_trunk"
