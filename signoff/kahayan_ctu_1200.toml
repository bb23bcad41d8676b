# =============================================================================
# kahayan_ctu_1200.toml -- sign-off configuration of release 2.0, 1,200 MHz
# =============================================================================

include = ["signoff/kahayan_ctu_1200.limits.toml"]
design  = "g1200/design.json"

# Release 2.0 is a new layout of the 1.3 function with the reset gates of the
# commit crossing at 830 ps, so the netlist is proved against the synthesis
# of its own RTL at the grade's period.
[files]
synth = "build/kahayan_ctu_1200/synth.v"
def   = "build/kahayan_ctu_1200/final.def"
gds   = "build/kahayan_ctu_1200/final.gds"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The cluster takes 2.0 in place of 1.3: the outline, the ports, the pins and
# their order stay those of the routed 1.3 layout, and so do the top's power
# straps on M8 and M9 with their cuts (V8, V9). Every other mask is new.
[frozen]
start  = "build/kahayan_ctu_eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kahayan_ctu_1200.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kahayan_ctu_1200.shift.sdc"]

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

# The kit's model of the descriptor bank ORs each write into the row, and the
# page-cache bank has none, so both use the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and ignores IDLE and BUSY, so only htrans[1] is decoded"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion into the two-flop reset synchronizer, the gates that close the request and result ports with its second stage, and the core-ready and acknowledge gates ahead of their hclk synchronizers"

# In shift mode test_mode takes the core reset straight from the pin, so the
# pin reaches every core flop and the reset scheme does not apply.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the tester drives rst_n as a clk input while test_mode bypasses the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.commit_req_q*"]
reason = "commit request level of the four-phase handshake, gated by the ahb_hresetn level so that it leaves hclk only after the AHB reset has acted, two flops in clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_maint.commit_ack_q*"]
gated_by = ["u_reset_sync.sync_stage2_q*", "u_reset_sync.core_reset_n_q*"]
reason   = "commit acknowledge level of the four-phase handshake, gated by the port enable and the core reset's retiming flop so that it leaves clk only after the core reset has acted, two flops in hclk"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_maint.u_req_sync.stage1_q"]
reason = "the AHB reset level gates the commit request into its two clk flops, so that a request flop still at its power-up value never reaches the core"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.sync_stage2_q", "u_reset_sync.core_reset_n_q"]
to     = ["u_ahb_slave.u_ack_sync.stage1_q"]
reason = "the core reset's second synchronizer stage and retiming flop gate the commit acknowledge into its two hclk flops, so that it leaves clk only after the core reset has acted"

[[crossing]]
scheme = "synchroniser"
from   = ["u_maint.init_zero_q*"]
reason = "core ready, the inverted initialization level gated by rst_n, two flops in hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.g_stage*.stage_q*", "u_ahb_slave.commit_type_q*", "u_ahb_slave.commit_bank_q*",
          "u_ahb_slave.commit_row_q*", "u_ahb_slave.commit_inject_q*"]
reason = "staging words, commit fields and inject bit are written only while the handshake is idle and are sampled after the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The top's bumps are taken at twice the M9 strap pitch, in rows 48 um apart
# that alternate between the two nets, over the whole outline. Each bump's pad
# is 16 um across and lands on the centre line of one of the block's M9
# straps, so it feeds the strap at five points 4 um apart under the pad.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

[power.sources]
VDD = [["M9",   8.16,  18.0], ["M9",   8.16,  22.0], ["M9",   8.16,  26.0], ["M9",   8.16,  30.0], ["M9",   8.16,  34.0],
       ["M9",  56.16,  18.0], ["M9",  56.16,  22.0], ["M9",  56.16,  26.0], ["M9",  56.16,  30.0], ["M9",  56.16,  34.0],
       ["M9", 104.16,  18.0], ["M9", 104.16,  22.0], ["M9", 104.16,  26.0], ["M9", 104.16,  30.0], ["M9", 104.16,  34.0],
       ["M9", 152.16,  18.0], ["M9", 152.16,  22.0], ["M9", 152.16,  26.0], ["M9", 152.16,  30.0], ["M9", 152.16,  34.0],
       ["M9", 200.16,  18.0], ["M9", 200.16,  22.0], ["M9", 200.16,  26.0], ["M9", 200.16,  30.0], ["M9", 200.16,  34.0],
       ["M9", 248.16,  18.0], ["M9", 248.16,  22.0], ["M9", 248.16,  26.0], ["M9", 248.16,  30.0], ["M9", 248.16,  34.0],
       ["M9",   8.16,  66.0], ["M9",   8.16,  70.0], ["M9",   8.16,  74.0], ["M9",   8.16,  78.0], ["M9",   8.16,  82.0],
       ["M9",  56.16,  66.0], ["M9",  56.16,  70.0], ["M9",  56.16,  74.0], ["M9",  56.16,  78.0], ["M9",  56.16,  82.0],
       ["M9", 104.16,  66.0], ["M9", 104.16,  70.0], ["M9", 104.16,  74.0], ["M9", 104.16,  78.0], ["M9", 104.16,  82.0],
       ["M9", 152.16,  66.0], ["M9", 152.16,  70.0], ["M9", 152.16,  74.0], ["M9", 152.16,  78.0], ["M9", 152.16,  82.0],
       ["M9", 200.16,  66.0], ["M9", 200.16,  70.0], ["M9", 200.16,  74.0], ["M9", 200.16,  78.0], ["M9", 200.16,  82.0],
       ["M9", 248.16,  66.0], ["M9", 248.16,  70.0], ["M9", 248.16,  74.0], ["M9", 248.16,  78.0], ["M9", 248.16,  82.0],
       ["M9",   8.16, 114.0], ["M9",   8.16, 118.0], ["M9",   8.16, 122.0], ["M9",   8.16, 126.0], ["M9",   8.16, 130.0],
       ["M9",  56.16, 114.0], ["M9",  56.16, 118.0], ["M9",  56.16, 122.0], ["M9",  56.16, 126.0], ["M9",  56.16, 130.0],
       ["M9", 104.16, 114.0], ["M9", 104.16, 118.0], ["M9", 104.16, 122.0], ["M9", 104.16, 126.0], ["M9", 104.16, 130.0],
       ["M9", 152.16, 114.0], ["M9", 152.16, 118.0], ["M9", 152.16, 122.0], ["M9", 152.16, 126.0], ["M9", 152.16, 130.0],
       ["M9", 200.16, 114.0], ["M9", 200.16, 118.0], ["M9", 200.16, 122.0], ["M9", 200.16, 126.0], ["M9", 200.16, 130.0],
       ["M9", 248.16, 114.0], ["M9", 248.16, 118.0], ["M9", 248.16, 122.0], ["M9", 248.16, 126.0], ["M9", 248.16, 130.0],
       ["M9",   8.16, 162.0], ["M9",   8.16, 166.0], ["M9",   8.16, 170.0], ["M9",   8.16, 174.0], ["M9",   8.16, 178.0],
       ["M9",  56.16, 162.0], ["M9",  56.16, 166.0], ["M9",  56.16, 170.0], ["M9",  56.16, 174.0], ["M9",  56.16, 178.0],
       ["M9", 104.16, 162.0], ["M9", 104.16, 166.0], ["M9", 104.16, 170.0], ["M9", 104.16, 174.0], ["M9", 104.16, 178.0],
       ["M9", 152.16, 162.0], ["M9", 152.16, 166.0], ["M9", 152.16, 170.0], ["M9", 152.16, 174.0], ["M9", 152.16, 178.0],
       ["M9", 200.16, 162.0], ["M9", 200.16, 166.0], ["M9", 200.16, 170.0], ["M9", 200.16, 174.0], ["M9", 200.16, 178.0],
       ["M9", 248.16, 162.0], ["M9", 248.16, 166.0], ["M9", 248.16, 170.0], ["M9", 248.16, 174.0], ["M9", 248.16, 178.0]]
VSS = [["M9",  30.16,  18.0], ["M9",  30.16,  22.0], ["M9",  30.16,  26.0], ["M9",  30.16,  30.0], ["M9",  30.16,  34.0],
       ["M9",  78.16,  18.0], ["M9",  78.16,  22.0], ["M9",  78.16,  26.0], ["M9",  78.16,  30.0], ["M9",  78.16,  34.0],
       ["M9", 126.16,  18.0], ["M9", 126.16,  22.0], ["M9", 126.16,  26.0], ["M9", 126.16,  30.0], ["M9", 126.16,  34.0],
       ["M9", 174.16,  18.0], ["M9", 174.16,  22.0], ["M9", 174.16,  26.0], ["M9", 174.16,  30.0], ["M9", 174.16,  34.0],
       ["M9", 222.16,  18.0], ["M9", 222.16,  22.0], ["M9", 222.16,  26.0], ["M9", 222.16,  30.0], ["M9", 222.16,  34.0],
       ["M9",  30.16,  66.0], ["M9",  30.16,  70.0], ["M9",  30.16,  74.0], ["M9",  30.16,  78.0], ["M9",  30.16,  82.0],
       ["M9",  78.16,  66.0], ["M9",  78.16,  70.0], ["M9",  78.16,  74.0], ["M9",  78.16,  78.0], ["M9",  78.16,  82.0],
       ["M9", 126.16,  66.0], ["M9", 126.16,  70.0], ["M9", 126.16,  74.0], ["M9", 126.16,  78.0], ["M9", 126.16,  82.0],
       ["M9", 174.16,  66.0], ["M9", 174.16,  70.0], ["M9", 174.16,  74.0], ["M9", 174.16,  78.0], ["M9", 174.16,  82.0],
       ["M9", 222.16,  66.0], ["M9", 222.16,  70.0], ["M9", 222.16,  74.0], ["M9", 222.16,  78.0], ["M9", 222.16,  82.0],
       ["M9",  30.16, 114.0], ["M9",  30.16, 118.0], ["M9",  30.16, 122.0], ["M9",  30.16, 126.0], ["M9",  30.16, 130.0],
       ["M9",  78.16, 114.0], ["M9",  78.16, 118.0], ["M9",  78.16, 122.0], ["M9",  78.16, 126.0], ["M9",  78.16, 130.0],
       ["M9", 126.16, 114.0], ["M9", 126.16, 118.0], ["M9", 126.16, 122.0], ["M9", 126.16, 126.0], ["M9", 126.16, 130.0],
       ["M9", 174.16, 114.0], ["M9", 174.16, 118.0], ["M9", 174.16, 122.0], ["M9", 174.16, 126.0], ["M9", 174.16, 130.0],
       ["M9", 222.16, 114.0], ["M9", 222.16, 118.0], ["M9", 222.16, 122.0], ["M9", 222.16, 126.0], ["M9", 222.16, 130.0],
       ["M9",  30.16, 162.0], ["M9",  30.16, 166.0], ["M9",  30.16, 170.0], ["M9",  30.16, 174.0], ["M9",  30.16, 178.0],
       ["M9",  78.16, 162.0], ["M9",  78.16, 166.0], ["M9",  78.16, 170.0], ["M9",  78.16, 174.0], ["M9",  78.16, 178.0],
       ["M9", 126.16, 162.0], ["M9", 126.16, 166.0], ["M9", 126.16, 170.0], ["M9", 126.16, 174.0], ["M9", 126.16, 178.0],
       ["M9", 174.16, 162.0], ["M9", 174.16, 166.0], ["M9", 174.16, 170.0], ["M9", 174.16, 174.0], ["M9", 174.16, 178.0],
       ["M9", 222.16, 162.0], ["M9", 222.16, 166.0], ["M9", 222.16, 170.0], ["M9", 222.16, 174.0], ["M9", 222.16, 178.0]]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each RTL assertion fails once on a planted fault in the assertion runs of
# the 2.0 RTL, which is patched from the planted copy
[[fault]]
name    = "slot_overrun"
patch   = "tests/cases/faults/slot_overrun.patch"
command = "make g1200-assertion-runs"
says    = "u_front.no_slot_overrun"

[[fault]]
name    = "init_level_early"
patch   = "tests/cases/faults/init_level_early.patch"
command = "make g1200-assertion-runs"
says    = "u_maint.init_level_steady"

[[fault]]
name    = "status_bit2"
patch   = "tests/cases/faults/status_bit2.patch"
command = "make g1200-assertion-runs"
says    = "u_stage2.no_status_bit2"

[[fault]]
name    = "empty_pop"
patch   = "tests/cases/faults/empty_pop.patch"
command = "make g1200-assertion-runs"
says    = "u_stage2_queue.no_empty_pop"

# The project's other bad-input checks, planted in the built files
[[fault]]
name    = "floorplan_bad_case"
build   = "cp tests/cases/floorplan_bad/placed.def build/kahayan_ctu_1200/2_scan_swap.def && cp tests/cases/floorplan_bad/placed.def build/kahayan_ctu_1200/5_detail_place.def"
command = "make g1200-check-placed HELD='-o build/kahayan_ctu_1200/2_scan_swap.def -o build/kahayan_ctu_1200/5_detail_place.def'"
says    = "FAIL utilization"
needs   = ["build/kahayan_ctu_1200/2_scan_swap.def", "build/kahayan_ctu_1200/5_detail_place.def"]

# A spare input taken off its tie net onto a functional net must fail the
# floorplan check's spare items
[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/cases/spare_bad/untie.py build/kahayan_ctu_1200/final.def spare_g20_c04 A"
command = "make g1200-check HELD='-o build/kahayan_ctu_1200/final.def -o build/kahayan_ctu_1200/2_scan_swap.def'"
says    = "FAIL spare_ties"
needs   = ["build/kahayan_ctu_1200/final.def", "build/kahayan_ctu_1200/2_scan_swap.def",
           "build/kahayan_ctu_1200/plan/plan.tcl"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/cases/scan_cut/cut_chain.py build/kahayan_ctu_1200/views/kahayan_ctu.v 7"
command = "make g1200-scan-sim HELD='-o build/kahayan_ctu_1200/views/kahayan_ctu.v'"
says    = "chain 7 holds"
needs   = ["build/kahayan_ctu_1200/views/kahayan_ctu.v", "build/kahayan_ctu_1200/reports/scan_chains.rpt"]

[[fault]]
name    = "xcheck_valid_reset"
build   = "python3 tests/cases/xcheck_bad/drop_valid_reset.py rtl"
command = "make g1200-xcheck HELD='-o build/kahayan_ctu_1200/views/kahayan_ctu.v'"
says    = "rtl: FAIL"
needs   = ["build/kahayan_ctu_1200/views/kahayan_ctu.v"]

# The view checks judge the hand-off package, which make g1200-handoff
# builds after a passing sign-off run, so they are planted in the release run.
[[fault]]
name    = "lef_pins_swapped"
build   = "python3 tests/cases/lef_bad/swap_pins.py build/kahayan_ctu_1200/handoff/kahayan_ctu.lef req0_valid req0_ready"
command = "make g1200-check-lef"
says    = "FAIL order west"
needs   = ["build/kahayan_ctu_1200/handoff/kahayan_ctu.def", "build/kahayan_ctu_1200/handoff/kahayan_ctu.v"]
release = true

[[fault]]
name    = "liberty_setup_shifted"
build   = "python3 tests/cases/liberty_bad/shift_setup.py build/kahayan_ctu_1200/handoff/kahayan_ctu.ss.lib req0_valid 20"
command = "make g1200-check-liberty"
says    = "FAIL ss setup, request inputs"
needs   = ["build/kahayan_ctu_1200/handoff/kahayan_ctu.odb", "build/kahayan_ctu_1200/handoff/kahayan_ctu.ss.lib",
           "build/kahayan_ctu_1200/handoff/kahayan_ctu.tt.lib", "build/kahayan_ctu_1200/handoff/kahayan_ctu.ff.lib",
           "build/kahayan_ctu_1200/handoff/kahayan_ctu.v", "build/kahayan_ctu_1200/handoff/kahayan_ctu.func.sdc",
           "build/kahayan_ctu_1200/handoff/kahayan_ctu.ss.spef", "build/kahayan_ctu_1200/handoff/kahayan_ctu.ff.spef",
           "build/kahayan_ctu_1200/handoff/kahayan_ctu.references.tsv"]
release = true

# The drop-in check compares the 2.0 abstract's outline and pins with the
# 1.3 abstract; one pin moved must fail it
[[fault]]
name    = "dropin_pin_moved"
build   = "python3 tests/cases/lef_bad/move_pin.py build/kahayan_ctu_1200/handoff/kahayan_ctu.lef req0_valid 0.144"
command = "make g1200-check-dropin"
says    = "FAIL pin req0_valid"
needs   = ["build/kahayan_ctu_1200/handoff/kahayan_ctu.lef", "build/kahayan_ctu_eco3/views/kahayan_ctu.lef"]
release = true
