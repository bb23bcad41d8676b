.. ===========================================================================
.. run-11-signoff-pass.rst -- whole sign-off run of the routed block
.. ===========================================================================

=============================
Run 11: whole sign-off
=============================

The layout of run 09 (north pins at 99-139 um) was rebuilt from commit
``71db63c`` with the fixes of run 10, and ``make signoff`` ran the floorplan
check, the scan shift simulation, the four-state check, the clock report and
the whole sign-off run in both modes at every corner, with ``--record``. The
verdict was the following.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run gave these lines.

.. code-block:: text

   8 passed, 0 failed                        (floorplan check on the routed design)
   SCAN PASS                                 (20 chains, 17,074 flops)
   rtl: PASS, netlist: PASS                  (four-state check)
   clock clk   sinks 16789 (macros 16)  insertion min  281.2  max  331.3 ps  skew  50.1 ps   (SS)
   clock hclk  sinks   319 (macros  0)  insertion min  118.9  max  120.7 ps  skew   1.9 ps   (SS)

The worst paths per mode and corner are listed below (slack in ns).

.. code-block:: text

   slack      pass setup/func/SS: 0.11186 ns (at least 0), g_check[0].u_check.check_row[2]$_DFF_P_/QN to g_check[0].u_stage2.u_stage2_queue.head_data[53]$_DFF_P_/D
   slack      pass hold/func/FF: 0.007666 ns (at least 0), g_back[2].u_back.g_entry[5].tag[3]$_DFF_P_/QN to g_check[1].u_stage2.lookup_relocated[10]$_DFF_P_/SI
   slack      pass setup/shift/SS: 0.19528 ns (at least 0), u_ahb_slave.g_stage[4].stage_q[25]$_DFF_P_/QN to g_page_bank[7].u_page_bank.u_sram_page.u_sram/wd_in[19
   slack      pass hold/shift/FF: 0.007666 ns (at least 0), g_back[2].u_back.g_entry[5].tag[3]$_DFF_P_/QN to g_check[1].u_stage2.lookup_relocated[10]$_DFF_P_/SI

Electrical checks and the clock checks at the ports:

.. code-block:: text

   electrical pass slew/func/SS: 0 pins over; worst rebuffer6820/Y 0.2952 ns (at most 0.32)
   electrical pass capacitance/func/SS: 0 pins over; worst load_slew8836/Y 13.9 fF (at most 23.04)
   electrical pass port_buffers: 0 ports meet logic with no buffer or pad between
   clocks     pass port_skew/func/SS/clk: 0.0135 ns (at most 0.04715), g_front[1].u_front.ingress_offset[43]$_DFF_P_/CLK at 0.3149, mean 0.3014; 0 of 768
   clocks     pass slew/func/TT: 22.664 ps (at most 60), g_check[3].u_check.check_row[38]$_DFF_P_/CLK; 0 of 17076 pins over

Crossings:

.. code-block:: text

   crossings  pass unlisted/func: 0 crossings with no [[crossing]] entry
   crossings  pass reset/rst_n: 3 crossings
   crossings  pass synchroniser/u_ahb_slave.commit_req_q*: 1 crossings
   crossings  pass synchroniser/u_maint.commit_ack_q*: 1 crossings
   crossings  pass synchroniser/u_maint.init_zero_q*: 1 crossings
   crossings  pass qualified/u_ahb_slave.g_stage*.stage_q*: 6176 crossings

Power and static IR drop at TT with the workload's activity (the SRAM power
is the requirements' figure at full activity, so both are estimates):

.. code-block:: text

   power      pass total: 133.6 mW on the run test=workload, mode func, corner TT
   ir         pass drop/VDD: 2.012 % (at most 3), 14.1 mV at _55769_ (64.827, 4.05)
   ir         pass drop/VSS: 1.9624 % (at most 3), 13.7 mV at g_desc_bank[5].u_desc_bank.u_sram (54.24, 44.064)

DRC and LVS (the kit has no LVS deck; the GDS's metal was traced to the
cells' pins, and 66,722 markers in 13 rules that stock blocks break too were
not judged):

.. code-block:: text

   drc        pass deck: ran 258 rules; markers in /var/cache/kahayan_ctu/build/signoff/kahayan_ctu/drc/violation
   lvs        pass wells: 0 n-wells reach no tap (fill every row)
   lvs        pass shorts: 0 shorts
   lvs        pass opens: 0 of 55463 nets open

Function, gate-level, coverage, mutants and equivalence:

.. code-block:: text

   gatesim    pass final/test=workload: passes from seed1, seed2, seed3, ones
   gatesim    pass final/test=resets: passes from seed1, seed2, seed3, ones
   coverage   pass lines: 100 % (at least 90), 308 of 308 covered
   coverage   pass branches: 99.145 % (at least 90), 116 of 117 covered; not rtl/ctu_reset_sync.sv:33 (cond_then); see /var/cache/kahayan_ctu/build/signo
   mutants    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see /var/cache/kahayan_ctu/build/signoff/kahayan_ctu/mutant
   mutants    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see /var/cache/kahayan_ctu/build/signoff/kahayan_ctu/mutant
   equiv      pass registers: 17076 of 17076 registers' next states proved equal to the synthesised netlist
   rtl        pass registers: 17076 of 17076 registers' next states proved equal to the RTL

Paths through the SRAMs rest on their typical-only views and are estimates.
The mutation check left three survivors within its bars: the functional
choice of the reset synchronizer (``ctu_reset_sync.sv`` line 33, whose
``test_mode`` branch coverage also reports as never taken), the AHB
settling count and the commit acknowledge. The hold slack of 7.7 ps at FF
is the smallest margin; the flow repairs hold to 5 ps.
