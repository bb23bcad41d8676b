.. ===========================================================================
.. run-06-scan-regroup.rst -- scan chains regrouped by clock leaf
.. ===========================================================================

=============================
Run 06: scan regroup
=============================

Run 05 ended with 6,788 hold delay cells, mostly on scan inputs. A probe
after the tree sorted the direct scan connections by whether both flops hang
on the same clock leaf.

.. code-block:: text

   SIPROBE direct pairs same-leaf 2622 (hold<5: 0) cross-leaf 7486 (hold<5: 2244)

No neighbour on a shared leaf needed a cell, because the whole clock path is
common and its derates cancel. The chains are stitched by location after
global placement as before, and once the tree is built each chain is now
regrouped by leaf: it keeps its flops and ports, visits the leaves from west
to east and keeps each synchronizer pair together. Buffers that only served
an old scan connection are removed, and electrical repair runs before the
timing repairs.

.. code-block:: text

   scan reorder: leaf changes along the chains 7502 before, 1178 after

The figures before and after are listed below.

====================================  ============  ============
Figure                                Run 05        Run 06
====================================  ============  ============
Scan inputs under 5 ps hold, FF       2,282         221
Hold cells, clock tree stage          3,571         1,172
Hold cells, global route stage        3,217         1,046
Delay cells (HB) in the final netlist 7,815         3,569
Cells at the end                      39,261        35,175
Cell area at the end (um2)            6,719         6,414
Utilization at the end                52.0%         49.7%
Signal wire (mm)                      559           583
Setup WNS at SS, finish (ps)          92.4          76.3
Hold WNS, finish (ps)                 6.6 (FF)      4.4 (FF)
Router violations                     0             0
====================================  ============  ============

The scan wire grew by 4%, since a chain now visits each leaf's cluster
whole. The floorplan check traces the chains of the placed design, before
the regroup; the routed chains were traced only by the regroup step itself,
which stops on a chain that loses a flop.
