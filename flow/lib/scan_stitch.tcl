# =============================================================================
# scan_stitch.tcl -- scan chains stitched by placed location
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 3_global_place

source $::env(FLOW_DIR)/lib/scan.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]

# clk chains: equal bands from north to south, each west to east
set clk_units [lsort -real -decreasing -index {0 1} [make_units [dict get $domains clk]]]
set clk_flops [llength [unit_flops $clk_units]]
set band_size [expr {int(ceil($clk_flops / double($scan_clk_chains)))}]
if {$band_size > $scan_max_length} {
    error "$clk_flops clk flops need chains of $band_size, over $scan_max_length"
}
set chain 0
set band {}
set count 0
foreach unit $clk_units {
    lappend band $unit
    incr count [llength [lindex $unit 1]]
    if {$count >= $band_size && $chain < $scan_clk_chains - 1} {
        set flops [unit_flops [order_units $band]]
        stitch $chain $flops
        puts $report [format "%-6d %-5s %6d  %-40s %s" $chain clk [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
        set band {}
        set count 0
    }
}
set flops [unit_flops [order_units $band]]
stitch $chain $flops
puts $report [format "%-6d %-5s %6d  %-40s %s" $chain clk [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]

# hclk chain along the north edge
set flops [unit_flops [order_units [make_units [dict get $domains hclk]]]]
if {[llength $flops] > $scan_max_length} {
    error "[llength $flops] hclk flops exceed one chain"
}
stitch $scan_hclk_chain $flops
puts $report [format "%-6d %-5s %6d  %-40s %s" $scan_hclk_chain hclk [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
close $report

estimate_parasitics -placement
report_stage 4_scan_stitch
save_stage 4_scan_stitch
