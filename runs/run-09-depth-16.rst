.. ===========================================================================
.. run-09-depth-16.rst -- ORDER_DEPTH 16, twenty chains, wider outline
.. ===========================================================================

=============================
Run 09: depth 16
=============================

The trial netlist was built at ``ORDER_DEPTH`` = 8, the smallest depth that
passes the throughput target. The sizing rule of the specification (section
7) then takes the depth nearest 50,000 cells at or above it, which is 16. A
rebuild of the depth-8 design from its committed files gave the figures of
the left column below, and the size check of sign-off read 28,073 cells.

A synthesis at depth 16 gave 39,057 cells with 17,076 registers. On the
depth-8 outline the cells at placement start filled 70.2% of the free area,
and the 16,755 ``clk`` flops did not fit eleven chains of 1,000. The changes
were these:

- ``ORDER_DEPTH`` = 16 in the RTL.
- Twenty scan chains, ``scan_in[19:0]`` and ``scan_out[19:0]``: chains 0 to
  18 for ``clk`` (882 flops, 879 in the last) and chain 19 for ``hclk`` (319).
  The pin order spreads five chains over each request and result port.
- The logic strips widened from 14.0, 13.0 and 8.5 um (west, centre, east)
  to 27.0, 30.0 and 16.5 um, about in proportion to the unit areas of a
  synthesis that keeps module boundaries. The core grew from 218.16 to
  256.18 um, for an aspect of 1.41.
- The north pins moved from 78-118 um to 99-139 um, back above the centre
  zone.

.. code-block:: text

   utilization at placement start 45.8%
   PASS utilization: 45.8% of the area free of macros and halos, target 46% +- 1
   PASS scan_chains: lengths 882 882 ... 882 879 319, 0 faults

The worst path after routing runs from a page-bank read into the stage-2
queue of port 1, with 99.7 ps to spare at SS.

.. code-block:: text

   g_check[1].u_stage2.u_stage2_queue.g_entry[1].data[52]$_DFF_P_/D  1175.60 1075.86  99.75 (MET)

The figures before and after are listed below. Both are rebuilds with
eight threads.

========================================  ============  ============
Figure                                    Depth 8       Depth 16
========================================  ============  ============
Cells after synthesis                     28,083        39,057
Core (um)                                 218.2 x 182.3 256.2 x 182.3
Utilization at placement start            46.2%         45.8%
Setup WNS at SS, detailed placement (ps)  97.8          127.0
Setup WNS at SS, global route (ps)        42.4          90.6
Setup WNS at SS, routed (ps)              38.1          99.7
Hold WNS at FF, routed (ps)               5.1           8.0
Gcell edges over adjusted capacity        --            46, all with free tracks
Router violations                         0             0
Hold cells before SRAM inputs             48 on 39 pins 48 on 36 pins
Cells at the end, taps and fill aside     35,860        50,801
Utilization at the end                    50.3%         50.2%
SLVT share                                0.8%          1.1%
========================================  ============  ============

A first build of depth 16 kept the north pins at 78-118 um. It routed with
43.5 ps at SS, and the whole sign-off run on it (run 10) found the scan
constraints of the shift mode still on twelve chains.

The placement, the estimated congestion after detailed placement and the
routed layout of the depth-16 design (north pins at 99-139 um) are shown
below.

.. image:: images/run-09-placement.png

.. image:: images/run-09-congestion.png

.. image:: images/run-09-routed.png
