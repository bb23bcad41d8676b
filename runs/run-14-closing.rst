.. ===========================================================================
.. run-14-closing.rst -- closing sign-off run and its repeat
.. ===========================================================================

=============================
Run 14: closing run
=============================

This run signs off the layout of run 13 after the implementation review:
the ports closed by ``rst_n`` (R3-5), the RTL assertions held until their
reset (R3-2), the commit model brought to the built rule (R3-3), the proof
of the surviving mutant (R3-4) and the delay-cell changes (R3-1).

Two earlier whole runs on the way failed and were not recorded. The first
gated the internal handshakes with ``rst_n`` as well as the ports. Sign-off's
crossing check failed it, since ``rst_n`` then reached about 400 core flops
without a synchronizer, and the port-buffer check failed two request inputs
whose buffers setup repair had removed. The second gated the ports by the
synchronizer's second stage alone. Sign-off's exception check found that the
bound from ``rst_n`` to the ports matched no path, because the timer does
not trace through an asynchronous clear. The ports are now gated by the
``rst_n`` level and by the second stage, the internal handshakes are as
before the freeze, and the nets from the pins to their buffers are held.

``make signoff`` was run at commit ``42e5b24`` with ``--record``. The
verdict and the main items are excerpted below.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS     0.11027 ns, head_data[76] to u_head_gate.u_icg/ENA
   setup/shift/SS    0.16777 ns, g_stage[2].stage_q[6] to u_sram/wd_in[127]
   hold/func/SS      0.009118 ns, req1_offset[8] to ingress_offset[8]/D
   hold/func/FF      0.000933 ns, scan_in[10] to ingress_offset[27]/SI
   hold/shift/SS     0.009118 ns, req1_offset[8] to ingress_offset[8]/D
   hold/shift/FF     0.000933 ns, scan_in[10] to ingress_offset[27]/SI
   output_setup/func/SS  0.1506 ns, ready_q to req1_ready
   recovery/func/SS  0.8989 ns, rst_n to sync_stage2_q/RESETN
   port_buffers      0 ports meet logic with no buffer or pad between
   slew/func/SS      0 pins over; worst 0.2834 ns (at most 0.32)
   reset/rst_n       3 crossings
   power total       133.8 mW on the run test=workload, mode func, corner TT
   drop/VDD          2.003 % (at most 3)
   drop/VSS          1.9659 % (at most 3)
   coverage lines    100 %, 323 of 323; branches 100 %, 127 of 127
   mutants all       30 of 30; control 19 of 20, survivor 90
   faults            4 of 4 (the configuration at the start of the run)

The figures before and after are listed below.

==============================  ============  ============
Figure                          Run 12        Run 14
==============================  ============  ============
Setup, func SS                  +111.9 ps     +110.3 ps
Setup, shift SS                 +195.3 ps     +167.8 ps
Hold, FF (both modes)           +7.7 ps       +0.9 ps
Routed cells                    50,801        47,212
Delay and hold cells            7,120         1,203
Cell area                       9,962.5 um2   9,798.1 um2
Power at TT                     133.6 mW      133.8 mW
IR drop, VDD                    2.01%         2.00%
Sign-off verdict                PASS          PASS
==============================  ============  ============

Hold at FF now passes by 0.9 ps, on the path from the ``scan_in[10]`` port
to a scan input. Hold repair closes at the 5 ps margin on the flow's
extraction, which reads this port path about 4 ps looser than sign-off. The
run passes; the small margin is listed in the README.

The faults of the configuration grew to nine while this run went on: the
floorplan, scan shift and four-state bad cases, and the two view checks,
which are planted at a release. ``signoff run --only faults`` then passed
all seven non-release faults, and the nine passed in a copy of the
configuration with the release flag off.

``make handoff`` on this layout passes both view checks. The abstract has
the die's size, all 748 ports in the pin order on their edges and layers,
and obstructions over every routed layer. The timing models agree with the
timing of the packaged layout within 6 ps (worst 5.6 ps on a request input's
setup at SS, 4.2 ps on its hold at FF).

The repeat ran ``make signoff SIGNOFF_FLAGS=`` in a fresh clone with an
empty ``build/`` and an empty ``HOME``, at 8 threads as the recorded run.
The first repeat, at commit ``c21673c``, passed every check and the record
check but failed the floorplan fault: its clean command found no placed DEF,
which only CI had built. ``make signoff`` now checks the placed floorplan
too, and the second repeat at commit ``91ad49b``, in the same clone, ended
as below.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 24 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS kahayan_ctu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   manifest: commit 91ad49b9218a, tree clean
   LEF CHECK PASS
   LIBERTY CHECK PASS

The clone lies outside the project's folder, where the locked files are not
found, so the lock check had nothing to judge there; it passed in the
recorded run. The record check held every main figure of the rebuild to
``runs/signoff.csv``.
