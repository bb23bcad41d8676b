.. ===========================================================================
.. run-13-delay-cells.rst -- delay cells of the routed block by class
.. ===========================================================================

=============================
Run 13: delay cells
=============================

The routed netlist of run 12 held 7,120 delay cells, 14% of its 50,801
cells, against 1,921 hold cells inserted at global route. ``make
delay-cells`` was written to account for them. It finds the worst hold path
through every delay cell and every buffer that hold repair named, in one
timing session per mode and corner on the routed parasitics, and counts the
cells by the endpoint class of that path, by the mode and corner with the
least slack, and by the repair that inserted them (from the instance name).

The report on the run 12 layout (``build/before12``, copied from the
database of commit ``13358e4``) is excerpted below.

.. code-block:: text

   class                  both ff  shift ff     none    total  over 50ps
   scan input                3177         0        0     3177          4
   SRAM address               159         0        0      159        106
   control and enable          23         0        0       23          1
   reset tree                   0        11        0       11         11
   ports                     1428         0        0     1428        207
   register to register      1781         0        0     1781       1527
   no hold path                 0         0      541      541          0

   repair          scan  SRAM  control  reset  ports  register   none  total
   hold            3151    45       15      0    721       252      0   4184
   rebuffer           6   110        8     11     70      1518    536   2259
   input             20     0        0      0    315         0      0    335
   output             0     0        0      0    317         0      0    317
   load_slew          0     4        0      0      5        11      5     25

Every binding check was at FF, and in both modes alike, since the scan
input's hold check is the same path in ``func`` and ``shift``. Two causes
made most of the count:

- 2,936 delay cells were not hold cells. The delay cells were free for every
  step, and setup repair, port buffering and slew repair took them as the
  smallest buffers (``rebuffer``, ``input``, ``output``, ``load_slew``).
  Most of them sat on register paths with over 50 ps of hold slack.
- Hold repair inserted 4,184 cells, nearly all leaving their paths 10 to 50
  ps above the 5 ps margin. The router's hold repair pads every end that
  meets the margin narrowly unless told otherwise: at global route it found
  12 ends under the margin (worst +0.3 ps) and inserted 1,908 cells.

The flow was changed at each cause. The delay cells are barred except
inside hold repair. Hold repair mends only the ends that miss the margin
(the hook in ``tools/pnr_hooks.tcl``). Because repair before routing then
leaves its ends at the margin on estimated wires, the routed repair round
now runs when extracted hold misses the 5 ps margin, not only when it
misses 0. The RTL change of the same landing (the ports closed by
``rst_n``) was synthesized with these settings.

The report on the layout built from commit ``dc32b58`` is excerpted below.

.. code-block:: text

   delay and hold cells: 1203
   class                  both ff    total  over 50ps
   scan input                 812      812          0
   SRAM address                23       23          5
   control and enable           4        4          0
   ports                      307      307          0
   register to register        57       57          0

   repair          scan  SRAM  control  ports  register  total
   hold             811    23        4    304        57   1199
   input              1     0        0      1         0      2
   output             0     0        0      2         0      2

The counts before and after are listed below.

===============================  ============  ============
Figure                           Run 12        Run 13
===============================  ============  ============
Routed cells                     50,801        47,212
Logic cells                      41,905        44,397
Delay and hold cells             7,120         1,203
Clock tree cells                 1,776         1,612
Hold cells at CTS                2,263         1,032
Hold cells at global route       1,921         150
Hold cells in the routed round   0             30
Flow hold at FF                  +8.0 ps       +5.1 ps
Flow setup at SS                 +99.7 ps      +40.5 ps
SLVT share                       1.1%          3.4%
===============================  ============  ============

The flow's setup figure at SS is now set by the new path from ``rst_n`` to
the result ports, which the flow times from the 20% input budget as a
``clk`` path; sign-off times it by its own bound (run 14). Logic cells rose
by 2,492, mostly plain buffers where delay cells had stood. The remaining
classes are hold requirements of the design: scan inputs whose neighbour
in the chain sits on another clock leaf, and request inputs whose budget
gives 0 ps of hold at the mean clock arrival, held by registers clocked up
to 30 ps later. No cell was removed from a routed database, so no hold
path that sign-off checks lost a cell it needed; sign-off's hold result on
this layout is in run 14.
