# =============================================================================
# pnr_hooks.tcl -- place and route options beyond OpenROAD's
# =============================================================================

# The tree builder spends skew on data paths unless a bound is given. Port
# registers must stay within 30 ps of the mean clock arrival.
set ::cts_tool_options {-max_skew 30}
