# =============================================================================
# kahayan_ctu_1200.flow.sdc -- implementation constraints, functional and shift together, speed grade of release 2.0, 1,200 MHz
# =============================================================================

source [file join [file dirname [info script]] kahayan_ctu_1200.grade.sdc]
source [file join [file dirname [info script]] flow_mode.sdc]
source [file join [file dirname [info script]] kahayan_ctu_1200.gates.sdc]
