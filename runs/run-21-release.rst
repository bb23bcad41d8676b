.. ===========================================================================
.. run-21-release.rst -- release run of 1.3 from a fresh clone
.. ===========================================================================

=================================
Run 21: release run of 1.3
=================================

Release 1.3 is commit ``dabc87f``. The release run cloned it beside the
project folder (``/work/release-13``, where the lock applies), with
``build/`` linked to an empty folder and an empty ``HOME``, on 8 threads.

1 Steps and verdicts
====================

The steps and their results are listed below.

==================================================  ==========================================  ========
Step                                                Result                                      Minutes
==================================================  ==========================================  ========
``make signoff SIGNOFF_FLAGS= NUM_THREADS=8``       SIGNOFF PASS ``kahayan_ctu`` (30 passed),   85.4
                                                    ``kahayan_ctu_eco1`` (31),
                                                    ``kahayan_ctu_eco2`` (31),
                                                    ``kahayan_ctu_eco3`` (31), each with the
                                                    record check at 39 of 39
Every committed file given a new date, then         nothing run: no stamp changed, no tool      0.05
``make layouts`` (R6-1)                             started
``make eco3-handoff``                               LEF CHECK PASS, LIBERTY CHECK PASS; 17      1
                                                    files, manifest of release 1.3, run 21,
                                                    tree clean
``signoff run signoff/kahayan_ctu_eco3.toml         SIGNOFF PASS, 31 passed, faults 4 of 4, nothing open                                   28.4
--release``
==================================================  ==========================================  ========

In ``make signoff`` the four layouts and their views took about 22 minutes
in turn and the four sign-off runs two at a time about 63. The faults of
each configuration passed (7 of 7 for 1.0, 2 of 2 for each later release,
whose view faults wait for the release bars). The only error line is the
reading of ECO 1's patched layout before its repair round, which the build
does not judge and which says so. The four final DEFs are byte-identical
to those of the project folder, run 20's included.

The spare table of the 1.3 package carries the ``use`` column: 28 spares
name the net of ECO 3 that they drive, 620 read ``free`` and the 54 tie
cells ``tie``.

2 Notes
=======

- R6-1: after the full build, ``git ls-files -z | xargs -0 touch`` gave
  every committed file a new date, as a new checkout does, and ``make
  layouts`` (the layout part of ``make signoff``) ran only stamp checks in
  3 seconds; no DEF, netlist, GDS or view was written again.
- Memory was read only by hand during the run (31 GB or more free at the
  readings); no peak was recorded.
- The wall time is this machine's. The same ``make signoff`` for three
  releases took about 2 h 28 min elsewhere, against 71.4 minutes in run 19
  here.
