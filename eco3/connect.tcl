# =============================================================================
# connect.tcl -- ECO 3 connections on the routed 1.2 database
# =============================================================================
# The spare pins that the patch names leave their group's tie net for the
# new nets, the status loads of row bit 120 move to the new invalid term,
# and every net whose pins change loses its wires. No cell is added, moved
# or resized.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(ECO3_PATCH)

read_technology
read_db $::env(ECO3_START_DB)
set block [ord::get_db_block]

proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        error "ECO3: no [string tolower $kind] $name"
    }
    return $object
}

# -----------------------------------------------------------------------------
# New nets
# -----------------------------------------------------------------------------
foreach name $eco3_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "ECO3: net $name exists already"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}

# -----------------------------------------------------------------------------
# Spare pins
# -----------------------------------------------------------------------------
# An input must come off its group's tie net and an output must be open:
# anything else means the database is not the released 1.2 one.
set spare_pins 0
foreach connection $eco3_connections {
    lassign $connection inst_name pin_name net_name
    set inst [find_object Inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
        regexp {^spare_(g\d+)_} $inst_name -> group
        if {$old eq "NULL" || [$old getName] ne "spare_${group}_tielo"} {
            error "ECO3: $inst_name/$pin_name is not on spare_${group}_tielo"
        }
    } elseif {$old ne "NULL"} {
        error "ECO3: $inst_name/$pin_name drives [$old getName]"
    }
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_object Net $net_name]
    incr spare_pins
}

# -----------------------------------------------------------------------------
# Moved loads
# -----------------------------------------------------------------------------
foreach move $eco3_moves {
    lassign $move inst_name pin_name old_name new_name
    set iterm [[find_object Inst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        error "ECO3: $inst_name/$pin_name is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_object Net $new_name]
}

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
set unrouted 0
foreach name $eco3_changed_nets {
    set wire [[find_object Net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}

foreach name $eco3_spares {
    [find_object Inst $name] setDoNotTouch 1
}

write_db $::env(ECO3_OUT_DB)
write_def $::env(ECO3_OUT_DEF)
puts "ECO3: [llength $eco3_new_nets] new nets, $spare_pins spare pins connected, [llength $eco3_moves] loads moved,\
    $unrouted of [llength $eco3_changed_nets] changed nets unrouted"
