.. ===========================================================================
.. run-20-eco3.rst -- ECO 3 on the spare cells of release 1.2
.. ===========================================================================

==================================
Run 20: ECO 3, metal-only (1.3)
==================================

Release 1.3 refuses a descriptor with any reserved bit (126:121) set, as an
invalid descriptor (0x9). The change was mapped onto the spare cells of the
routed 1.2 layout and routed on the metal masks alone, by ``make
eco3-signoff`` at commit ``6a3a48e`` with ``--record`` (8 threads). The run
ended in **SIGNOFF PASS** for ``kahayan_ctu_eco3`` with 30 checks
passed. Two earlier sign-off readings of the stage failed and are listed in
section 5.

1 The change and its bench
==========================

The RTL patch (``eco3/rtl.patch``, on top of ECO 1's) widens each check
unit's invalid term to ``~row[120] | (|row[126:121])``; parity, priority
and the result path are unchanged. The bench patch moves the reference model
to the 1.3 rule and adds the ``reserved`` run: 21 cases, each on all four
ports and two descriptor banks, with a partner request on another port that
shows whether the faulted request asked for a page bank. ``make eco3-cases``
runs it on the 1.1 and the 1.3 RTL. The ten cases that the change decides
(each reserved bit alone, all six, and a reserved bit under a permission
fault, a bounds fault and a page crossing) fail on 1.1 and every case passes
on 1.3; the case table is in ``eco3/check_cases.py``.

Seven mutants of the new condition were written by hand into copies of the
1.3 RTL and run through the ``reserved`` run: bit 121 or bit 126 left out
of the reduction, the OR reduction made an AND, the range moved to 127:122,
the reserved term dropped, ANDed with the valid term, or inverted. Each
fails the run (1 to 21 of 21 cases fail). Sign-off's own draw on the 1.3
RTL (30 mutants, and 20 control mutants) put none on the new condition; 30
of 30 and 19 of 20 were caught, the survivor being mutant 90 of 1.0 to 1.2.

2 Estimate, mapping and frozen figures
======================================

``eco3/spare_map.py`` reads the routed 1.2 netlist. The reserved-bit
registers of the four units stand in the descriptor mid channel around
(91.1, 95.6) um. In every unit, row bit 120 drives the parity tree, the scan
chain and two or three status loads in the stage-2 queue's input cone, and
the reserved bits drive only the parity tree and the chain. The registers
give QN alone, so with ``qK`` the QN of row bit K the new term is::

   invalid = BUF(NAND(NOR(NAND(q121, q122), NAND(q123, q124)),
                      NOR(NAND(q125, q126), q120)))

which has the polarity of ``q120``, so the status loads move from ``q120``
to it. The plan of about six two-input gates a unit (24 in all) holds for
the logic: four NAND roles and two NOR2x1. A group holds two NAND2x1, and
its AOI21x1, OAI21x1 and AOI22x1 serve as NANDs with their third and fourth
inputs left on the tie net. The buffer was added after the first sign-off
reading (section 5): a NAND2x1 spare drove the route to the status loads to
373 ps of slew at SS, over the 320 ps limit. The mapping takes each unit's
roles from the eight groups nearest the registers, by the half-perimeter
wire of every net that the change touches, with the buffer in the group of
the gate it follows. The four units share the three nearest groups and one
more (g23, 27.5 um away), since a group holds the NANDs of one unit.

The spares used are listed below, with the Manhattan distance of each from
the centre of the reserved-bit registers.

=====  ==================  ============  =====  ======  ======
Port   Role                Spare         Group  As      um
=====  ==================  ============  =====  ======  ======
0      reserved 121, 122   spare_g24_c08 g24    OAI21   11.5
0      reserved 123, 124   spare_g23_c04 g23    NAND2   28.2
0      reserved 125, 126   spare_g23_c09 g23    AOI22   26.7
0      clear 121 to 124    spare_g23_c05 g23    NOR2    27.9
0      valid, 125, 126     spare_g23_c06 g23    NOR2    26.7
0      invalid term        spare_g23_c03 g23    NAND2   28.1
0      invalid (buffer)    spare_g23_c02 g23    BUF     27.9
1      reserved 121, 122   spare_g21_c03 g21    NAND2   22.0
1      reserved 123, 124   spare_g21_c07 g21    AOI21   22.1
1      reserved 125, 126   spare_g21_c09 g21    AOI22   20.9
1      clear 121 to 124    spare_g21_c06 g21    NOR2    21.7
1      valid, 125, 126     spare_g21_c05 g21    NOR2    21.4
1      invalid term        spare_g21_c04 g21    NAND2   22.0
1      invalid (buffer)    spare_g21_c02 g21    BUF     21.6
2      reserved 121, 122   spare_g27_c03 g27    NAND2   12.4
2      reserved 123, 124   spare_g27_c09 g27    AOI22   12.2
2      reserved 125, 126   spare_g27_c07 g27    AOI21   12.9
2      clear 121 to 124    spare_g27_c06 g27    NOR2    12.7
2      valid, 125, 126     spare_g27_c05 g27    NOR2    12.5
2      invalid term        spare_g27_c04 g27    NAND2   12.6
2      invalid (buffer)    spare_g27_c02 g27    BUF     12.0
3      reserved 121, 122   spare_g24_c04 g24    NAND2   11.2
3      reserved 123, 124   spare_g24_c09 g24    AOI22   11.0
3      reserved 125, 126   spare_g24_c07 g24    AOI21   10.3
3      clear 121 to 124    spare_g24_c06 g24    NOR2    12.6
3      valid, 125, 126     spare_g24_c05 g24    NOR2    10.6
3      invalid term        spare_g24_c03 g24    NAND2   12.3
3      invalid (buffer)    spare_g24_c02 g24    BUF     11.9
=====  ==================  ============  =====  ======  ======

The nets that change are the 28 new ones, the 28 outputs of the reserved-
and valid-bit registers, and the tie nets of g21, g23, g24 and g27: 60,
against 56 before the buffers. The targets were committed with the
configuration in ``049f6fa``, before any sign-off reading of the frozen
figures, at 0 cells of each kind and 60 nets (56 and a margin of four for a
repair on spares, which the buffers took). The estimate, the figures that
sign-off measured and the targets are listed below.

==========================  ==========  ===========  ==========
Figure                      Estimate    Run 20       Target
==========================  ==========  ===========  ==========
Cells added                 0           0      0
Cells removed               0           0    0
Cells resized               0           0    0
Cells moved                 0           0      0
Nets rerouted               60          60       60
==========================  ==========  ===========  ==========

3 Routing and masks
===================

``eco3/connect.tcl`` makes the connections on the routed 1.2 database: 28
new nets, 80 spare pins taken off their tie nets, 11 status loads moved.
Five of the changed nets had wires on V4 and above: the four row-bit-120
nets, whose routes ran on M5 to M7 to the status loads, and one
reserved-bit net. ``eco3/reuse.py`` keeps their wires on M4 and above, with
the V3 vias where they land, and gives the row-bit-120 routes to the new
terms, whose loads lie at their far end. ``eco3/route_changed.tcl`` then
reads the DEF into a session of its own, makes each of the other 52,061
routed nets a special net with its shapes as special wires, so that the
router can neither move nor reroute them, and routes the changed nets on M2
to M4. A kept piece is joined from below through its landings: each cell
pin of its net is routed to the nearest landing, the pieces' groups are
joined again by their nearest landings, and the 10 landings left over are
dropped. The router reported no violation; ``eco3/splice_def.py`` writes
the new routes into the 1.2 DEF, and every other net keeps its 1.2 text.

The flow's own comparison of the shapes of the changed nets, by layer
(``make eco3-nets``), is excerpted below.

.. code-block:: text

   shapes of the changed nets by layer, before, after, differing (any net):
     M1      159    190    143
     V1      159    190    143
     M2      539   1005   1024
     V2      174    459    455
     M3      349   1255   1288
     V3       43    345    328
     M4      113    575    492
     V4       29     29      0
     M5      111    111      0
     V5       26     26      0
     M6       79     79      0
     V6       26     26      0
     M7       39     39      0
   layers that change: M1 V1 M2 V2 M3 V3 M4
   layers whose shapes are all kept: V4 M5 V5 M6 V6 M7

The masks that change are M1 to M4 and V1 to V3; the base layers and every
mask from V4 up stay as released in 1.2. The ``[frozen]`` table holds V4 to
Pad through ``layers`` and keeps ports, pins, pin order, outline, clock
tree, placement and base layers, with no ``except``. The frozen check's
lines are excerpted below.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 128 s
   frozen ports, pins, pin_order, outline, clock_tree, placement, base_layers   0 changes each
   frozen layer/V4 to layer/Pad (12 items)                                       0 changes each
   PASS  goals        10 of 10 items passed, 0 s
   goals cells_added    0 (at most 0)
   goals nets_rerouted  60 (at most 60)

The used spares (red, enlarged) and the changed routes (yellow), new and
kept, are shown over the layout below; the free spares are green.

.. image:: images/run-20-eco3.png

4 Timing and other checks
=========================

The worst path of each mode and corner in run 18 (release 1.2) and in this
run are listed below (``scripts/worst_paths.py`` on both sign-off folders),
in ps.

.. code-block:: text

   Check            Run 18 (1.2)  Run 20 (1.3)  Worst path in run 20
   setup/func/SS    24.5          24.4          check_offset[0]/QN to head_data[4]/D
   setup/func/TT    213.0         213.8         rsp1_ready to read_pointer[6]/D
   setup/func/FF    258.9         259.3         rsp1_ready to read_pointer[3]/D
   setup/shift/SS   168.0         168.0         stage_q[6]/QN to u_sram/wd_in[127]
   setup/shift/TT   371.0         371.0         stage_q[25]/QN to u_sram/wd_in[127]
   setup/shift/FF   484.9         484.9         stage_q[25]/QN to u_sram/wd_in[127]
   hold/func/SS     6.8           7.8           req1_offset[8] to ingress_offset[8]/D
   hold/func/TT     8.2           9.0           data[25]/QN to result_ppn[26]/SI
   hold/func/FF     5.0           5.0           result[34]/QN to result[33]/SI
   hold/shift/SS    6.8           7.8           req1_offset[8] to ingress_offset[8]/D
   hold/shift/TT    8.2           9.0           data[25]/QN to result_ppn[26]/SI
   hold/shift/FF    5.0           5.0           result[34]/QN to result[33]/SI

The worst path through each unit's new term, on sign-off's parasitics of
this run with the mode's constraints, one session per mode and corner
(``make eco3-cones``), is listed below in ps.

.. code-block:: text

   Port  Check  Mode   Corner  Slack   Start register          End register
   0     setup  func   SS      399.1   check_row[121]          data[8]
   0     hold   func   SS      198.1   check_row[120]          data[0]
   1     setup  func   SS      360.1   check_row[126]          head_data[9]
   1     hold   func   SS      158.5   check_row[120]          data[0]
   2     setup  func   SS      451.6   check_row[124]          head_data[4]
   2     hold   func   SS      143.7   check_row[122]          data[0]
   3     setup  func   SS      376.2   check_row[121]          head_data[5]
   3     hold   func   SS      157.1   check_row[120]          data[2]
   0     hold   func   FF      111.5   check_row[120]          data[0]
   1     hold   func   FF      86.5    check_row[120]          data[0]
   2     hold   func   FF      69.7    check_row[122]          data[0]
   3     hold   func   FF      90.8    check_row[120]          data[2]
   0     setup  shift  SS      9456.1  check_row[121]          data[8]
   0     hold   shift  SS      198.1   check_row[120]          data[0]
   1     setup  shift  SS      9417.1  check_row[126]          head_data[9]
   1     hold   shift  SS      158.5   check_row[120]          data[0]
   2     setup  shift  SS      9508.6  check_row[124]          head_data[4]
   2     hold   shift  SS      143.7   check_row[122]          data[0]
   3     setup  shift  SS      9433.2  check_row[121]          head_data[5]
   3     hold   shift  SS      157.1   check_row[120]          data[2]
   0     hold   shift  FF      111.5   check_row[120]          data[0]
   1     hold   shift  FF      86.5    check_row[120]          data[0]
   2     hold   shift  FF      69.7    check_row[122]          data[0]
   3     hold   shift  FF      90.8    check_row[120]          data[2]

The new paths have 360.1 ps or more of setup slack at func SS and 69.7 ps
or more of hold slack at FF, so none of them becomes the worst. Setup and
hold at SS and FF stay non-negative in both modes.

Setup at func SS fell from 24.478 to 24.385 ps on the same path as in 1.2,
the bounds cone of ECO 1 (R5-3), which the change does not touch. Every
cell delay and every data net's load on that path are equal within 0.2 ps
and 0.002 fF. The difference is in the clock: the trunk net
``clkbuf_1_0_0_clk`` reads 29.252 fF against 29.124 fF in 1.2, which delays
the launch clock by 0.2 ps and the capture clock by 0.1 ps. Its wires are
those of 1.2, so the 0.13 fF is coupling to a new route of the change that
runs beside it. The change therefore takes 0.09 ps from a path that is not
its own. A metal-only fix would hold the changed nets one track away from
the clock trunks in the routing session; it was not made, since the target
is met by 24.4 ps and the figure is listed.

Hold at SS rose from 6.8 to 7.8 ps on the same port path from
``req1_offset[8]``. Sign-off's reference register for the port budget, the
register nearest the mean clock arrival, moved again (from
``g_check[1]...g_entry[12].data[55]`` to ``g_check[0]...g_entry[2].data[5]``),
as in run 18.

The project's own checks passed in the same ``make eco3-signoff``: the
floorplan and scan check with the spare plan and the ECO's list of 80 used
pins (13 of 13; 1,298 inputs still on tie cells, no spare pin on a net of
the block outside the list), the scan shift through the twenty chains, the
four-state reset check on the 1.3 RTL and netlist, the boundary cases, and
the clock and delay-cell reports. A copy of the layout with an unlisted
spare input on a functional net failed the ties and isolation items, and
one with a listed pin moved to another net failed the ``spare_used`` item.

The verdict and the main items of the run are excerpted below.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  rtl          6 of 6 items passed, 1060 s
   PASS  bench        16 of 16 items passed, 1060 s
   PASS  gatesim      24 of 24 items passed, 1273 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  faults       2 of 2 items passed, 12 s
   coverage lines     100 % (at least 90), 323 of 323 covered
   mutants control    95 % (at least 70), 19 of 20 caught (survivor 90, as in 1.0 to 1.2)
   ir drop/VDD        2.0084 % (at most 3)
   ir drop/VSS        1.9691 % (at most 3)
   routing opens      0 of 52909 signal nets open
   routing rules      0 violations

5 Failed on the way
===================

- Run 20a, the first whole sign-off reading (goals already committed),
  failed three checks. The frozen table listed the changing layers under
  ``layers``, which holds the layers that must stay, so every one of them
  failed. The new routes ran on M2 to M4, but the four row-bit-120 nets
  lost their old routes on M5 to M7, so V4 to V6 and M5 to M7 changed too.
  And the NAND2x1 spare of port 0 drove its 108 um route on M2 to M4 to 373
  ps of slew at SS (limit 320 ps). Its fault ``spare_input_untied`` also
  failed without the fault, because the patch was regenerated during the
  run. Equivalence, rtl, bench, gatesim, mutants, DRC, LVS, power, IR drop
  and the goals (56 nets) passed.
- Run 20b, with the old routes kept and the buffers in, failed only
  sign-off's routing check: one new V3 cut 48 nm from a kept landing's cut
  (Lef58CutSpacingTable), since the routing session held the landings' M4
  parts but not their cuts. The cuts are now held; the router's enclosure
  reports on them, whose M3 part is the landing's pin in that session, are
  counted apart (21 in this run).
- The first joining of kept pieces left three of the four new terms open:
  pieces that the removed lower routes had joined stood apart, and only
  groups without a pin were joined. The groups are now joined one at a time
  by their nearest landings.

Not checked here: the release bars and the repeat from a clean checkout,
which run 21 applies. The DRC of sign-off draws 103 of the die's 513
windows.
