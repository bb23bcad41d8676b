.. ===========================================================================
.. run-15-release.rst -- release 1.0 sign-off run
.. ===========================================================================

=============================
Run 15: release 1.0
=============================

The release run followed the repeat of run 14 in the same fresh clone, at
commit ``91ad49b``, with an empty ``HOME`` and 8 threads:
``make signoff SIGNOFF_FLAGS=``, then ``make handoff``, then
``make signoff SIGNOFF_FLAGS=--release``. The release bars plant the two
view faults as well, and leave nothing open. The layout is the one recorded
in run 14, rebuilt from the committed files. The verdict lines are
excerpted below.

.. code-block:: text

   PASS  faults       9 of 9 items passed, 47 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   report.json: verdict PASS, release true, nothing left out

The worst setup and hold path of each mode and corner are listed below.

.. code-block:: text

   setup/func/SS    0.11027 ns   head_data[76] to u_head_gate.u_icg/ENA
   setup/func/TT    0.21494 ns   rsp1_ready to read_pointer[6]/D
   setup/func/FF    0.25994 ns   rsp1_ready to read_pointer[3]/D
   setup/shift/SS   0.16777 ns   g_stage[2].stage_q[6] to u_sram/wd_in[127]
   setup/shift/TT   0.37083 ns   g_stage[2].stage_q[25] to u_sram/wd_in[127]
   setup/shift/FF   0.48468 ns   g_stage[2].stage_q[25] to u_sram/wd_in[127]
   hold/func/SS     0.009118 ns  req1_offset[8] to ingress_offset[8]/D
   hold/func/TT     0.008158 ns  g_entry[5].data[34] to g_entry[9].data[34]/SI
   hold/func/FF     0.000933 ns  scan_in[10] to ingress_offset[27]/SI
   hold/shift/SS    0.009118 ns  req1_offset[8] to ingress_offset[8]/D
   hold/shift/TT    0.008158 ns  g_entry[5].data[34] to g_entry[9].data[34]/SI
   hold/shift/FF    0.000933 ns  scan_in[10] to ingress_offset[27]/SI

The view checks of ``make handoff`` ended as below.

.. code-block:: text

   PASS size: 260.496 x 186.570 um, routed die 260.496 x 186.570 um
   PASS pins: 748 of 748 netlist ports, directions as in the netlist
   PASS order west: 371 pins in the listed order
   PASS order north: 94 pins in the listed order
   PASS order east: 283 pins in the listed order
   PASS obstruction M1: 178213 of 178213 routed shapes covered
   PASS obstruction M9: 22 of 22 routed shapes covered
   LEF CHECK PASS
   PASS ss area: 48600.739 um2, die 260.496 x 186.570 um = 48600.739 um2
   PASS timing run equals sign-off, slow corner, setup: worst 109.683 ps, sign-off 110.265 ps
   PASS timing run equals sign-off, fast corner, hold: worst 1.621 ps, sign-off 0.933 ps
   PASS ss setup, request inputs: 348 ports, 696 edges, 0 beyond 6.0 ps, worst +5.6 ps
   PASS ss clock to output, result outputs: 260 ports, 520 edges, 0 beyond 6.0 ps, worst -0.4 ps
   PASS ff hold, request inputs: 348 ports, 696 edges, 0 beyond 6.0 ps, worst -4.2 ps
   PASS ff early clock to output, result outputs: 260 ports, 520 edges, 0 beyond 6.0 ps, worst +0.1 ps
   LIBERTY CHECK PASS
   manifest: commit 91ad49b9218a, tree clean

The model check's own timing run reads hold at FF 0.7 ps looser than
sign-off and setup at SS 0.6 ps tighter, within its 1 ps bound. The
TT models were checked for their ports, clock pins and area only.

The clone lies outside the project's folder, so the lock check found no
locked files there and had nothing to judge. The same release run in the
project's folder, at commit ``151df9d`` on the layout of run 14, judged it
too:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS kahayan_ctu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

After the release the fault patches moved from ``tests/faults`` to
``tests/cases/faults``, where the requirements keep test inputs written
here. Sign-off's fault check alone then passed the seven faults, and the two
release faults passed in a copy of the configuration with the release flag
off. No whole release run was repeated after the move.
