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

![Routed layout](runs/images/run-09-routed.png)

## Targets and results

The figures below come from commit `13358e4` (the layout of run 09 and the
whole sign-off runs 11 and 12 in `runs/`). Paths through the SRAMs rest on
their typical-only timing views, so every slack that touches an SRAM is an
estimate.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | 943 ps, slack >= 0 | 111.9 ps (func, SS); 195.3 ps (shift, SS) |
| Hold at SS and FF, both modes | slack >= 0 | 7.7 ps (FF), 15.5 ps (SS), both modes |
| Sustained throughput, workload run | >= 2.5 per cycle | 3.219 per cycle |
| Peak throughput | 4 per cycle | 4.0 per cycle, burst of 16 per port |
| Latency without contention | <= 12 cycles | 8 cycles |
| Latency spread over all banks | identical | 0 cycles (8 from every bank) |
| SLVT share | <= 35% of cells | 1.1% |
| Utilization at placement start | 46% | 45.8% |
| Static IR drop per rail | <= 3% | 2.01% VDD, 1.96% VSS |
| Standard cells | about 50,000 | 50,801 after routing (39,057 after synthesis) |
| Outline, aspect | about 1.4:1 | 260.50 x 186.57 um die, 256.18 x 182.25 um core, 1.41 |
| DRC and LVS | no error beyond a stock block's | DRC and LVS pass (0 shorts, 0 of 55,463 nets open) |

## Status

The whole sign-off run of the routed block in both modes at every corner
(runs 11 and 12) ends in **SIGNOFF PASS**, with the project's own checks passing in
the same `make signoff`: the floorplan and scan check, the scan shift
simulation through all twenty chains, the four-state reset check on the RTL
and the routed netlist, and the clock report. Nothing stands in a pending
list. The figures that rest on the SRAMs' typical-only timing views, and the
power and IR drop, which take the SRAM power from the requirements, are
estimates.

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
- Every finding of the design review has its test (`doc/design_review.rst`)

Open:

- One mutant survives within the bars: bit 3 of the AHB settling count's
  decrement inverted. From every AHB reset it counts eight non-zero cycles,
  as the design does, so no test from a reset tells it apart (run 12).
- The RTL assertions on slot and queue overrun and on the initialization
  level fire at the first `clk` edges when a simulation starts every flop
  at one, before the core reset has arrived. The bench itself passes from
  such starts, and the netlists carry no assertions.
- `req<p>_ready` and `rsp<p>_valid` are defined from the second `clk` edge of
  a core reset, not from the `rst_n` pin itself; a request taken at the first
  two edges is dropped. The interface description states this.
- The IR drop assumes the chip's bumps at 48 um in each direction with 16 um
  pads over the block's M9 straps; the chip's own drop adds to it.
- The model of the commit handshake drops a commit write that meets a core
  reset, while the RTL finishes it and writes it again; the RTL's form is
  checked by an assertion in simulation only.

## RTL freeze

The RTL is frozen at commit `020caba`, which set `ORDER_DEPTH` to 16. The
outline is fixed with it: die 260.50 x 186.57 um, core 256.18 x 182.25 um
(2.16 um margin), with a measured utilization of 45.8% at placement start
(`build/kahayan_ctu/reports/placement_start.rpt`, run 09). From this commit
on, an RTL change needs a report, a review finding or a failing test that
calls for it, and coverage runs in CI.

## Using the repository

The required tools are the machine's sign-off command `signoff`, make,
Python 3, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and
the step that each one runs. `build/` holds every result and is never
committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage groups, the flow through placement with the floorplan check and the equivalence proof, and the early sign-off run on the placed design |
| `make gds views` | The flow to GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/kahayan_ctu` |
| `make signoff` | The whole rebuild, the project's own checks and the sign-off run |
| `make scan-sim`, `make xcheck` | Scan shift through every chain, and the four-state reset check, on the routed netlist |
| `make clock-report` | Insertion delay and skew of each clock at each corner |
| `make model` | The Murphi models of the port pipeline and the commit handshake (outside CI) |

The documents are in `doc/`: the specification, the interface description,
the floorplan derivation, the integration notes and the design review table.
`runs/` holds the table of runs, a record of each run that decided something,
and the sign-off records.
