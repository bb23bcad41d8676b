# =============================================================================
# detail_place.tcl -- electrical repair, setup repair and legal placement
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 4_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port gets a buffer of its own beside its pin
buffer_ports -inputs -outputs

# Setup repair took the buffers off two late request inputs, so each net
# between a pin and its own buffer is held.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
        $net setDoNotTouch 1
    }
}

# scan_en and the other wide nets get their buffer trees here
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring

# Legalizing can stretch a few nets that repair had closed: one more round
# on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_detail_place
save_stage 5_detail_place
