# =============================================================================
# kahayan_ctu.flow.sdc -- implementation constraints, functional and shift together, speed grade of releases 1.0 to 1.3, 1.06 GHz
# =============================================================================

source [file join [file dirname [info script]] kahayan_ctu.grade.sdc]
source [file join [file dirname [info script]] flow_mode.sdc]
