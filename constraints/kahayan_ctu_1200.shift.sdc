# =============================================================================
# kahayan_ctu_1200.shift.sdc -- scan shift mode constraints for sign-off, speed grade of release 2.0, 1,200 MHz
# =============================================================================

source [file join [file dirname [info script]] kahayan_ctu_1200.grade.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
source [file join [file dirname [info script]] kahayan_ctu_1200.gates.sdc]
