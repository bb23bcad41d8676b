# =============================================================================
# timer_hooks.tcl -- the place and route tool's timer set to time as sign-off's
# =============================================================================

# Sourced by the sessions that stand in for sign-off's timing: the timing
# views of the hand-off package (scripts/handoff_model.tcl) and the port
# timing run of their check (scripts/port_timing.tcl). No layout stage
# sources it.
#
# The tool's timer takes the inputs of a gate that carry one signal as
# switching together, which slows such arcs by some picoseconds; sign-off's
# timer takes them one at a time. Left on, this slowed the worst path of
# release 2.0's package at the slow corner (rsp3_ready to
# g_back[3].u_back.read_pointer[0]) by 3.8 ps in its last gate, an AO332x1
# whose inputs A1 and B1 share a net (run 23).
proc timer_as_signoff {} {
    set_joint_inputs 0
}
