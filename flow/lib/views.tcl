# =============================================================================
# views.tcl -- abstract, netlist and constraints of the routed block
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set view_dir $::env(VIEW_DIR)
read_technology
read_corners tt
read_db $build_dir/9_finish.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v
write_sdc $view_dir/$design.sdc
