.. ===========================================================================
.. floorplan.rst -- derivation of the kahayan_ctu outline and floorplan
.. ===========================================================================

==========================
Kahayan-CTU floorplan
==========================

1 Design
========

The floorplan follows the data from west to east: the front ends in the west
strip, the descriptor banks, the check units and stage-2 queues in the
centre, the page banks, and the back ends in the east strip. Request ports
enter on the west edge and results leave on the east edge. The AHB-Lite
port, the clocks, the resets, the test controls and the ``hclk`` scan chain
use the north edge above the centre. The south edge has no pins.

The outline is set in ``flow/kahayan_ctu/setup.tcl`` and the macro columns
are placed by ``flow/kahayan_ctu/floorplan.tcl``, which finds the banks by
master and bank number. The pin order is ``flow/kahayan_ctu/pin_order.txt``.

2 Height
========

The core height is set first. Two descriptor banks of 84.0 um stand in each
column, flush with the north and south edges of the core. A halo of 2.0 um
keeps cells off every macro edge, and the mid channel between the halos must
be at least 10 um wide. The height is rounded up to whole rows of 0.27 um.

The height is built up as follows.

====================================  ==========
Item                                  um
====================================  ==========
South descriptor bank                 84.00
Halo above it                         2.00
Mid channel, least                    10.00
Halo below the north bank             2.00
North descriptor bank                 84.00
Sum                                   182.00
Core height, 675 rows                 182.25
====================================  ==========

The north banks are snapped down to the 48 nm pitch of the M4 tracks, so that
their pins stay on track. That leaves 10.21 um between the halos of the mid
channel, of which 37 whole rows (9.99 um) hold cells.

3 Width
=======

3.1 Standard-cell area
----------------------

The width follows from 46% utilization of the standard cells at placement
start, after the scan swap and with taps, over the area that the macros and
their halos leave free. The synthesized netlist at ``ORDER_DEPTH`` = 16 has
39,057 cells, of which 17,076 are registers, and 7,103 um2 of standard cells.
After the scan swap and with 6,646 taps, the cells at placement start take
9,079 um2. The shares of the units come from a synthesis that keeps the module
boundaries (``scripts/unit_area.py``), and are applied to the cells at
placement start.

The unit areas at placement start and at 46% are listed below.

======================================  =======  ==============  ============
Unit                                    Share    At start (um2)  At 46% (um2)
======================================  =======  ==============  ============
Front ends, four ports                  31.1%    2,761           6,002
Check units and stage-2 queues          28.6%    2,544           5,529
Crossbars, arbiters and bank wrappers   5.6%     499             1,085
Page bank logic, eight banks            7.9%     701             1,523
Back ends, four ports                   23.7%    2,109           4,585
AHB slave and maintenance               3.0%     263             571
Top level                               0.1%     10              21
Taps                                    --       194             421
Sum                                     --       9,079           19,738
======================================  =======  ==============  ============

3.2 Width table
---------------

The zones are listed below from west to east. Each macro column backs onto
its neighbour, so that every pin edge faces a logic channel. The zone widths
include the 2.0 um halos on their macro edges. The three logic strips take
the width that the request queues, the stage-2 queues and the ordering
buffers need, in about the shares of the table above.

======================================  ===========  ==========
Zone                                    Orientation  Width (um)
======================================  ===========  ==========
West strip (front ends)                 --           27.00
D0 and D4 (pins west)                   R0           16.72
D1 and D5 (pins east)                   MY           16.72
Descriptor pin channel                  --           8.00
D2 and D6 (pins west)                   R0           16.72
D3 and D7 (pins east, to the centre)    MY           16.72
Centre (check units, stage-2 queues)    --           30.00
P0 to P2 (pins west, to the centre)     R0           33.25
P3 to P5 (pins east)                    MY           33.25
Page pin channel                        --           8.00
P6 and P7 (pins west)                   R0           33.25
East strip (back ends)                  --           16.50
Core width, whole sites                 --           256.18
======================================  ===========  ==========

The page banks stand in columns of three, three and two. P0 and P3 are flush
with the north edge, P1 and P4 sit 0.96 um below them, and P2 and P5 are
flush with the south edge. The gap under P1 and P4 forms one horizontal
channel of 40.9 um, and the gap between P6 and P7 is 88.7 um tall. The
0.96 um between stacked banks keeps the router's wires to their end pins
clear of the neighbouring macro's obstruction.

3.3 Free area
-------------

The rows left after cutting around the macros and halos give the free area
below (``scripts/free_area.tcl`` on the database after the scan swap).

=====================================  ============
Region                                 Rows (um2)
=====================================  ============
West strip                             4,567
Descriptor columns, mid channel        668
Descriptor pin channel                 759
Centre                                 4,818
P0 to P5 columns, horizontal channel   2,442
Page pin channel                       963
P6 and P7 column, gap                  2,810
East strip                             2,813
Sum                                    19,840
=====================================  ============

The cells at placement start fill 9,079 um2 of the 19,840 um2, which is
45.8%. The floorplan check holds this to 46% within one point. The front ends
need more than the west strip gives at 46%, and their request queues spread
into the descriptor channels. The check units spread from the centre into
the horizontal channel, and the back ends use the gap between P6 and P7.

4 Outline
=========

The chosen outline is given below.

=================================  =====================
Item                               Value
=================================  =====================
Core                               256.18 x 182.25 um
Core margin                        2.16 um on each side
Die                                260.50 x 186.57 um
Aspect, width over height          1.41
Utilization at placement start     45.8%
=================================  =====================

5 Pins
======

Pins sit on M4 on the west and east edges and on M5 on the north edge, spread
evenly over the spans that the pin order file gives. The request ports run
from ``req0`` at the north to ``req3`` at the south, and the result ports
follow the same order on the east edge. The ``clk`` scan inputs are
interleaved with the request ports and the ``clk`` scan outputs with the
result ports, so that each chain enters and leaves near its own band. The
north pins span 99 to 139 um, above the centre zone (104.0 to 134.0 um).

6 Power grid
============

The grid is listed below. M8 and M9 carry the top's mesh, and the block's
supply pins are its M9 straps.

=======  ==================  =========  ==========  ==========================
Layer    Use                 Width      Pitch       Notes
=======  ==================  =========  ==========  ==========================
M1, M2   Rails               0.018      0.54        Follow the rows
M5       Straps              0.12       5.4         Pair pitch, VDD and VSS
M5       Straps over macros  0.12       4.32        A grid of its own
M6       Straps              0.288      5.4
M7       Straps              0.544      10.8        Via cut pitch 0.078 to M6
M8       Mesh                1.6        24.0        1.0 um spacing
M9       Mesh, supply pins   1.6        24.0        Via cut pitch 0.114 to M8
=======  ==================  =========  ==========  ==========================

M5 is the only layer that crosses the macros' horizontal M4 supply stripes.
The macro grid drops the strap nearest a bank's pin edge, so its pair pitch
of 4.32 um leaves at least three straps of each supply on every 16.72 um
descriptor bank (four on the banks in R0, three in MY). The floorplan check
counts them.

7 Scan chains
=============

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after global placement. Chains 0 to 18 hold the 16,755
``clk`` flops in nineteen bands of equal count (882 flops, 879 in the last)
from north to south, each ordered west to east in columns of 6 um. Chain 19
holds the 319 ``hclk`` flops and uses the north edge. Twenty chains keep every
chain below 1,000 flops with about 10% to spare. The two flops of each synchronizer stay adjacent, first
stage ahead, so that no chain ends on a first stage. The two flops of the
reset synchronizer are not scanned.

Once the clock tree is built, each chain is regrouped by clock leaf: it
keeps its flops and its ports, and visits the leaves from west to east.
Neighbours on one leaf share their whole clock path and meet hold in shift
without delay cells. In the trial at ``ORDER_DEPTH`` = 8 (run 06) this cut
the scan inputs that need hold repair from about 2,300 to about 220.

8 Placed figures
================

The figures of the placed and routed block at ``ORDER_DEPTH`` = 16 (run 09,
and the whole sign-off runs 11 and 12 for the signed-off slack) are listed
below. Slack is in ps at the corner named, with the scan flops, clock gates,
5% derates and clock uncertainty in. Paths through the SRAMs rest on their
typical-only views and are estimates.

==========================================  ======================
Figure                                      Value
==========================================  ======================
Utilization at placement start              45.8%
Setup WNS after detailed placement, SS      127.0
Setup WNS after routing, SS (flow)          99.7
Setup WNS at sign-off, func, SS             111.9
Hold WNS at sign-off, FF                    7.7
Worst placed path                           Check register to the
                                            stage-2 queue head
Hold cells at the tree stage                2,263
Hold cells at global route                  1,921
Delay cells in the final netlist            7,120
Hold cells in front of SRAM inputs          48, on 36 of 3,216 pins
Buffers in front of SRAM inputs, all        955
Registers on port paths, worst off the      13.5
mean clock arrival, SS
Global-route overflow                       None (46 gcell edges
                                            over the adjusted
                                            capacity, all with
                                            free tracks)
Router violations                           0
Cells at the end, taps and fill aside       50,801
Utilization at the end                      50.2%
==========================================  ======================

9 Spare cells (release 1.2)
===========================

Release 1.2 adds spare-cell groups to the base layers of the routed 1.1
layout, so that a later fix of a few tens of gates can be made on the metal
masks alone. ``spare/spare_plan.py`` derives the plan below from the 1.1
netlist and layout; ``make spare-plan`` writes it to
``build/kahayan_ctu_eco2/plan``, and the figures of this section come from
that report and from the placement stage of run 18.

9.1 What a small fix touches
----------------------------

A fix after 1.2 most likely changes the per-port check and relocation, the
status codes and their priority, the ordering-buffer control, the AHB
register decode or the crossbar arbitration. The plan counts the cells in the
fan-in cones of those units' registers in the 1.1 netlist, from each
register's data and enable inputs back to the registers, ports and macros
before them.

======================================  ==========  ==========
Unit (registers matched by name)        Registers   Cone cells
======================================  ==========  ==========
Check and relocation                    1,244       3,436
Status and its priority                 96          3,667
Ordering-buffer control                 284         900
AHB register decode                     63          402
Crossbar arbitration                    64          746
All five, each cell once                --          8,747
======================================  ==========  ==========

The cone cells by family are listed below.

======================  =======  =======  ===============================
Family                  Cells    Share    Drives, most used first
======================  =======  =======  ===============================
AO, OA                  3,455    39.5%    x1 2,958, x2 497
Inverter, buffer        3,091    35.3%    x1 2,125, x2 418, x3 188, x4
                                          128
AND, OR                 1,389    15.9%    x1 821, x2 559
Majority, adders        320      3.7%     x1 315
NAND, NOR               196      2.2%     x1 190, x2 6
XOR, XNOR               175      2.0%     x2 164, x1 11
AOI, OAI                121      1.4%     x1 121
======================  =======  =======  ===============================

Of the cone cells 87% are LVT (7,618) and 13% SLVT (1,129). Synthesis maps
most logic to AND-OR and OR-AND cells of three or more inputs; a metal-only
fix instead builds its function from a few universal gates, inverted where
needed, and the inverters and buffers take most cells in any case.

9.2 Group contents
------------------

Every group holds the same twelve spares and one tie cell.

=====================  =====  ==========================================
Cell                   Count  Use in a fix
=====================  =====  ==========================================
INVx2                  2      Inversions; the most common cone cell
BUFx4f                 1      A net of large fan-out or long wire
NAND2x1                2      Universal gate; AND with an inverter
NOR2x1                 2      Universal gate; OR with an inverter
AOI21x1                1      AND-OR, as AO21 with an inverter
OAI21x1                1      OR-AND, as OA21 with an inverter
AOI22x1                1      Two-way select, as a mux or AO22
XOR2x1                 1      Compares, parity and status bit flips
DFFHQNx1               1      A register, such as a pipeline or state bit
TIELOx1                1      Ties every input of the group
=====================  =====  ==========================================

The drives are x1 for the gates, x2 for the inverters, x4 for the buffer.
A fix that takes a spare within a group's reach (9.3) joins cells at most
about twice the reach apart, 64 um. The cones drive their nets, of the same
spans in the same channels, with x1 in 78% of their gates (4,416 of
5,656), so the spare gates take the drive that synthesis chose most; the
BUFx4f is there for a longer net or one of high fan-out.

All spares are LVT, the threshold of most of the block's logic and of 87%
of the cone cells, so that a spare replaces or extends a cone cell at the
delay that the 1.1 timing assumed. SLVT spares would add leakage to idle
cells for no gain in most fixes, and a metal-only change cannot swap a
cell's threshold later.

9.3 Count and spacing
---------------------

Groups stand on a grid over the core: a 32 um pitch outside the centre zone
and a 16 um pitch inside it. Each grid point is moved to the nearest row
site at least 1 um from a row's end and outside every macro halo, and a
point that others already cover is dropped, so that every standard cell of
the core lies within the stated Manhattan distance (the reach) of a group.
The centre zone is where the check units, the stage-2 queues and the
crossbars sit and where ECO 1's cones were placed: the centre column
(x 100 to 140 um, the whole height) and the band of the descriptor mid
channel (y 84 to 102 um, x 58 to 200 um).

======================================  =============================
Figure                                  Value
======================================  =============================
Groups                                  54, of which 31 in the centre
                                        zone
Spares                                  648 (12 a group)
Tie cells                               54 (one a group)
Spares against the logic cells          1.4% of 45,087 (delay cells,
                                        clock buffers and clock gates
                                        aside)
Reach outside the centre zone           32 um; farthest cell 31.0 um
Reach in the centre zone                16 um; farthest cell 15.6 um
Farthest spare from its group's point   4.0 um
======================================  =============================

The distances are Manhattan, from a cell's centre to the centre of its
nearest group's cells, as the floorplan check measures them on the 1.2
layout.

The spares stand on the rows, which stop a halo short of every macro. The
layout has no placement blockage under its power straps (its DEF holds no
blockage at all): the straps run on M5 to M9 above the cells, and the rails
on M1 and M2 follow the rows. The rows and the halos are therefore the only
keep-outs, and the floorplan check's halo item holds the spares outside the
halos with every other cell.

9.4 Ties, outputs and names
---------------------------

Every input of a group, the flip-flop's D and CLK included, is on one net
driven by the group's TIELOx1; every output is left open. With all inputs
low, each spare holds a defined state, and the flip-flop has no clock: it
is outside the clock tree, and as a DFFHQNx1 without a scan input it is
outside the scan chains. A fix frees a spare input by cutting its branch of
the tie net in metal.

The names carry the group and the index: ``spare_gNN_cMM`` for the spares
(MM from 00 to 11 in the order of the table in 9.2), ``spare_gNN_tie0`` for
the tie cell and ``spare_gNN_tielo`` for its net. Groups are numbered from
the north-west corner, row by row. The placement stage marks every spare
and tie cell as fixed in place and not to be touched by repair.

The floorplan and scan check holds the 1.2 layout to the plan: the count of
each cell type in every group and in all, the reach from every standard
cell, every spare input on a spare tie cell, and no spare pin on a net of
another cell or a port (so none is on a clock, scan or functional net), and
no spare is a scan flip-flop. A copy of the layout with one spare input on a
functional net fails the ties and isolation items (sign-off fault
``spare_input_untied``).

9.5 Where they stand
--------------------

The picture of run 18 (``runs/images/run-18-spares.png``) shows the groups
in red over the 1.2 layout. The spares are counted in the README as their
own class, beside logic, delay and hold cells, and clock tree, and like taps
and fill they are physical provisions, not logic.

9.6 Base-layer markers of the spares
------------------------------------

Sign-off's DRC of the 1.2 layout reports two rules that the 1.0 and 1.1
layouts did not break, LIG.LISD.S.7 and V1.S.4, and 19 more V0.S.1 markers.
Every marker of these three rules in the drawn windows was read against the
outlines of the placed cells and against the kit shapes that each cell puts
there. Each one lies wholly inside one cell, at least 44 nm from its
outline, and both shapes that it measures belong to that cell. No marker
spans or touches a shared cell edge. The markers and the cells that draw
them are listed below.

=============  =======  ==========================  ========  ====================================
Rule           Markers  Drawn by                    Per cell  Shapes in the cell (deck's limit)
=============  =======  ==========================  ========  ====================================
LIG.LISD.S.7   76       TIELOx1, 19 cells           4         LIG 14 nm from a LISD end (15 nm)
V0.S.1         19       TIELOx1, 19 cells           1         V0 corners 26.6 nm apart (27 nm)
V0.S.1         97       ICGx2 to ICGx8DC, 97 cells  1         Clock gates, as in 1.1
V1.S.4         21       DFFHQNx1, 21 cells          1         V1 corners 26.9 nm apart (27 nm)
=============  =======  ==========================  ========  ====================================

The neighbours make no difference. Of the 20 tie cells in the window
layouts (margins included), 8 stand beside a NAND2x1 or NOR2x1 and 12
beside fill, a tap cell or logic, and every one carries four LIG.LISD.S.7 markers and one V0.S.1 marker.
Every one of the 22 DFFHQNx1 there carries one V1.S.4 marker. The
markers therefore come with the two cell types that are new to the layout,
not with where they were placed. The V1 and M2 shapes of V1.S.4 are part of
the flip-flop's own layout, one V1 ending its M2 with a 5 nm end-cap and
one inside a longer M2, so like the base layers they change only with
another cell. The 1.2 base layers stay as released, and no metal-only
change can remove any of these markers. Note that the two LIG.LISD.S.7 edges of TIELOx1 face each
other with 12 nm of overlap. The deck measures the 15 nm corner value in
Euclidean mode and so reports facing edges too, which LIG.LISD.S.6 allows
at 14 nm.

A filler between cells, another order in the group or the tie-high cell
does not remove any of these markers. The deck's results on small layouts
of kit cells, in N and FS rows, are listed below.

========================================================  ============  ======  ======
Test layout                                               LIG.LISD.S.7  V0.S.1  V1.S.4
========================================================  ============  ======  ======
TIELOx1 alone (LVT, SLVT or RVT)                          4             1       0
TIEHIx1 alone                                             4             1       0
NAND2x1, TIELOx1 and NOR2x1 at abutment                   4             1       0
The same with a FILLERxp5 at each side of TIELOx1         4             1       0
TIELOx1 and DFFHQNx1 with spare gates above and below     4             1       1
DFFHQNx1 alone (any threshold, also x2 and x3)            0             0       1
DFFHQNx1 between SDFHx1, or beside NOR2x1 and a tap cell  0             0       1
DFFLQNx1 alone (also x2 and x3)                           0             0       0
SDFHx1 alone                                              0             0       0
========================================================  ============  ======  ======

The count follows the number of these cells. Each tie cell adds four
LIG.LISD.S.7 markers and one V0.S.1 marker, and each DFFHQNx1 adds one
V1.S.4 marker. No tie cell of the kit avoids them, so a later insertion
lowers them only with fewer tie cells, for example one tie cell for two
neighbouring groups at the cost of longer tie nets. For the register,
DFFLQNx1 has the width of DFFHQNx1 (1.08 um) and passes all three rules.
It captures on the falling edge, so a fix that needs a rising-edge register
puts one of the group's INVx2 on its clock. SDFHx1, the block's own
register, passes as well but is a scan flip-flop, which the floorplan check
excludes for spares (9.4). Sign-off counts all three rules among those that
stock cells break and does not judge them, so the markers stand with the
clock gates' V0.S.1 markers that every release since 1.0 has carried.

The deck ran on 103 of the die's 513 windows, whose cores hold 19 of the
54 tie cells and 21 of the 54 flip-flops. Over the whole die the same cells
would give 216 LIG.LISD.S.7, 54 V0.S.1 and 54 V1.S.4 markers, a count from
the per-cell figures that no run has measured.

10 Release 2.0, the 1,200 MHz grade
===================================

Release 2.0 lays the 1.3 RTL, with the reset gates of the commit crossing,
out again at 830 ps on the same floorplan: the outline, the zones, the macro
places, the pins and their order and the power grid are those of sections 2 to 6, read from the 1.06 GHz grade's settings
(``flow/kahayan_ctu_1200`` holds only what differs). The run record of
release 2.0 (run 22) gives the trial and the paths, and run 25 the layout
with the reset gates of the commit crossing, whose figures are given below.

10.1 Utilization at placement start
-----------------------------------

The floorplan check reads 46.0% at placement start (9,130.5 of 19,840 um2),
against 45.8% (9,079.1 um2) for the 1.0 placement that 1.1 to 1.3 keep. Of
the 51.4 um2 added, 42.3 um2 are the function of ECO 1 and ECO 3 (the 1.3
RTL synthesized at 943 ps against the 1.0 RTL) and 9.1 um2 the speed grade
and the reset gates (the RTL of 2.0 at 830 ps). Synthesis met the tighter
clock with threshold swaps first, which cost no area (the LVT and SLVT
cells share footprints): the SLVT cells of the netlist rose from 297 to 981
(0.75% to 2.5%). No retimed register and no floorplan change for timing
were needed (R7-4). The spare groups are placed after this reading, in the
clock stage, and are not counted in it: their 715 cells take 81.0 um2 (0.4
points), which would make 46.4%.

10.2 Clock plan
---------------

The trees are built as in 1.3 (BUFx4 to BUFx12 LVT, the root a BUFx12, the
SRAM clock pins hung on buffers of their own off the register tree), with
the skew bound of 30 ps. The project's clock report of the routed designs
(``make clock-report``, routed parasitics, no derates) is listed below.

=======  ======  =======================  =======================
Clock    Corner  1.3: insertion, skew      2.0: insertion, skew
=======  ======  =======================  =======================
clk      SS      314.0 to 351.3, 37.2     289.0 to 336.3, 47.3
clk      TT      230.3 to 258.0, 27.7     212.7 to 244.1, 31.4
clk      FF      183.0 to 205.3, 22.2     166.1 to 192.3, 26.3
hclk     SS      133.9 to 137.1, 3.3      120.3 to 138.0, 17.8
=======  ======  =======================  =======================

Every trunk net of the core clock, a clock net that drives only clock
buffers (284 nets of the routed DEF of run 25, from the root to the last
level above the leaves), is
routed under the rule ``clock_trunk``: twice the layer's spacing on M4 to
M7 at the layer's width. The kit's width tables allow on M4 and M5 no width
between the minimum (24 nm) and five times it, and there is no shielding
command, so the rule widens the spacing alone. It gains a free track beside
every trunk, so that no signal route runs next to one, and with it the
coupling that cost 0.09 ps in ECO 3 (R7-3); it cost those tracks along
14.9 mm of trunk wire in run 22, 30% of the 49.3 mm of clock wire. Leaves keep the default rule, since their
registers are spread and their wires short. Sign-off's router check holds
the nets with a rule to the LEF's spacing, not to the rule's; the router
applies the rule, and the DEF names it on each trunk net. A later ECO stage
of 2.0 routes in a session from that DEF, whose rule and trunk nets it
keeps, so that its new routes keep the spacing as well.

10.3 Spare cells
----------------

The 2.0 layout carries the spare plan of release 1.2: the same group
contents (section 9.2) and the same reach of 32 um and 16 um in the centre
zone. The plan's own procedure (``spare/spare_plan.py``) places the grid on
the 2.0 placement. On the placement of run 25 it gives 55 groups (660
spares and 55 tie cells), one more than 1.2's 54, adds none for reach, and
leaves every cell within 31.0 um of a group, 15.7 um in the centre zone. In the clock stage each
group is set in the row of its point and the rows next to it, centred on
the point, and fixed; the other cells are legalized around them. The
floorplan check measures the reach from the centre of a group's cells, so
the centres stay within 0.2 um of the points. Rows beyond reach get
placement blockages (1.5 um2 in 9 pieces, a reach margin of 0.4 um), so that
no repair puts a cell there: a first try, with the groups legalized among
fixed cells, left repair buffers pushed to 17.2 um from a group at the south
end of the centre column. The floorplan and scan check holds the routed
2.0 layout to the plan with the same items as in 1.2, and fails on a spare
input taken onto a functional net (sign-off fault ``spare_input_untied``).

The group keeps DFFHQNx1 as its register. DFFLQNx1 leaves no V1.S.4 marker
(section 9.6), but it captures on the falling edge, so a fix that needs a
register of the rising-edge design would need a spare inverter on the clock
as well, in a leaf net of the tree, which a metal-only change should not
touch. The marker of DFFHQNx1 lies inside the cell, in a rule that stock
blocks break and sign-off does not judge.
