.. ===========================================================================
.. run-07-signoff-checks.rst -- layout and timing checks of sign-off
.. ===========================================================================

=============================
Run 07: sign-off checks
=============================

The layout of run 06 was given to the sign-off command with the layout and
timing groups only (placement, macros, grid, routing, slack, clocks,
electrical). All passed but one item.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 53 ports meet logic with no buffer or pad between:
         ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 48 more

Synthesis had buffered some ports and not others. Every port now gets a
buffer of its own before the electrical repair of the placement stage. The
regroup of the scan chains keeps these buffers: a chain enters where its
first flop did and leaves through the cell that took its last flop's output.

A count of the M5 straps over the macros found two of each supply on the
descriptor banks in MY, where the grid drops the strap nearest the pin edge.
The macro grid's pair pitch went from 5.4 to 4.32 um, which leaves three or
four, and the floorplan check now counts them.

The results of the run after both changes are listed below.

==========  ======  =================================================
Check       Result  Figures
==========  ======  =================================================
placement   PASS    4 of 4; taps within reach of every cell
macros      PASS    11 of 11
grid        PASS    7 of 7
routing     PASS    5 of 5; no marker, open or short
electrical  PASS    13 of 13
slack       PASS    42 of 42; setup 108.3 ps, hold 7.9 ps (worst of
                    both modes and all corners)
clocks      PASS    16 of 16; port registers near the mean arrival
==========  ======  =================================================

The flow's own figures for the same layout are listed below.

==================================  ==================
Figure                              Value
==================================  ==================
Setup WNS after placement, SS       81.5 ps
Setup WNS at finish, SS             109.3 ps
Hold WNS at finish                  8.5 ps (FF)
Cells at the end                    36,077
Cell area at the end                6,462 um2
Utilization at placement start      46.2%
SLVT share of cells                 1.7%
Hold cells, all                     2,368
Hold cells in front of SRAM inputs  44, on 37 pins
Port registers off the mean, SS     15.6 ps
Global route                        166 gcell edges over the
                                    adjusted capacity, all with
                                    free tracks; no overflow
Router violations                   0
==================================  ==================

The slack of paths through the SRAMs rests on their typical-only views and
is an estimate. The DRC deck and LVS were run separately (run 08). Not run
here: the function, logic, power and IR groups, which need the testbench's
workload.

.. image:: images/placement.png

.. image:: images/congestion.png

.. image:: images/routed.png

The congestion picture is the wire demand estimated from the placement; the
macros read full there because they block M1 to M4.
