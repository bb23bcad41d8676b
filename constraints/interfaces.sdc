# =============================================================================
# interfaces.sdc -- functional port budgets by interface
# =============================================================================

# Budgets count from the mean clock arrival at the registers. The request and
# result budgets are the speed grade's (request_budget, result_budget), set by
# its top file.
source /opt/signoff/sdc.tcl

set core_frame   [at_mean_arrival clk]
set fabric_frame [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# Request ports, west edge (clk)
# -----------------------------------------------------------------------------

set request_inputs  [get_ports -filter "direction == input"  req*]
set request_outputs [get_ports -filter "direction == output" req*]

set_input_delay  {*}$core_frame -max $request_budget $request_inputs
set_input_delay  {*}$core_frame -min   0.0 $request_inputs
set_output_delay {*}$core_frame -max $request_budget $request_outputs
set_output_delay {*}$core_frame -min   0.0 $request_outputs

# -----------------------------------------------------------------------------
# Result ports, east edge (clk)
# -----------------------------------------------------------------------------

set result_inputs  [get_ports -filter "direction == input"  rsp*]
set result_outputs [get_ports -filter "direction == output" rsp*]

set_input_delay  {*}$core_frame -max $result_budget $result_inputs
set_input_delay  {*}$core_frame -min   0.0 $result_inputs
set_output_delay {*}$core_frame -max $result_budget $result_outputs
set_output_delay {*}$core_frame -min   0.0 $result_outputs

# -----------------------------------------------------------------------------
# AHB-Lite slave with its synchronous reset, north edge (hclk)
# -----------------------------------------------------------------------------

set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fabric_frame -max 1000.0 $ahb_inputs
set_input_delay  {*}$fabric_frame -min    0.0 $ahb_inputs
set_output_delay {*}$fabric_frame -max 1000.0 $ahb_outputs
set_output_delay {*}$fabric_frame -min    0.0 $ahb_outputs

# -----------------------------------------------------------------------------
# Scan data, 20% of the period of the chain's clock
# -----------------------------------------------------------------------------

# Chains 0 to 18 hold clk flops, chain 19 the hclk flops.
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set fabric_chain 19

set core_scan_in    [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out   [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set fabric_scan_in  [get_ports [format {scan_in[%d]} $fabric_chain]]
set fabric_scan_out [get_ports [format {scan_out[%d]} $fabric_chain]]

set_input_delay  {*}$core_frame   -max [expr {0.20 * $clk_period}]  $core_scan_in
set_input_delay  {*}$core_frame   -min 0.0                          $core_scan_in
set_output_delay {*}$core_frame   -max [expr {0.20 * $clk_period}]  $core_scan_out
set_output_delay {*}$core_frame   -min 0.0                          $core_scan_out
set_input_delay  {*}$fabric_frame -max [expr {0.20 * $hclk_period}] $fabric_scan_in
set_input_delay  {*}$fabric_frame -min 0.0                          $fabric_scan_in
set_output_delay {*}$fabric_frame -max [expr {0.20 * $hclk_period}] $fabric_scan_out
set_output_delay {*}$fabric_frame -min 0.0                          $fabric_scan_out
