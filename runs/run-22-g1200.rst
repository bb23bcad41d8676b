.. ===========================================================================
.. run-22-g1200.rst -- release 2.0, the 1,200 MHz grade, trial to sign-off
.. ===========================================================================

=================================================
Run 22: release 2.0, the 1,200 MHz grade (830 ps)
=================================================

Release 2.0 lays the 1.3 RTL (the frozen RTL with ECO 1's and ECO 3's
patches; no RTL change of its own) out again at 830 ps on the 1.3
floorplan. ``make g1200-signoff`` at commit ``a36614c`` with ``--record``
(8 threads) ended in **SIGNOFF PASS** for ``kahayan_ctu_1200`` with 30
checks passed (antenna, rebuilt, levels and record not applicable), its
record written at ``b2554e0``. The project's own checks passed in the same
make: the floorplan and scan check on the placed and the routed design with
the spare plan, the scan shift through all twenty chains, the four-state
reset check, the assertion runs of the 2.0 RTL, and the clock, delay-cell
and path-class reports. All figures below are of that run unless another
is named.

1 Trial at 830 ps
=================

The first run took the 1.3 RTL and the 2.0 constraints (830 ps, port
budgets 371 and 415 ps, crossings bounded by 830 ps) through the 1.3 flow
and floorplan unchanged, to placement and then to global routing, with scan
flops, clock gates, 5% derates and the uncertainty in.

==========================================  ======================
Figure                                      Trial
==========================================  ======================
Cells after synthesis                       39,729 (1.3 RTL at
                                            943 ps: 39,560)
SLVT share after synthesis                  2.2% (888 cells;
                                            at 943 ps 0.75%)
Utilization at placement start (floorplan   46.1% (9,139.3 of
check)                                      19,840 um2)
Setup WNS after placement, func SS          +33.8 ps
Setup WNS after global route, func SS       +48.4 ps
==========================================  ======================

The worst path of each class (``make path-classes``, func mode, SS; after
placement with ideal clocks and the flow's estimates) is listed below with
the shares of its data delay, in ps, from the launching clock pin.

.. code-block:: text

   Class           Slack   Data   SRAM   Cells  Wires  Worst path
   desc_crossbar   249.1   522.2  239.8  198.1   84.2  D4 rd_out[39] to check_row[39]
   bounds           33.8   738.6    0.0  720.8   17.8  check_row[2] to head_data[0]
   page_lookup      63.2   694.3  239.8  440.2   14.3  P3 rd_out[210] to result_parity_error
   return_order     81.8   269.0    0.0  255.0   14.0  rsp1_ready to read_pointer[0]
   east_ready       81.8   269.0    0.0  255.0   14.0  rsp1_ready to read_pointer[0]
   east_outputs    121.9   265.1    0.0  203.6   61.5  sync_stage2_q to rsp3_valid
   west_inputs      91.5   278.5    0.0  218.4   60.1  req3_valid to slots_used[4]
   west_outputs    109.9   321.1    0.0  289.0   32.0  sync_stage2_q to req1_ready
   ahb_maint       147.7   627.5    0.0  573.8   53.7  desc_we_q[2] to init_zero_q
   front            65.3   707.4    0.0  679.9   27.5  head_valid to write_pointer[0]

The flow's own report, with its constraints (``rst_n`` and the test
inputs timed as core inputs, both modes together), read -12.3 ps after
placement and +1.1 ps after global route, on ``rsp3_valid`` from
``rst_n``, a path that sign-off's functional mode bounds by 830 ps instead
(``runs/runs.csv``). Every class met 830 ps after placement, within the 5% (42 ps) that the
issue asks before the tree, and the bounds compare and base add (ECO 1's
inclusive compare, which holds R5-3 at 943 ps) was the worst, almost all
cell delay. Wire is a small share everywhere but at the ports and the
descriptor crossbar. So none of the four fixes of the plan was called for
by a report: no retiming inside the eight stages, no floorplan change for
timing, no synthesis or placement setting changed. Synthesis met the
tighter clock by threshold swaps (297 to 888 SLVT cells, no area) and a
little sizing (17.8 um2), and the flow's repair did the rest. The plan's
order of fixes (R7-4) was thus kept with its first step alone.

2 Changes after the trial, and what each gave
=============================================

The trial's flow was then given what the release needs besides timing.
Each change and its effect, from the stage reports:

- Spare groups in the clock stage and a routing rule of double spacing on
  the core clock's 281 trunk nets (floorplan description, 10.2 and 10.3).
  Global route, func SS, class worst: +48.4 ps in the trial, +16.5 ps with
  the first spare placement (groups legalized among the placed cells),
  +27.1 ps with the final one. After routing on sign-off's parasitics
  +46.3 ps, and sign-off +50.9 ps.
- Spare placement, three tries. The first legalized every cell with the
  groups in and left cells 17.2 um from a group in the centre zone (reach
  16); the second held the other cells and legalized the groups, whose
  centres then stood up to 3.4 um off their points; the third (committed)
  sets each group centred on its point over as many rows as the room
  allows, fixes it, legalizes the rest, and blocks the 1.5 um2 of rows that
  lie beyond reach. The plan is made by the 1.2 procedure on the 2.0
  placement, since the 1.2 points left a cell 17.5 um from the nearest point
  at the south end of the centre column (floorplan description, 10.3).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS kahayan_ctu_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       8 of 8    ports, pins, pin order, outline, layers M8 V8 M9 V9 held
   PASS  slack       42 of 42   PASS  clocks  16 of 16   PASS  drc  3 of 3   PASS  lvs  7 of 7
   PASS  power        4 of 4    PASS  ir       2 of 2    PASS  faults 8 of 8 (release faults in run 23)
   note: the deck ran on 103 of the die's 513 windows; --seed draws others

The worst path of each mode and corner in 1.3 (run 20) and in 2.0 are
listed below (``scripts/worst_paths.py``), in ps. 1.3 is timed at 943 ps,
2.0 at 830 ps.

.. code-block:: text

   Check            Run 20 (1.3)  Run 22 (2.0)  Worst path in run 22
   setup/func/SS    24.4          50.9          rsp3_ready to read_pointer[0]/D
   setup/func/TT    213.8         146.4         rsp3_ready to read_pointer[0]/D
   setup/func/FF    259.3         194.7         rsp3_ready to read_pointer[0]/D
   setup/shift/SS   168.0         127.8         stage_q[4]/QN to u_sram/wd_in[191]
   setup/shift/TT   371.0         311.3         stage_q[24]/QN to u_sram/wd_in[127]
   setup/shift/FF   484.9         394.3         stage_q[20]/QN to u_sram/wd_in[63]
   hold/func/SS     7.8           11.9          req0_len[9] to ingress_len[9]/D
   hold/func/TT     9.0           7.1           data[8]/QN to data[1]/SI
   hold/func/FF     5.0           0.2           rsp0_ready to slot_return/D
   hold/shift/SS    7.8           11.9          req0_len[9] to ingress_len[9]/D
   hold/shift/TT    9.0           7.1           data[8]/QN to data[1]/SI
   hold/shift/FF    5.0           0.2           rsp0_ready to slot_return/D

Setup at func SS is better than 1.3's at 943 ps, since the bounds cone of
ECO 1 is now synthesized and placed with the whole design (R5-3 does not
carry over). Hold at FF is met by 0.2 ps on the port path from
``rsp0_ready``: the finish stage's repair round, on the flow's parasitics
with a 5 ps margin, left it there; sign-off's parasitics read it 0.2 ps.
It meets the bar, with no margin; no repair round on sign-off's parasitics
was run for 2.0 (listed in the README).

The worst path of each class on the routed design with sign-off's SS
parasitics (``make path-classes CLASS_STAGE=9_finish``), in ps:

.. code-block:: text

   Class           Slack   Data   SRAM   Cells  Wires  Launch  Capture  Worst path
   desc_crossbar   275.9   462.4  239.8  175.4   47.2   345.5   289.0   D5 rd_out[39] to check_row[39]
   bounds           59.6   698.7    0.0  685.8   12.9   324.9   283.7   check_row[52] to head_data[11]
   page_lookup      74.4   677.6  239.8  417.7   20.0   348.8   289.8   P7 rd_out[38] to result_parity_error
   return_order     46.3   257.5    0.0  252.4    5.0   757.4   283.4   rsp3_ready to read_pointer[0]
   east_ready       46.3   257.5    0.0  252.4    5.0   757.4   283.4   rsp3_ready to read_pointer[0]
   east_outputs    159.0   195.9    0.0  170.5   25.4   330.9   287.8   sync_stage2_q to rsp3_valid
   west_inputs      97.9   248.8    0.0  218.2   30.6   717.3   284.8   req2_valid to slots_used[4]
   west_outputs    118.9   280.0    0.0  246.6   33.5   330.9   287.8   sync_stage2_q to req3_ready
   ahb_maint       225.6   540.2    0.0  507.6   32.7   337.0   288.7   desc_we_q[1] to init_zero_q
   front            88.9   542.5    0.0  527.6   14.9   334.0   215.2   head_valid to u_head_gate ENA

Launch and capture are the clock arrivals at the two registers, late and
early with the 5% derates (for an input port, its input delay from the
mean arrival). The 40 to 60 ps between them on register paths is mostly
the derates on the 300 ps tree outside the common path, not skew: the
tree's own skew at SS is 43.6 ps over all 16,789 sinks.

4 Figures
=========

==========================================  ==================  ==================
Figure                                      1.3 (run 20)        2.0 (run 22)
==========================================  ==================  ==================
Cells after synthesis                       39,560              39,729
Cells after routing, taps and fill aside    48,971              48,621
  logic                                     45,291              44,984
  delay and hold cells                      1,366               1,422
  clock tree (buffers)                      1,612               1,513
  spare and tie cells                       702                 702
SLVT share of the routed cells              4.6%                6.75%
Utilization at placement start              45.8% (1.0's)       46.1%
Utilization at the end                      --                  50.2%
Power at TT, workload (sign-off)            134.0 mW            151.5 mW
Static IR drop, worst rail                  2.01%               2.29%
Wire, signal nets                           719,923 um          698,327 um
==========================================  ==================  ==================

The power of 2.0 at TT in the workload run, by part
(``scripts/power_split.py`` on sign-off's power table), in mW: clock tree
(tree buffers and clock gates) 5.93, registers 11.90, combinational cells
6.87, SRAMs 126.83 (the requirements' 5.66 and 3.40 mW per bank at full
activity, scaled by the workload's activity), of which leakage 2.06; cell
leakage LVT 0.083 and SLVT 0.059, RVT 0.000. The split of 1.3 on the same
reading is in the record of run 23, from the 1.3 sign-off run of the
release clone.

Pictures: ``runs/images/run-22-routed.png`` (the routed layout) and
``runs/images/run-22-clock.png`` (the clock nets over the cells).

5 R7-2, the DRC windows of ECO 3
=================================

``make eco3-drc-windows`` lists the windows of sign-off's DRC grid (27 x 19
windows of 9.65 x 9.82 um over the 1.3 GDS) that the 60 changed nets'
shapes touch: 30, of which 25 hold a shape that 1.2 does not (3,195 of the
nets' 4,346 shapes). Sign-off's own DRC (``--only drc``, each draw with its
own ``--out``) was run on the 1.3 layout with its default draw and seeds 1
to 4; each draws 103 windows. The windows drawn, the markers, and those on
a changed shape (one that touches it, on a layer that the rule names) are
below.

5.1 Draws and markers
---------------------

.. code-block:: text

   Draw      Windows drawn  Touched ones drawn  Markers  In touched windows  On changed shapes
   default   103            14                  70,317   11,088              10
   seed 1    103            15                  73,381   12,016               8
   seed 2    103             9                  69,319    7,309               6
   seed 3    103            13                  71,169   10,078               8
   seed 4    103            14                  67,817   10,768               6

   Touched windows drawn by some draw: 25 of 30
   Never drawn (column, line): (10,7) (10,8) (14,9) (15,9) (16,9), each touched by 1 to 3 nets

Every draw passed sign-off's DRC (no rule beyond those that stock blocks
break). Over the five draws, 12 distinct markers lie on a changed shape,
all of rule M4.S.5, one of the rules that stock blocks break and sign-off
does not judge; in the touched windows of the default draw the same rule
has 650 markers, most on wires that ECO 3 did not touch. The 12 are at
(68.39, 96.19), (70.59, 97.92), (71.81, 97.70), (73.32, 96.38),
(78.40, 96.91), (83.03, 95.98), (86.57, 98.04), (87.25, 98.76),
(92.22, 95.21), (94.85, 98.54), (96.29, 87.91) and (103.14, 99.46) um, on
ECO 3's new M4 routes in the descriptor mid channel. Each is a failure of
release 1.3 by R7-2's terms and is listed; the 1.3 masks stay as released.
The draw favours windows that hold more wire, and the five windows left
hold little: two further draws (seeds 5 and 6) were started and stopped
unfinished, to leave the machine to the release run, so those five windows
stay undrawn and are listed.

6 R7-6, the phase of the clocks in the AHB run
==============================================

At 830 ps the bench's AHB run records ``commit busy read set 7 7 7 7 7 7 7
7 7 7 7 7 times, bounds 6 to 7``: one of the two outcomes that it accepts.
The same run with seeds 2 and 3 gives the same. The outcome of 6 reads
needs the synchronized acknowledge to rise within three core periods of
the hclk edge that raised the request, and three periods are 2,490 ps of
the 2,500 ps hclk period, a 10 ps window of phase, which no commit of the
run hits. The phase does sweep the period (10 ps a fabric cycle), but the
window is too narrow. The same RTL and bench at other periods (simulator,
seed 1): 943 ps reads 7 and 8 (both, bounds 7 to 8), 833 ps only 7, 820
ps one 6 among 12, 800 ps two. A core period of 820 ps would show both
outcomes; release 2.0 stays at 830 ps, and R7-6's test is listed as failed.
