.. ===========================================================================
.. run-10-first-signoff.rst -- first whole sign-off run at depth 16
.. ===========================================================================

=============================
Run 10: first whole sign-off
=============================

The first depth-16 layout of run 09 (north pins at 78-118 um, 43.5 ps of
setup slack at SS) was given to a whole sign-off run in both modes at every
corner. It ended in SIGNOFF FAIL with 22 groups passed and seven failed.

.. code-block:: text

   FAIL  gatesim      2 of 20 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         ERROR @0.471 ns: port 0: unexpected result tag 34 status 3 paddr e79294e596a8b
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.1047 % (at most 3), 35.7 mV at clkbuf_leaf_39_clk (249.642, 13.77)
         fail drop/VSS: 6.2324 % (at most 3), 43.6 mV at clkbuf_leaf_22_clk (244.404, 37.26)
   FAIL  drc, lvs     gds/cells: 597537 cells differ between the GDS and the database
   FAIL  slack        hold/shift/SS: -0.089524 ns, scan_in[11] to g_front[2].u_front.ingress_offset[23]$_DFF_P_/SI
   FAIL  constrained  input_delay/shift: 8 inputs have no set_input_delay: scan_in[12], ...
   ERROR record       runs/signoff.csv has no row for kahayan_ctu
   PASS  mutants      2 of 2 items passed
         note: survivor 4 (all): rtl/ctu_page_bank.sv:61: way_odd[0] stuck at 0 in 'way_valid & way_odd'
         note: survivor 9 (all): rtl/ctu_ahb_slave.sv:193: 'data_index_q == index' stuck at 0

The causes and fixes are listed below.

=============  ==========================================  =====================================
Group          Cause                                       Fix
=============  ==========================================  =====================================
slack,         The shift-mode constraints still listed     Chain lists of the shift mode set to
constrained    chains 0 to 10 for ``clk`` and 11 for       0 to 18 and 19. Slack 42 of 42 and
               ``hclk``, so ``scan_in[11]`` was timed      constrained 19 of 19 passed on the
               against ``hclk`` and chains 12 to 19 had    next layout.
               no port delays.
drc, lvs       The GDS was that of the depth-8 layout:     The GDS follows the finish stage's
               make read the date of the DEF before the    database. LVS 7 of 7 and DRC 3 of 3
               finish stage rewrote it.                    passed on the next layout.
ir             The feed points covered the depth-8         Feed points over the whole outline,
               outline only (x up to 200 um), and each     each bump's 16 um pad feeding its M9
               bump fed its strap at one point.            strap at five points (see below).
gatesim        The bench counted results at the first      Monitors ignore the result ports
               two ``clk`` edges of the power-up reset,    until the core reset has acted, as
               where ``rsp_valid`` is not yet defined.     the interface description now states.
record         No recorded run yet.                        Recorded with the final run.
mutants        Two survivors within the bar.               Faults case with a bad way-0 parity
                                                           on every bank; AHB read right after
                                                           a write of the same staging word.
=============  ==========================================  =====================================

With feed points over the whole outline but still one point for each bump,
the drop was 4.09% on VDD, at a clock buffer by the south descriptor banks,
and 3.13% on VSS, at descriptor bank D5. The average drop on VDD was 18 mV
(2.6%), which shows that the spreading of each bump's current along its
1.6 um M9 strap dominates. The block draws 134 mW at the workload's activity
(2.75 W/mm2), 64 mW of it in the SRAMs at the requirements' macro power.

With five points under each 16 um pad, an IR run alone on the next layout
(north pins at 99-139 um) gave the figures below.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 100 points
   VDD  Average IR drop 6.45e-03 V  Worstcase IR drop 1.41e-02 V  Percentage drop 2.01 %
   VSS  Average IR drop 7.11e-03 V  Worstcase IR drop 1.37e-02 V  Percentage drop 1.96 %

The pad model is an assumption of this block, stated in the sign-off
configuration and the integration notes. The chip's own drop from its bumps
to the block's M9 straps adds to these figures and is not included.
