# =============================================================================
# settings.tcl -- ECO 3 routing layers
# =============================================================================

# The changed nets run 10 to 110 um. M2 to M4 carry them with the pins'
# own V1, so the masks that change stay at M1 to M4 and their vias.
set eco3_layers M2-M4
