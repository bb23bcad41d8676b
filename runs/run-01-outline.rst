.. ===========================================================================
.. run-01-outline.rst -- outline width from the trial netlist
.. ===========================================================================

=============================
Run 01: outline width
=============================

The first floorplan of the trial netlist used provisional zone widths that
gave a core of 246.7 x 182.25 um. After the scan swap the cells filled only a
third of the rows that the macros and halos leave free.

.. code-block:: text

   cell_area_um2 5967.4
   free_area_um2 18165.0
   utilization 0.3285

The netlist at ``ORDER_DEPTH`` = 8 has 28,000 cells, not the 50,000 of the
plan, so the width was set from 46% of this netlist. The height stays at
182.25 um for the descriptor banks. The zones were narrowed to 14, 8, 13, 8
and 8.5 um, which gives a core of 218.16 um and an aspect of 1.20.

The figures before and after are listed below.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Core width (um)                 246.67        218.16
Free area (um2)                 18,165        12,969
Utilization at placement start  32.9%         46.0%
Aspect                          1.35          1.20
==============================  ============  ============

A synthesis at ``ORDER_DEPTH`` = 16 gave 38,941 cells with 17,083 registers,
more than eleven ``clk`` chains of 1,000 flops can hold, so the depth was not
raised to reach the planned size. The aspect of 1.4 is not met; the outline
derivation is in the floorplan section of the flow documentation.
