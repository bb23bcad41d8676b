.. ===========================================================================
.. run-04-sram-clock.rst -- SRAM clock pins and port register arrival
.. ===========================================================================

=============================
Run 04: SRAM clock pins
=============================

The SRAM clock pins are taken off the clock net while the register tree is
built, then joined to the nearest ungated leaf. After routing, the ingress
register of port 0 missed hold from ``req0_valid`` by 5.6 ps at SS, and its
clock came 64 ps after the mean arrival of the registers.

.. code-block:: text

   6   53.6  173.1  109.4  393.2 ^ clkbuf_leaf_203_clk/Y (BUFx4_ASAP7_75t_L)
             173.2    2.5  395.7 ^ g_front[0].u_front.ingress_valid$_DFF_P_/CLK

Two SRAM clock pins of 25 fF each had joined that BUFx4 leaf, which then
drove 54 fF with a slew of 173 ps. Registers on port paths must lie within
5% of the period (47 ps) of the mean at every corner. Each SRAM clock pin
now gets a BUFx8 of its own beside the pin, driven by the parent of the
nearest ungated leaf.

=======================================  ============  ============
Figure                                   Before        After
=======================================  ============  ============
Port registers, worst off mean, SS (ps)  63.6          13.4
Port registers, worst off mean, FF (ps)  30.3          9.5
Register arrivals, SS (ps)               290 to 367    254 to 295
Hold at SS after routing (ps)            -5.6          22.3
=======================================  ============  ============

The figures come from the flow's estimate and extraction, not from a sign-off
run.
