.. ===========================================================================
.. run-05-trial-netlist.rst -- trial netlist from synthesis to GDS
.. ===========================================================================

=============================
Run 05: trial netlist to GDS
=============================

The trial netlist (``ORDER_DEPTH`` = 8) was taken from synthesis to GDS and
the hand-off views with the outline of run 01 and the fixes of runs 02 to 04.
Setup is met at every stage with positive slack at SS, and the route closed
without violations or overflow.

The stage figures are listed below (slack in ps, SS for setup, worst corner
for hold).

================  ==========  =========  ==========  ==========================
Stage             Setup WNS   Setup TNS  Hold WNS    Notes
================  ==========  =========  ==========  ==========================
Detail placement  87.2        0          -5.1 (FF)   Ideal clocks, before repair
Clock tree        89.7        0          5.0 (FF)    3,571 hold cells
Global route      67.0        0          6.3 (FF)    No overflow
Detail route      92.4        0          6.6 (FF)    0 violations
Finish            92.4        0          6.6 (FF)    Extracted
================  ==========  =========  ==========  ==========================

The design figures at the end are listed below.

======================================  ====================
Figure                                  Value
======================================  ====================
Cells (taps and fillers aside)          39,261
Cell area                               6,719 um2
Utilization at placement start          46.4%
Utilization at the end                  52.0%
SLVT share of cells                     0.8%
Signal wire                             559 mm
Buffers in front of SRAM inputs         580 on 2,477 pins
Port registers off the mean, SS         13.4 ps
Global route                            117 gcell edges over the
                                        adjusted capacity, all with
                                        free tracks
======================================  ====================

Half of the added cells are hold delay cells on scan paths (run 02): 6,788
in all, of which the global-route repair added 3,165 to keep a 5 ps margin
on the routed estimates.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0
and the scan outputs left out. The floorplan check passed its seven items.
Not run on this layout: the kit's DRC deck, LVS, IR drop and the sign-off
timing with its own extraction. Run 07 has the pictures of the later layout.
