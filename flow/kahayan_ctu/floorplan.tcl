# =============================================================================
# floorplan.tcl -- kahayan_ctu outline, rows and macro columns
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] \
                 [expr {[$master getHeight] / double($dbu)}]]
}

proc site_width {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return [expr {[$site getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        }
    }
    error "no site $name"
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

lassign [master_size $desc_master] desc_width desc_height
lassign [master_size $page_master] page_width page_height
set site_width [site_width $site_name]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set core_width [expr {$zone_west + 4 * $desc_width + $zone_desc_pins + $zone_centre \
                      + 3 * $page_width + $zone_page_pins + $zone_east}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $die_margin}]
set die_uy  [expr {$core_uy + $die_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

# -----------------------------------------------------------------------------
# Macro columns
# -----------------------------------------------------------------------------
# Macro pins sit on the west edge in R0. Columns alternate R0 and MY so that
# every pin edge faces a logic channel and backs abut. Bank rows snap to the
# 48 nm M4 pitch so that the pins stay on track.
set track_y 0.048

proc bank_instances {master} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            if {![regexp $::bank_index_regexp [$inst getName] -> index]} {
                error "no bank number in [$inst getName]"
            }
            dict set banks $index [$inst getName]
        }
    }
    return $banks
}

set desc_banks [bank_instances $desc_master]
set page_banks [bank_instances $page_master]
if {[dict size $desc_banks] != 8 || [dict size $page_banks] != 8} {
    error "expected 8 descriptor and 8 page banks"
}

# Descriptor banks: D0 to D3 north, D4 to D7 south, four columns
set desc_north_y [snap [expr {$core_uy - $desc_height}] $track_y]
set desc_south_y $core_ly
set desc_x0 [snap_up [expr {$core_lx + $zone_west}] $site_width]
set desc_x2 [snap_up [expr {$desc_x0 + 2 * $desc_width + $zone_desc_pins}] $site_width]
set desc_columns [list $desc_x0 [expr {$desc_x0 + $desc_width}] \
                       $desc_x2 [expr {$desc_x2 + $desc_width}]]
foreach {column orient} {0 R0 1 MY 2 R0 3 MY} {
    set x [lindex $desc_columns $column]
    place_macro -macro_name [dict get $desc_banks $column] \
        -location [list $x $desc_north_y] -orientation $orient -exact
    place_macro -macro_name [dict get $desc_banks [expr {$column + 4}]] \
        -location [list $x $desc_south_y] -orientation $orient -exact
}

# Page banks: columns of 3, 3 and 2. P0 to P2 face the centre, P3 to P5
# back onto them, P6 and P7 face P3 to P5 across the page pin channel. The
# gap under the two upper rows forms one horizontal channel. Stacked banks
# keep a few M4 tracks apart, or the wires to their end pins touch the
# neighbour's obstruction.
set page_x0 [snap_up [expr {[lindex $desc_columns 3] + $desc_width + $zone_centre}] $site_width]
set page_x1 [expr {$page_x0 + $page_width}]
set page_x2 [snap_up [expr {$page_x1 + $page_width + $zone_page_pins}] $site_width]
set page_top_y    [snap [expr {$core_uy - $page_height}] $track_y]
set page_middle_y [snap [expr {$page_top_y - $page_height - $page_stack_gap}] $track_y]
set page_bottom_y $core_ly

set page_places [list \
    0 $page_x0 $page_top_y    R0 \
    1 $page_x0 $page_middle_y R0 \
    2 $page_x0 $page_bottom_y R0 \
    3 $page_x1 $page_top_y    MY \
    4 $page_x1 $page_middle_y MY \
    5 $page_x1 $page_bottom_y MY \
    6 $page_x2 $page_top_y    R0 \
    7 $page_x2 $page_bottom_y R0]
foreach {bank x y orient} $page_places {
    place_macro -macro_name [dict get $page_banks $bank] \
        -location [list $x $y] -orientation $orient -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# Rows stop a halo short of every macro, which keeps cells off the pin edges.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
