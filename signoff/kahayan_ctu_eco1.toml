# =============================================================================
# kahayan_ctu_eco1.toml -- sign-off configuration of ECO 1 on release 1.0
# =============================================================================

include = ["signoff/kahayan_ctu_eco1.limits.toml", "signoff/kahayan_ctu_eco1.except.toml"]
design  = "eco/design.json"

# The repair round reads sign-off's parasitics of the patched layout before
# it is repaired: make runs the extraction alone with layout = 1_patch_route.
[vars]
layout = "final"

[files]
synth = "build/kahayan_ctu_eco1/synth.v"
def   = "build/kahayan_ctu_eco1/$layout.def"
gds   = "build/kahayan_ctu_eco1/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The ECO starts from the routed layout of release 1.0. The removed cells
# stand in the included list.
[frozen]
start  = "build/kahayan_ctu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the 1.0 bounds cones drive nothing once the changed queue registers take the new cones, so the ECO removes them"

# Targets from the estimate. The patch gives the cones: 2,041 cells added,
# 1,284 removed and 5,070 nets with changed pins. The first targets, 2,250
# cells and 5,600 nets, added a tenth for the repairs, and a partial sign-off
# reading of the frozen figures (2,341 cells, 5,715 nets) found the repairs
# larger: about 25 cells for slew and fanout, 110 for setup on placement
# estimates and 165 in the hold round, which finds 158 ends under the 5 ps
# margin on sign-off's timing of the patched layout, most of them port paths
# that release 1.0 left under it. The targets below count those repairs,
# with about two rerouted nets for each repair cell, and were set before the
# whole run.
[[goal]]
figure = "cells_added"
max    = 2400

[[goal]]
figure = "cells_removed"
max    = 1284

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5800

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kahayan_ctu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kahayan_ctu.shift.sdc"]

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
reason = "asynchronous assertion into the two-flop reset synchronizer, the gates that close the request and result ports with its second stage, and the core-ready gate ahead of an hclk synchronizer"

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
reason = "commit request level of the four-phase handshake, two flops in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_maint.commit_ack_q*"]
reason = "commit acknowledge level of the four-phase handshake, two flops in hclk"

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

# The 1.0 bounds compare in the patched copy must fail the limits run
[[fault]]
name    = "bounds_rule_1_0"
build   = "cp rtl/ctu_check.sv build/kahayan_ctu_eco1/src/rtl/ctu_check.sv"
command = "make eco-limits -o build/kahayan_ctu_eco1/src/src.hash"
says    = "CASE last_byte_at_limit FAIL"
needs   = ["build/kahayan_ctu_eco1/src"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/cases/scan_cut/cut_chain.py build/kahayan_ctu_eco1/views/kahayan_ctu.v 7"
command = "make eco-scan-sim -o build/kahayan_ctu_eco1/views/kahayan_ctu.v"
says    = "chain 7 holds"
needs   = ["build/kahayan_ctu_eco1/views/kahayan_ctu.v"]

# The view checks judge the hand-off package, which make eco-handoff builds
# after a passing sign-off run, so they are planted in the release run.
[[fault]]
name    = "lef_pins_swapped"
build   = "python3 tests/cases/lef_bad/swap_pins.py build/kahayan_ctu_eco1/handoff/kahayan_ctu.lef req0_valid req0_ready"
command = "make eco-check-lef"
says    = "FAIL order west"
needs   = ["build/kahayan_ctu_eco1/handoff/kahayan_ctu.def", "build/kahayan_ctu_eco1/handoff/kahayan_ctu.v"]
release = true

[[fault]]
name    = "liberty_setup_shifted"
build   = "python3 tests/cases/liberty_bad/shift_setup.py build/kahayan_ctu_eco1/handoff/kahayan_ctu.ss.lib req0_valid 20"
command = "make eco-check-liberty"
says    = "FAIL ss setup, request inputs"
needs   = ["build/kahayan_ctu_eco1/handoff/kahayan_ctu.odb", "build/kahayan_ctu_eco1/handoff/kahayan_ctu.ss.lib",
           "build/kahayan_ctu_eco1/handoff/kahayan_ctu.tt.lib", "build/kahayan_ctu_eco1/handoff/kahayan_ctu.ff.lib",
           "build/kahayan_ctu_eco1/handoff/kahayan_ctu.v", "build/kahayan_ctu_eco1/handoff/kahayan_ctu.func.sdc",
           "build/kahayan_ctu_eco1/handoff/kahayan_ctu.ss.spef", "build/kahayan_ctu_eco1/handoff/kahayan_ctu.ff.spef",
           "build/kahayan_ctu_eco1/handoff/kahayan_ctu.references.tsv"]
release = true
