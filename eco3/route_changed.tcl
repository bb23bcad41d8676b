# =============================================================================
# route_changed.tcl -- changed nets routed against every held wire
# =============================================================================
# A scratch session from the patched DEF. Every routed net outside the
# change becomes a special net with its shapes as special wires, so that
# the router sees them as fixed and cannot reroute them; only the changed
# nets are left to route, on the layers given. The wires of the changed
# nets are then spliced into the patched DEF.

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
# Routing of the changed nets
# -----------------------------------------------------------------------------
set layers $eco3_layers
set_routing_layers -signal $layers
global_route -congestion_report_file $report_dir/eco3_global_route.congestion.rpt -verbose

set drc_report $report_dir/eco3_detail_route.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $layers -] 0] \
    -top_routing_layer [lindex [split $layers -] 1] \
    -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type} [read_file $drc_report]]]
}
puts "ECO3: detailed route, $violations violations"

set unrouted {}
foreach name $eco3_changed_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "ECO3: nets left unrouted: $unrouted"
}
write_def $::env(ECO3_ROUTED_DEF)
if {$violations > 0} {
    error "ECO3: $violations routing violations, see $drc_report"
}
