# =============================================================================
# mode_sdc.tcl -- constraints of one mode written from the routed design
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

# All three corners are loaded, so that the port budgets count from the
# register nearest the mean clock arrival at every corner.
set corners {ss tt ff}
read_technology
read_corners $corners
read_db $::env(MODE_DB)

foreach corner $corners {
    read_spef -corner $corner [format $::env(MODE_SPEF) $corner]
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(MODE_FILE)
