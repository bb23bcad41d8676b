.. ===========================================================================
.. integration.rst -- hand-off of kahayan_ctu to the chip
.. ===========================================================================

===============================
Kahayan-CTU integration notes
===============================

1 Hand-off package
==================

The block is handed over as one flat hard macro. After ``make signoff``,
``make handoff`` builds the package into ``build/kahayan_ctu/handoff`` from
the routed database, the views and the sign-off run. It takes only a sign-off
run that passed and that judged the same DEF and GDS, checks the abstract and
the timing models (section 1.2), and writes the manifest last, so a package
with a manifest has passed both checks. The package is never committed.

1.1 Contents
------------

The files of the package and their sources are listed below. The names of
the views start with ``kahayan_ctu``, a corner is ``ss``, ``tt`` or ``ff``,
and a mode is ``func`` (functional) or ``shift`` (scan shift).

=========================  ========================================================
File                       Content and source
=========================  ========================================================
``.odb``                   Routed database in the router's own form (``9_finish.odb``)
``.def``                   Routed layout as DEF (``final.def``)
``.gds``                   Layout with the cells merged in (``final.gds``)
``.lef``                   Abstract, from ``make views``
``.v``                     Final netlist without fill, tap and decap cells, from
                           ``make views``
``.<corner>.spef``         Parasitics at the corner, from sign-off's extraction in
                           ``make views``. The kit has one set of extraction rules,
                           so the three files are equal.
``.<corner>.lib``          Timing model of the corner, from ``make views``
``.<mode>.sdc``            Constraints of the mode, written from the routed design
``.pins.csv``              Pin table, from the routed DEF
``.latency.csv``           Latency per bank and port, from the sign-off run's bench
                           log of the ``latency`` run
``.references.tsv``        Release 2.0 on: the register of each clock whose clock
                           arrival the port budgets count from, at each corner of
                           the functional mode (corner, clock, clock pin, mean
                           arrival in ns), from sign-off's timing record
``.spares.csv``            Release 1.2 on: one row per spare and tie cell (instance,
                           cell, group, and the lower left corner in um), from the
                           spare stage (section 5)
``signoff_report.json``    The sign-off run's report, with its verdict and figures
``manifest.json``          Commit, state of the work tree, sign-off verdict and end
                           time, and the size and SHA-256 of every file
``SHA256SUMS``             The same checksums, for ``sha256sum -c``
=========================  ========================================================

Each timing model is written with only its own corner loaded, from the
constraints without ``set_driving_cell``, so that the fast model carries the
fast clock-to-output delays and no port driver is counted into its arcs.
``make views`` runs sign-off's extraction alone on the final layout and writes
the models from its parasitics rather than the flow's, because the flow's
extraction leaves out the via resistances that sign-off uses, and models from
it missed sign-off's port slack by up to 12 ps. The package takes the models
and parasitics of the views unchanged, and only if that extraction judged the
same DEF and GDS. Each model's area
is the die's, 48,600.7 um\ :sup:`2`. The clock-to-output tables hold
delays without derates, which the chip applies as for any cell. Paths through
the SRAMs rest on their typical-only views, so every model arc that touches an
SRAM is an estimate.

The constraints of both modes are read with all three corners loaded. Each
port budget then counts from the register nearest the mean clock arrival at
every corner, which is named in the file. Sign-off chooses its register at
each corner alone. Timed at SS with the packaged functional constraints, every
output's slack was within 0.6 ps of sign-off's. Inputs and the other corners
were not compared.

The pin table holds one row per pin (edge, position along the edge from 1,
pin, direction, layer, and the centre in um). Pins are counted from north to
south on the west and east edges and from west to east on the north edge.

1.2 Checks of the views
-----------------------

``make handoff`` runs the two checks below on the package. Each fails on a
missing file, and each has a target that damages a copy and must see the
check fail.

==================  ============================================================
Check               What must hold
==================  ============================================================
``check-lef``       The abstract's size equals the routed die. Every port of
                    the netlist is a pin with the netlist's direction, on the
                    edge and layer that the pin order gives, in the listed
                    order along the edge, with the shape of the routed DEF.
                    Every routed wire, patch and via of each layer lies under
                    that layer's obstructions.
``check-liberty``   Each model has every port with its direction, ``clk`` and
                    ``hclk`` as clock pins, and the die's area. At SS the
                    setup arcs of the request inputs and the clock-to-output
                    arcs of the result outputs, and at FF the hold arcs and the
                    early clock-to-output arcs, give the port slack of a
                    timing run of the routed layout within 6 ps. That run must
                    give sign-off's worst setup slack at SS and worst hold
                    slack at FF within 1 ps.
==================  ============================================================

Sign-off reports the slack of every output but lists only each endpoint's
worst path, so the slack of an input is not in its reports. The timing run of
``check-liberty`` therefore times the packaged layout in the router, one
session per corner, with sign-off's parasitics and the committed constraints.
The models are compared at the required time of an input and the arrival at an
output, which do not depend on the register that the port budgets count from.

The tolerance of 6 ps covers two effects. A model is written with an ideal
input ramp at its pins, where sign-off drives each port through the
constraints' driving cell into the port's wire. On the longest port wires
(28 fF, 120 ps slew at the pin) the tables are also read between their 80 and
160 ps points. On the layout of run 09 the largest differences were
5.0 ps (setup, ``req1_tag[7]``), 1.2 ps (clock to output), 4.3 ps (hold) and
0.5 ps (early clock to output).

The damaged copies are listed below.

=====================  =========================================================
Target                 Copy that must fail
=====================  =========================================================
``check-lef-bad``      ``req0_valid`` and ``req0_ready`` swapped in the abstract
``check-liberty-bad``  The setup of ``req0_valid`` 20 ps longer in the SS model
=====================  =========================================================

2 Outline and pins
==================

The die is 260.50 x 186.57 um with the core 2.16 um inside it. Request ports
are on the west edge (M4), result ports on the east edge (M4), and the AHB-Lite
port, clocks, resets and test controls on the north edge (M5). The south edge
has no pins. Signals use M1 to M7. The block's grid carries horizontal M8
straps and vertical M9 straps (1.6 um wide, 24 um pitch, VDD and VSS 2.6 um
apart), and the M9 straps are the supply pins. The abstract obstructs M1 to M9
over the whole die, so the chip routes nothing across the block and joins its
supply at the M9 straps.

3 Clocks and latency
====================

The clock insertion delays on the routed block are listed below, from
``make clock-report`` at each corner with routed parasitics and without
derates. The chip's clock tree must deliver ``clk`` and ``hclk`` to the pins
with these figures in its balance.

=======  =======  ==================  ================  ==========
Clock    Corner   Insertion min (ps)  Insertion max     Skew (ps)
=======  =======  ==================  ================  ==========
clk      SS       281.2               331.3             50.1
clk      TT       208.3               245.2             36.9
clk      FF       167.4               196.8             29.3
hclk     SS       118.9               120.7             1.9
hclk     TT       83.8                86.7              3.0
hclk     FF       64.7                68.6              3.9
=======  =======  ==================  ================  ==========

A request accepted at a request port returns its result 8 ``clk`` cycles
later when no other request contends. The latency measured per bank by the
bench run ``latency`` in the whole sign-off run of run 11 (424 single
requests, minimum and maximum in ``clk`` cycles) is listed below.

==================  =======  =======  ==================  =======  =======
Descriptor bank     Min      Max      Page bank           Min      Max
==================  =======  =======  ==================  =======  =======
D0                  8        8        P0                  8        8
D1                  8        8        P1                  8        8
D2                  8        8        P2                  8        8
D3                  8        8        P3                  8        8
D4                  8        8        P4                  8        8
D5                  8        8        P5                  8        8
D6                  8        8        P6                  8        8
D7                  8        8        P7                  8        8
==================  =======  =======  ==================  =======  =======

Requests decided before the page lookup (faults) also return after 8
cycles, and every port measures 8.

4 Resets and power
==================

``rst_n`` may be asserted at any time with or without ``clk``. The request
and result ports take ``req<p>_ready`` and ``rsp<p>_valid`` low as soon as
``rst_n`` falls, through a path bounded in the constraints, and hold them low
until the initialization ends. In test mode ``rst_n`` must stay low for at
least two ``clk`` edges. ``ahb_hresetn`` is synchronous to ``hclk``. The
reset behaviour of each domain alone is given in the specification, section
5.4.

The block's static IR drop is taken with supply points on its M9 straps in
rows 48 um apart, one point for each bump of each net at twice the strap
pitch. The chip's own drop adds to the block's, so the block's share of the
3% limit must be agreed with the chip's grid.

5 Metal-only changes on the spare cells
=======================================

From release 1.2 the layout carries 54 groups of spare cells in its base
layers (floorplan description, section 9). ``make spare-handoff`` builds the
package of 1.2 into ``build/kahayan_ctu_eco2/handoff``; its ``.spares.csv``
lists every spare and tie cell with its group and place. A later fix made on
the metal masks alone uses them as follows.

- Take the spares from the group nearest the logic that the fix changes.
  Every standard cell of the core lies within 32 um (Manhattan) of a
  group's centre, and within 16 um in the centre zone of the check units and
  crossbars.
- Free a spare input by cutting its branch of the group's tie net
  (``spare_gNN_tielo``) and joining the input to the fix's net; an unused
  input of a used spare stays on the tie net, or on the output of a second
  tie cell where a 1 is needed (a spare inverter on the tie net gives one).
- Connect the spare's output, which is open, to the loads that the fix
  moves. Reroute only the nets that the fix changes.
- A spare flip-flop's CLK is on the tie net. To use it, join CLK to a leaf
  net of the clock tree near it and check hold on its paths: it was not
  balanced with the tree. It has no scan input, so it stays off the chains.
- Keep the base layers: the same cells in the same places, fill included.
  The sign-off configuration of such a change keeps ``base_layers`` in its
  ``[frozen]`` table against the 1.2 layout, and names the spares that the
  change uses by their instance names.
- The ports, pins, pin order, outline, clock tree cells and the cells of
  1.2 stay as they are; so do the timing models of every path the fix does
  not touch, while the views of the change are written again from its own
  extraction.

5.1 Release 1.3
---------------

Release 1.3 is the first change on the spares: ECO 3 refuses a descriptor
with a reserved bit set (interface description, section 2.4). It uses 28
spares of four groups near the reserved-bit registers of the four check
units and changes the masks M1 to M4 and V1 to V3 alone. Each unit's new
invalid term takes six gates (four as two-input NANDs, two NOR2x1) and the
group's BUFx4f, which drives the old route of row bit 120 to the unit's
status loads. ``make eco3-handoff`` builds the package of 1.3 into
``build/kahayan_ctu_eco3/handoff``; its ``.spares.csv`` adds a column
``use`` that reads ``free``, ``tie`` or the net of ECO 3 that the spare
drives.

The spares left in the four groups that ECO 3 uses are listed below. Every
other group keeps its twelve spares and its tie cell, and the tie net of a
used group still ties every input that the change does not take. That
includes the inputs that make a complex gate a NAND (A2 of OAI21x1, B of
AOI21x1, B1 and B2 of AOI22x1).

=====  ====  =========  ===================================================
Group  Port  Spares     Left free
             left
=====  ====  =========  ===================================================
g21    1     5          2 INVx2, OAI21x1, XOR2x1, DFFHQNx1
g23    0     6          2 INVx2, AOI21x1, OAI21x1, XOR2x1, DFFHQNx1
g24    0, 3  4          2 INVx2, XOR2x1, DFFHQNx1
g27    2     5          2 INVx2, OAI21x1, XOR2x1, DFFHQNx1
=====  ====  =========  ===================================================

A further change in the descriptor mid channel finds no NAND2, NOR2 or
buffer left in these four groups and takes the next ones (g26, g31, g36 and
g22, 33 to 46 um from the reserved-bit registers).

6 Release 2.0, the 1,200 MHz grade
==================================

Release 2.0 takes the place of 1.3 in the cluster. Its outline, pins, pin
order, M8 and M9 straps (the block's supply pins), ports, registers and
cycle behaviour are those of 1.3; the drop-in check of the hand-off
(``make g1200-check-dropin``) compares its abstract's size and every pin's
shapes with the 1.3 abstract, and fails on one pin moved by three tracks
(``make g1200-check-dropin-bad``). The cluster changes the following.

=============================  ==========================  ==========================
Item                           1.3                         2.0
=============================  ==========================  ==========================
``clk``                        943 ps (1.06 GHz)           830 ps (1,200 MHz); the
                                                           limit is 833 ps
Request ports, in and out      420 ps of the period        371 ps
Result ports, in and out       470 ps                      415 ps
AHB-Lite, ``hclk``             1.0 ns, 2.5 ns              1.0 ns, 2.5 ns
Latency without contention     8 cycles, 7.54 ns           8 cycles, 6.64 ns
Power at TT, workload          134.0 mW (run 20)           151.5 mW (run 22)
Static IR drop, worst rail     2.01%                       2.29%
``clk`` insertion at SS        314.0 to 351.3 ps           293.9 to 337.5 ps
``clk`` insertion at FF        183.0 to 205.3 ps           171.9 to 201.0 ps
Timing views                   the 1.3 package             the 2.0 package, from its
                                                           own extraction
Spare table                    1.3's ``.spares.csv``       2.0's ``.spares.csv``: 54
                               (28 spares used)            groups, all 648 spares free
=============================  ==========================  ==========================

``make g1200-handoff`` builds the package of 2.0 into
``build/kahayan_ctu_1200/handoff`` after a passing sign-off run: the
database, DEF, GDS, LEF abstract, netlist, Liberty views at SS, TT and FF,
parasitics, the mode constraints of the grade, the pin, latency and spare
tables, and the manifest that names release 2.0, 1,200 MHz and its
release run. Both view checks of section 1.2 and the drop-in check run
with it. In the release run (run 23) the Liberty check of the 2.0 package
failed one item, the port-timing session's worst setup at SS against
sign-off's (2.8 ps apart, tolerance 1 ps), so that package has no manifest
and release 2.0 is not released; its timing arcs at the ports passed
within 6 ps.

The block needs no phase relation between ``clk`` and ``hclk``: every
crossing is synchronized or held by the commit handshake (specification,
section 5.2), at either grade. A metal-only change of 2.0 follows section 5
on the 2.0 spares; its routing session must keep the trunk rule of the
clock (floorplan description, section 10.2).
