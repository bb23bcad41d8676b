.. ===========================================================================
.. design_review.rst -- review findings and the tests that cover them
.. ===========================================================================

=============================
Kahayan-CTU design review
=============================

1 Findings
==========

The architecture plan was reviewed before any RTL, and a second reading of the
plan followed. Each finding below has its failing case, its severity, the fix
in the specification or the reason for none, and the test or run that covers
it. The state column gives the result of the named test on the design as it
stands, from the run named in section 2.

1.1 First review
----------------

The findings of the first review are listed below.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix                                                 Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
DR-1   Offset 0xFFF0, length 0x20 in a 0x20000 region   Serious   Page crossing checked on ``R[15:0] + E``; its own   Bench ``faults``: at, under   passes
       passes bounds and reaches a page it was never              status 0x2 returning ``R`` (see R2-1)               and over the page end
       given
DR-2   Word 0 of row B written right after the commit   Serious   Staging, control and commit writes get ERROR        Bench ``ahb``: write right    passes
       of row A corrupts row A                                    while busy; busy includes the commit's data phase   after a commit
DR-3   A register in front of each bank makes L = 10    Serious   Crossbars drive the SRAM pins directly, L = 8       Bench ``latency``: per-bank   passes
                                                                                                                      table
DR-4   Slot return through two registers caps the       Serious   The reference model counts the slot return and      Bench ``model`` and           passes
       rate at 2.46 per cycle at depth 8, L = 10                  sets ``ORDER_DEPTH``                                ``workload``
DR-5   Peak throughput undefined and unmeasured         Serious   Peak is four per cycle for a burst of               Bench ``peak``                passes
                                                                  ``ORDER_DEPTH`` per port
DR-6   Commit with ``clk`` stopped holds                Serious   ``ahb_hreadyout`` never waits; commit while not     Bench ``ahb`` and ``resets``  passes
       ``ahb_hreadyout`` low; a commit in reset is                ready gets ERROR; core ready falls with ``rst_n``
       lost to initialization
DR-7   AHB reset alone after a commit invents a commit  Serious   Four-phase level handshake, each reset returns its  Bench ``resets``; model of    passes
       of bank 0, row 0                                           own side to idle                                    the commit handshake
DR-8   The first transfer after ``ahb_hresetn`` meets   Serious   ``ahb_hresetn`` released synchronously to           Bench ``ahb``: access in the  passes
       a slave still in reset                                     ``hclk``                                            first cycle after release
DR-9   A gated output register keeps ``rsp_valid``      Serious   Port registers ungated; gate enables include the    Gate-level runs from all      passes
       through reset                                              reset where the registers have one                  ones with ``rsp_ready`` low
DR-10  Four page-bank columns leave 53 um for seven     Serious   Page banks in three columns first                   Placed trial                  passes
       logic zones that need 78 um
DR-11  A 181 um core leaves 9.3 um between the          Serious   Core height set first, at least 182 um              Floorplan report              passes
       descriptor banks
DR-12  About 16,000 hold buffers on 3,216 SRAM pins     Serious   Hold fixed only on address and control pins;        Hold-buffer count at the      passes
                                                                  write data held by the crossing and the zero level  placed trial
=====  ===============================================  ========  ==================================================  ============================  ========

The lesser findings of the first review were taken into the plan as listed
below.

=================================================  =============================================================
Finding                                            Change
=================================================  =============================================================
Maintenance had both round robin and priority      Maintenance goes first
A look-past issue with a registered grant could    Grants return in the same cycle, and stages I and Q never look
issue a slot twice                                 past a blocked head
A page row above 63 would write row mod 64         ERROR response
Parity-inject bits crossed on their own            Sampled with the commit fields
A page miss returned address 0                     It returns ``R``
When a commit takes effect was unstated            Stated in the interface description, section 3
SRAM views are typical only                        SRAM-launched stages budgeted at 540 ps, figures marked as
                                                   estimates
Only M5 crosses the macros' M4 supply stripes      At least three M5 straps on each descriptor bank
Don't-use list bars ``SDF*`` and ``ICG*``          The flow frees them
Gated port registers risk the port-skew bar        Port registers and SRAM clock pins are never gated
IR feed model unstated                             Stated in the floorplan documentation
=================================================  =============================================================

1.2 Second review
-----------------

The cases of the second reading of the plan are listed below. Each held for
the plan.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix                                                 Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
R2-1   Base 0x18000, offset 0x7F00, length 0x200 gets   Serious   Page crossing has its own status 0x2, ranked below  Bench ``faults``              passes
       a bounds fault and address 0, so the engine                bounds, and returns ``R``
       cannot split the transfer
R2-2   The asynchronous fall of the synchronized reset  Serious   One ordinary ``clk`` flop after the reset           Timing of the reset tree at   passes
       reaches the core's flops in different cycles,              synchronizer drives every synchronous reset, so     SS and FF
       so an OK result can leave with a partly reset              the assertion is timed
       address
R2-3   An AHB reset opens the staging-word clock        Serious   Gates of registers without reset have no reset in   Bench ``resets``: AHB reset   passes
       gates and a commit in flight writes bus data               their enable; staging writes blocked while          in mid-commit
                                                                  ``ahb_hresetn`` is low
R2-4   Staging writes during the initialization store   Moderate  Write data forced to zero by a level that changes   Bench ``resets``: staging     passes
       new data with old parity                                   only when no bank is written; hold cut with an      writes during initialization
                                                                  assertion
R2-5   Inject bits without reset make ordinary commits  Moderate  ``CONTROL`` resets to 0; only the copy sampled      Bench ``ahb``                 passes
       store bad parity                                           with a commit has no reset
=====  ===============================================  ========  ==================================================  ============================  ========

1.3 Implementation review
-------------------------

The landed repository at ``ORDER_DEPTH`` = 16 was read again after sign-off.
The findings of that reading are listed below, each with the change or run
that settles it.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix or reason for none                              Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
R3-1   7,120 delay cells (14% of the routed cells)      Moderate  Delay cells barred outside hold repair; hold        ``make delay-cells``, run 13  passes
       with no budget by endpoint, mode or corner                 repair mends only ends under the 5 ps margin; the
                                                                  routed repair round closes at that margin
R3-2   RTL assertions fire before the core reset when   Minor     Each assertion is held off until its own clk-       ``make assertion-runs`` and   passes
       a simulation starts every flop at one                      domain reset has been seen                          planted faults
R3-3   The commit model drops a write that meets a      Moderate  One rule in the specification (section 5.4), the    ``make model``; bench          passes
       core reset, the RTL finishes and repeats it                model follows the RTL; two reset edges in test      ``resets`` cases B and C
                                                                  mode, where the model found a one-edge reset that
                                                                  skips the initialization
R3-4   Mutant 90 survives with no proof of its          Minor     None in the design. A proof from the AHB reset      ``make mutant-proof`` and     proved
       equivalence                                                shows every output of the AHB slave unchanged       ``mutant-proof-bad``
R3-5   A port accepts a request or offers a result at   Serious   ``req<p>_ready`` and ``rsp<p>_valid`` are gated by  Bench ``resets``: six phases  passes
       the first two clk edges after ``rst_n`` falls              the reset synchronizer's second stage, cleared by   of the clk cycle, on the RTL
                                                                  ``rst_n`` at once; path bounded in the constraints  and both netlists
=====  ===============================================  ========  ==================================================  ============================  ========

R3-4 stays a survivor in sign-off's count, since sign-off's own proof starts
from zeros and without a reset. From a power-up count of 1 the mutant counts
to 8 where the design stops at 0, so the proof holds only from an AHB reset.

1.4 Release 1.0 review
----------------------

Release 1.0 was read again before its first change, ECO 1 (the inclusive
descriptor limit of release 1.1). The findings are listed below.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix or reason for none                              Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
R4-1   Hold at FF met by 0.9 ps on ``scan_in[10]``,     Moderate  The ECO's hold round times the fast corner on       Run 16: FF hold from the      passes
       where the flow's routed repair read about 4 ps             sign-off's extraction of the patched layout, with   ports +5.0 ps
       more                                                       each port budget counted from the register that
                                                                  sign-off takes as the mean clock arrival
R4-2   ``make views`` wrote Liberty from the flow's     Moderate  One set per layout: ``make views`` runs sign-off's  ``make views``,               passes
       extraction, ``make handoff`` from sign-off's,              extraction alone and writes each corner from it;    ``make eco-handoff``,
       up to 15.6 ps apart at the ports                           the package copies those models                     run 16
R4-3   The whole release run of 1.0 was not repeated    Minor     The release run of 1.1 is made on the release       Run 17                        see run 17
       after the fault patches moved                              commit, in a fresh clone beside the project
                                                                  folder, with only run records after it
=====  ===============================================  ========  ==================================================  ============================  ========

The gap of R4-1 lay mostly in the frame of the port budgets, not in the
extraction. The constraints count each port budget from the register nearest
the mean clock arrival, chosen when they are read. The routed repair of 1.0
read them before any parasitics and over two corners, so it took another
register than sign-off does. On the patched layout, in one frame, the flow's
extraction read the ``scan_in[10]`` path 0.7 ps looser than
sign-off's. With the constraints read after sign-off's parasitics the flow
still took a register about 2 ps earlier than sign-off's, so the hold round
takes sign-off's register for each port from sign-off's own constraints.

1.5 Release 1.1 review
----------------------

Release 1.1 was read again before release 1.2 (spare cells in the base
layers). The findings are listed below.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix or reason for none                              Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
R5-1   In a clean build the ECO's stamps are taken      Minor     Each ECO stamp takes the stage before it as a       Run 19, the release run of    see run 19
       before the stamp files they name exist, so the             prerequisite; a stamp of a missing file stops the   1.2 from a clean build
       next make call redoes the patch stage; the                 build; the reading before repair has its own log
       reading before repair prints SIGNOFF FAIL                  and a line saying the build does not judge it
R5-2   ECO 1's goals were raised after a partial        Moderate  From 1.2 the estimate counts the repairs from the   Run 18: goals of commit       passes
       sign-off reading had exceeded them                         flow's own reading, and the goals are committed     16a3f2a, before any reading
                                                                  before any sign-off reading of the frozen figures;  of the frozen figures
                                                                  a figure above its goal is a listed miss
R5-3   Setup at func SS fell from 110.3 to 24.5 ps in   Minor     None in this release: the cone was placed at the    Runs 16 and 18                open
       ECO 1                                                      centres of its connections and repaired with the
                                                                  1.0 cells held; it meets the target
=====  ===============================================  ========  ==================================================  ============================  ========

ECO 1's history stays as recorded in run 16: its goals of 2,400 cells and
5,800 nets were set after the partial reading. The 1.2 stage has no repair
round, so its estimate is the plan's cell count and the flow's own
comparison of its DEF with the 1.1 DEF.

1.6 Release 1.2 review
----------------------

Release 1.2 was read again before release 1.3 (ECO 3 on the spares). The
findings are listed below.

=====  ===============================================  ========  ==================================================  ============================  ===============
ID     Failing case                                     Severity  Fix or reason for none                              Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ===============
R6-1   The DEF copies, the netlists, the GDS and the    Minor     Each of these follows a stamp of its script and of  After a full build, every     passes (run 21)
       views follow file dates, so a new checkout                 the stamp of its source stage, as the layout        committed file given a new
       writes the 1.0 netlist and the scan-swap DEF               stages do                                           date; the next make
       again with no change of content                                                                                signoff's layout part runs
                                                                                                                      nothing
R6-2   The 1.2 layout's DRC adds LIG.LISD.S.7 and       Minor     None: every marker lies inside one TIELOx1 or       The markers read against the  listed
       V1.S.4 and more V0.S.1 markers, at the spares,             DFFHQNx1 and comes from the cell itself, not from   cell outlines of the 1.2
       in layers that no metal-only change can mend               the abutment; the 1.2 base layers stay as           layout and on each cell
                                                                  released (floorplan description, section 9.6)       alone (run 20)
=====  ===============================================  ========  ==================================================  ============================  ===============

1.7 Release 1.3 review and the plan of 2.0
------------------------------------------

Release 1.3 was read again before release 2.0, and the plan of 2.0 had one
review by reading, against its budgets. The findings are listed below.

=====  ===============================================  ========  ==================================================  ============================  ========
ID     Failing case                                     Severity  Fix or reason for none                              Test or run                   State
=====  ===============================================  ========  ==================================================  ============================  ========
R7-1   The comment on the goals of ECO 3's              Minor     The configuration says beside its targets that the  The configuration as          fixed
       configuration gives 24 spares and 56 nets; run             repair took the margin of four; the committed       committed
       20 used 28 spares and 60 nets                              targets stay as they are
R7-2   Sign-off's DRC of 1.3 draws a fifth of the       Minor     The 30 windows that the changed nets' shapes touch  make eco3-drc-windows on the  listed
       windows, and the record does not say whether               are listed, and sign-off's own DRC ran with other   default draw and seeds 1 to
       any drawn window holds ECO 3's routes                      draws (--seed): all 30 drawn in seven draws; 12     4 (run 22), and seeds 134
                                                                  markers of the stock rule M4.S.5 lie on ECO 3's     and 2098 (run 24)
                                                                  new M4 routes, none in the five windows that the
                                                                  last two draws added
R7-3   The clock trunks have no routing rule, so ECO    Minor     2.0's trunks get a rule of double spacing on M4 to  Run 22: 281 trunk nets carry  fixed
       3's router laid a route beside trunk                       M7 (the kit's width tables allow no double width);  the rule in the routed DEF
       clkbuf_1_0_0_clk and took 0.09 ps from the                 a later ECO stage routes from the DEF that keeps
       worst path                                                 the rule (floorplan description, section 10.2)
R7-4   The frozen outline leaves about 240 um2 of cell  Serious   Threshold swaps before sizing, sizing before logic  Run 22: the floorplan check   passes
       area under the floorplan check's 47%; an                   (floorplan description, section 10.1)               reads 46.1% at placement
       upsized synthesis at 833 ps starts at 47.4 to                                                                  start
       47.7% and fails the check
R7-5   A target missed after three attempts leaves a    Serious   The release run records SIGNOFF OPEN with its       Run 22 (SIGNOFF PASS,         passes
       pending row, and --release allows nothing open,            rows, --release runs only with nothing open, and    nothing pending) and the
       so no release could be made                                the README says whether 2.0 is signed off           release run 23
R7-6   At a core period of exactly 833 ps the phase     Minor     The design file's core clock is 830 ps, so the      Bench ahb at 830 ps: 12 of    fails
       between the clocks moves 1 ps a fabric cycle,              phase moves 10 ps a fabric cycle; the integration   12 commits read 7, none 6
       and the AHB runs see about 300 of its 833 ps               notes say that no phase relation is needed. At 830  (seeds 1 to 3); at 820 ps
                                                                  ps the 6-read outcome needs the acknowledge within  one reads 6
                                                                  a 10 ps window of phase (3 x 830 = 2,490 of 2,500
                                                                  ps), which no commit of the run hits
=====  ===============================================  ========  ==================================================  ============================  ========

2 Runs
======

The state column is taken from the runs below. "Passes" means that the named
bench run, model or layout figure passed in every run listed.

- The whole sign-off run 14 of the routed design at ``ORDER_DEPTH`` = 16:
  bench runs ``workload``, ``latency``, ``peak``, ``faults``,
  ``backpressure``, ``ahb``, ``resets``, ``random`` (seeds 1 and 2) and
  ``model`` on the RTL and, from three random starts and all ones, on both
  netlists; the slack of every mode and corner, which times the reset tree
  from the retiming flop (R2-2) and the bound from ``rst_n`` to the ports
  (R3-5); and the nine faults of the configuration (R3-2).
- The whole sign-off run 16 of ECO 1 on the 1.0 layout: the bench runs
  above and ``limits`` on the patched RTL and both netlists, the frozen
  check against the 1.0 layout, and the FF hold of the ports after the hold
  round on sign-off's parasitics (R4-1); ``make views`` and
  ``make eco-handoff`` with both view checks on the models from sign-off's
  parasitics (R4-2).
- The whole sign-off run 18 of release 1.2 on the 1.1 layout: the frozen
  check against the 1.1 layout with the targets of commit ``16a3f2a``,
  committed before any sign-off reading of the frozen figures (R5-2), and
  the worst path of each mode and corner before and after (R5-3).
- The release run 19 of 1.2 from a fresh clone with an empty ``build/``:
  each ECO stage runs once in ``make signoff`` (R5-1).
- The whole sign-off run 20 of release 1.3 and its record: the markers of
  the 1.2 DRC against the cell outlines (R6-2).
- The release run 21 of 1.3 from a fresh clone: after ``make signoff`` and
  a new date on every committed file, the layout part of a second
  ``make signoff`` runs nothing (R6-1).
- ``make assertion-runs``: the ``resets`` run of the RTL with every assertion
  from all ones and three random starts (R3-2).
- ``make model``: both Murphi models pass, the pipeline in 99 s and the
  commit handshake in 10 s, and every model mutant is caught (DR-7, R3-3).
- ``make mutant-proof`` passes and ``make mutant-proof-bad`` fails as it
  must (R3-4).
- ``make delay-cells`` on the layouts of runs 12 and 13 (R3-1).
- The routed design of run 09: core height 182.25 um (DR-11), page banks in
  columns of three, three and two (DR-10), 48 hold cells on 36 of 3,216 SRAM
  input pins (DR-12).

DR-9 is covered by the ``resets`` run, which holds ``rsp_ready`` low from
time 0 through both resets and checks that ``rsp_valid`` stays low, and by
the gate-level runs of sign-off from random starts and all ones, which all
passed on the synthesized and the routed netlist in run 14.
