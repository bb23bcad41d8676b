# =============================================================================
# floorplan.tcl -- outline, macros, pins, taps and power grid
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

read_technology
read_corners {ss ff}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

source $block_dir/floorplan.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
place_ports $block_dir/pin_order.txt
source $block_dir/pdn.tcl

report_stage 1_floorplan
save_stage 1_floorplan
