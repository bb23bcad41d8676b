.. ===========================================================================
.. run-18-spares.rst -- spare-cell groups on the release 1.1 layout
.. ===========================================================================

=============================
Run 18: spare cells (1.2)
=============================

Release 1.2 adds spare-cell groups to the base layers of the routed 1.1
layout and changes nothing else. The stage ran on the 1.1 database of run
16 by ``make spare-signoff`` at commit ``16a3f2a`` with ``--record``
(8 threads), and ended in **SIGNOFF PASS** for ``kahayan_ctu_eco2`` with 30
checks passed. The plan is derived in the floorplan description, section 9.

1 Plan, estimate and frozen figures
===================================

``spare/spare_plan.py`` placed 54 groups (31 in the centre zone) of twelve
spares and one tie cell: 648 spares, 1.4% of the 45,087 logic cells that it
counts, and 54 tie cells. ``spare/spare_place.tcl`` legalized them with
every 1.1 cell locked: the farthest spare stands 4.0 um from its group's
point, and the router left no violation. The flow's own comparison of the
stage's DEF with the 1.1 DEF (``make spare-nets``) gave the net estimate.
The targets were committed with the configuration in ``16a3f2a``, before
any sign-off reading of the frozen figures (finding R5-2). The estimate, the
figures that sign-off measured and the targets are listed below.

==========================  ==========  ===========  ==========
Figure                      Estimate    Run 18       Target
==========================  ==========  ===========  ==========
Cells added                 702         702          702
Cells removed               0           0            0
Cells resized               0           0            0
Cells moved                 0           0            0
Nets rerouted               95          95           110
==========================  ==========  ===========  ==========

The 95 nets are the 54 new tie nets and 41 nets of the 1.1 layout whose
wiring the router changed around them; no clock net is among the 41. The
frozen check's lines are excerpted below.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 228 s
           note: clock_tree: frozen.except allows 54 changes
           note: logic: frozen.except allows 54 changes
   PASS  goals        10 of 10 items passed, 0 s
   goals cells_added    702 (at most 702)
   goals nets_rerouted  95 (at most 110)

Sign-off's ``clock_tree`` item counts each of the 54 spare flip-flops as a
change of the tree, although their CLK is on the group's tie net, and its
``logic`` item counts them as new registers. Both stand under
``frozen.except = ["spare_*"]`` with the spares themselves; nothing else is
excepted, and fill taken out and put back was not flagged.

The groups over the layout are shown below (red: spares and tie cells).

.. image:: images/run-18-spares.png

2 Timing before and after
=========================

The worst path of each mode and corner in run 16 (release 1.1) and in this
run are listed below (``scripts/worst_paths.py`` on both sign-off folders),
in ps.

.. code-block:: text

   Check            Run 16 (1.1)  Run 18 (1.2)  Worst path in run 18
   setup/func/SS    24.5          24.5          check_offset[0] to head_data[4]/D
   setup/func/TT    214.9         213.0         rsp1_ready to read_pointer[6]/D
   setup/func/FF    258.1         258.9         rsp1_ready to read_pointer[3]/D
   setup/shift/SS   168.0         168.0         g_stage[2].stage_q[6] to u_sram/wd_in[127]
   setup/shift/TT   371.1         371.0         g_stage[2].stage_q[25] to u_sram/wd_in[127]
   setup/shift/FF   484.9         484.9         g_stage[2].stage_q[25] to u_sram/wd_in[127]
   hold/func/SS     8.0           6.8           req1_offset[8] to ingress_offset[8]/D
   hold/func/TT     9.0           8.2           req1_offset[8] to ingress_offset[8]/D
   hold/func/FF     5.0           5.0           result[34] to result[33]/SI
   hold/shift/SS    8.0           6.8           req1_offset[8] to ingress_offset[8]/D
   hold/shift/TT    9.0           8.2           req1_offset[8] to ingress_offset[8]/D
   hold/shift/FF    5.0           5.0           result[34] to result[33]/SI

Setup at func SS reads 24.478 ps against 24.479 ps in 1.1: the spares and
their ties take nothing from it. Setup and hold at SS and FF stay
non-negative in both modes.

Hold at SS fell by 1.2 ps on the port path from ``req1_offset[8]``. The
path's data delay and its capture clock are equal to the picosecond in both
runs (arrival 0.0738 ns after the input, capture clock 0.3601 ns). Only the
port budget's reference moved: sign-off counts each input budget from the
register nearest the mean clock arrival, and took
``g_front[1]...g_entry[5].data[33]`` in 1.1 and
``g_check[1]...g_entry[12].data[55]`` in 1.2, whose early arrivals differ
by 1.2 ps. The mean arrival of the 16,757 ``clk`` sinks at SS is 0.32654 ns
in both runs, and no sink's arrival moved by more than 0.11 ps, so the
choice flipped between registers that lie about equally near the mean.
At TT the same change reads 0.8 ps.

3 Other checks
==============

The project's own checks passed in the same ``make spare-signoff``: the
floorplan and scan check with the spare plan (12 of 12: counts, reach 31.0
um and 15.6 um in the centre zone, 1,350 spare inputs on tie cells, no spare
pin on a net of the block), the scan shift through the twenty chains, and
the four-state reset check on the 1.1 RTL and the 1.2 netlist. The clock
report gives the same insertion and skew as 1.1, and the delay cells are the
1,366 of 1.1. A copy of the layout with one spare input on a functional net
failed the ties and isolation items, in the project's folder and as
sign-off's fault ``spare_input_untied``.

The verdict and the main items of the run are excerpted below.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  bench        15 of 15 items passed, 855 s
   PASS  gatesim      22 of 22 items passed, 1259 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  faults       2 of 2 items passed, 17 s
   coverage lines     100 % (at least 90), 323 of 323 covered
   mutants control    95 % (at least 70), 19 of 20 caught (survivor 90, as in 1.0 and 1.1)
   ir drop/VDD        2.0084 % (at most 3)
   ir drop/VSS        1.9691 % (at most 3)
   routing opens      0 of 52881 signal nets open

Sign-off's structure check lists no finding for the spares' open outputs or
tied inputs, so the configuration needs no ``[[allow]]`` entry for them.

The figures before and after are listed below.

==============================  ============  ============
Figure                          Run 16 (1.1)  Run 18 (1.2)
==============================  ============  ============
Routed cells                    48,269        48,971
Spare and tie cells             0             702
Cell area                       9,887.3 um2   9,966.8 um2
Power at TT                     134.0 mW      134.0 mW
IR drop, VDD and VSS            2.01%, 1.97%  2.01%, 1.97%
Signal nets                     52,827        52,881
==============================  ============  ============

4 Failed on the way
===================

- The first plan took 3.5 minutes in plain Python and could not meet a 24
  um reach with 200 added groups: the snap kept each group 3 um beyond the
  halos, which left no site in the 4 um rows of the descriptor pin channel.
  The distance sums moved to numpy and the margin to 1 um.
- A grid of 24 um (12 um in the centre zone) gave 129 groups, 1,677 spares
  (3.7% of the logic cells), mostly from points snapped out of the macros.
  The 32 um and 16 um grid, with groups dropped where others already cover
  their cells, gives 54.
- On the first call in this checkout, make wrote the 1.0 netlist and the
  scan-swap DEF again, since those rules follow file dates and a new
  checkout gives every script a new date; the content of the stages did not
  change.

Not checked here: the release bars and the repeat from a clean checkout,
which run 19 applies. The 1.0 and 1.1 configurations were not run again in
this run; their records are runs 14 and 16.
