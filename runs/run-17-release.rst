.. ===========================================================================
.. run-17-release.rst -- release 1.1 sign-off run
.. ===========================================================================

=============================
Run 17: release 1.1
=============================

The release run of 1.1 was made on commit ``1ea6a8e``, the commit whose
README states release 1.1, in a fresh clone beside the project's folder, so
that the lock check applies, with an empty ``build/`` and ``HOME`` and 8
threads: ``make signoff SIGNOFF_FLAGS=``, then ``make eco-handoff``, then
``signoff run signoff/kahayan_ctu_eco1.toml --release``. Nothing but run
records was committed after it. The verdict lines are excerpted below.

.. code-block:: text

   make signoff, release 1.0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 21 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   make signoff, ECO 1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   make eco-handoff
   LEF CHECK PASS
   PASS timing run equals sign-off, slow corner, setup: worst 23.859 ps, sign-off 24.479 ps
   PASS timing run equals sign-off, fast corner, hold: worst 5.061 ps, sign-off 5.042 ps
   LIBERTY CHECK PASS
   manifest: commit 1ea6a8e3fb83, tree clean

   signoff run signoff/kahayan_ctu_eco1.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       4 of 4 items passed, 17 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release bars planted the two view faults in the package as well, and
left nothing open. The final DEF of 1.0 and of the ECO in the clone are byte
for byte those that the project's folder built for runs 14 and 16 (sha256 ``1c831fba...`` and ``d7aa5b42...``), so every figure
of run 16 stands. The manifest of the package names release 1.1, the change
(ECO 1, the descriptor limit is the offset of the last byte), the
configuration ``kahayan_ctu_eco1`` and this run.

The log of ``make signoff`` holds two ``SIGNOFF FAIL`` lines of
``kahayan_ctu_eco1`` with only the slack check run. They are sign-off's
timing of the patched layout before the hold round, which ``eco/eco.mk``
reads for its parasitics and frame and does not require to pass (hold at FF
-0.76 ps there). It was run twice, and the first patch stage too, because
in a clean build the content stamps of the ECO's stages are taken before the
stamp files that they name exist, so the next make call finds them changed
and redoes the stages. The results are the same; the cost is about ten
minutes. This stays open until the ECO's stamps take the stage before them
as a prerequisite, as the block's own stages do.

Not run here: the release bars of the 1.0 configuration, whose release run
is run 15.
