.. ===========================================================================
.. specification.rst -- Kahayan-CTU block specification
.. ===========================================================================

==================================
Kahayan-CTU block specification
==================================

1 Design
========

Kahayan-CTU is the capability translation unit of one accelerator cluster of
a secure DPU. It takes capability-relative DMA requests on four request
ports, checks each one against a descriptor, relocates it, looks the
relocated page up in a four-way page cache, and returns a physical address
or a status on four result ports, in request order per port. The block is
one flat level, ``kahayan_ctu``, built in ASAP7 at 943 ps with about 50,000
standard cells and 16 SRAM macros.

This specification refines the architecture plan of the block. The block's
requirements take precedence over both. The port and register behaviour that
verification depends on is given in the interface description, and the
review findings are tracked in the design review table.

2 Names and parameters
======================

The top-level names used by the limits, the constraints and the flow are
listed below.

=================================  =============================================
Item                               Name
=================================  =============================================
Level and top module               ``kahayan_ctu``
Core clock, core reset             ``clk`` (943 ps), ``rst_n`` (active low)
Fabric clock, fabric reset         ``hclk`` (2.5 ns), ``ahb_hresetn`` (active low)
Modes                              ``func``, ``shift``
Request ports, p = 0 to 3          ``req<p>_*``, west edge
Result ports, p = 0 to 3           ``rsp<p>_*``, east edge
Maintenance port                   ``ahb_*``, north edge
Test ports                         ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
                                   ``scan_out[19:0]``
Descriptor banks D0 to D7          ``fakeram_256x128``
Page-cache banks P0 to P7          ``fakeram7_64x256``
=================================  =============================================

The block has one sizing parameter. ``ORDER_DEPTH`` is the number of result
slots per port, which is also the port's in-flight limit, the request-queue
depth and the stage-2 queue depth. It may be set from 4 to 16. Its value, 16, is
derived in section 7.

3 Formats
=========

3.1 Capability index
--------------------

The capability index selects the descriptor bank with ``index[2:0]`` and the
row with ``index[10:3]``, so that consecutive indexes fall in different
banks.

3.2 Descriptor
--------------

Each descriptor is one 128-bit row of a descriptor bank, laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
47:0        Base
95:48       Limit (see below)
103:96      Permission, one bit for each operation code
119:104     Version, stored for software and never compared
120         Valid
126:121     Reserved, written as zero (see below)
127         Even parity over bits 126:0
==========  ============================================================

The meaning of the limit field depends on the release of the block, as the
table below gives. From release 1.1 one descriptor can cover the whole 48-bit
space (limit 0xFFFF_FFFF_FFFF, base 0). Software that writes descriptors must
know the release of the block it runs on.

==========  ======================================  ============================
Release     Limit field                             Region covers offsets
==========  ======================================  ============================
1.0         Size of the region in bytes             0 to limit - 1
1.1 to 1.3  Offset of the region's last byte        0 to limit
==========  ======================================  ============================

Bits 126:121 are reserved, and software writes them as zero on every release.
Releases 1.0 to 1.2 ignore them. Release 1.3 refuses a descriptor with any of
them set, because a later format may give these bits a meaning that the block
does not implement. Parity covers the reserved bits as written. The table
below gives how each release reads them.

==========  ==============================================================
Release     Bits 126:121
==========  ==============================================================
1.0 to 1.2  Ignored
1.3         Any bit set makes the descriptor invalid (status ``0x9``)
==========  ==============================================================

3.3 Page entry
--------------

A page-cache row holds four 64-bit entries (ways). Way ``w`` occupies row
bits ``64w+63:64w``. Each entry is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
0           Valid
23:1        Tag, ``R[47:25]``
59:24       Physical page number (PPN)
62:60       Zero
63          Even parity over bits 62:0
==========  ============================================================

3.4 Translation
---------------

The effective length ``E`` is ``len``, or 1 where ``len`` is zero. The
relocated address is ``R = base + offset`` in 48 bits. The checks are
evaluated together and the status is chosen by priority (section 3.5).

====================  ==========================================================
Check                 Condition for the fault
====================  ==========================================================
Descriptor parity     The XOR of all 128 row bits is 1
Invalid descriptor    Row bit 120 is 0, or any of row bits 126:121 is 1
                      (release 1.3; row bit 120 is 0 in releases 1.0 to 1.2)
Permission            ``perm[op]`` is 0
Bounds                ``offset + E - 1 > limit`` in 49 bits (releases 1.1 to
                      1.3; ``offset + E > limit`` in release 1.0), or
                      ``base + offset`` carries out of bit 47
Page crossing         ``R[15:0] + E > 0x10000`` in 17 bits
Page parity           Some way with its valid bit set has odd parity
Multiple hit          More than one way is valid with a tag equal to ``R[47:25]``
Page miss             No way is valid with a tag equal to ``R[47:25]``
====================  ==========================================================

The page lookup uses bank ``R[18:16]``, row ``R[24:19]`` and tag
``R[47:25]``. The four ways are compared in parallel.

3.5 Status codes
----------------

Each result carries one 4-bit status. The codes are listed below from the
highest priority down. Bit 3 is set for every fault that software must
handle. Page crossing is not a bounds fault: the engine knows only the
offset, and the base need not be page aligned, so the result returns ``R``
for the engine to split the transfer at the page boundary and retry.

=========  ======================  ==========================================
Code       Status                  Result address ``rsp<p>_paddr``
=========  ======================  ==========================================
``0x8``    Descriptor parity       0
``0x9``    Invalid descriptor      0
``0xA``    Permission fault        0
``0xB``    Bounds fault            0
``0x2``    Page crossing           ``{4'h0, R}``
``0xC``    Page parity error       0
``0xD``    Multiple hit            0
``0x1``    Page miss               ``{4'h0, R}``
``0x0``    OK                      ``{PPN, R[15:0]}``
=========  ======================  ==========================================

A request whose status is decided before the page lookup (codes ``0x8`` to
``0xB`` and ``0x2``) does not request a page bank. It still passes every
stage and leaves with the same latency as any other request.

4 Microarchitecture
===================

4.1 Units
---------

Each port has a front end in the west strip, a check unit and a stage-2
queue in the centre, and a back end in the east strip. The banks and the
crossbars between them are shared.

======================  =========================================================
Unit                    Contents
======================  =========================================================
Front end               Ingress register, request queue, slot counter, ready
Descriptor crossbar     Eight bank arbiters, request crossbar, row return
Descriptor bank         ``fakeram_256x128`` behind its wrapper
Check unit              Parity, valid, permission, bounds, page crossing, base add
Stage-2 queue           Relocated requests waiting for a page bank
Page crossbar           Eight bank arbiters, second crossbar, result return
Page bank               ``fakeram7_64x256``, tag register, four-way compare
Back end                Tag queue, ordering buffer, output register
Maintenance             AHB-Lite slave (``hclk``), commit crossing, initialization
======================  =========================================================

4.2 Pipeline
------------

Every stage takes one cycle when uncontended. Edge ``e0`` is the edge at which
``req<p>_valid`` and ``req<p>_ready`` are both sampled high. The table gives
the register that each stage ends on.

=====  ===========================================================  =======
Stage  Work                                                          Ends at
=====  ===========================================================  =======
A      Request captured in the ingress register, then written         e1
       into the request queue
I      Queue head arbitrates for its descriptor bank. The grant       e2
       returns in the same cycle, and the request crossbar drives
       the bank's ``addr_in`` and ``ce_in`` pins directly.
D      Descriptor SRAM read. The row returns through the              e3
       descriptor crossbar to the port's check register.
C      Checks and the base add. Result written into the stage-2       e4
       queue.
Q      Queue head arbitrates for its page bank. The second            e5
       crossbar drives the bank's pins and its tag register.
P      Page SRAM read, four-way compare, parity and multiple hit.     e6
       Result in the bank's result register.
R      Result returns through the return crossbar and is merged       e7
       with the port's status into the ordering buffer.
O      Ordering-buffer head moves to the output register.             e8
=====  ===========================================================  =======

The latency ``L`` is the number of ``clk`` edges from the edge that accepts a
request to the first edge after which ``rsp<p>_valid`` is high for it. With
no contention ``L`` is 8 from every descriptor bank and every page bank,
because every bank is reached through the same registers.

Each port issues in request order at stage I and again at stage Q, and every
bank has a fixed read latency. Results therefore reach a port's ordering
buffer in request order, and the ordering buffer is a first-in first-out
queue of ``ORDER_DEPTH`` entries. Stage I and stage Q never look past a
blocked head.

4.3 Arbitration
---------------

Each bank has its own arbiter. A maintenance write to a bank takes that bank
in the cycle it is requested and blocks every port. Otherwise the requesting
ports are served round robin: the port granted last has the lowest priority
in the next cycle in which the bank is requested. A port that loses keeps its
head request and asks again in the next cycle.

4.4 Slots and back-pressure
---------------------------

A result slot is taken at acceptance and returned when the result is
delivered (``rsp<p>_valid`` and ``rsp<p>_ready`` sampled high at edge
``t``). The delivery is registered in the east strip at ``t`` and updates the
slot counter in the west strip at ``t+1``. ``req<p>_ready`` is a register
output, set at ``t+1`` when a slot is free, so a returned slot can accept a
new request at ``t+2``. The request queue and the stage-2 queue have
``ORDER_DEPTH`` entries each and can never overflow. Back-pressure therefore
acts only at acceptance. ``req<p>_ready`` is low while the core is in reset or
initializing.

4.5 Model-checked rules
-----------------------

The ordering rules of sections 4.2 to 4.4 were checked with a Murphi model of
two ports, two descriptor banks and two page banks at a depth of two
(Kahayan-CTU protocol models, sections 2 and 5). It found no loss,
duplication, reordering, overflow or deadlock. The points below were settled
while writing it, and the RTL follows them.

- ``req<p>_ready`` is loaded from the next value of the slot counter, so it
  falls at the edge that accepts the request taking the last slot.
- A request faulted before the page lookup leaves the stage-2 queue without
  asking for a page bank, and its status travels through the Q and P
  registers of the port's status pipeline like every other.
- A maintenance write takes its bank for one cycle and does not move the
  round-robin pointer. Port 0 is first after reset.
- A result spends at least one cycle in the ordering buffer. The output
  register loads the buffer head when it is empty or delivering at that edge.

The commit crossing of section 5.2, both resets and the initialization were
checked with a second model that follows the RTL edge by edge (Kahayan-CTU
protocol models, sections 3 and 4). It checks that a commit is written with
its own data, at most once per initialization, never while the
initialization level is set or changes, and only while commit busy is set.
For a commit that meets a core reset it checks the rule of section 5.4,
including that a started bank write is finished at the reset edge and that
the reset leaves the level set. Busy is held to at most 11 ``hclk`` cycles
once both resets are released and the core is ready, which also bounds a
commit performed after an initialization. Every check holds with the core
reset from the synchronizer. With the core reset from the pin, the model
finds the single-edge reset of section 5.4.

5 Maintenance
=============

5.1 Commits
-----------

Descriptors and page entries are written through the AHB-Lite slave (see the
interface description for the registers). Software writes the staging words
and then the commit register, which names the bank type, the bank and the
row. A descriptor commit writes words 0 to 3 as the row, and a page commit
words 0 to 7. Hardware replaces bit 127 of a descriptor, and bit 63 of each
page entry, with the even parity of the other bits, inverted where the
parity-inject bit of that bank type was set when the commit was written.
There is no read path from the banks.

5.2 Commit crossing
-------------------

A commit crosses from ``hclk`` to ``clk`` by a four-phase level handshake.
The request level enters ``clk`` through two flops. When the core sees the
request, the initialization is done and no commit is active, it writes the
row in one bank cycle and raises the acknowledge level. The acknowledge
returns to ``hclk`` through two flops, the request falls, and the core lowers
the acknowledge after it sees the request low. Commit busy is the request
level, or the synchronized acknowledge, or a commit write in its data phase,
or the settling count after an AHB reset (section 5.4).

The staging words, the commit fields and the sampled inject bit are written
only while the handshake is idle, take no reset, and drive the SRAM write
data pins through the parity generator. Their paths into ``clk`` are bounded
by one core period with the hold check cut, because they are stable whenever
a bank samples them.

A commit takes effect for every request accepted after commit busy is seen
clear in the status register. A request accepted before that may return
either the old or the new row. A row is written in one SRAM write, so a
request never sees a mix of two rows.

5.3 Initialization
------------------

After the core reset is released, the core writes every row of all 16 banks
in 256 cycles (page banks take row ``n mod 64``). The write data of every bank
is forced to zero while the initialization level is set, so that each row
reads as invalid with correct parity whatever the staging words hold. The
level rises at the first edge of the core reset that samples no bank write
enable, and falls one cycle after the last initialization write. At both
changes of the level no bank is written, so the hold check from the level to
the write data pins is cut. An RTL assertion, carried by every bench run,
checks that no bank write is sampled at an edge where the level changes, and
the commit model checks the same rule (section 4.5).

5.4 Resets
----------

``rst_n`` resets the core alone. It enters a two-flop synchronizer with
asynchronous assertion and synchronous release (not scanned), followed by one
ordinary ``clk`` flop that drives every synchronous reset of the core, so that
both the assertion and the release are timed. In ``shift`` mode
(``test_mode`` = 1) the core reset comes from the ``rst_n`` pin. Every core
flop that needs a reset resets synchronously. Core ready is the
initialization-done flop gated by the ``rst_n`` pin, so it falls when
``rst_n`` is asserted even with ``clk`` stopped, and crosses into ``hclk``
through two flops.

A core reset alone empties every queue and pipeline, drops results in flight
without delivering them, holds ``req<p>_ready`` and ``rsp<p>_valid`` low, and
restarts the initialization. The retiming flop takes the asserted reset at
the first ``clk`` edge after ``rst_n`` falls, and the core's flops reset at
the second. The ports do not wait for these edges: ``req<p>_ready`` and
``rsp<p>_valid`` are each gated by the ``rst_n`` level and by the second
stage of the synchronizer, which ``rst_n`` clears asynchronously, so they
fall when ``rst_n`` falls and no transfer is accepted or offered at any edge
from then on. A request that
the front end takes in those cycles, with the port already closed, and the
result register's contents are cleared by the core reset before they can
reach a port. Release stays synchronous, and both stay low until the
initialization ends.
Core ready in ``STATUS`` also falls with the ``rst_n`` pin itself.

A core reset never drops or splits a commit write. A bank write whose enable
is set when the reset reaches the core flops is sampled at that edge with its
own data, and the initialization level rises at the next edge. A commit that
the core has not acknowledged by then keeps its request high through the
reset, unless an AHB reset cancels it, and is performed after the
initialization with commit busy set until then. A commit that the core has
acknowledged was written before the reset, and the initialization erases its
row like every other. If ``hclk`` still sees the acknowledge, busy clears
during the core reset or the initialization. If it misses it, the commit is
performed again after the initialization. Busy therefore never clears after
an initialization that erased the commit's row, unless the row has been
written again or an AHB reset has cancelled the commit. This needs ``hclk``
running from the fall of ``rst_n`` until the initialization ends. ``hclk``
may otherwise stop at any time, and a commit waits for it.

``STATUS`` keeps no record of a core reset. Core ready reads clear only
until the initialization ends and can still read set in the read at which
busy clears, so software learns of a core reset from the system that drives
``rst_n``, and then rewrites every row.

With ``test_mode`` high the core reset follows the pin and can last a single
``clk`` edge. If that edge samples a commit write, the initialization level
stays low, the core leaves reset without an initialization, and the rows
keep their contents. The initialization after a test-mode reset is therefore
guaranteed only when ``rst_n`` stays low for at least two ``clk`` edges.

``ahb_hresetn`` may be asserted at any time, with or without ``hclk``. Its
release is synchronous to ``hclk`` and timed with the AHB budget, so the
slave answers a transfer in the first cycle after release. It resets
the AHB state, the control register (inject bits off), the request level and
the acknowledge synchronizer, and starts a settling count of eight ``hclk``
cycles during which commit busy stays set. The count covers a request that
the core sampled just before the reset, whose acknowledge then returns and
keeps busy set until the core has finished. The staging words and the commit
fields keep their values and are not written while ``ahb_hresetn`` is low.
An AHB reset therefore either lets a commit already taken by the core finish
with its own data, or cancels it before the core has taken it. It never makes
the core write a row with other data. A clock stop of ``clk`` during an AHB
reset with a commit in flight is outside this guarantee.

In release 2.0 each level of the commit handshake leaves its domain only
once that domain's reset has acted, whether or not its clock has run. The
request reaches the core only while ``ahb_hresetn`` is high. An AHB reset
therefore withdraws it at once, even with ``hclk`` stopped, and a request
flop that keeps its power-up value until ``hclk`` runs is never taken as a
commit. The acknowledge reaches ``hclk`` only while the port enable and the
retiming flop of the core reset are set. It falls with ``rst_n``, reads
clear while ``clk`` has not run since power-up, and is let through again one
edge after the core reset has cleared it, so that no pulse crosses when both
change. For this the AHB reset must be asserted from power-up and sampled
low by at least two ``hclk`` edges before its release. Core ready is gated
by the ``rst_n`` pin alone and may read either value between a rise of
``rst_n`` and the second ``clk`` edge after its fall (at power-up, before
``clk`` has run). A ``COMMIT`` taken then is performed after the
initialization.

Releases 1.0 to 1.3 take the request and acknowledge flops across without
these gates. When ``hclk`` first runs with ``ahb_hresetn`` low only after
the core's initialization has ended, the core can take the request flop's
power-up value as a commit and write one row with the power-up contents of
the staging words and commit fields. With ``clk`` stopped and ``rst_n`` low
from power-up, the acknowledge flop's power-up value can hold commit busy
set after an AHB reset until ``clk`` runs.

6 Test and clock gating
=======================

Scan is full scan with ``SDFH*`` cells, swapped in after the floorplan and
stitched by location after a first global placement. Chains 0 to 18 hold
``clk`` flops, enter on the west edge and leave on the east edge. Chain 19
holds the ``hclk`` flops and uses the north edge. Each chain holds at most
1,000 flops. The two flops of each synchronizer sit next to each other in
their chain, and no chain ends on a first stage. The reset synchronizer's
two flops and the SRAMs are not scanned.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a wrapper, on the
request-queue, stage-2 queue, ordering-buffer and tag-queue entries and on
the staging words, with the test enable tied to ``scan_en``. A gate's enable
includes its domain's reset exactly where the registers behind it have a
reset. Registers that face ports, and the SRAM clock pins, are never gated.

7 Throughput and sizing
=======================

A slot is held from acceptance at ``e0`` to the edge at which it can accept
again, which is ``L + 3`` edges later with outputs always ready (delivery at
``e9``, counter at ``e10``, next acceptance at ``e11``). The conflict-free
ceiling per port is therefore ``ORDER_DEPTH / 11``. Bank conflicts at stages I
and Q add waits. The reference model's cycle mode has this stage count, slot
return and arbitration, and gives the sustained rate on uniformly random
indexes and offsets for each depth. Its figures (bench run ``model``) are
listed below with the cell count of a synthesis at each depth.

=====  ===================  ==============  =====================  ==================
Depth  Sustained per cycle  Ceiling (x/11)  Cells after synthesis  Cell area (um2)
=====  ===================  ==============  =====================  ==================
6      2.103                2.182           --                     --
7      2.410                2.545           --                     --
8      2.677                2.909           28,083                 4,511
12     3.149                4.364           33,725                 5,802
16     3.206                5.818           39,057                 7,103
=====  ===================  ==============  =====================  ==================

The smallest depth that reaches 2.625 translations per cycle (2.5 with 5%
margin) is 8. Among the depths from 8 to 16, the one nearest 50,000 cells is
16. Its synthesis gives 39,057 cells, and its routed design, with scan, the
clock trees, hold and port buffers and taps, has 49,860. So ``ORDER_DEPTH`` is
16. Each further four entries per port add about 5,500 cells, and the
sustained rate is within 1% of its limit from depth 14 on, because bank
conflicts and not slots then bind. The bench's workload run measures 3.219
translations per cycle at depth 16. In that run every request port is valid
in every cycle and every result port is ready. Indexes are uniformly random
over all 2,048 descriptors, offsets below 32 MiB, lengths 0 to 255 bytes and
operations random. Every descriptor is valid with every permission, and every
page row is filled in all four ways, so that lookups hit.

8 Floorplan
===========

The floorplan follows the data from west to east: front ends, descriptor
banks, check units and stage-2 queues, page banks, back ends. The core
height is set first to at least 182 um, so that two 84 um descriptor banks
sit flush with the north and south edges with a mid channel of at least
10 um. The width follows from 46% utilization of the standard cells over the
area that macros and halos leave free, with the aspect near 1.4:1. Every
macro's pin edge faces a logic channel. The derivation and the placed figures
are in the floorplan section of the flow documentation.

9 Constraints
=============

The constraints are given by mode and follow the specification's limits. Both
modes run the corners SS, TT and FF with 5% derates on cells and nets and 10%
on the typical-only SRAM views.

===============  ======  ===========  ============
Ports            Mode    Input delay  Output delay
===============  ======  ===========  ============
``req*``         func    420 ps       420 ps
``rsp*``         func    470 ps       470 ps
``ahb_*``        func    1.0 ns       1.0 ns
``scan_*``       both    20%          20%
All others       shift   20%          20%
===============  ======  ===========  ============

The crossing paths (request level, acknowledge, core ready, staging words,
commit fields) and ``rst_n`` are bounded by one core period with
``set_max_delay -ignore_clock_latency``, and their hold checks are cut. In
release 2.0 the paths from the core reset's second synchronizer stage,
retiming flop and ``rst_n`` to the acknowledge synchronizer are bounded the
same way. The path from ``ahb_hresetn`` to the request synchronizer is cut,
because its input delay alone exceeds the bound and the level it carries
stays for at least two ``hclk`` edges.

10 Speed grade of release 2.0
=============================

Release 2.0 is the 1,200 MHz speed grade of the 1.3 function, for the
DPU's faster bin, and a drop-in for the cluster in place of release 1.3.
Its RTL is that of 1.3 (the frozen RTL with ECO 1 and ECO 3) with the
reset gates of the commit crossing (section 5.4), and its layout is new: every mask from the base layers to M7 is drawn again, while
the top's power straps (M8, V8, M9, V9) stay. Releases 1.0 to 1.3 stay as
released and are still built from the same checkout.

==============================  =====================  =======================
Item                            1.06 GHz (1.0 to 1.3)  1,200 MHz (2.0)
==============================  =====================  =======================
Core clock ``clk``, period      943 ps                 830 ps (limit 833 ps)
Uncertainty, setup and hold     28 ps, 8 ps            28 ps, 8 ps
Request ports ``req*``, budget  420 ps                 371 ps
Result ports ``rsp*``, budget   470 ps                 415 ps
AHB-Lite ``ahb_*``              1.0 ns at 400 MHz      1.0 ns at 400 MHz
Scan shift                      100 MHz                100 MHz
Crossings, ``rst_n`` bound      943 ps                 830 ps
Latency, request to result      8 cycles, 7.54 ns      8 cycles, 6.64 ns
==============================  =====================  =======================

The port budgets keep each edge's share of the period (420 and 470 ps of
943 ps), so that the cluster's side of each port scales with the clock. The
core period is 830 ps, 3 ps inside the limit, so that the phase between
``clk`` and the 400 MHz ``hclk`` moves by 10 ps in each fabric cycle
(three core periods are 2,490 ps against 2,500 ps) and sweeps the whole core
period in about 83 fabric cycles. At exactly 833 ps it would move by 1 ps a
cycle, and the AHB runs of the bench, whose commits lie some 20 to 25 fabric
cycles apart, would see only about 300 ps of the phase. The block needs no
phase relation between its clocks: every crossing is synchronized
(section 5.2).

What stays the same for the cluster: the outline, the pins and their order,
the M8 and M9 power straps that the top joins, the ports and their
protocols, the register map, the reset and initialization behaviour counted
in ``clk`` edges, and the cycle behaviour: 8 cycles from request to result
from every bank and port, one request per cycle per port, and the same
throughput per cycle. What changes: the clock and the port budgets above,
the latency in ns, the power, which grows with the clock, and the timing
views of the hand-off package, which are those of the 2.0 layout. The
constraints of each grade are the mode files with the grade's figures
(``kahayan_ctu.grade.sdc`` for 1.06 GHz, ``kahayan_ctu_1200.grade.sdc`` for
1,200 MHz).
