# =============================================================================
# handoff_model.tcl -- timing model of one corner from sign-off parasitics
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(LIBERTY_CORNER)
set model  $::env(LIBERTY_FILE)
read_technology
read_corners [list $corner]
read_db $::env(LIBERTY_DB)

# The timer times as sign-off's (tools/timer_hooks.tcl)
source $::env(TIMER_HOOKS)
timer_as_signoff

set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_SPEF)

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $model

# The writer gives the sum of the cell areas. The chip reserves the die, so
# the model carries the die's area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
set text [read_file $model]
set pattern [format {(cell \("%s"\) \{\s*area : )[0-9.]+;} $design]
if {![regsub $pattern $text "\\1$area;" text]} {
    error "no cell area in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
