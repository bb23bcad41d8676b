.. ===========================================================================
.. run-19-release.rst -- release 1.2 sign-off run
.. ===========================================================================

=============================
Run 19: release 1.2
=============================

The release run of 1.2 was made on commit ``67955d3``, which carries the
README's Release 1.2 section, in a fresh clone beside the project's folder,
so that the lock check applies, with an empty ``build/`` and ``HOME``:
``make signoff SIGNOFF_FLAGS= NUM_THREADS=8``, then ``make spare-handoff``,
then ``signoff run signoff/kahayan_ctu_eco2.toml --release -j 8``. Two
earlier calls of the same command did not finish (section 4). Nothing but
run records, the README's wall time and a paragraph of the floorplan
description on keep-outs was committed after it.

1 Verdicts
==========

The verdict lines are excerpted below.

.. code-block:: text

   make signoff, release 1.0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 13 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   make signoff, release 1.1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 159 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 11 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   make signoff, release 1.2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 149 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu_eco2: 31 passed; not applicable: antenna, rebuilt, levels

   make spare-handoff
   LEF CHECK PASS
   PASS timing run equals sign-off, slow corner, setup: worst 23.858 ps, sign-off 24.478 ps
   PASS timing run equals sign-off, fast corner, hold: worst 5.061 ps, sign-off 5.042 ps
   LIBERTY CHECK PASS
   manifest: commit 67955d316a9a, tree clean
   manifest: 17 files in build/kahayan_ctu_eco2/handoff/manifest.json

.. code-block:: text

   signoff run signoff/kahayan_ctu_eco2.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 142 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 18 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The release bars planted the two view faults in the package as well
(``lef_pins_swapped``, ``liberty_setup_shifted``), beside the spare and scan
faults, and left nothing open. The clone's work tree stayed clean.

The final DEFs of 1.0, 1.1 and 1.2 in the clone are byte for byte those
that the project's folder built for runs 14, 16 and 18 (1.2: sha256
``91c21fd3...``), so every figure of run 18 stands. The package holds the
files of the 1.0 package and ``kahayan_ctu.spares.csv`` (702 rows: 648
spares and 54 tie cells, with cell, group and place); its manifest names
release 1.2, the change (spare-cell groups in the base layers, for
metal-only changes), the configuration ``kahayan_ctu_eco2`` and this run.

2 Each stage once (R5-1)
========================

In the clean build every stage ran once: the nine stages of 1.0, ECO 1's
patch, its placement and routing (``1_patch_route``), its timing reading
before repair and its repair round, and the spare plan and stage of 1.2.
The log of ``make signoff`` counts one ``inputs of ... changed`` line for
each stage (three for ``9_finish``, one in each release's folder), and no
stamp named a missing file. The reading before repair appears only as the
lines below; the log holds no ``SIGNOFF FAIL`` line.

.. code-block:: text

   timing reading of the patched layout before repair, not judged by the build: build/kahayan_ctu_eco1/logs/extraction_route.log
   before repair: FAIL  slack        40 of 42 items passed, 176 s
   before repair, FF hold from the ports: -0.8 ps on sign-off's parasitics, -0.1 ps on the flow's
   before repair: hold -0.8 ps (FF), margin 5.0 ps

A later ``make spare-place`` in the same clone, which walks every stamp of
1.0, ECO 1 and the spare stage, printed nothing and ran no stage.

3 Wall time and memory
======================

The wall times of the release run, on this machine's 15 cores and 47 GB,
are listed below.

=============================================  =========  ===============
Part                                           Threads    Wall time
=============================================  =========  ===============
Layouts and views of 1.0, 1.1 and 1.2 in turn  8          15.9 min
Checks and sign-off of 1.0 and 1.1 side by     6 each     28 and 30 min
side
Checks and sign-off of 1.2, after 1.0 ended    6          27 min
``make signoff`` in all                        --         71.4 min
``make spare-handoff``                         8          0.4 min
``signoff run ... --release`` of 1.2           8          20.4 min
=============================================  =========  ===============

The machine's used memory, sampled every 15 s, peaked at 34.1 GB, when the
first two sign-off runs had just started. Run 17 took about 2 h 20 min for
1.0 and 1.1 one after the other.

4 Failed on the way
===================

- The first call, at ``1311c67`` from a clean build, built every stage once
  (the same counts as above) and then started the three sign-off runs side
  by side at 5 threads each, while a local CI run from another clone ran
  beside it. The kernel killed 1.1's sign-off for memory. The call was
  stopped.
- The second call, at ``e3ba35d`` in the same build, ran no stage again.
  Its three sign-off runs side by side, without the CI run, reached 47.5 GB
  of used memory in their fourth minute, and the kernel killed 1.2's. The
  call was stopped, and ``67955d3`` runs the three two at a time. The whole
  release run above was then made from a new clone with an empty ``build/``.
- The local CI run of the first call failed its new step of 1.2: the lock
  check alone, which has nothing to compare without ``../shared/lock``, and
  a sign-off run that judges nothing fails. ``e3ba35d`` runs the lock and
  design checks there (design 14 of 14 passed in the CI clone). Afterwards
  ``bash .ci/run`` from a fresh clone of ``9d03bb0`` with an empty ``HOME``
  and 4 threads passed all 8 steps in 13.6 minutes.
