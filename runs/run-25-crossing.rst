.. ===========================================================================
.. run-25-crossing.rst -- reset gates of the commit crossing in 2.0
.. ===========================================================================

==============================================
Run 25: the reset gates of the commit crossing
==============================================

Release 2.0 as released in run 24 (commit ``b2931ad``) takes the commit
request and the acknowledge across the clock domains straight from their
flops, ``commit_req_q`` in the AHB slave and ``commit_ack_q`` in the
maintenance unit, and both flops have synchronous resets only. Until their
own clock has run with their reset low they hold their power-up values. Two
faults follow, and releases 1.0 to 1.3 have them too:

- With ``hclk`` idle and ``ahb_hresetn`` low until after the core's
  initialization, the core takes a request flop that powered up set as a
  commit and writes one row from the power-up staging words and commit
  fields, with parity made by hardware.
- With ``clk`` stopped and ``rst_n`` low, an acknowledge flop that powered
  up set holds commit busy after the AHB reset, and every write to
  ``CONTROL``, ``COMMIT`` or a staging word gets ERROR until ``clk`` runs.

This run mends both in the RTL of 2.0, lays 2.0 out again, signs it off
with its record renewed, and holds the four 1.x configurations to their
records with the plain ``make signoff`` flags.

1 Change
========

The speed grade's own RTL patch (``g1200/rtl.patch``) gates the request
with the ``ahb_hresetn`` level, and the acknowledge with ``core_released``,
the reset synchronizer's port enable with its retiming flop. The
acknowledge gate opens one ``clk`` edge after ``commit_ack_q`` has been
reset, so a short ``rst_n`` pulse cannot send a pulse into the ``hclk``
synchronizer. Core ready keeps its ``rst_n`` gate. The new paths are
bounded in ``constraints/kahayan_ctu_1200.gates.sdc``, and sign-off's
crossing check lists them as two entries of the reset scheme.

The first version took the muxed core reset (``core_rst_n``) into the
acknowledge gate. Its layout read -591.6 ps at SS in the implementation
constraints, on ``test_mode`` through the core reset's mux into
``u_ack_sync.stage1_q``, timed as a ``clk`` to ``hclk`` path. With
``test_mode`` bounded the layout met timing, but sign-off's crossing check
failed ``reset/rst_n``: synthesis had built the test-mode mux with its
consensus term (an OA222 with the ``rst_n`` pin on one input), so that
``rst_n`` reached 774 core flops in functional mode. The gate now takes the
retiming flop itself, which keeps the pin out of the core reset, and the
crossing check passes 10 of 10.

2 Tests
=======

``make crossing-test`` runs two benches of ``tests/crossing`` from 16
random power-up states each, and ``make crossing-test-bad`` runs them on
the 1.3 RTL, which must fail.

.. code-block:: text

   Test        What is checked                                     1.3 RTL       2.0 RTL
   hclk_idle   every descriptor and page row reads zero after the  9 of 16 fail  16 of 16 pass
               AHB reset, probed twice
   clk_idle    busy set at exactly the first eight reads after     5 of 16 fail  16 of 16 pass
               the AHB reset, core ready clear, CONTROL write OKAY

A failing ``hclk_idle`` run names one row with data that no commit wrote,
the same row in both probes (for example descriptor bank 6, row 122); a
failing ``clk_idle`` run reads busy set from read 9 on. The 2.0 bench
(lock, design and bench at 830 ps) passes 16 of 16 on the new RTL.

The four-state check's netlist run stopped on the 2.0 netlist, which keeps
three clock gates as ``ICGx1_ASAP7_75t_R``: the check read the kit's models
in their LVT and SLVT copies only. It now reads the RVT models as well and
passes.

3 Layouts and sign-off
======================

Three layouts of 2.0 were made; the sign-off runs of the first two were
not recorded.

.. code-block:: text

   Commit   Change                               Flow, SS setup / FF hold   Sign-off
   3c6a9b8  gates, core_rst_n into the ack gate  -591.6 ps / 5.1 ps         not run
   bcd6009  core_released, test_mode unbound     +19.2 ps / 5.1 ps          FAIL: slack, sdc
   ac5f00c  bounds within the limits, hold 12    +18.3 ps / 12.0 ps         PASS, 30 passed

The sign-off run of ``bcd6009`` failed two checks:

.. code-block:: text

   fail hold/func/FF: -0.000785 ns (at least 0), req3_offset[2] to
        g_front[3].u_front.ingress_offset[2]$_DFF_P_/D; 13 of 34556 endpoints miss
   fail setup/shift/SS: -1.7072 ns (at least 0), rst_n to u_ahb_slave.u_ack_sync.stage1_q$_DFF_P_/D
   fail limits/func: set_max_delay: 1.83 (at most 0.833)

The SDC limits allow no ``set_max_delay`` above one period, and the bound
from ``ahb_hresetn`` was its 1.0 ns input delay plus one core period: that
path is cut, because the level stays for two ``hclk`` edges and a late
arrival only moves the ``clk`` edge that takes it. In scan shift the
``rst_n`` bound counted from the 2.0 ns shift input delay, so it now applies
in the functional and implementation constraints only. Hold at FF read 5.1
ps in the flow and -0.8 ps in sign-off on the request port paths, so 2.0
has its own routed repair round (``flow/kahayan_ctu_1200/eco.tcl``, which
was a link to the 1.06 GHz grade's) with a hold margin of 12 ps.

``make g1200-signoff SIGNOFF_FLAGS=--record`` on ``ac5f00c``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed   (survivors 22 and 90, as in run 22)
   PASS  faults       8 of 8 items passed
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kahayan_ctu_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures of 2.0 against run 22 (sign-off's, the cell split from the flow's
report and the spare plan):

.. code-block:: text

   Figure                          Run 22               Run 25
   Setup, func SS / shift SS       50.9 / 127.8 ps      73.1 / 94.4 ps
   Hold, FF / SS                   0.2 / 11.9 ps        9.4 / 19.3 ps
   Power at TT, workload           151.5 mW             151.6 mW
   Static IR drop, worst rail      2.29%                2.26%
   Cells after routing             48,621               49,994
     delay and hold                1,422                3,035
     clock tree                    1,513                1,562
     spare and tie                 702 (54 groups)      715 (55 groups)
   Cells after synthesis           39,729               39,581
   SLVT, routed / synthesis        6.75% / 2.2%         5.87% / 2.5%
   Utilization at placement start  46.1%                46.0%
   Trunk nets with the rule        281                  284

The spare plan's grid gave one group more on this placement
than on 1.2's; the floorplan and scan check holds the layout to that plan.

4 make signoff held to the record
=================================

With ``SIGNOFF_FLAGS`` empty by default, ``make signoff NUM_THREADS=8`` ran
in the project's folder on commit ``a0bdc93`` (the 2.0 record renewed),
with the five layouts already built, so that ``make layouts`` ran no stage
again. The documents of commit ``73cda45`` landed during the run; they
changed comments in ``g1200/g1200.mk`` and ``signoff/kahayan_ctu_1200.toml``
and no input of a check.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record  39 of 39 items passed   (each of the five)

Wall time 1 h 49 min (19:36 to 21:25 by the machine's clock). Earlier the
configurations of 1.0, 1.1 and 1.2 had also passed one at a time with the
same flags, beside the 2.0 layouts; that of 1.3 was stopped to start this
command. It was not a fresh clone, as the
release runs were.

5 Hand-off and release bars of 2.0
==================================

``make g1200-handoff`` after the plain run of section 4, on commit
``73cda45`` with a clean tree:

.. code-block:: text

   LEF CHECK PASS
   PASS timing run equals sign-off, slow corner, setup: worst 73.070 ps, sign-off 73.120 ps
   PASS timing run equals sign-off, fast corner, hold: worst 9.431 ps, sign-off 9.355 ps
   LIBERTY CHECK PASS
   manifest: commit 73cda4582322, tree clean
   dropin: 750 pins compared, 0 differ; PASS

The manifest names release 2.0, 1,200 MHz and run 25. ``signoff run
signoff/kahayan_ctu_1200.toml --release -j 4 --out build/release_g12``
(20:34 to 21:35, beside the 1.1 to 1.3 runs of section 4):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       39 of 39 items passed
   SIGNOFF PASS kahayan_ctu_1200: 31 passed; not applicable: antenna, rebuilt, levels

6 Not run or not checked
========================

- No fresh clone with an empty ``build/`` and ``HOME`` ran this release;
  the runs of sections 3 to 5 used the project's folder.
- The crossing test catches each fault only in starts where the faulty
  flop powers up set. The opening of the acknowledge gate after a short
  ``rst_n`` pulse and the two ``hclk`` edges that the AHB reset needs before
  its release rest on reasoning, not on a test.
- The commit model does not model the reset gates.
- CI with the crossing test steps ran once before the landing, in a clean
  clone of ``c13d5ff`` with an empty ``build/`` and ``HOME`` on an idle
  machine: 15 of 15 steps passed in 831 s.
