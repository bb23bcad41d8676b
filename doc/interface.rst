.. ===========================================================================
.. interface.rst -- ports, registers and ordering rules
.. ===========================================================================

==================================
Kahayan-CTU interface description
==================================

1 Ports
=======

1.1 Request ports
-----------------

Each of the four request ports is a valid/ready link in the ``clk`` domain.
A transfer takes place at every rising edge of ``clk`` at which
``req<p>_valid`` and ``req<p>_ready`` are both high. ``req<p>_valid`` and the
payload must stay stable while ``req<p>_valid`` is high and ``req<p>_ready``
is low. The ports are listed below for p = 0 to 3.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``req<p>_valid``       in    1      Request valid
``req<p>_ready``       out   1      Slot free and core ready (register output)
``req<p>_index``       in    11     Capability index
``req<p>_offset``      in    48     Byte offset in the capability
``req<p>_len``         in    16     Length in bytes (0 is checked as 1)
``req<p>_op``          in    3      Operation code, selects a permission bit
``req<p>_tag``         in    8      Returned unchanged with the result
=====================  ====  =====  ==========================================

1.2 Result ports
----------------

Each result port is a valid/ready link in the ``clk`` domain that delivers
results in request order of its own request port. ``rsp<p>_valid`` and the
payload are register outputs and stay stable until the transfer.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``rsp<p>_valid``       out   1      Result valid
``rsp<p>_ready``       in    1      Result accepted
``rsp<p>_paddr``       out   52     Physical address, or ``R``, or 0
``rsp<p>_tag``         out   8      Tag of the request
``rsp<p>_status``      out   4      Status code
=====================  ====  =====  ==========================================

The status codes and the result address of each are given in the
specification (section 3.5, Status codes).

1.3 Maintenance port
--------------------

The maintenance port is an AHB-Lite slave in the ``hclk`` domain.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``ahb_hresetn``        in    1      Fabric reset, active low, released synchronously
``ahb_hsel``           in    1      Slave select
``ahb_haddr``          in    12     Byte address in the 4 KiB window
``ahb_htrans``         in    2      Transfer type
``ahb_hwrite``         in    1      Write
``ahb_hsize``          in    3      Transfer size
``ahb_hwdata``         in    32     Write data
``ahb_hready``         in    1      Previous transfer done
``ahb_hreadyout``      out   1      This slave's transfer done
``ahb_hresp``          out   1      ERROR response
``ahb_hrdata``         out   32     Read data
=====================  ====  =====  ==========================================

1.4 Clocks, resets and test
---------------------------

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``clk``                in    1      Core clock, 943 ps
``rst_n``              in    1      Core reset, active low, asynchronous
``hclk``               in    1      Fabric clock, 2.5 ns
``scan_en``            in    1      Scan shift enable
``test_mode``          in    1      Test mode, reset taken from ``rst_n``
``scan_in``            in    20     Scan chain inputs
``scan_out``           out   20     Scan chain outputs, low until stitched
=====================  ====  =====  ==========================================

2 Registers
===========

2.1 Register map
----------------

The registers are 32 bits wide at word addresses in the 4 KiB window.

=======  ===========  ======  ==========  =====================================
Offset   Name         Access  Reset       Contents
=======  ===========  ======  ==========  =====================================
0x000    ``ID``       R       0x4B430100  Block identifier
0x004    ``STATUS``   R       --          Bit 0 commit busy, bit 1 core ready
0x008    ``CONTROL``  RW      0           Bit 0 descriptor parity inject,
                                          bit 1 page parity inject
0x00C    ``COMMIT``   RW      --          Bits 7:0 row, bits 10:8 bank,
                                          bit 16 bank type (0 descriptor,
                                          1 page). A write starts a commit.
0x020    ``STAGE0``   RW      --          Staging word 0 (row bits 31:0)
...      ...          ...     ...         ...
0x03C    ``STAGE7``   RW      --          Staging word 7 (row bits 255:224)
=======  ===========  ======  ==========  =====================================

Unused bits read as zero and are ignored on writes. ``COMMIT`` and the staging
words take no reset and read back what was last written.

2.2 Transfers
-------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. ``ahb_htrans[0]`` is ignored, so NONSEQ and
SEQ behave alike, and IDLE and BUSY are ignored. Every accepted transfer ends
with OKAY in its first data-phase cycle (``ahb_hreadyout`` stays high), or
with the two-cycle ERROR response. The slave never inserts wait states.

A transfer gets ERROR, and has no effect, in each of the cases below.

==============================================  ================================
Case                                            Decided from
==============================================  ================================
``ahb_hsize`` is not 2 (32 bits)                Address phase
``ahb_haddr[1:0]`` is not 0                     Address phase
Offset not in the register map                  Address phase
Write to ``ID`` or ``STATUS``                   Address phase
Write to ``CONTROL``, ``COMMIT`` or a staging   Address phase
word while commit busy is set
Write to ``COMMIT`` while core ready is clear   Address phase
Write to ``COMMIT`` with bit 16 set and a row   Write data
above 63
==============================================  ================================

Commit busy in the table includes an accepted ``COMMIT`` write in its data
phase, so a write that follows a commit at once gets ERROR. A read returns
the register as it stands at its address phase, the edge that also decides a
write's ERROR. Reads never change state.
Counted from the ``STATUS`` read sampled at the end of the ``COMMIT`` data
phase, busy reads set between floor(3T/P) + floor(2T/P) + 6 and
floor(4T/P) + floor(3T/P) + 6 times in an unbroken run, with T the ``clk``
period and P the ``hclk`` period (7 or 8 at 0.943 and 2.5 ns). The
acknowledge rises three to four ``clk`` periods after the request and falls
two to three after the request falls, and ``hclk`` takes each change at its
next edge.

2.3 Descriptor limit by release
-------------------------------

The descriptor's limit field (bits 95:48, section 3.2 of the specification)
is read as follows. A request whose bytes reach past the region gets status
0xB (bounds), as does one whose ``base + offset`` carries out of bit 47.

==========  ======================================  ======================================
Release     Limit field                             Bounds fault when
==========  ======================================  ======================================
1.0         Size of the region in bytes             ``offset + E > limit``
1.1 to 1.3  Offset of the region's last byte        ``offset + E - 1 > limit``
==========  ======================================  ======================================

``E`` is ``len``, or 1 where ``len`` is zero, and the sums are taken in 49
bits.

2.4 Reserved descriptor bits by release
---------------------------------------

Descriptor bits 126:121 are reserved (section 3.2 of the specification).
Software writes them as zero on every release. From release 1.3 a request
whose descriptor has any of them set gets status 0x9 (invalid descriptor),
with the priority and result address given for that status in section 3.5
of the specification. The releases read the bits as follows.

==========  ============  ==============================================
Release     Bits 126:121  Invalid descriptor (0x9) when
==========  ============  ==============================================
1.0 to 1.2  Ignored       Bit 120 is 0
1.3         Checked       Bit 120 is 0, or any of bits 126:121 is 1
==========  ============  ==============================================

The limit rule of section 2.3 and this rule are the only differences between
the releases at the ports and registers. The release of a layout is named in
the manifest of its hand-off package.

3 Ordering and contention
=========================

The outcome where requests meet on one bank, row or slot is given below.

=====================================================  =======================================
Case                                                   Outcome
=====================================================  =======================================
Two ports ask for one descriptor or page bank in       Round robin per bank. The loser waits
one cycle                                              a cycle. Results keep per-port order.
Two ports ask for one row                              Served one after the other, as above
A maintenance write and a port ask for one bank        The write first, the port a cycle later
Order of results across ports                          Free
Order of results on one port                           Request order
A commit and requests to its row                       Requests accepted after busy is seen
                                                       clear see the new row. Earlier ones
                                                       see the old or the new row, never a mix.
No slot free on a port                                 ``req<p>_ready`` low until one returns
Result port held with ``rsp<p>_ready`` low             Results wait in the ordering buffer.
                                                       None is lost or repeated.
=====================================================  =======================================

4 Timing at the ports
=====================

With no contention a result leaves 8 cycles after its request
(section 4.2 of the specification), and a port accepts one request per cycle
while it has a free slot. A port with ``ORDER_DEPTH`` free slots accepts a
burst of that many requests at one per cycle, and returns them at one per
cycle.

5 Resets
========

After ``rst_n`` is released the core initializes for 256 cycles, and then
``req<p>_ready`` rises on every port. Counting the ``clk`` edges that sample
``rst_n`` high from 1, ``req<p>_ready`` is set by edge 262 and first sampled
high at edge 263: two synchronizer edges, the retiming flop, one edge to
start the first write, 256 writes, one edge for the initialization level to
fall and one for the ready register. With ``test_mode`` high the core reset
follows the ``rst_n`` pin, and ready is set by edge 259. In test mode
``rst_n`` must stay low for at least two ``clk`` edges, or a core reset whose
only edge samples a commit write leaves out the initialization
(section 5.4 of the specification). A request is accepted in the first cycle
that ``req<p>_ready`` is high.

Asserting ``rst_n`` closes every port at once. ``req<p>_ready`` and
``rsp<p>_valid`` are gated by the ``rst_n`` level and by the second stage of
the reset synchronizer, which ``rst_n`` clears without a clock edge and
which is released two ``clk`` edges after ``rst_n``. A pulse on ``rst_n``
between two edges therefore keeps the ports closed until the core reset has
acted. They stay low at every ``clk`` edge
from the fall of ``rst_n`` until the initialization ends, so no request is
accepted and no result is offered from logic in reset. The constraints bound the path from ``rst_n`` to these ports
by one ``clk`` period less their output budget (420 ps for requests, 470 ps
for results), so they are low at the attached logic within one ``clk``
period of the fall. A request accepted before the
fall and the results in flight are dropped without a result. The AHB slave is
unaffected except that ``STATUS`` shows core ready clear and commits get
ERROR. Between a rise of ``rst_n`` and the second ``clk`` edge after its fall
(at power-up, before ``clk`` has run), core ready may read either value. A
``COMMIT`` taken then is performed after the initialization.

After ``ahb_hresetn`` is released the slave accepts a transfer in the first
cycle. ``CONTROL`` reads 0, and commit busy reads set at the first eight
``hclk`` edges that sample ``ahb_hresetn`` high and clear from the ninth on,
when no commit is in flight. The core is unaffected and keeps translating.
``ahb_hresetn`` may be asserted with or without ``hclk``. It must be low from
power-up and sampled low by at least two ``hclk`` edges before its release.

The table below gives what the two clocks need at power-up, by release.

============  ==================================  ==================================
Release       ``hclk`` idle until after the core  ``clk`` idle, ``rst_n`` low,
              has initialized                     AHB reset run
============  ==================================  ==================================
1.0 to 1.3    One row can be written with data    Commit busy can stay set, and
              that software never wrote           writes get ERROR, until ``clk``
                                                  runs
2.0           Every row reads as initialized      Busy clears from the ninth edge
              until software commits it
============  ==================================  ==================================

6 Speed grades
==============

Release 2.0 runs ``clk`` at 830 ps (1,200 MHz) with the function, ports,
registers and cycle behaviour of release 1.3 (specification, section 10),
and with the power-up behaviour of section 5. The cluster sees only the
clock change:

=============================  ======================  ======================
Item                           Releases 1.0 to 1.3     Release 2.0
=============================  ======================  ======================
``clk`` period                 943 ps                  830 ps
``req*`` budget, in and out    420 ps                  371 ps
``rsp*`` budget, in and out    470 ps                  415 ps
``ahb_*`` budget, ``hclk``     1.0 ns, 2.5 ns          1.0 ns, 2.5 ns
Latency without contention     8 cycles (7.54 ns)      8 cycles (6.64 ns)
Ready after ``rst_n`` release  by edge 262              by edge 262
Commit busy, STATUS reads      7 to 8                  6 to 7
=============================  ======================  ======================

The port budgets are counted, as before, from the mean clock arrival at
the block's registers, and the bound from ``rst_n`` to the ports of
section 5 is one 830 ps period less the 2.0 output budget. A commit's busy
time counts core periods, so its count of STATUS reads, from the bounds of
section 2.2, shortens with the core clock. The block needs no phase
relation between ``clk`` and ``hclk``.
