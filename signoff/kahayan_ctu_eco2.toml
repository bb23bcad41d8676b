# =============================================================================
# kahayan_ctu_eco2.toml -- sign-off configuration of release 1.2, spare cells
# =============================================================================

include = ["signoff/kahayan_ctu_eco2.limits.toml"]
design  = "eco/design.json"

# Release 1.2 adds spare-cell groups to the routed 1.1 layout and changes
# nothing else: its RTL and synthesis are those of 1.1 (ECO 1).
[files]
synth = "build/kahayan_ctu_eco1/synth.v"
def   = "build/kahayan_ctu_eco2/final.def"
gds   = "build/kahayan_ctu_eco2/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The stage starts from the routed layout of release 1.1 and only adds the
# spare groups, each a tie cell and twelve spares, on free sites; fill is
# taken out and put back around them.
[frozen]
start  = "build/kahayan_ctu_eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new cells with open outputs, kept for metal-only changes; no 1.1 cell is moved, resized or removed"

# Targets from the estimate, committed before any sign-off reading of the
# frozen figures. The plan gives 54 groups of 12 spares and one tie cell:
# 702 cells. The flow's own comparison of the stage's DEF with the 1.1 DEF
# (spare/net_changes.py) gives 54 new tie nets and 41 neighbouring nets
# whose wiring the router changed, 95 in all, and no net removed. The
# router's changes to neighbours vary, so the net target holds about 15%
# over that reading; there is no repair round, hence no repair cells.
[[goal]]
figure = "cells_added"
max    = 702

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 110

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

# A spare input taken off its tie net onto a functional net must fail the
# floorplan check's spare items
[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/cases/spare_bad/untie.py build/kahayan_ctu_eco2/final.def spare_g20_c04 A"
command = "make spare-check -o build/kahayan_ctu_eco2/final.def -o build/kahayan_ctu_eco2/2_scan_swap.def -o build/kahayan_ctu_eco2/plan/plan.tcl"
says    = "FAIL spare_ties"
needs   = ["build/kahayan_ctu_eco2/final.def", "build/kahayan_ctu_eco2/2_scan_swap.def",
           "build/kahayan_ctu_eco2/plan/plan.tcl"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/cases/scan_cut/cut_chain.py build/kahayan_ctu_eco2/views/kahayan_ctu.v 7"
command = "make spare-scan-sim -o build/kahayan_ctu_eco2/views/kahayan_ctu.v"
says    = "chain 7 holds"
needs   = ["build/kahayan_ctu_eco2/views/kahayan_ctu.v"]

# The view checks judge the hand-off package, which make spare-handoff
# builds after a passing sign-off run, so they are planted in the release run.
[[fault]]
name    = "lef_pins_swapped"
build   = "python3 tests/cases/lef_bad/swap_pins.py build/kahayan_ctu_eco2/handoff/kahayan_ctu.lef req0_valid req0_ready"
command = "make spare-check-lef"
says    = "FAIL order west"
needs   = ["build/kahayan_ctu_eco2/handoff/kahayan_ctu.def", "build/kahayan_ctu_eco2/handoff/kahayan_ctu.v"]
release = true

[[fault]]
name    = "liberty_setup_shifted"
build   = "python3 tests/cases/liberty_bad/shift_setup.py build/kahayan_ctu_eco2/handoff/kahayan_ctu.ss.lib req0_valid 20"
command = "make spare-check-liberty"
says    = "FAIL ss setup, request inputs"
needs   = ["build/kahayan_ctu_eco2/handoff/kahayan_ctu.odb", "build/kahayan_ctu_eco2/handoff/kahayan_ctu.ss.lib",
           "build/kahayan_ctu_eco2/handoff/kahayan_ctu.tt.lib", "build/kahayan_ctu_eco2/handoff/kahayan_ctu.ff.lib",
           "build/kahayan_ctu_eco2/handoff/kahayan_ctu.v", "build/kahayan_ctu_eco2/handoff/kahayan_ctu.func.sdc",
           "build/kahayan_ctu_eco2/handoff/kahayan_ctu.ss.spef", "build/kahayan_ctu_eco2/handoff/kahayan_ctu.ff.spef",
           "build/kahayan_ctu_eco2/handoff/kahayan_ctu.references.tsv"]
release = true
