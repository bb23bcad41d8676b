.. ===========================================================================
.. run-24-release.rst -- the second release run of 2.0, from a fresh clone
.. ===========================================================================

=====================================
Run 24: the release run of 2.0
=====================================

Run 23's package of release 2.0 failed one item of its Liberty check, so
release 2.0 was not released there. This record gives the cause and the
change (section 1), the release run of commit ``b2931ad`` from a fresh
clone (sections 2 to 4), and the last DRC draws of R7-2 (section 5).

1 The Liberty check's failing item
==================================

The item compares the worst slack of the check's port timing session (the
place and route tool's timer, sign-off's parasitics and the committed
constraints, one session a corner) with sign-off's. In run 23 it read
48.098 ps at SS against sign-off's 50.913 ps, tolerance 1 ps. The worst
path is the same in both, ``rsp3_ready`` to
``g_back[3].u_back.read_pointer[0]``. Read side by side on run 23's
package, it differs in two places:

- Its last gate, ``_45855_`` (AO332x1), took 47.8 ps in the session and
  44.0 ps in sign-off. Two of its inputs, A1 and B1, share a net. The place
  and route tool's timer takes inputs of a gate that carry one signal as
  switching together and adds to the arc; sign-off's timer takes them one
  at a time. Turned off
  (``tools/timer_hooks.tcl``), the session read 52.204 ps.
- The input delay counts from the clock arrival at one register, the one
  nearest the mean arrival, chosen by sign-off's helper in the constraints.
  Sign-off chose ``g_front[1].u_front.u_request_queue.g_entry[5].data[2]``
  (late arrival 328.4 ps), the session
  ``g_front[1].u_front.u_request_queue.g_entry[11].data[7]`` (327.0 ps): both
  lie within 0.1 ps of the mean (304.1 ps), and the two timers' clock
  arrivals differ by tenths of a picosecond.

Changes (commits ``c776e2c`` to ``b2931ad``): the sessions that stand in for
sign-off's timing (the timing views and the check's port timing run) time
a gate's inputs one at a time; the hand-off package carries a table of the
reference registers of each corner from sign-off's timing record
(``.references.tsv``), and the port timing session counts the port budgets
from them; the faults on the Liberty check list the table among their
needs. On run 23's package the check then passed 15 of 15 items: setup at
SS 51.005 ps against 50.913 ps, hold at FF 0.275 ps against 0.191 ps, the
port arcs within 4.6 ps of the session. Its bad case (a setup arc shifted
by 20 ps) still fails on that arc, and a session given no reference
registers stops with an error.

2 make signoff
==============

A fresh clone of ``b2931ad`` beside the project's folder, with ``build/`` a
link to an empty folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_FLAGS= NUM_THREADS=8``:

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record  39 of 39 items passed   (each of the five)

The five final DEFs equal the project folder's (SHA-256), and every figure
of the 2.0 report equals run 22's but the simulator's run time. Wall time
4 h 42 min (05:14 to 09:56 by the clock of the machine; layouts about 64
minutes), on a machine that ran at the same time a CI trial (at the
lowest priority), two sign-off DRC draws of R7-2 and, from 07:39, the
release bars of section 4. Memory peaked at 40.9 of 47 GB in use.

3 Hand-off of 2.0
=================

``make g1200-handoff`` on the clone, after 2.0's passing run:

.. code-block:: text

   LEF CHECK PASS
   PASS timing run equals sign-off, slow corner, setup: worst 51.005 ps, sign-off 50.913 ps
   PASS timing run equals sign-off, fast corner, hold: worst 0.275 ps, sign-off 0.191 ps
   LIBERTY CHECK PASS
   manifest: commit b2931add1f53, tree clean
   manifest: sign-off PASS, finished 2026-12-24T07:34:12+00:00
   manifest: 18 files in build/kahayan_ctu_1200/handoff/manifest.json
   dropin: 750 pins compared, 0 differ; PASS

The manifest names release 2.0, 1,200 MHz and run 24.

4 Release bars of 2.0
=====================

``signoff run signoff/kahayan_ctu_1200.toml --release -j 4`` on the same
clone (6,569 s, beside the 1.1 to 1.3 sign-off runs):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       39 of 39 items passed
   SIGNOFF PASS kahayan_ctu_1200: 31 passed; not applicable: antenna, rebuilt, levels

Its mutant notes name two survivors: 90 (the AHB settling count, listed
since release 1.0) and 22, one term of the bank arbiter's round-robin
search stuck at 0 in the page crossbar's bank 2. Mutant 22 also survived
in run 22 and had not been listed. ``make arbiter-test`` (after this run)
compares every grant of the arbiter with a round-robin model: 272 checks
pass on the RTL, and a copy with one term stuck at 0 fails 32 of them
(``make arbiter-test-bad``). Sign-off's count, decided by the locked
bench, is unchanged.

5 R7-2, the last DRC windows of ECO 3
=====================================

Run 22 (section 5) left five of the 30 windows that ECO 3's changed nets
touch undrawn by sign-off's DRC: (10,7), (10,8), (14,9), (15,9) and (16,9)
as (column, line). Sign-off's DRC (``--only drc``, each draw with its own
``--out``) ran on the 1.3 layout of the project folder with seeds 134 and
2098. These seeds were chosen before the runs from an estimate of each
window's wire taken from the DEF, with which the draw's ranking gave the
same windows as the default draw and seeds 1 and 2 on 100 to 102 of 103;
the table below reads the windows that the runs themselves wrote.

.. code-block:: text

   Draw       Windows drawn  Touched ones drawn  Markers  In touched windows  On changed shapes
   seed 134   102            14                  68,702   10,528              8
   seed 2098  103            14                  68,758   10,153              8

   Touched windows drawn by some run: 30 of 30
   (10,7) (10,8) (16,9): seed 134;  (14,9) (15,9): seed 2098

Both draws passed sign-off's DRC (``PASS drc 3 of 3 items``). The markers
on changed shapes are 8 of the 12 that run 22 listed, all of rule M4.S.5
in the descriptor mid channel; none lies in the five windows added. Over
the seven draws (default, seeds 1 to 4, 134 and 2098) every touched window
has been drawn at least once, and the 12 distinct M4.S.5 markers on ECO
3's new M4 routes stay listed failures of release 1.3.
