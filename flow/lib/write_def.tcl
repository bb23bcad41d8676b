# =============================================================================
# write_def.tcl -- a stage database as DEF for the open tools
# =============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

read_technology
read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
