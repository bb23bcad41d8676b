# =============================================================================
# synth.tcl -- synthesis of kahayan_ctu at the SS corner
# =============================================================================
# Inputs come from the make include: SYNTH_TOP, SYNTH_FILES (a file list),
# SYNTH_SDC, SYNTH_SDC_DIR, SYNTH_OUT, SYNTH_LIBS, NUM_THREADS and LEAK_PRICE.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set file_list  $::env(SYNTH_FILES)
set sdc_file   $::env(SYNTH_SDC)

set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first and sets the units, SLVT follows, then the RVT sequential
# library for the instantiated clock gate, and the SRAM views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Small cells barred as in the platform, plus the flops that have no scan
# twin and every RVT cell but the instantiated clock gate.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7_75t_L
    ICG*_ASAP7_75t_SL
    *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$sources
link_design $top
# The constraints source a helper that lives outside the repository.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
write_netlist $out_dir/synth.v

# Threshold mix of the netlist, against the 35% cap on SLVT
set netlist [read [set channel [open $out_dir/synth.v]]]
close $channel
set cells [regexp -all {\n\s+\w+_ASAP7_75t_(L|SL|R)\s} $netlist]
set slvt  [regexp -all {\n\s+\w+_ASAP7_75t_SL\s} $netlist]
set channel [open $out_dir/vt.rpt w]
puts $channel [format "cells %d slvt %d share %.4f" $cells $slvt [expr {double($slvt) / $cells}]]
close $channel
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
if {$slvt > 0.35 * $cells} {
    error "SLVT share over 35%"
}
