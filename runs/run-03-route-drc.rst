.. ===========================================================================
.. run-03-route-drc.rst -- router violations on the supply mesh
.. ===========================================================================

=============================
Run 03: routing violations
=============================

The first detailed route ended with 22 violations after six rounds.

.. code-block:: text

   Violations left: 9 Metal Spacing on M9, 8 Metal Spacing on M8,
   2 Lef58EolKeepOut on M6, 2 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M6.

The M8 and M9 violations lay between VDD and VSS straps of the mesh. Straps
of 1.6 um that run across the die need 1.0 um of spacing, and the grid gave
0.4 um (the grid generator had warned, PDN-9521). The two M4 violations lay
where P0 and P1 (and P3 and P4) abutted: the wire to the last pin of the lower
bank touched the obstruction of the upper one. The M6 end-of-line faults were
between two signal nets near them.

The mesh spacing was set to 1.0 um, the stacked page banks were set 0.96 um
apart, and the router was allowed further calls on the wires left.

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Router violations      22            0
Rounds                 6             1 call
Setup WNS, SS (ps)     60.2          78.8
=====================  ============  ============

The routed design then missed hold by 5.6 ps at SS on one input path; the
repair round of the finish stage closed it (run 04). The kit's DRC deck was
not run on this layout.
