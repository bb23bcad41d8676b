.. ===========================================================================
.. run-23-release.rst -- the release run of 2.0, from a fresh clone
.. ===========================================================================

=====================================
Run 23: the release run of 2.0
=====================================

A fresh clone of commit ``bb9b6f1`` beside the project's folder (so that
the lock check compares with the lock), with ``build/`` a link to an empty
folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=
NUM_THREADS=8`` (8 threads for the layouts, the five sign-off runs two at a
time at 6 threads each, 2.0's first). Later commits change documents, run
records, the pictures' script and a reading script, none of which the run
uses.

1 make signoff
==============

``make signoff`` gave, in the order that its records were written:

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kahayan_ctu_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record  39 of 39 items passed   (each of the four)

The sign-off run of ``kahayan_ctu_eco3`` (1.3) had started when the
session landed, about 3 h 9 min after the clone, and the landing stopped
it: its verdict in this run was not obtained. The five final DEFs of the
clone, 1.3's included, equal the project folder's (by SHA-256). The layout
part (five layouts and views in turn) took about 57 minutes and the sign-off
part had run about 2 h 12 min at the landing, on a machine shared with
sign-off DRC draws of 1.3 (R7-2) and a CI trial of the new steps, so the
wall time of the whole command is not given; it is above 3 h 9 min here.
Memory stayed within the machine (at most about 28 of 47 GB in use with
two runs side by side).

2 Hand-off of 2.0
=================

``make g1200-handoff`` built the package of 2.0 from the clone's database
and its passing sign-off run. The abstract check passed (size, 748 pins in
their order on three edges, obstructions M1 to M9). The drop-in check
passed: 750 pins compared with the 1.3 abstract, none differs, the same
size and origin; its bad case (one pin moved by 0.144 um) failed on that
pin, as it must.

The Liberty check failed one item of fifteen:

.. code-block:: text

   FAIL timing run equals sign-off, slow corner, setup: worst 48.098 ps, sign-off 50.913 ps
   PASS timing run equals sign-off, fast corner, hold: worst 0.241 ps, sign-off 0.191 ps
   PASS ss setup, request inputs: 348 ports, 696 edges, 0 beyond 6.0 ps, worst +4.6 ps at req0_tag[6] (rise)
   PASS ss clock to output, result outputs: 260 ports, 520 edges, 0 beyond 6.0 ps, worst +0.2 ps
   PASS ff hold, request inputs: 348 ports, 696 edges, 0 beyond 6.0 ps, worst -4.2 ps
   PASS ff early clock to output, result outputs: 260 ports, 520 edges, 0 beyond 6.0 ps, worst -0.2 ps
   liberty check: 14 passed, 1 failed

The check's port-timing session (the place and route tool's timer, with
sign-off's SS parasitics and the 2.0 mode constraints) reads the worst
setup slack 2.8 ps below sign-off's, against a tolerance of 1 ps, which
the 1.0 to 1.3 packages met. A reading of one register path
(``check_row[52]`` to ``head_data[11]``) in the same session shows where
they part: the same cells, loads and slews, and the same required time
(1,083.2 ps), but the arc of one OA33x2 cell (``_51107_``) at 53.9 ps in
the session and 48.6 ps in sign-off's report. The cause of that difference
was not found in this session. So ``make g1200-handoff`` stopped before its
manifest, the package of 2.0 is incomplete, and ``signoff run
signoff/kahayan_ctu_1200.toml --release`` was not run: its release faults
plant in the package and need the Liberty check to pass on the clean copy.
Release 2.0 is signed off (SIGNOFF PASS in runs 22 and 23) but not
released; the item is open in the README.
