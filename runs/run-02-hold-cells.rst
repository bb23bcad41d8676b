.. ===========================================================================
.. run-02-hold-cells.rst -- hold repair after the clock tree
.. ===========================================================================

=============================
Run 02: hold cells
=============================

Hold repair after the clock tree inserted 5,038 buffers (BUFx2) on 2,866
endpoints at the FF corner, 18% of the netlist. A probe of the endpoints
under 5 ps of hold slack before repair gave the split below.

.. code-block:: text

   HOLDPROBE SI 2282 D 567 sram:addr_in 49 sram:ce_in 7 sram:we_in 3

Most are scan inputs. Neighbours in a chain sit on different leaves of the
tree, and the 5% derates on the branches after they part, with 8 ps of
uncertainty, exceed the clock-to-output of the launching flop at FF. The
tree's own skew was 13 to 24 ps; the timer put the registers 61 to 67 ps
apart with derates. A tighter skew bound left the tree unchanged.

The platform bars the delay cells HB1xp67 to HB4xp67 with its small cells.
They were freed for repair, which cut the count as below. The SRAM pins
needed few: 59 endpoints before repair, against the 224 pins that the design
review budgeted.

========================  ============  ============
Figure                    BUFx2 only    HB cells freed
========================  ============  ============
Hold endpoints at FF      2,866         2,889
Hold cells inserted       5,038         3,897
Worst hold at FF (ps)     5.1           5.1
========================  ============  ============

Global-route repair later added about 3,000 more cells where the routed
estimates took endpoints under the 5 ps margin (run 05). Run 06 regroups the
chains by clock leaf after the tree, which removes most of them.
