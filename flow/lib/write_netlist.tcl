# =============================================================================
# write_netlist.tcl -- a stage database as a Verilog netlist
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

read_technology
read_db $::env(NETLIST_SOURCE)
# Taps, fillers and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_TARGET)
