# =============================================================================
# setup.tcl -- kahayan_ctu settings of release 2.0, the 1,200 MHz speed grade
# =============================================================================
# Release 2.0 is a drop-in for the 1.3 layout: the outline, the zones, the
# macro places, the pins and their order, and the power grid are those of
# the 1.06 GHz grade, whose settings are read first. Only the settings below
# differ.

source [file join [file dirname [info script]] .. kahayan_ctu setup.tcl]
