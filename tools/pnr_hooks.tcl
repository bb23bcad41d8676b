# =============================================================================
# pnr_hooks.tcl -- place and route options beyond OpenROAD's
# =============================================================================

# The tree builder spends skew on data paths unless a bound is given. Port
# registers must stay within 30 ps of the mean clock arrival.
set ::cts_tool_options {-max_skew 30}

# Hold repair pads by default every end that meets the margin narrowly, which
# took 1,908 delay cells at global route for 12 ends under the margin. Only
# the ends that miss it are repaired.
set ::hold_repair_options {-hold_missed_only}
