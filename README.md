# Kahayan-CTU

Kahayan-CTU is the capability translation unit of one accelerator cluster of a
secure DPU. Four DMA request ports send capability-relative requests (an
11-bit capability index, a 48-bit offset, a 16-bit length, an operation and a
tag). The block checks each request against its descriptor, relocates it,
looks the page up in a four-way page cache and returns a 52-bit physical
address or a status on four result ports, in order per port. Descriptors and
page entries are written through an AHB-Lite port on a 400 MHz fabric clock.
The block is one flat level, `kahayan_ctu`, in ASAP7 at 943 ps (1.06 GHz),
with eight 256x128 descriptor SRAMs, eight 64x256 page-cache SRAMs and about
50,000 standard cells. Release 1.1 is release 1.0 with one functional ECO:
the descriptor's limit field holds the offset of the region's last byte.
Release 1.2 is the 1.1 layout with 54 groups of spare cells in its base
layers, for later changes on the metal masks alone; its function is that of
1.1. Release 1.3 is the first such change: ECO 3 refuses a descriptor with a
reserved bit (126:121) set as invalid, made on 28 spares of 1.2 and the masks
M1 to M4 and V1 to V3 alone. Release 2.0 is the 1,200 MHz speed grade of the
1.3 function: a new layout at 830 ps (the limit is 833 ps) of the 1.3 RTL
with reset gates on the commit crossing, a drop-in for the cluster with the
1.3 outline, pins, pin order and top power straps, 8 cycles from request to
result as before.

![Routed layout of release 2.0](runs/images/run-25-routed.png)

The routed layout of 2.0 (run 25); its clock nets are in
`runs/images/run-25-clock.png`, and the 1.3 layout in
`runs/images/run-20-routed.png`.

## Targets and results

The two grades read side by side below. The 1.3 column comes from commit
`6a3a48e`, the whole sign-off run 20 of release 1.3 (configuration
`kahayan_ctu_eco3`); the 2.0 column from commit `ac5f00c`, the whole
sign-off run 25 of release 2.0 with the reset gates of the commit crossing
(configuration `kahayan_ctu_1200`, record at `a0bdc93`); both are recorded
in `runs/signoff.csv`. Paths through the SRAMs
rest on their typical-only timing views, so every slack that touches an
SRAM is an estimate. Release 1.0's figures are in run 14, release 1.1's in
run 16 and release 1.2's in run 18.

| Target | Required | 1.3 (run 20), 943 ps | 2.0 (run 25), 830 ps |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | slack >= 0 at the grade's period (943 ps; 833 ps at most for 2.0) | 24.4 ps (func, SS); 168.0 ps (shift, SS) | 73.1 ps (func, SS); 94.4 ps (shift, SS) |
| Hold at SS and FF, both modes | slack >= 0 | 5.0 ps (FF), 7.8 ps (SS) | 9.4 ps (FF), 19.3 ps (SS) |
| Port budgets, request and result ports | the grade's share of the period | 420 and 470 ps | 371 and 415 ps |
| Sustained throughput, workload run | >= 2.5 per cycle | 3.219 per cycle | 3.219 per cycle |
| Peak throughput | 4 per cycle | 4.0 per cycle, burst of 16 per port | 4.0 per cycle, burst of 16 per port |
| Latency without contention | <= 12 cycles | 8 cycles (7.54 ns) | 8 cycles (6.64 ns) |
| Latency spread over all banks | identical | 0 cycles | 0 cycles |
| SLVT share | <= 35% of cells | 4.6% (flow report, routed) | 5.87% (flow report, routed); 2.5% after synthesis |
| Utilization at placement start | 46%, the floorplan check's bar 45 to 47% | 45.8% (the 1.0 placement) | 46.0%; 46.4% with the spares, which are placed later |
| Static IR drop per rail | <= 3% | 2.01% VDD, 1.97% VSS | 2.26% (worst rail) |
| Power at TT, workload run | (estimate) | 134.0 mW | 151.6 mW: clock tree 6.1, registers 11.9, combinational 6.8, SRAMs 126.8 |
| Standard cells | about 50,000; sign-off's ceiling 1.5 times the limits' count | 48,971 after routing: 45,291 logic, 1,366 delay and hold, 1,612 clock tree, 702 spare and tie (39,560 after synthesis) | 49,994 after routing: 44,682 logic, 3,035 delay and hold, 1,562 clock tree, 715 spare and tie (39,581 after synthesis) |
| Spare cells | about 1 to 2% of the logic cells, a group within reach of every cell | 648 in 54 groups; 28 carry ECO 3, 620 free | 660 in 55 groups, all free; every cell within 31.0 um of a group, 15.7 um in the centre zone |
| Outline, aspect | about 1.4:1, die at most 48,601 um2 | 260.50 x 186.57 um die (48,600.7 um2), 1.41 | the same outline, pins, pin order and M8/M9 straps (frozen check against 1.3) |
| Clock trunks | (R7-3) | no routing rule | 284 trunk nets at double spacing on M4 to M7 |
| DRC and LVS | no error beyond a stock block's | pass | pass |
| Against the layout before | frozen items | 0 cells added, removed, resized or moved, 60 nets rerouted; masks M1 to M4, V1 to V3 changed, V4 to Pad held (against 1.2) | ports, pins, pin order, outline kept; M8, V8, M9, V9 held; every other mask new (against 1.3) |

ECO 1 against the 1.0 layout (run 16) added 2,341 cells, removed 1,284 and
rerouted 5,715 nets with the ports, pins, pin order, outline, clock tree and
placement kept; release 1.2 against 1.1 (run 18) added the 702 spare and
tie cells (target 702) and rerouted 95 nets (target 110), nothing else.

## Status

The whole sign-off run of release 2.0 with the reset gates of the commit
crossing, in both modes at every corner (run 25), ends in **SIGNOFF PASS**
(30 passed, its record renewed), with the project's own checks passing in
the same `make g1200-signoff`: the floorplan and scan check on the placed
design and on the routed design with its spare plan, the scan shift
through all twenty chains and the four-state reset check on its netlist,
the assertion runs and the crossing test of the 2.0 RTL (with the crossing
test's failing case on the 1.3 RTL), and the clock, delay-cell and
path-class reports. Release 1.3's whole run (run 20) ends in SIGNOFF PASS
as well. `make signoff` builds the 1.0, 1.1, 1.2, 1.3 and 2.0 layouts in
turn (`make layouts`) and then runs the five sign-off runs two at a time,
each held to its record in `runs/signoff.csv`, so that every release stays
buildable and judged from the same checkout. In run 25 a plain `make
signoff NUM_THREADS=8` (commit `a0bdc93`, in the project's folder with the
layouts built, so that no stage ran again) ended in SIGNOFF PASS for all
five configurations, each with its record check at 39 of 39, in 1 h 49 min.
Release 2.0 as released in
run 24 (commit `b2931ad`) lacks the reset gates; the layout of run 25
replaces it, and its hand-off package passes both view checks and the
drop-in check (`make g1200-handoff`). The figures that rest on the SRAMs'
typical-only timing views, and the power and IR drop, which take the SRAM
power from the requirements, are estimates. Nothing stands in a pending
list.

Closed:

- Setup and hold in `func` and `shift` at SS, TT and FF with routed
  parasitics, for release 1.0 (run 14), 1.1 (run 16), 1.2 (run 18), 1.3
  (run 20) and 2.0 at 830 ps (run 25); 2.0's hold at FF is met by 9.4 ps
  after its routed repair round to 12 ps
- Release 2.0's commit crossing from power-up (`make crossing-test`, 32
  random starts): with `hclk` idle until after the initialization no row
  holds data that software did not commit, and with `clk` idle and `rst_n`
  low busy clears from the ninth `hclk` edge; the same test fails 14 of 32
  starts on the 1.3 RTL (`make crossing-test-bad`)
- Release 2.0 keeps the 1.3 ports, pins, pin order and outline and the
  top's straps (M8, V8, M9, V9), by sign-off's frozen check against the 1.3
  layout; its abstract's size and pins equal 1.3's (`make
  g1200-check-dropin`, which fails on one pin moved)
- Release 2.0 carries the spare plan of 1.2 (groups of the same contents,
  reach 32 and 16 um; 55 groups on its placement) and the clock trunk rule
  of R7-3
- Throughput, peak, latency and latency spread from the bench
- Gate-level runs of the synthesized and routed netlists from three random
  starts and all ones
- Equivalence of the routed netlist with the synthesized one and the RTL;
  for 1.1 to 1.3, with the synthesis of the patched RTL and with the
  patched RTL
- Crossings, electrical rules, clock skew at the ports, DRC, LVS, power and
  static IR drop
- Coverage (100% of lines and branches) and mutants, on the RTL of each
  release; seven hand-made mutants of the 1.3 condition each fail the
  reserved run (run 20)
- ECO 1 keeps the 1.0 ports, pins, pin order, outline, clock tree and
  placement; every removed cell is listed in
  `signoff/kahayan_ctu_eco1.except.toml`
- Release 1.2 keeps the 1.1 ports, pins, pin order, outline, clock tree,
  placement and logic, the spares aside, and meets the targets that were
  committed before any sign-off reading of its frozen figures (R5-2)
- Release 1.3 keeps the 1.2 ports, pins, pin order, outline, clock tree,
  placement and base layers and every mask from V4 up, with no exception,
  and meets the targets committed before any sign-off reading (no cell
  added, removed, resized or moved; 60 nets)
- The spare plan (floorplan description, section 9): counts of each cell
  type, reach, ties and isolation, held by the floorplan and scan check,
  which fails on a spare input moved onto a functional net that ECO 3's
  list does not name, and on a listed pin that is not on its listed net
- The limits run (19 cases) and the reserved run (21 cases), each case on
  all four ports and two descriptor banks; the cases that each rule decides
  fail on the RTL before it
- Hold at FF is met by 5.0 ps (R4-1); one Liberty set per layout, from
  sign-off's parasitics (R4-2)
- The ECO's stamps follow the stage before them (R5-1); the DEF copies,
  netlists, GDS and views follow content, not dates (R6-1)
- Scan shift through every chain, the four-state reset check, the Murphi
  models of the port pipeline and the commit handshake
- CI in about 14 minutes, within the 20 aimed at: a trial of `.ci/run` in
  a clean clone of commit `c13d5ff` with an empty `build/` and `HOME`, on
  a machine that ran nothing else, passed 15 of 15 steps in 831 s
- Every finding of the design review has its test or its reason
  (`doc/design_review.rst`, R3-1 to R3-5, R4-1 to R4-3, R5-1 to R5-3, R6-1,
  R6-2 and R7-1 to R7-6); R7-1, R7-3, R7-4 and R7-5 pass or are fixed

Open:

- Sign-off's mutant run of 2.0 leaves mutant 22 alive beside mutant 90:
  one term of the bank arbiter's round-robin search stuck at 0 in the page
  crossbar's bank 2 (runs 22, 24 and 25), which reorders grants that the bench
  does not check. It was not listed before run 24. `make arbiter-test`
  now compares every grant of the arbiter with a round-robin model (272
  checks) and fails on a copy with one term stuck at 0 (`make
  arbiter-test-bad`, 32 errors); sign-off's count, which the locked bench
  decides, still shows the survivor.
- Releases 1.0 to 1.3, and release 2.0 as released in run 24 (commit
  `b2931ad`), keep the commit crossing's fault (interface description,
  section 5): when `hclk` first runs with `ahb_hresetn` low only after the
  core's initialization, the core can write one row from the power-up
  staging words, a valid descriptor with a random base, limit and
  permission among the possible contents; and with `clk` stopped and
  `rst_n` low, commit busy can stay set after an AHB reset. Their RTL and
  masks stay as released. A chip that takes one of them must run `hclk`
  with the AHB reset low before the core's initialization ends, and run
  `clk` with `rst_n` low before it reads busy.
- The crossing test catches each fault only in a start where the faulty
  flop powers up set, about half of them (9 and 5 of 16 on the 1.3 RTL).
  Its `clk_idle` run holds `rst_n` low throughout. The rule that the
  acknowledge gate opens one edge after `commit_ack_q` has been reset, and
  the two `hclk` edges that the AHB reset needs before its release
  (specification, section 5.4), rest on reasoning and are not tested. The
  commit model (`make model`) does not model the reset gates.
- Release 2.0's routed repair round works to 12 ps of hold on the flow's
  parasitics, since sign-off read up to 6 ps less on the request port
  paths (run 25). It added hold cells: 3,035 delay and hold cells against
  1,422 in run 22.
- 2.0's mutants and coverage run in `make signoff` only, not in CI.
- R7-6 fails its test: at 830 ps the AHB run reads 7 busy STATUS reads in
  12 of 12 commits and never 6, the other outcome that it accepts (seeds 1
  to 3). The 6-read outcome needs the acknowledge within a 10 ps window of
  phase (three periods are 2,490 of the 2,500 ps hclk period), which the
  run's commits do not hit; at 820 ps one of 12 reads 6, at 800 ps two (run
  22, section 6). Release 2.0 stays at 830 ps; the bench is locked.
- R7-2: sign-off's DRC of 1.3 with its default draw and seeds 1 to 4, 134
  and 2098 drew all 30 windows that ECO 3's changed nets touch (runs 22 and
  24). Across the draws 12 markers of M4.S.5, a rule that stock blocks break
  and sign-off does not judge, lie on ECO 3's new M4 routes, none in the
  five windows that the last two draws added; each is a listed failure of
  release 1.3, whose masks stay as released.
- Release 2.0's trunk rule of double spacing is applied by the router;
  sign-off's router check holds nets with a rule to the LEF's spacing only,
  and no own check measures the rule's spacing.

- Setup of release 1.3 at func SS is 24.4 ps (R5-3); release 2.0 does not
  carry it (73.1 ps at 830 ps, run 25). ECO 1 took it from 110.3 ps: its
  bounds cone into the stage-2 queue's head register was synthesized in
  context, placed at the centres of its connections and repaired with the
  1.0 cells held, where the 1.0 cone had the whole flow's timing-driven
  placement. It meets the target. The spares of 1.2 took nothing from it;
  ECO 3 took 0.09 ps (24.478 to 24.385 ps) by the coupling of one of its new
  routes to the clock trunk net `clkbuf_1_0_0_clk`, not on its own paths
  (run 20).
- Hold at SS moves by about a picosecond between layouts (8.0, 6.8 and 7.8
  ps in 1.1, 1.2 and 1.3) on the unchanged path from `req1_offset[8]`:
  sign-off's reference register for the port budgets, the one nearest the
  mean clock arrival, changes among registers about equally near the mean.
- The DRC of 1.2 and 1.3 reports markers of LIG.LISD.S.7, V0.S.1 and V1.S.4
  inside the spare tie cells and flip-flops, in rules that stock blocks
  break too and sign-off does not judge; they come from the cells
  themselves (R6-2, floorplan description section 9.6), and the 1.2 base
  layers stay as released.
- ECO 1 added its cells in the base layers, since the 1.0 layout had no
  spare cells.
- One mutant survives sign-off's count within the bars: bit 3 of the AHB
  settling count's decrement inverted. `make mutant-proof` proves that it
  changes no output of the AHB slave in any cycle after an AHB reset, but not
  from a power-up without a reset, which is where sign-off's own proof starts.
- In test mode a core reset must last at least two `clk` edges: the commit
  model showed that a one-edge reset which samples a commit write leaves out
  the initialization. The interface description states the rule; the RTL is
  unchanged.
- The IR drop assumes the chip's bumps at 48 um in each direction with 16 um
  pads over the block's M9 straps; the chip's own drop adds to it.
- Wall time of `make signoff` depends on the machine: run 19 took 71.4
  minutes here for three releases, and the same command took about 2 h 28
  min on another machine. A release run should plan for the slower figure.

## Release 2.0

Release 2.0 is the 1,200 MHz speed grade of the 1.3 function, for the
DPU's faster bin: the 1.3 RTL and bench with reset gates on the commit
crossing (`g1200/rtl.patch`), laid out at 830 ps, 3 ps inside the 833 ps
limit so that the phase between the clocks moves 10 ps a fabric cycle
(R7-6). The request and result ports keep their share of the period (371
and 415 ps), AHB-Lite keeps 1.0 ns at 400 MHz, and every crossing is
bounded by 830 ps, the path from `ahb_hresetn` into the request
synchronizer aside, which is cut. The specification (sections 5.4 and 10)
and the interface description (sections 5 and 6) give the grade; the
integration notes (section 6) say what the cluster changes: the clock, the
port budgets, the latency in ns (6.64), the power (151.6 mW), the timing
views of the 2.0 package and its spare table. The constraints of each grade
are the same mode files with the grade's figures
(`constraints/kahayan_ctu.grade.sdc`, `constraints/kahayan_ctu_1200.grade.sdc`),
and 2.0 adds the constraints of its reset gates
(`constraints/kahayan_ctu_1200.gates.sdc`).

The drop-in: `signoff/kahayan_ctu_1200.toml` freezes the 2.0 database
against the routed 1.3 layout, keeping ports, pins, pin order and outline
and holding the top's straps (M8, V8, M9, V9); every other mask is new. The
layout is `g1200/` and `flow/kahayan_ctu_1200/` on the 1.3 floorplan and
flow: the spare groups of the 1.2 plan placed in the clock stage, a
routing rule of double spacing on the clock trunks (floorplan description,
section 10), and a routed repair round of its own that works to 12 ps of
hold. Run 22 records the trial at 830 ps, the paths by mode, corner and
class against 1.3, R7-2's DRC draws of 1.3 and R7-6's reading.

The reset gates (run 25): the request leaves the AHB slave only while
`ahb_hresetn` is high, and the acknowledge leaves the core only once the
core reset has acted (`core_released`, the reset synchronizer's port
enable with its retiming flop), so neither level crosses before its
domain's reset has acted, whether or not its clock has run. Release 2.0 as
released in run 24 (commit `b2931ad`) lacks them; run 25 lays 2.0 out
again with them from commit `ac5f00c` and renews its record (`a0bdc93`).
No ECO script or patch on the routed database of run 24 was made. Run 25
records the change, the tests before and after, the two layouts whose
sign-off checks failed on the way, and the figures against run 22.

Release 2.0 with the reset gates is made in run 25 from commit `73cda45`,
in the project's folder rather than a fresh clone: after the plain `make
signoff` above, `make g1200-handoff` passed the abstract check, the Liberty
check (15 of 15: setup at SS 73.07 ps against sign-off's 73.12 ps, hold at
FF 9.43 ps against 9.36 ps, every port arc within 6 ps) and the drop-in
check (750 pins, none differ from 1.3), and wrote the manifest of release
2.0, 1,200 MHz, run 25, on a clean tree. `signoff run
signoff/kahayan_ctu_1200.toml --release` then gave SIGNOFF PASS (31 passed,
faults 11 of 11 with the release faults, record 39 of 39) in about 61
minutes at 4 threads, beside the 1.3 run of `make signoff`. Only documents
and run records follow commit `73cda45`.

## Release 1.3

Release 1.3 refuses a descriptor with any of row bits 126:121 set, as an
invalid descriptor (0x9), below parity and above permission, bounds and page
crossing; releases 1.0 to 1.2 ignore those bits. The specification
(sections 3.2 and 3.4) and the interface description (section 2.4) give the
rule of each release. The RTL and bench patches (`eco3/rtl.patch`,
`eco3/bench.patch`) go on top of ECO 1's in a copy; the 1.0 to 1.2 sources
and scripts are unchanged.

The change is made on the spare cells of the routed 1.2 layout and its
metal masks alone (`eco3/`): each check unit's new term takes six spare
gates and the group's BUFx4f, 28 spares of groups g21, g23, g24 and g27,
with their unused inputs left on the tie nets. The old wires of the changed
nets on M4 and above are kept, the row-bit-120 routes given to the new
terms, and the rest is routed on M2 to M4 in a session where every other
wire is held. The masks that change are M1 to M4 and V1 to V3; the base
layers and every mask from V4 up stay as released in 1.2. The spares left
in each group are in the integration notes (section 5.1): 620 in all, the
four groups used keeping 4 to 6 each. Its configuration is
`signoff/kahayan_ctu_eco3.toml`; run 20 (commit `6a3a48e`) records the
estimate against the frozen figures, the spares used, the layers, the
timing before and after, the paths through the new terms and what failed on
the way.

Release 1.3 is made by the release run of run 21, on commit `dabc87f`: in a
fresh clone beside the project's folder, where the lock check applies, with
an empty `build/` and `HOME`, `make signoff` held to the record (the flags
cleared, as they now are by default) gave SIGNOFF PASS for `kahayan_ctu`
(30 passed), `kahayan_ctu_eco1`, `kahayan_ctu_eco2` and
`kahayan_ctu_eco3` (31 each), each with the record check at 39 of 39, in
85.4 minutes of wall time on this machine (the four layouts and views in
turn about 22, the sign-off runs two at a time about 63). With every
committed file then given a new date, `make layouts` ran nothing (R6-1).
`make eco3-handoff` passed both view checks, and `signoff run
signoff/kahayan_ctu_eco3.toml --release` passed with 4 of 4 faults and
nothing open (28.4 minutes). The four final DEFs equal the project
folder's. Only this paragraph, the record of run 21 and the state of R6-1
in the design review follow that commit.

`make eco3-handoff` builds the package of 1.3 into
`build/kahayan_ctu_eco3/handoff`, with the spare table and its `use`
column; its manifest names release 1.3 and run 21. Open in 1.3 are the
items of the Status section above.

## Release 1.2

Release 1.2 adds 54 groups of spare cells to the base layers of the
signed-off 1.1 layout and changes nothing else: the RTL, the function, the
ports, the pins, the clock tree and every 1.1 cell stay as they are. Each
group holds two INVx2, a BUFx4f, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an AOI22x1, an XOR2x1 and a DFFHQNx1, all LVT, with every input on
the group's TIELOx1 and every output open. The floorplan description
(section 9) derives the contents from the cones of the logic that a fix
most likely touches, and the count and spacing from the layout; the
integration notes (section 5) say how a metal-only change uses the spares
and what must stay unchanged.

The stage is `spare/`: the plan, a scripted placement on the routed 1.1
database (fill taken out and put back, every 1.1 cell locked, the 54 tie
nets routed incrementally), and the build of its GDS, views and reports by
the block's own rules. Its configuration is `signoff/kahayan_ctu_eco2.toml`,
with a `[frozen]` table on the 1.1 layout and targets committed from the
estimate before any sign-off reading (commit `16a3f2a`). Run 18 records the
estimate against the frozen figures, the timing before and after, the
frozen check's lines and a picture of the groups.

Release 1.2 is made by the release run of run 19, on the commit that
carries this section: in a fresh clone beside the project's folder, where
the lock check applies, with an empty `build/` and `HOME`, `make signoff`
signs off 1.0, 1.1 and 1.2 against the recorded figures, `make
spare-handoff` builds the package, and `signoff run
signoff/kahayan_ctu_eco2.toml --release` applies the release bars. Run 19
did so on commit `67955d3`: SIGNOFF PASS for `kahayan_ctu` (30 passed),
`kahayan_ctu_eco1` (31) and `kahayan_ctu_eco2` (31), each with the record
check at 39 of 39, both view checks of the 1.2 package, and the release bars
with 4 of 4 faults and nothing open. From the empty `build/`, `make signoff`
took 71.4 minutes of wall time (the three layouts and views in turn 15.9,
then the sign-off runs two at a time 55.5), `make spare-handoff` 0.4 and the
release run 20.4. Only this paragraph, run records and a paragraph of the floorplan description (section 9.3, on keep-outs) follow that commit.

`make spare-handoff` builds the package of 1.2 into
`build/kahayan_ctu_eco2/handoff`, with the files of the 1.0 package and the
spare table (instance, cell, group and place of each spare and tie cell);
its manifest names release 1.2 and the run. The items open in 1.2 are those
of the Status section above, ECO 3's own aside.

## Release 1.1

Release 1.1 changes one rule: the descriptor's limit field (bits 95:48)
holds the offset of the region's last byte, and the bounds fault is raised
when `offset + E - 1 > limit`, so that one descriptor can cover the whole
48-bit space. Status codes, result addresses, page lookup, latency,
throughput, ports and registers are as in release 1.0. The specification
(section 3.2) and the interface description (section 2.3) give the rule of
each release.

The change is an ECO on the signed-off 1.0 layout. The frozen RTL, bench and
scripts stay as they are, so `make` still builds the 1.0 database. `eco/`
holds the RTL and bench patches, which make applies to a copy under
`build/kahayan_ctu_eco1/src`, and the ECO's scripts: the patch computed from
the routed netlist and the synthesis of the patched RTL, the placement and
incremental routing of the new cones, and a hold round on sign-off's
parasitics. Run 16 records the estimate against the frozen figures and the
timing before and after.

Release 1.1 is made by the release run of run 17, on the commit that
carries this section: in a fresh clone beside the project's folder, where
the lock check applies, with an empty `build/` and `HOME`, `make signoff`
signs off 1.0 and the ECO against the recorded figures, `make eco-handoff`
builds the package, and `signoff run signoff/kahayan_ctu_eco1.toml
--release` applies the release bars. Only run records follow that commit.
The record of run 17 names it and gives the verdicts.

`make eco-handoff` builds the package of 1.1 into
`build/kahayan_ctu_eco1/handoff`, with the same files as the 1.0 package
below, from the ECO's layout and its passing sign-off run; its manifest
names the release, the change and the run.

## Release 1.0

Release 1.0 is commit `91ad49b`. Its layout is the one recorded in run 14
(commit `42e5b24`), rebuilt from a fresh clone with an empty `build/`, where
`make signoff` held to the record (the flags cleared, as they now are by
default) passed with every figure within the record check, `make handoff` built the package and passed its view checks, and
`signoff run signoff/kahayan_ctu.toml --release` passed with the nine faults
of the configuration (run 15). The same release run in the project's folder
also passed the lock check. Later commits change documents and run records,
and move the fault patches to `tests/cases/faults`, after which the faults
passed again in sign-off's fault check alone.

`make handoff` builds the package into `build/kahayan_ctu/handoff`: the
routed database and DEF, the GDS, the LEF abstract, the final netlist, the
SPEF of each sign-off corner, Liberty at SS, TT and FF, the `func` and
`shift` constraints written from the routed design, the pin table of the
west, north and east edges, the latency per bank and port (8 cycles from
every bank to every port), and a manifest with the commit, the sign-off run
and a checksum of each file. `doc/integration.rst` lists where each file
comes from. The package is built, never committed.

Signed off: every check of sign-off in both modes at SS, TT and FF, with the
project's own checks and their faults. Estimates: every path and model arc
through an SRAM, since the SRAMs have typical-only timing views; the power,
which takes the SRAM power from the requirements; and the IR drop, which
also rests on an assumed bump map. Open, with their reasons, are the items
of the Status section: the mutant that sign-off counts as a survivor but
`make mutant-proof` proves equal from the AHB reset, the 0.9 ps hold margin
at FF, the two-edge rule for a core reset in test mode, the chip's share of
the IR drop, and the flow's own Liberty views, which the package replaces.
Release 1.1 settles the hold margin and the Liberty views (design review
findings R4-1 and R4-2).

## RTL freeze

The RTL is frozen at commit `020caba`, which set `ORDER_DEPTH` to 16. The
outline is fixed with it: die 260.50 x 186.57 um, core 256.18 x 182.25 um
(2.16 um margin), with a measured utilization of 45.8% at placement start
(`build/kahayan_ctu/reports/placement_start.rpt`). The die area joins the
locked limits as a goal of at most 48,601 um2. From this commit on, an RTL
change needs a report, a review finding or a failing test that calls for it,
and coverage runs in CI.

One RTL change followed the freeze, with implementation review finding R3-5
as its reason: `req<p>_ready` and `rsp<p>_valid` are gated by the `rst_n`
level and by the reset synchronizer's second stage, so no port accepts or
offers a transfer while the logic behind it is in reset, and the RTL
assertions are held off until their domain's reset has been seen (R3-2).
The outline, the macro places and the pin order did not change.

## Using the repository

The required tools are the machine's sign-off command `signoff`, make,
Python 3, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and
the step that each one runs. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command, in two lanes side by side at half the cores each. The function lane: sign-off's lock, design, bench, mutants and coverage groups for 1.0, 1.1 and 1.3 (each with its own RTL), the assertion runs and the mutant proof, the boundary cases of ECO 1 and ECO 3, the lock and design checks of 1.2 (whose RTL and bench are those of 1.1, so its function groups are not run twice), The layout lane: for 2.0, its flow through placement with the floorplan check, the crossing test and its failing case, its lock, design and bench at 830 ps (the bench runs at the grade's period; its mutants and coverage run in `make signoff` only) and the early sign-off run on its placed design; then the 1.0 flow through placement with the floorplan check and the equivalence proof, and the early sign-off run on the placed design. The stages of 1.2, 1.3 and 2.0 after placement need routed layouts, which CI does not build; they run in `make signoff` |
| `make gds views` | The flow to GDS and the hand-off views (LEF, Liberty at SS, TT and FF from sign-off's parasitics, netlist, SPEF, SDC) in `build/kahayan_ctu` |
| `make signoff` | The whole rebuild of 1.0 to 2.0: the five layouts and their views in turn (`make layouts`), then each release's own checks and sign-off run, two side by side, at `SIGNOFF_JOBS` (6) threads each, 2.0's first. Sign-off's record check holds every configuration within 2% of `runs/signoff.csv` |
| `make g1200-signoff` | Release 2.0 alone: synthesis and layout at 830 ps in `build/kahayan_ctu_1200`, views, its checks and reports, and its sign-off run |
| `make g1200-place`, `make g1200-check`, `make g1200-reports` | 2.0 through placement; its floorplan and scan check with its spare plan; clock, delay-cell and path-class reports |
| `make g1200-handoff`, `make g1200-check-dropin` | The hand-off package of 2.0 in `build/kahayan_ctu_1200/handoff`, with both view checks and the drop-in check against the 1.3 abstract (`g1200-check-dropin-bad` is its failing case) |
| `make path-classes` | The worst setup path of each class with its SRAM, cell and wire delay (`CLASS_STAGE`, `make g1200-run RULE=path-classes` for 2.0) |
| `make eco3-drc-windows ECO3_DRC_RUNS=...` | The DRC windows that ECO 3's changed nets touch, which sign-off DRC draws covered them, and the markers on changed shapes (R7-2) |
| `make eco3-signoff` | Release 1.3 alone on the built 1.2 layout: mapping, connections, routing, views, reports, boundary cases and its sign-off run |
| `make eco3-map`, `make eco3-check`, `make eco3-nets`, `make eco3-cones` | The spares of ECO 3 and its estimate in `build/kahayan_ctu_eco3/patch`; the floorplan and scan check of the 1.3 layout; the nets and layers that changed; the worst paths through the new terms on sign-off's parasitics (after a sign-off run) |
| `make eco3-cases` | The reserved run on the 1.1 and the 1.3 RTL, with the boundary cases that the change decides |
| `make eco3-handoff` | The hand-off package of release 1.3 in `build/kahayan_ctu_eco3/handoff`, with the spare table and the use of each spare |
| `make eco-signoff` | ECO 1 alone on the built 1.0 layout: patch, layout, views, reports and its sign-off run |
| `make eco-cases` | The limits run on the 1.0 and the patched RTL, with the boundary cases that the rule decides |
| `make eco-handoff` | The hand-off package of release 1.1 in `build/kahayan_ctu_eco1/handoff` |
| `make spare-signoff` | Release 1.2 alone on the built 1.1 layout: plan, spare stage, views, reports and its sign-off run |
| `make spare-plan`, `make spare-check` | The spare plan in `build/kahayan_ctu_eco2/plan`, and the floorplan and scan check of the 1.2 layout with it |
| `make spare-handoff` | The hand-off package of release 1.2 in `build/kahayan_ctu_eco2/handoff`, with the spare table |
| `make scan-sim`, `make xcheck` | Scan shift through every chain, and the four-state reset check, on the routed netlist |
| `make clock-report` | Insertion delay and skew of each clock at each corner |
| `make delay-cells` | The delay and hold cells of the routed design by endpoint class, binding mode and corner, and inserting repair |
| `make assertion-runs` | The `resets` run of the RTL with every assertion, from all ones and three random starts |
| `make arbiter-test` | Every grant of the bank arbiter against a round-robin model, the test of surviving mutant 22 (`arbiter-test-bad` is its failing case) |
| `make crossing-test` | Both commit crossings of the 2.0 RTL from 16 random power-up states each: `hclk` idle until after the initialization, every row probed after the AHB reset; `clk` idle with `rst_n` low, busy read at every `hclk` edge (`crossing-test-bad` runs it on the 1.3 RTL, which must fail) |
| `make mutant-proof` | The proof from the AHB reset that the surviving mutant changes no output (`mutant-proof-bad` is its failing case) |
| `make handoff` | The hand-off package in `build/kahayan_ctu/handoff`, after a passing sign-off run, with the abstract and timing-model checks (`check-lef`, `check-liberty`, and their `-bad` cases) |
| `make signoff SIGNOFF_FLAGS=--record` | The same, renewing `runs/signoff.csv` from the run instead of holding it to the record; only on purpose, after a layout change, with the record committed beside that change |
| `make model` | The Murphi models of the port pipeline and the commit handshake (outside CI) |

The documents are in `doc/`: the specification, the interface description,
the floorplan derivation, the integration notes and the design review table.
`runs/` holds the table of runs, a record of each run that decided something,
and the sign-off records.
