# =============================================================================
# pdn.tcl -- kahayan_ctu power grid, M1 rails to M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 carry the top's mesh; the block's supply pins are its M9 straps.
# Straps that long need 1 um of spacing on M8 and M9. M6 takes the current
# of the M5 straps, and at a pitch of 10.8 um the static drop estimate was
# 3%; at 5.4 um it is 1.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 24.0  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 24.0  -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# M5 is the only layer that crosses the macros' horizontal M4 supply
# stripes. The grid drops the strap nearest a bank's pin edge, so a pair
# pitch of 4.32 um keeps three straps of each net on every descriptor bank.
#
# The core straps stop 0.5 um from a bank's top and bottom, so that the
# last row beside it still gets its vias up; at the full halo that row's
# rails were fed only along M1 and M2 and dropped 3% under the page banks.
foreach master [list $desc_master $page_master] {
    define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
        -halo [list $macro_halo 0.5 $macro_halo 0.5]
    add_pdn_stripe -grid macro_$master -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
    add_pdn_connect -grid macro_$master -layers {M4 M5}
    add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen
