.. ===========================================================================
.. run-08-decks.rst -- DRC deck and LVS on the merged GDS
.. ===========================================================================

=============================
Run 08: DRC and LVS
=============================

The GDS of the layout of run 07 was given to the sign-off command's DRC and
LVS checks. The first attempt compared a GDS and a DEF of two different runs
and failed LVS on every cell:

.. code-block:: text

   fail gds/cells: 372251 cells differ between the GDS and the database:
   FILLER_0_128 (FILLER_ASAP7_75t_L) is not at its place in the GDS ...

The GDS held 207,306 fillers of one kind where the DEF held 206,460. With the
DEF and GDS of one run both checks passed.

=====  ======  =======================================================
Check  Result  Notes
=====  ======  =======================================================
lvs    PASS    7 of 7; metal and vias traced to the cells' pins, the
               SRAMs taken as their LEF pins
drc    PASS    3 of 3; 88 of the 437 windows of the die, drawn at
               random; 50,356 markers in 13 rules that stock blocks
               break too, not judged
=====  ======  =======================================================

The markers not judged are mostly via-width rules on the supply straps
(V4.M5, V5.M6, V6.M7, V7.M8 and V2.M3 AUX.2), the cells' own LIG and GATE
rules and M4 parallel run length. No marker of the deck's V6 spacing rules
was found in the windows drawn, with the M6 to M7 vias at a cut pitch of
0.078 um. The other 349 windows were not run.
