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
50,000 standard cells.

![Routed layout](runs/images/run-14-routed.png)

## Targets and results

The figures below come from commit `42e5b24` (the whole sign-off run 14 in
`runs/`, recorded in `runs/signoff.csv`). Paths through the SRAMs rest on
their typical-only timing views, so every slack that touches an SRAM is an
estimate.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | 943 ps, slack >= 0 | 110.3 ps (func, SS); 167.8 ps (shift, SS) |
| Hold at SS and FF, both modes | slack >= 0 | 0.9 ps (FF), 9.1 ps (SS), both modes |
| Sustained throughput, workload run | >= 2.5 per cycle | 3.219 per cycle |
| Peak throughput | 4 per cycle | 4.0 per cycle, burst of 16 per port |
| Latency without contention | <= 12 cycles | 8 cycles |
| Latency spread over all banks | identical | 0 cycles (8 from every bank and port) |
| SLVT share | <= 35% of cells | 3.4% (flow report of the routed design) |
| Utilization at placement start | 46% | 45.8% |
| Static IR drop per rail | <= 3% | 2.00% VDD, 1.97% VSS |
| Standard cells | about 50,000 | 47,212 after routing: 44,397 logic, 1,203 delay and hold cells, 1,612 clock tree (39,014 after synthesis) |
| Outline, aspect | about 1.4:1, die at most 48,601 um2 | 260.50 x 186.57 um die (48,600.7 um2), 256.18 x 182.25 um core, 1.41 |
| DRC and LVS | no error beyond a stock block's | DRC and LVS pass (0 shorts, 0 of 51,875 nets open) |

## Status

The whole sign-off run of the routed block in both modes at every corner
(run 14) ends in **SIGNOFF PASS**, with the project's own checks passing in
the same `make signoff`: the floorplan and scan check, the scan shift
simulation through all twenty chains, the four-state reset check on the RTL
and the routed netlist, the clock report, the delay-cell report, the RTL
assertion runs from all-ones and random starts, and the proof of the
surviving mutant. Every project check with a bad input stands as a fault of
the sign-off configuration, and the nine faults fail their checks as they
must. Nothing stands in a pending list. The figures that rest on the SRAMs'
typical-only timing views, and the power and IR drop, which take the SRAM
power from the requirements, are estimates. `make handoff` builds the
hand-off package from the recorded layout and passes both of its view checks
(see `doc/integration.rst`).

Closed:

- Setup and hold in `func` and `shift` at SS, TT and FF with routed parasitics
- Throughput, peak, latency and latency spread from the bench
- Gate-level runs of the synthesized and routed netlists from three random
  starts and all ones
- Equivalence of the routed netlist with the synthesized one and the RTL
- Crossings, electrical rules, clock skew at the ports, DRC, LVS, power and
  static IR drop
- Coverage (100% of lines and branches) and mutants (30 of 30, and 19 of 20
  in control logic)
- Scan shift through every chain, the four-state reset check, the Murphi
  models of the port pipeline and the commit handshake
- The request and result ports close as soon as `rst_n` is asserted; the
  bench checks every edge in reset at six phases of the clock (run 14)
- Delay cells by endpoint class, mode and corner (`make delay-cells`): 1,203
  against 7,120 before (run 13)
- Every finding of the design review has its test (`doc/design_review.rst`,
  including the implementation review R3-1 to R3-5)

Open:

- One mutant survives sign-off's count within the bars: bit 3 of the AHB
  settling count's decrement inverted. `make mutant-proof` proves that it
  changes no output of the AHB slave in any cycle after an AHB reset, but not
  from a power-up without a reset, which is where sign-off's own proof starts.
- Hold at FF is met by 0.9 ps, on a scan input port (`scan_in[10]`). Hold
  repair now closes at a 5 ps margin on the flow's extraction, and sign-off's
  timing of that port path is about 4 ps tighter. It passes; the margin left
  is small.
- In test mode a core reset must last at least two `clk` edges: the commit
  model showed that a one-edge reset which samples a commit write leaves out
  the initialization. The interface description states the rule; the RTL is
  unchanged.
- The IR drop assumes the chip's bumps at 48 um in each direction with 16 um
  pads over the block's M9 straps; the chip's own drop adds to it.
- The Liberty models of `make views` are written from the flow's extraction,
  which lacks the via resistances that sign-off uses; the hand-off package
  writes its models from sign-off's parasitics instead.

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
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage groups, the assertion runs and the mutant proof, the flow through placement with the floorplan check and the equivalence proof, and the early sign-off run on the placed design |
| `make gds views` | The flow to GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/kahayan_ctu` |
| `make signoff` | The whole rebuild, the project's own checks and the sign-off run |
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
