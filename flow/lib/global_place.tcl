# =============================================================================
# global_place.tcl -- timing-driven global placement
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
load_stage 2_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage 3_global_place
save_stage 3_global_place
