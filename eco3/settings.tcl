# =============================================================================
# settings.tcl -- ECO 3 routing layers
# =============================================================================

# New routes run on M2 to M4, with V1 onto the pins. The old wires that the
# changed nets had on M4 and above are kept and joined from below, so the
# masks that change are M1 to M4 and V1 to V3.
set eco3_layers M2-M4
