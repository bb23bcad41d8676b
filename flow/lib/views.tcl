# =============================================================================
# views.tcl -- timing view of one corner, and the corner-free views
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_technology
read_corners [list $corner]
read_db $build_dir/9_finish.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    $view_dir/$design.$corner.lib

if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v
    file copy -force $build_dir/final.spef $view_dir/$design.spef
    write_sdc $view_dir/$design.sdc
}
