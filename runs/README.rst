.. ===========================================================================
.. README.rst -- run table and run records
.. ===========================================================================

===================
Kahayan-CTU runs
===================

1 Run table
===========

``runs.csv`` has one row for each stage reported by a run that decided
something. Slack is in ps with the scan flops, clock gates, 5% derates and
clock uncertainty in: ``wns_ss_ps`` and ``tns_ss_ps`` are setup at SS, and
``hold_ps`` is the worst hold slack at FF. ``overflow`` counts global-route
edges over the real track capacity, ``drc`` the router's violations, and
``utilization`` the cell area over the rows free of macros and halos. The
commit is the one whose files made the run, with ``+`` where changes that
were committed later were on top of it.

Rows of stage ``signoff`` hold the sign-off command's own slack, over both
modes and every corner, where the other rows hold the flow's.

``signoff.csv`` is written by the sign-off command (``--record``) and holds
the figures of each recorded whole run.

2 Records
=========

Each ``run-NN-*.rst`` records one run: the report lines that mattered, the
cause, the fix and the figures before and after. The pictures are in
``images/``.
