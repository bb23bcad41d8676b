.. ===========================================================================
.. integration.rst -- hand-off of kahayan_ctu to the chip
.. ===========================================================================

===============================
Kahayan-CTU integration notes
===============================

1 Hand-off views
================

The block is handed over as one flat hard macro. ``make views`` builds the
views below into ``build/kahayan_ctu/views`` from the routed database, and
``make gds`` builds the layout.

==============================  ===============================================
View                            File
==============================  ===============================================
Layout                          ``build/kahayan_ctu/final.gds``
Abstract                        ``kahayan_ctu.lef``
Timing models, SS, TT and FF    ``kahayan_ctu.ss.lib``, ``.tt.lib``, ``.ff.lib``
Netlist                         ``kahayan_ctu.v``
Parasitics                      ``kahayan_ctu.spef``
Constraints                     ``kahayan_ctu.sdc``
Pin order                       ``flow/kahayan_ctu/pin_order.txt``
==============================  ===============================================

Each timing model is written in a session with only its own corner loaded,
from constraints without ``set_driving_cell``, so that the fast model carries
the fast clock-to-output delays and no port driver is counted into its arcs.
Paths through the SRAMs rest on their typical-only views, so every model arc
that touches an SRAM is an estimate.

2 Outline and pins
==================

The die is 260.50 x 186.57 um with the core 2.16 um inside it. Request ports
are on the west edge (M4), result ports on the east edge (M4), and the AHB-Lite
port, clocks, resets and test controls on the north edge (M5). The south edge
has no pins. Signals use M1 to M7, and M8 and M9 are left to the chip's power
mesh, which joins the block's M9 straps (1.6 um wide, 24 um pitch, VDD and VSS
2.6 um apart).

3 Clocks and latency
====================

The clock insertion delays on the routed block are listed below, from
``make clock-report`` at each corner with routed parasitics and without
derates. The chip's clock tree must deliver ``clk`` and ``hclk`` to the pins
with these figures in its balance.

=======  =======  ==================  ================  ==========
Clock    Corner   Insertion min (ps)  Insertion max     Skew (ps)
=======  =======  ==================  ================  ==========
clk      SS       281.2               331.3             50.1
clk      TT       208.3               245.2             36.9
clk      FF       167.4               196.8             29.3
hclk     SS       118.9               120.7             1.9
hclk     TT       83.8                86.7              3.0
hclk     FF       64.7                68.6              3.9
=======  =======  ==================  ================  ==========

A request accepted at a request port returns its result 8 ``clk`` cycles
later when no other request contends. The latency measured per bank by the
bench run ``latency`` in the whole sign-off run of run 11 (424 single
requests, minimum and maximum in ``clk`` cycles) is listed below.

==================  =======  =======  ==================  =======  =======
Descriptor bank     Min      Max      Page bank           Min      Max
==================  =======  =======  ==================  =======  =======
D0                  8        8        P0                  8        8
D1                  8        8        P1                  8        8
D2                  8        8        P2                  8        8
D3                  8        8        P3                  8        8
D4                  8        8        P4                  8        8
D5                  8        8        P5                  8        8
D6                  8        8        P6                  8        8
D7                  8        8        P7                  8        8
==================  =======  =======  ==================  =======  =======

Requests decided before the page lookup (faults) also return after 8
cycles, and every port measures 8.

4 Resets and power
==================

``rst_n`` may be asserted at any time with or without ``clk``. The request
and result ports hold ``req<p>_ready`` and ``rsp<p>_valid`` low from the
second ``clk`` edge of the reset on, and the DMA engines and the memory
fabric must ignore both at the first two edges. ``ahb_hresetn`` is synchronous to ``hclk``. The
reset behaviour of each domain alone is given in the specification, section
5.4.

The block's static IR drop is taken with supply points on its M9 straps in
rows 48 um apart, one point for each bump of each net at twice the strap
pitch. The chip's own drop adds to the block's, so the block's share of the
3% limit must be agreed with the chip's grid.
