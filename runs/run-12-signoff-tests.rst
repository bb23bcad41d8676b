.. ===========================================================================
.. run-12-signoff-tests.rst -- whole sign-off run after the survivor tests
.. ===========================================================================

=============================
Run 12: survivor tests
=============================

Run 11 passed with three surviving mutants and one branch never taken, the
``test_mode`` branch of the reset synchronizer. The bench gained four checks,
written from the interface description:

- ``req<p>_ready`` is set by exactly the 262nd ``clk`` edge after the
  ``rst_n`` release, after every core reset of the ``resets`` run.
- A core reset with ``test_mode`` high follows the ``rst_n`` pin, and ready
  is set by edge 259.
- ``STATUS`` reads busy at exactly the first eight ``hclk`` edges after an
  AHB reset.
- The busy run of twelve commits stays within the bounds derived from the
  two clock periods.

``make signoff`` was then run again on the unchanged layout at commit
``13358e4``.

.. code-block:: text

   SIGNOFF PASS kahayan_ctu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   coverage lines 100 % (at least 90), 308 of 308 covered
   coverage branches 100 % (at least 90), 117 of 117 covered
   mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         note: survivor 90 (control): rtl/ctu_ahb_slave.sv:259: bit 3 of 'settle_count_q - 4'd1' inverted

The figures before and after are listed below.

==============================  ============  ============
Figure                          Run 11        Run 12
==============================  ============  ============
Branches covered                116 of 117    117 of 117
Mutants caught, all             29 of 30      30 of 30
Mutants caught, control         18 of 20      19 of 20
Sign-off verdict                PASS          PASS
==============================  ============  ============

Survivor 90 stays. The AHB reset loads the settling count with 8, and with
the mutant the count runs 8, 15, 6, 13, 4, 11, 2, 9, 0: eight cycles that
are not zero, exactly as 8 down to 1. Busy is the count's only output, so by
this reading no run that starts from an AHB reset can tell the mutant apart.
Sign-off did not replace it as proved equivalent, and it stays listed as a
survivor. Simulated copies of the RTL with
other faults in the same counter (bit 0 of the decrement inverted, a count
of 9) fail the exact count of eight. The timing, layout, power and IR figures
are those of run 11, since the layout did not change.
