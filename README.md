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

![Routed layout of release 1.1](runs/images/run-16-eco1-routed.png)

## Targets and results

The figures below come from commit `0f5d161`, the whole sign-off run 16 of
ECO 1 on the release 1.0 layout (configuration `kahayan_ctu_eco1`, recorded
in `runs/signoff.csv`). Paths through the SRAMs rest on their typical-only
timing views, so every slack that touches an SRAM is an estimate. Release
1.0's figures are in run 14.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | 943 ps, slack >= 0 | 24.5 ps (func, SS); 168.0 ps (shift, SS) |
| Hold at SS and FF, both modes | slack >= 0 | 5.0 ps (FF), 8.0 ps (SS), both modes |
| Sustained throughput, workload run | >= 2.5 per cycle | 3.219 per cycle |
| Peak throughput | 4 per cycle | 4.0 per cycle, burst of 16 per port |
| Latency without contention | <= 12 cycles | 8 cycles |
| Latency spread over all banks | identical | 0 cycles (8 from every bank and port) |
| SLVT share | <= 35% of cells | 4.6% (flow report of the routed design) |
| Utilization at placement start | 46% | 45.8% (the 1.0 placement, which the ECO keeps) |
| Static IR drop per rail | <= 3% | 2.01% VDD, 1.97% VSS |
| Standard cells | about 50,000 | 48,269 after routing: 45,291 logic, 1,366 delay and hold cells, 1,612 clock tree (39,550 after synthesis of the patched RTL) |
| Outline, aspect | about 1.4:1, die at most 48,601 um2 | 260.50 x 186.57 um die (48,600.7 um2), 256.18 x 182.25 um core, 1.41 |
| DRC and LVS | no error beyond a stock block's | DRC and LVS pass |
| ECO against the 1.0 layout | ports, pins, pin order, outline, clock tree and placement kept | 2,341 cells added, 1,284 removed, 0 resized, 0 moved, 5,715 nets rerouted |

## Status

The whole sign-off run of ECO 1 in both modes at every corner (run 16) ends
in **SIGNOFF PASS**, with the project's own checks passing in the same
`make eco-signoff`: the floorplan and scan check of the ECO's layout, the
scan shift through all twenty chains and the four-state reset check on its
netlist, the clock and delay-cell reports, and the boundary cases of the
limits run on the 1.0 and the patched RTL. `make signoff` runs release
1.0's sign-off and then the ECO's, so that 1.0 stays buildable and judged
from the same checkout; run 17 is its record from a fresh clone. The figures that rest on the SRAMs' typical-only timing views, and
the power and IR drop, which take the SRAM power from the requirements, are
estimates. Nothing stands in a pending list.

Closed:

- Setup and hold in `func` and `shift` at SS, TT and FF with routed
  parasitics, for release 1.0 (run 14) and for the ECO (run 16)
- Throughput, peak, latency and latency spread from the bench
- Gate-level runs of the synthesized and routed netlists from three random
  starts and all ones
- Equivalence of the routed netlist with the synthesized one and the RTL;
  for the ECO, with the synthesis of the patched RTL and with the patched RTL
- Crossings, electrical rules, clock skew at the ports, DRC, LVS, power and
  static IR drop
- Coverage (100% of lines and branches) and mutants, on the RTL of each
  release
- The ECO keeps the 1.0 ports, pins, pin order, outline, clock tree and
  placement; every removed cell is listed in
  `signoff/kahayan_ctu_eco1.except.toml`
- The limits run: 19 boundary cases, each on all four ports and two
  descriptor banks; the 9 that the rule decides fail on the 1.0 RTL
- Hold at FF, which release 1.0 met by 0.9 ps, is met by 5.0 ps: the
  ECO's hold round times the fast corner on sign-off's own extraction and in
  its frame of the port budgets (R4-1)
- One Liberty set per layout, from sign-off's parasitics, for `make views`
  and the hand-off package (R4-2)
- Scan shift through every chain, the four-state reset check, the Murphi
  models of the port pipeline and the commit handshake
- Every finding of the design review has its test (`doc/design_review.rst`,
  including R3-1 to R3-5 and R4-1 to R4-3)

Open:

- Setup at SS fell from 110.3 ps to 24.5 ps in the ECO. The worst path now
  runs through the new bounds cone into the stage-2 queue's head register.
  The cone was synthesized in context, placed at the centres of its
  connections and repaired with the 1.0 cells held, where the 1.0 cone had
  the whole flow's timing-driven placement. It meets the target.
- The ECO adds cells in the base layers. The 1.0 layout has no spare cells,
  so a metal-only form of the change was not possible.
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
`make signoff SIGNOFF_FLAGS=` passed with every figure within the record
check, `make handoff` built the package and passed its view checks, and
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
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage groups for 1.0 and for ECO 1, the assertion runs and the mutant proof, the boundary cases of ECO 1, the flow through placement with the floorplan check and the equivalence proof, and the early sign-off run on the placed design |
| `make gds views` | The flow to GDS and the hand-off views (LEF, Liberty at SS, TT and FF from sign-off's parasitics, netlist, SPEF, SDC) in `build/kahayan_ctu` |
| `make signoff` | The whole rebuild of 1.0 and of ECO 1, the project's own checks and both sign-off runs |
| `make eco-signoff` | ECO 1 alone on the built 1.0 layout: patch, layout, views, reports and its sign-off run |
| `make eco-cases` | The limits run on the 1.0 and the patched RTL, with the boundary cases that the rule decides |
| `make eco-handoff` | The hand-off package of release 1.1 in `build/kahayan_ctu_eco1/handoff` |
| `make scan-sim`, `make xcheck` | Scan shift through every chain, and the four-state reset check, on the routed netlist |
| `make clock-report` | Insertion delay and skew of each clock at each corner |
| `make delay-cells` | The delay and hold cells of the routed design by endpoint class, binding mode and corner, and inserting repair |
| `make assertion-runs` | The `resets` run of the RTL with every assertion, from all ones and three random starts |
| `make mutant-proof` | The proof from the AHB reset that the surviving mutant changes no output (`mutant-proof-bad` is its failing case) |
| `make handoff` | The hand-off package in `build/kahayan_ctu/handoff`, after a passing sign-off run, with the abstract and timing-model checks (`check-lef`, `check-liberty`, and their `-bad` cases) |
| `make signoff SIGNOFF_FLAGS=` | A repeat without recording, held to `runs/signoff.csv` by sign-off's record check |
| `make model` | The Murphi models of the port pipeline and the commit handshake (outside CI) |

The documents are in `doc/`: the specification, the interface description,
the floorplan derivation, the integration notes and the design review table.
`runs/` holds the table of runs, a record of each run that decided something,
and the sign-off records.
