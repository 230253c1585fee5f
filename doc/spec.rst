===========================
Morpeth-HRS Specification
===========================

1 Design
========

Morpeth-HRS is the switching and endpoint-recovery core of an eight-port
leaf switch for a scale-up accelerator fabric. Each port has a port slice
that takes one 256-bit flit with a 16-bit sideband per cycle from its MAC,
looks up the destination endpoint in a routing table, stamps the flit with
that endpoint's epoch and queues it by output and traffic class. A central
8x8 crossbar carries each flit to the destination slice, which hands it to
its own MAC. The top level holds the crossbar, the allocator, the APB4
registers and the recovery sequencer. The sequencer contains a failed
endpoint, removes its stale traffic from the core and readmits it.

The kit is ASAP7 and the core clock is 1.125 GHz (888.9 ps). The slice is
hardened once and placed eight times, so the hierarchy has two levels. The
levels are listed below with the names that sign-off uses.

=========== ========== ============================ ============= ============
Level       Module     Instances                    Planned cells Macros
=========== ========== ============================ ============= ============
Port slice  hrs_slice  u_slice_0 to u_slice_7       22,000        7
Top         hrs_top    1                            20,000        8 slices
=========== ========== ============================ ============= ============

The sizes below are fixed in ``hrs_pkg``.

=================== ======= ==============================================
Parameter           Value   Meaning
=================== ======= ==============================================
NUM_PORTS           8       ports, slices and crossbar outputs
NUM_TC              2       traffic classes (1 to 4 allowed)
NUM_QUEUES          16      queues per slice, ``q = port * NUM_TC + tc``
NUM_CELLS           256     cells per slice, four banks of 64
RX_CREDITS          16      receive credits outstanding at a MAC
TX_CREDITS          16      entries of a MAC transmit buffer
NUM_SLOTS           4       recovery slots
endpoints           1,024   10-bit endpoint number
epochs              16      4-bit epoch, counted modulo 16
SCAN_CHAINS (K)     64      scan chains of the core clock
=================== ======= ==============================================

``NUM_TC`` moves the slice's size the most. It is set once, after the first
synthesis, to the value within 1 to 4 whose slice cell count comes nearest
22,000, and the slice's instantiation never overrides it. A traffic class
value at or above ``NUM_TC`` is treated as ``NUM_TC - 1``.

2 Clocks, Modes and Resets
==========================

The design has two clocks and two resets, listed below.

=============== ======== =============================== ============ ===========================
Name            Kind     Function mode                   Shift mode   Domain
=============== ======== =============================== ============ ===========================
``clk``         clock    888.9 ps                        10 ns        core, both levels
``apb_pclk``    clock    10 ns, asynchronous to ``clk``  10 ns        APB bridge, top only
``rst_n``       reset    low active, see below           bypassed     core
``apb_presetn`` reset    low active, see below           bypassed     APB bridge
=============== ======== =============================== ============ ===========================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and every clock runs at 10 ns. Setup uncertainty is
25 ps and hold uncertainty 8 ps in both modes. Timing holds at SS (0.63 V,
100 C) with 5% OCV, and hold is also met at FF. No port is on a divided
clock.

Each reset is asserted asynchronously at its top pin and released through a
two-flop reset synchronizer of its own domain, which ``test_mode`` bypasses.
These two synchronizers are the only flops with an asynchronous reset and
the only flops that are not scanned, because no ASAP7 scan flop has an
asynchronous reset. Every other flop has a synchronous reset or none (wide
data registers have none). The slice's ``rst_n`` pin takes the top's
synchronized core reset, so the slice treats it as synchronous. It is
registered in one flop at the pin (bypassed by ``test_mode``) and spread
through registered copies, so neither the pin nor the fan-out is timed in a
fraction of a cycle. Because the resets act on clock edges, ``clk`` must run
while ``rst_n`` is low, and ``rst_n`` must stay low for at least 16 ``clk``
cycles. ``apb_presetn`` must stay low for at least 4 ``apb_pclk`` cycles.

What each reset does alone is described in section 10.

3 Port Slice
============

3.1 Units
---------

The slice units are listed below in pipeline order.

================= =============================================================
Unit              Function
================= =============================================================
``ingress``       MAC receive register, holding buffer, lookup, epoch stamp,
                  drop of flits without a valid and admitted route, credits
``route_table``   routing table wrapper, lookup port and table operations,
                  reset walk
``cell_alloc``    free cells per bank, bank and cell choice
``cell_buffer``   four data banks, write and read steering
``voq``           head, tail, count and tail descriptor of each queue
``dequeue``       one-cycle pointer chase, cell free, drop bit, marker return
``reclaim_sweep`` mark bits, sweep of both descriptor memories
``egress``        crossbar receive register, stale check, MAC transmit
                  register, transmit credit return
================= =============================================================

3.2 Flits
---------

A MAC flit is 256 data bits and a 16-bit sideband. The sideband fields are
given below. The MAC drives the epoch field as 0, and ingress replaces it
with the epoch of the route, so the stamped epoch reaches the destination
MAC. A crossbar port carries 272 bits (data and stamped sideband) with a
valid bit and a drop bit.

============ ======== ================================================
Bits         Field    Use
============ ======== ================================================
[15:12]      epoch    stamped by ingress from the routing entry
[11:10]      tc       traffic class
[9:0]        endpoint destination endpoint
============ ======== ================================================

3.3 Memories
------------

Each slice holds seven macros, each behind a wrapper with a simulation model
of the project's own. The instance names are fixed, and the macro inside
each wrapper is ``u_macro``.

============================ ================== ========= ====================== ===============
Instance                     Macro              Words     Use                    Wrapper
============================ ================== ========= ====================== ===============
``u_bank_0`` to ``u_bank_3`` fakeram7_64x256    64 x 256  cell data, 64 cells    ``sram_64x256``
``u_route``                  fakeram_256x64     256 x 64  routing table          ``sram_256x64``
``u_desc_0``, ``u_desc_1``   fakeregfile_128x64 128 x 64  descriptors, 1R1W      ``regfile_128x64``
============================ ================== ========= ====================== ===============

A cell index has 8 bits. Bits [7:6] select the bank, bit 7 selects the
descriptor memory (``u_desc_0`` serves banks 0 and 1) and bits [6:0] address
the descriptor word. Every read is synchronous. The address is sampled at a
rising edge, the data is valid about 220 ps later and holds until the next
read. A read and a write of one word at the same edge return the old word,
and the design bypasses where that matters. Both clock pins of a register
file take ``clk``.

3.4 Routing Table
-----------------

The routing table holds 1,024 entries of 16 bits, four to a 64-bit word.
Word ``w`` holds endpoints ``4w`` to ``4w+3``, and entry ``e[1:0]`` of a word
sits at bits ``[16*e[1:0] +: 16]``. The entry fields are given below.

======= ========= ====================================================
Bits    Field     Meaning
======= ========= ====================================================
[15]    valid     the endpoint has a route
[14:12] port      output port
[11:8]  epoch     current epoch of the endpoint
[7]     admitted  the endpoint may receive traffic
[6:0]   zero      unused
======= ========= ====================================================

A flit is accepted only if its entry is valid and admitted. It is stamped
with the entry's epoch and queued at ``q = port * NUM_TC + min(tc,
NUM_TC - 1)``. Any other flit is dropped at ingress, uses no cell and pulses
``sts_rx_drop``.

The top changes the table through operations, one at a time per slice. Each
operation is a read-modify-write of one word, so the other three entries of
the word are written back unchanged. The operations are listed below.

=============== =====================================================
Operation       Effect on the entry
=============== =====================================================
``TBL_READ``    none (the entry is returned)
``TBL_ROUTE``   valid, port and admitted from the top, epoch kept
``TBL_CONTAIN`` epoch advances by 1 modulo 16, admitted cleared
``TBL_ADMIT``   admitted set
=============== =====================================================

For a route write the top supplies ``admitted`` as 0 while the endpoint holds
a recovery slot or waits for readmission, and 1 otherwise. Every table sees
the same operations in the same order, so all eight tables hold the same
epoch for an endpoint.

The table macro has one port. Ingress therefore has a two-entry holding
buffer between the receive register and the lookup, bypassed when empty. A
pending operation takes the port, for a read cycle and then a write cycle,
as soon as the holding buffer is empty. Flits that arrive during those two
cycles wait in the buffer and are looked up after the write, so they see the
new entry. While an operation is pending and the buffer is not empty, no
receive credit is issued, so the buffer empties at the latest when the MAC
has used its credits. An operation never waits for an idle MAC to use its
credits.

3.5 Receive Credits and Cells
-----------------------------

The slice issues receive credits to its MAC as one-cycle pulses on
``mac_rx_credit``, at most one a cycle. A credit is issued only when all of
these hold:

* ``mac_core_ready`` is high, and no operation is pending with a non-empty
  holding buffer.
* Fewer than 16 credits are outstanding (issued, flit not yet received).
* The outstanding credits, plus the flits received but not yet written
  (receive register, holding buffer and lookup), plus one, do not exceed
  the free cells outside the bank that has the most free cells.

The third rule guarantees a writable cell to every flit sent on a credit.
The data banks have one port, and a granted read cannot wait because the
crossbar selects are timed to it. The free cells outside the bank with
the most free cells are never more than those outside whichever bank is read
in a flit's write cycle. A flit that arrives without an outstanding credit is a
MAC error, which the slice ignores.

The write goes to the bank with the most free cells among the banks not
being read in that cycle (lowest index on a tie), and to the lowest free
cell in it. A dropped flit gives back its place without using a cell. A
dequeued cell, normal or stale, is free again from the cycle after its
read.

3.6 Queues and Descriptors
--------------------------

Each queue keeps its head cell, tail cell, count (0 to 256) and tail
descriptor in flops. The rest of its linked list is in the descriptor
memories. The descriptor word is given below.

========= ========== ======================================================
Bits      Field      Meaning
========= ========== ======================================================
[7:0]     next       next cell of the queue
[23:8]    sideband   stamped sideband of the cell's flit
[27:24]   marker     drain marker bits, one per recovery slot
[63:28]   zero       unused
========= ========== ======================================================

In the write cycle of an enqueue the data goes to its bank. If the queue was
not empty, the old tail's descriptor (tail flops with ``next`` set to the new
cell) is written to its descriptor memory, and the new cell's descriptor goes
to the tail flops. Every enqueue therefore makes exactly one descriptor write,
and the list never needs a second write to the old tail.

A dequeue reads the head cell's bank and its descriptor. The descriptor comes
from memory, or from the tail flops when the head is the tail. The next head
is the descriptor's ``next``, or, when the head is the tail and a cell is
enqueued to the same queue in that cycle, the new cell. When the same queue
is dequeued again in the next cycle, its address comes straight from this
descriptor. This is the one-cycle pointer chase (memory output, descriptor
select, next-address mux, memory address). The stale decision is not part of
it, because it uses the cell's mark bit and runs beside the chase.

Each queue reports ``min(3, count)`` to the allocator on ``alloc_count``. The
count changes one cycle after an enqueue's write and one cycle after the
slice grant register, and the report is loaded at the same edge as the
count.

3.7 Egress
----------

A flit from the crossbar passes the crossbar receive register, the stale
check register and the MAC transmit register. It is discarded if its drop
bit is set, if it is stale (a valid recovery slot has its endpoint and a
different epoch), if the port's link fault is raised, or if
``ctl_tx_enable`` is low. A discard of a drop-bit or stale flit while the
output is enabled returns the transmit credit that its grant spent and
pulses ``sts_tx_drop``. Discards while the output is disabled return
nothing. ``alloc_tx_credit`` carries the registered ``mac_tx_credit`` plus
such a returned credit (0 to 2 a cycle). ``sts_link_up`` is the inverted
``mac_link_fault`` after two flops.

3.8 Reclaim Sweep and Marks
---------------------------

Each cell has a mark bit in flops. The sweep sets it, and allocating the cell
clears it. The sweep judges a cell in the cycle after its read and never marks
a cell that is free in that cycle, so a set and an allocation's clear never
fall on one cell at one edge. Dequeue of a
marked cell frees the cell and still sends the flit on the crossbar with
``xbar_tx_drop`` set, so the destination egress discards it and returns the
transmit credit that the allocator spent. ``sts_stale_free`` pulses for it.

``ctl_sweep_start`` resets the sweep's word counter. While any sweep runs, the
top sends ``ctl_sweep_slot`` every fourth cycle, timed like a grant, and
grants nothing to any slice in those cycles. In each slot the sweep reads word
``i`` of both descriptor memories (cells ``i`` and ``128 + i``) and judges
each cell as follows:

* A free cell is skipped.
* For a cell that is the tail of a queue, the tail flops are compared.
* For a cell whose descriptor is written at the edge of the read, the
  written value is compared.
* Otherwise the memory word is compared.

A cell is stale, and is marked, when some valid slot has its endpoint and a
different epoch. ``sts_sweep_busy`` is high from the cycle after the start
until the mark of word 127 is written.

3.9 Drain Markers
-----------------

``ctl_marker_place[s]`` sets marker bit ``s`` in the tail descriptor of every
queue that holds a cell, and sets ``pending[q][s]`` for it. An empty queue
takes no marker. A dequeue of a cell that carries bit ``s`` clears
``pending[q][s]``. Between these rules, ``pending[q][s]`` is set exactly while
a cell of queue ``q`` carries bit ``s``, including when a placement, an
enqueue and a dequeue of the queue fall in one cycle.
``sts_marker_pending[s]`` is the registered OR of ``pending[q][s]`` over the
queues, and ``alloc_drain[q]`` is the OR of ``pending[q][s]`` over the slots.

4 Top Level
===========

4.1 Crossbar
------------

The crossbar is eight 8:1 AND-OR multiplexers of 274 bits (valid, drop and
272 data bits) with one-hot selects, in the middle of the spine. It has no
register on the data path. The source slice's crossbar transmit register and
the destination slice's receive register bound the cycle. The selects come
from the grant pipeline, which delays the top grant register by three cycles
to line up with the data.

4.2 Allocator
-------------

The allocator is a separable round-robin allocator, input first, that makes
one match per cycle over the ``8 x 8 x NUM_TC`` queues. In stage 1 each source
slice picks one eligible queue of its 16. In stage 2 each output picks one of
the sources that chose it. A queue is eligible when all of these hold:

* Its ``alloc_count`` exceeds the grants to it registered in the last two
  cycles, which are still in flight.
* Its output's transmit counter is above zero, or the output is down.
* The cycle is not a sweep slot.

While a drain is pending anywhere, both stages prefer queues with
``alloc_drain`` set, and sources that hold such queues. The in-flight rule
closes the three-cycle loop from count to grant and back, so no grant reaches
an empty queue.

4.3 Transmit Credits and Output States
--------------------------------------

The allocator keeps a transmit credit counter (0 to 16) for each output. A
grant to an output that is up takes one credit, and ``alloc_tx_credit`` of the
output's slice adds 0 to 2. Each output is in one of three states, given
below.

========= ===================================== ======= ================== ===================
State     Entered when                          Counter Grants             ``ctl_tx_enable``
========= ===================================== ======= ================== ===================
DOWN      link down or slice not ready          0       without credit     0, returns ignored
FLUSH     ``sts_link_up`` rises                 0       none, 8 cycles     0
UP        FLUSH ends                            16      with credit        1
========= ===================================== ======= ================== ===================

A link fault or a slice that is not ready moves the output to DOWN at once.
While down, the output's queues keep draining and egress discards what
arrives. The eight cycles of FLUSH let the flits granted while down leave
egress before the counter is loaded. Readmission never changes a counter.

4.4 Recovery Sequencer
----------------------

The sequencer has four slots, each holding a busy bit, an endpoint, an epoch
and a step. Containment, its steps and readmission are described in section
12. The slot contents go to every slice on ``ctl_slot_*`` from the end of the
slot's table update until the slot is freed.

The table operations of all slices are issued by one arbiter, one at a time.
It serves sequencer updates first, then readmissions, then APB route
accesses. A broadcast goes to all eight slices, and the next operation waits
for every ``sts_tbl_done``.

4.5 APB Bridge and Registers
----------------------------

The APB4 slave has a 12-bit byte address and 32-bit data in the ``apb_pclk``
domain. ``PSTRB`` and ``PPROT`` are ignored. Every register is held in the core
domain. The APB side holds the address, direction and write data, and raises a
request level. The core side sees the request through two flops, samples the
held fields, performs the access, returns its read data and error in held
registers and raises an acknowledge. The APB side sees the acknowledge through
two flops, completes the transfer and drops the request, and the core side
then drops the acknowledge.

An access completes with ``PSLVERR`` at once, without a request, while the
synchronized core-ready flag is low (core in reset or in its table walk). The
core side takes no request while it is not ready. The held request fields
change only when a new request starts, and the core side's read data and
error registers have no reset, so an access that was acknowledged just before
a core reset completes with the data it read. ``apb_irq`` is the OR of the
enabled interrupt status bits, synchronized into ``apb_pclk`` and driven from
an ``apb_pclk`` flop. The register map is in the interface specification.

5 Normal Operation
==================

5.1 First-Flit Pipeline
-----------------------

A flit takes 11 cycles from the MAC receive pin of one slice to the MAC
transmit pin of another when nothing contends. The limit is 13. The stages
are listed below, each ending at the rising edge named in the last column.

===== ================================================================ ========== ======
Cycle Stage                                                            Level      Edge
===== ================================================================ ========== ======
1     MAC receive register                                             slice      E1
2     routing table read (address from the receive register)           slice      E2
3     entry select, stamp, cell choice, bank and descriptor write,     slice      E3
      queue update
4     queue request register (count, ``alloc_count``)                  slice      E4
5     allocation, top grant register                                   top        E5
6     slice grant register                                             slice      E6
7     head address to the bank and descriptor memory                   slice      E7
8     crossbar transmit register                                       slice      E8
9     crossbar, destination crossbar receive register                  top, slice E9
10    stale check register                                             slice      E10
11    MAC transmit register                                            slice      E11
===== ================================================================ ========== ======

The figure ``first_flit_cycles`` counts from the edge that samples
``mac_rx_valid`` at the source pin to the edge at which ``mac_tx_valid`` is
seen at the destination pin. One of the two spare cycles is held for a
request register at the top's side of the allocator, which is added only if
placed timing needs it (12 cycles).

5.2 Line Rate
-------------

Each port moves one flit a cycle in each direction, 256 bits at 1.125 GHz or
288 Gb/s. The allocator makes up to eight grants a cycle, one per output and
one per source, so a permutation of sources to outputs runs at full rate once
the round robin has settled. The line-rate run is given in section 14.
During a sweep every slice loses one grant in four.

5.3 Credit Loops
----------------

The receive loop runs from the edge at which the slice issues a credit to
the edge at which it can issue that credit again. The MAC's share of it runs
from the edge at which the MAC samples the credit to the edge at which the
slice samples the flit, and the slice adds two edges (the credit flop and the
count update). With 16 credits the port runs at full rate while the loop is
at most 16 cycles, so the MAC's share may be up to 14 cycles.

The transmit loop is counted in the same way. A grant takes a credit at E5,
the flit reaches the MAC at E11, and the MAC samples it at E12. The slice
registers the MAC's credit pulse at ``E12 + m`` and sends it on
``alloc_tx_credit`` from ``E13 + m``. The top adds it to the counter at
``E14 + m``, and a grant registered at ``E15 + m`` can use it. The loop is
``10 + m`` cycles, so 16 credits sustain full rate while ``m`` is at most 6.

5.4 Pointer Chase
-----------------

The chase must close in one cycle because a queue can be granted in
consecutive cycles. The budget at SS is derived below. The macro figures rest
on a typical-only view and are estimates.

=========================================================== ==========
Item                                                        ps
=========================================================== ==========
clock period                                                888.9
setup uncertainty                                           -25
5% OCV on about 190 ps of slice clock latency, both sides   -19
descriptor read, 218 ps with a 10% derate                   -240
address setup of the register file                          -55
descriptor select and next-address mux, about four levels   -140
left for the wire between the memories, and margin          about 410
=========================================================== ==========

The two descriptor memories face each other in the middle of the slice with
the chase logic between them. The first estimate, with the stale compare in
the path, left about 290 ps. SLVT cells may be used on this path.

6 Floorplan
===========

6.1 Slice Outline
-----------------

The slice outline is planned at 54% utilization of macros and cells, at
1.6:1 with the long edge on the spine. It is derived below from the macro
sizes and the first estimate of the cell area, and is recomputed from the
first synthesis. The outline is fixed at RTL freeze (open).

============================================ ============
Item                                         Value
============================================ ============
four banks, 33.25 x 46.80 um each            6,224 um2
routing table, 16.72 x 42.00 um              702 um2
two descriptor memories, 8.36 x 33.60 um     562 um2
macros                                       7,488 um2
standard cells, first estimate               3,300 um2
core area at 54%                             19,980 um2
outline at 1.6:1                             179 x 112 um
============================================ ============

In the slice's own frame the spine edge is the south edge. Banks 0 and 1 are
stacked at the MAC end (x = 0) with their pins toward the center, and banks 2
and 3 at the crossbar end. The routing table sits beside the ingress logic at
the MAC end, and the two descriptor memories face each other in the center
with the dequeue logic between them. The slice routes on M1 to M6.

6.2 Slice Pins
--------------

Every pin of the slice is on M5 along the spine edge. The pin counts are
given below.

============================================== =======
Group                                          Pins
============================================== =======
``mac_rx_*`` (valid, data, sideband, credit)   274
``mac_tx_*`` (valid, data, sideband, credit)   274
``mac_link_fault``, ``mac_core_ready``         2
``xbar_tx_*`` and ``xbar_rx_*``                548
``alloc_*``                                    55
``ctl_*``                                      85
``sts_*``                                      27
scan and ``test_mode``                         130
``clk``, ``rst_n``                             2
total                                          1,397
============================================== =======

The wide interfaces (MAC, crossbar and allocator) take 1,151 pins. At two
tracks of M5 (96 nm) a pin, all 1,397 pins need 134 um of the 179 um edge.
From the MAC end they are placed in this order: ``mac_rx_*`` in byte-lane
order, ``mac_tx_*``, ``ctl_*``, ``sts_*`` and scan, ``clk`` at the center of
the edge, ``alloc_*``, then ``xbar_rx_*`` and ``xbar_tx_*`` in crossbar bit
order.

6.3 Top Placement
-----------------

The top is two rows of four slices about a horizontal spine. The bottom row
is mirrored about x, and the east columns about y, so that every slice has
its MAC pins toward its own MAC end and its crossbar pins toward the center.
The placements are given below as lower-left corners in the die frame.

======= ========== ========================== ==========================
Column  x (um)     North row (y = 257)        South row (y = 5)
======= ========== ========================== ==========================
0       5          ``u_slice_0``, R0          ``u_slice_1``, MX
1       194        ``u_slice_2``, R0          ``u_slice_3``, MX
2       383        ``u_slice_4``, MY          ``u_slice_5``, R180
3       572        ``u_slice_6``, MY          ``u_slice_7``, R180
======= ========== ========================== ==========================

The die width is 5 + 4 x 179 + 3 x 10 + 5 = 756 um, with 10 um channels
between columns and a 5 um edge. The height is 5 + 112 + 140 + 112 + 5 =
374 um, with the spine from y = 117 to y = 257. The crossbar and allocator
sit in the spine center, the sequencer beside them and the APB bridge at the
west end. The MACs sit at the spine's west end (ports 0 to 3) and east end
(ports 4 to 7), beside the SerDes columns.

6.4 Spine Pins and Cut
----------------------

Across the spine's 140 um the horizontal layers M4 (48 nm pitch) and M6
(64 nm pitch) give 2,916 and 2,187 tracks, 5,103 in all. The top's pins at
each end of the spine are counted below.

==================================================== ========== ==========
Group                                                West end   East end
==================================================== ========== ==========
four MAC ports, 550 pins each                        2,200      2,200
APB (``apb_*``, ``apb_pclk``, ``apb_presetn``)       91         0
scan (``scan_*``, ``test_mode``)                     132        0
total                                                2,423      2,200
==================================================== ========== ==========

At the default spacing of two tracks only 2,551 positions exist, 95% full
at the west end. The pins are therefore placed at one-track spacing within
the spine's height, which fills 47% of the positions at the west end and
43% at the east end. ``clk`` enters on the north edge at x = 378.

The busiest vertical cut of the spine is at each face of the crossbar,
where the nets of four slices enter. They are counted below.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Nets across one crossbar face
     - Count
   * - crossbar, allocator and per-slice control, 632 a slice
     - 2,528
   * - broadcast control (``ctl_tbl_*`` fields, ``ctl_slot_*``, sweep and
       marker commands), shared by the slices
     - 83
   * - scan hops (chain input, top segment to slice 0, slice 2 to 4, slice 5
       to 3)
     - 256
   * - APB crossing to the core side
     - 80
   * - total, about
     - 2,950

About 2,950 nets on 5,103 tracks fill 58% of M4 and M6 at the cut. The MAC
buses run on M4 and M6 along the spine ends and do not reach the cut. The
figure is confirmed from the first global route of the top (open).

7 Clock and Timing Budgets
==========================

7.1 Clock Tree
--------------

The clock enters on the north edge at x = 378 and runs down the 10 um
channel between columns 1 and 2 on M7 to the root in the spine center
(x = 378, y = 187). From the root an H-tree, with vertical segments on M7 and
horizontal segments on M6, both at double width and double spacing, reaches
eight taps. Each tap is at the center of a slice's spine edge. A ninth
branch, with latency matched to the slices' mean register latency, clocks the
top's own registers. The tree's trunks and the MAC buses share the spine, so
the MAC buses keep to M4 and M6, and M7 is left to the clock and power where
they cross. Inside the slice, the SRAM clock pins are on an early branch.

7.2 Clock Budgets
-----------------

The clock targets and their budgets at SS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Figure
     - Target
     - Budget
   * - tap arrival spread
     - 20 ps
     - symmetric tree, identical tap loads
   * - skew, all registers flat
     - 100 ps
     - slice 50 ps, taps 20 ps, margin 30 ps, top registers balanced to
       the slice mean
   * - insertion delay
     - 595 ps
     - 370 ps pin to tap, 190 ps tap to register, margin 35 ps

7.3 Slice Ports and the Spine
-----------------------------

Every slice output is driven straight from a flop and every input reaches a
flop within a few gates. The slice port budgets, in every one of the eight
placements, are 150 ps from the mean clock arrival to an output pin and
120 ps from an input pin to the capture setup. A slice output must not
change earlier than 30 ps after the clock. The path from one slice's flop
through the top to another slice's flop (allocation requests and grants, the
crossbar) leaves the top the time derived below.

========================================================= ==========
Item                                                      ps
========================================================= ==========
clock period                                              888.9
slice output budget                                       -150
slice input budget                                        -120
setup uncertainty                                         -25
5% OCV on about 430 ps of unshared latency, both sides    -43
tap arrival spread                                        -20
left for the top's wire, crossbar and allocator           about 530
========================================================= ==========

About 165 ps of the insertion delay, from the pin to the root, is shared by
every pair of slices, which leaves about 430 ps unshared on each side. The
crossbar repeaters and the allocator use LVT cells. For hold at FF, the top's
slice-to-slice paths must cover the hold uncertainty, the tap spread and the
OCV on the unshared latency, less the 30 ps that the slice guarantees. Hold
buffers that the top adds count against the hold-buffer share.

7.4 MAC and APB Ports
---------------------

The MAC ports have 356 ps of outside delay for input and output, referenced
to the mean clock arrival of the core's registers. An input therefore has
888.9 - 356 - 25 = 508 ps from the top pin to the slice's capture, of which
the slice takes 120 ps. An output has the same 508 ps from the slice's
transmit flop to the top pin, of which the slice takes 150 ps. The APB ports
have 5 ns of outside delay against ``apb_pclk``, and in ``shift`` every port
has 5 ns.

8 Power
=======

The slices use M1 to M6, with rails on M1 and M2 and straps on M5 and M6,
and their supply pins are M6 straps. The top adds M7 straps that reach the
slices' M6 pins, and M8 and M9 carry the power mesh. The static IR-drop limit
of 2% per rail is shared between the levels, because their drops add. The
slice takes 0.5% and the top 1.5%. At 0.63 V these are 3.2 mV and 9.5 mV.
The macro power is 6 mW for each 64x256, 3 mW for the 256x64 and 2 mW for
each 128x64, which is 31 mW a slice and 248 mW for the core. The top is fed
at points every 50 um along each M9 strap of each rail, which stand for the
chip grid's via drops, and these points are the sources for sign-off.

9 Test
======

Every flop except those of the two reset synchronizers is a scan flop. The wide data
registers are clock-gated through the ``clock_gate`` wrapper, whose test
enable is ``scan_en``. The core clock has ``K = 64`` chains of at most 800
flops, which holds up to 51,200 scan flops. ``K`` is confirmed at the first
scan insertion from the flop count. Chain ``k`` runs from ``scan_in[k]`` on
the west edge through the top's own segment and then through the slices in
neighbor order 0, 2, 4, 6, 7, 5, 3, 1 to ``scan_out[k]``. The ``apb_pclk``
flops form a chain of their own from ``scan_apb_in`` to ``scan_apb_out``, so
no chain crosses between the two clocks.

Each slice is clocked from its own tap, so every segment boundary is a
crossing between clock branches with their own latency. The conditions for
shift across clock domains and for capture skew are those of *VLSI Test
Principles and Architectures*, chapter 2, section 2.7.1 (Scan Design Rule
Checking and Repair), and the lock-up latch at the end of a segment follows
section 2.7.2 (Scan Synthesis). Each segment therefore ends in a lock-up
latch (``DLLx1`` through the ``lockup_latch`` wrapper), clocked by the
segment's own branch and open while ``clk`` is low. The next segment's first
flop sees new data half a shift cycle later, so the shift hold margin on a
hop is 5 ns less the skew between the two branches. A slice's ``scan_out``
budget is 150 ps from the falling edge for this reason. Capture uses the
functional paths between slices, and the clock skew between two slices must
stay below such a path's delay plus the launching clock-to-output. This is the functional hold check
of section 7.3, run in both modes at FF, and shift-mode hold is listed for
every slice-to-slice hop.

Scan shift is verified by a simulation through every chain with a flush
pattern that shows each transition and the exact chain length, as in section
2.7.4 (Scan Verification) of the same chapter.

10 Reset of One Domain Alone
============================

10.1 Core Reset
---------------

A core reset (``rst_n`` alone) clears all core state. When it is released,
each slice writes zero to all 256 words of its routing table, which takes 256
cycles, so every route is invalid afterwards. Through the reset and the walk,
``mac_core_ready``, ``sts_ready`` and ``STATUS.core_ready`` are low, no receive
credit is issued and no table operation is accepted. The top waits for
``sts_ready`` from all eight slices. Flits that the MAC sends in this time are
not taken. The recovery slots, pending containments and readmissions, the
registers and the counters are lost with the reset, and software reprograms
the routes and ``PORT_EP``.

While ``mac_core_ready`` is low, the MAC sends nothing, discards the receive
credits that it holds and empties its transmit buffer without returning
transmit credits. Both credit loops then restart from known values. The
receive side starts with no credit outstanding, and each transmit counter
starts in DOWN and is loaded with 16 when its output reaches UP.

The APB bridge keeps running. An access while the core is not ready
completes with ``PSLVERR`` at once. An access in flight when the core reset
is asserted completes with ``PSLVERR`` if the bridge sees the core not ready
first, or normally if it sees the acknowledge first. ``apb_irq`` falls once
the cleared status has passed the synchronizer. An access in the first cycle
after ``rst_n`` is released meets the table walk and completes with
``PSLVERR``. Accesses succeed again once ``STATUS.core_ready`` is 1.

10.2 APB Reset
--------------

An APB reset (``apb_presetn`` alone) clears only the bridge's ``apb_pclk``
side: its request, its synchronizers and the ``apb_irq`` flop. Traffic,
recovery and every register keep running and keep their values. While
``apb_presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are 0,
so no transfer completes. A request that had reached the core before the
reset is carried out, and its completion is lost. After the reset the bridge
waits until the core side's acknowledge is low before it starts a request, so
an access in the first cycle after the release is held with ``PREADY`` low
until then and is then served normally.

10.3 Ports During a Reset
-------------------------

No port accepts a transfer while the logic behind it is in reset. The state
of each top port is given below.

=================== ============================================ ==============================
Port                Core reset and table walk                    APB reset
=================== ============================================ ==============================
``mac_rx_*``        no credit issued, flits not taken            unaffected
``mac_tx_*``        ``mac_tx_valid`` 0, credits ignored          unaffected
``mac_core_ready``  0                                            unaffected
``mac_link_fault``  not acted on                                 unaffected
``apb_*``           ``PSLVERR`` at once                          ``PREADY`` 0, nothing accepted
``apb_irq``         falls after the synchronizer                 0
=================== ============================================ ==============================

11 Link Faults
==============

``mac_link_fault[p]`` is a level from the MAC. While it is high the link is
down. Egress discards everything for the port from the registered fault, and
the allocator moves the output to DOWN as soon as ``sts_link_up[p]`` falls. In
DOWN the counter is zero, the output's queues are granted without credit and
egress discards what arrives, so no queue waits on a dead link. A rising
fault also sets ``IRQ_STATUS.link_fault`` and, when ``PORT_EP[p]`` is attached,
contains that endpoint (section 12).

When the fault falls, ``sts_link_up[p]`` rises and the output passes FLUSH for
eight cycles, in which nothing is granted to it, and then enters UP with 16
credits. The MAC must have emptied its transmit buffer by then. The readmission
that waits on this port, if any, follows when the output is UP.

12 Containment and Readmission
==============================

12.1 Sources
------------

An endpoint is contained by an APB write to ``CONTAIN`` or by a rising
``mac_link_fault[p]`` when ``PORT_EP[p]`` attaches it to port ``p``. The APB
source has one request register, and a second ``CONTAIN`` write while the first
still waits completes with ``PSLVERR``. Each port has a pending flag. When a
slot can be taken, requests are served in this order: APB, then ports 0 to 7.
Requests for one endpoint that wait at the same time are served as one
containment.

12.2 Steps
----------

A containment runs these steps in its slot.

1. If the endpoint holds a slot, that slot restarts at step 2. Otherwise the
   containment takes a free slot, or waits while all four are busy
   (``STATUS.contain_wait``). The endpoint stays admitted while it waits.
2. Update. ``TBL_CONTAIN`` is broadcast to all eight tables, and the slot takes
   the new epoch from slice 0's read data. The slot contents go to the slices
   from the end of this step.
3. Sweep. The slot waits for a sweep that starts after its update. A slot whose
   update ends while a sweep runs waits for the next sweep.
4. Drain. Marker ``s`` is placed in every slice, and the slot waits until no
   slice reports ``sts_marker_pending[s]``.
5. The slot is freed and ``IRQ_STATUS.slot_done`` is set.

A containment also cancels a readmission of the same endpoint that waits on a
port. ``SLOT[s].step`` shows the step (0 free, 1 update, 2 wait for sweep,
3 sweep, 4 drain).

12.3 Readmission
----------------

When a slot is freed and its endpoint is attached to a port whose link is
down, ``readmit_pending`` of that port is set. The endpoint is readmitted
(``TBL_ADMIT`` broadcast) when that output reaches UP. Otherwise it is
readmitted at once. ``IRQ_STATUS.readmitted`` is set when the broadcast
completes. By then every credit that the endpoint's stale flits took has
come back through egress, so readmission starts with the credits rebuilt and
changes no counter. An endpoint is attached to one port at most, and the
outcome of attaching it to several is not specified.

12.4 Repeated Containment
-------------------------

A containment of an endpoint in a slot advances its epoch again and restarts
the slot at step 2, so a new full sweep and a new set of markers follow. A
marker of an earlier round that is still queued clears ``pending`` when it
leaves, and can free the slot before the new markers return. This is safe
because the slot reaches step 4 only after a complete sweep that followed its
last update, and every stale cell that sweep found leaves with the drop bit
whether or not the slot is still valid. The recovery model checks this rule
(open).

12.5 Sweep Budget
-----------------

A sweep reads 128 words in each memory, one word a slot, and a slot comes
every fourth cycle, so it takes 128 x 4 = 512 cycles. The start, the
alignment to the first slot and the last mark add a few cycles, which gives
about 520 against the limit of 600. The bank choice cannot starve the sweep,
because the sweep owns both read ports in its slots however the cells are
spread over the two memories.

12.6 Readmission Budget
-----------------------

The worst load is eight full buffers, 2,048 cells, all for one output and
ahead of the markers, with no queue blocked. That output drains one cell a
cycle while the transmit loop of section 5.3 keeps up. The budget from
containment to readmission is derived below.

=============================================================== ==========
Step                                                            Cycles
=============================================================== ==========
request seen in the core to slot taken                          3
update broadcast (holding buffer drain up to 16, read, write)   21
sweep                                                           520
marker placement to the first sample of ``pending``             3
drain of 2,048 cells for one output                             2,048
last marker to the slot freed                                   5
``TBL_ADMIT`` broadcast                                         21
total                                                           about 2,620
=============================================================== ==========

This leaves about 380 cycles against the limit of 3,000. Steps 1 to 3 take
about 545 cycles, within the 930 that the drain leaves. The drain preference
keeps new traffic of another class behind the markers from slowing the
queues that hold them. Note that a containment whose update ends just after
another slot's sweep has started waits up to about 520 more cycles for the
next sweep, which brings the worst case to about 3,140 cycles. This case is
open (section 15).

13 Cases Found by the Reviews
=============================

The plan was reviewed twice before design work, and three more faults were
found while the budgets and rules of this specification were derived. Each
case is listed below with the section that holds its rule. The design review
table gives each case's failing example and the test or run that covers it.

====== ===================================================== ==========
Case   Rule                                                  Section
====== ===================================================== ==========
R1     2-bit counts and grants in flight                     4.2
R2     table operations through the holding buffer           3.4
R3     tail descriptor in flops, one write per enqueue       3.6
R4     sweep slots on both read ports                        3.8, 12.5
R5     output states, counter loaded at UP only              4.3
R6     drain preference in both allocator stages             4.2
R7     one slot per endpoint, per-port readmission flag      12
R8     registered slice reset                                2
R9     table walk after a core reset                         10.1
R10    140 um spine, one-track pin spacing                   6.4
R11    530 ps top budget, LVT, optional request register     7.3
R12    2,048 cells in the readmission budget                 12.6
S1     credits bounded by cells outside the fullest bank     3.5
S2     holding buffer, operation never waits for the MAC     3.4
S3     sweep compares tail flops, skips free cells           3.8
S4     one marker bit per slot                               3.9
S5     stale cells leave with the drop bit                   3.7, 3.8
S6     ``mac_core_ready`` through reset and walk             10.1
D1     readmission behind a running sweep, open              12.6
D2     a containment cancels a waiting readmission           12.2
D3     APB read data held through a core reset               4.5
====== ===================================================== ==========

14 Verification
===============

The reference model and the self-checking top-level testbench are written
from this specification, and the slice is tested where it stands in the top.
The testbench prints the figures below, which the sign-off limits hold as
goals.

======================== ========= ===============================================
Figure line              Goal      Run
======================== ========= ===============================================
``line_rate_pct``        >= 99.0   every MAC offers a flit each cycle to a
                                   permutation that changes every 1,024 flits,
                                   at least 10,000 cycles
``first_flit_cycles``    <= 13     single flits, no contention
``sweep_cycles``         <= 600    sweep at full load
``readmit_cycles``       <= 3,000  containment at full load, no blocked queue
======================== ========= ===============================================

The recovery protocol is model-checked in Murphi at the smallest size at
which requests collide. ``model/recovery_msgs.m`` models the messages between
the sequencer and the slices and checks ownership (one slot per endpoint),
data (no stale flit delivered, no fresh flit dropped), order within a queue
and progress to readmission. It leaves out route writes from APB, changes of
``PORT_EP``, resets, the allocator's round robin and drain preference, and
epoch wrap (it uses four epochs). ``model/ingress_dequeue.m`` models the slice
pipeline cycle by cycle with the lookup racing an update, the tail bypass, the
sweep's slots, the sweep reading a word written at the same edge, the mark
bits and the per-slot markers. Both models are being written and their
results are open.

The project's own scripts measure tap spread, skew, insertion delay, the
hold-buffer share (under 10% of cell area), the SLVT share (at most 35% of
cells), slice utilization, channel widths (plain channels at most 12 um) and
chain lengths, and run flat timing of both levels in every mode and at both
corners on all eight placements.

15 Open Items
=============

The items below are open. The RTL, the models and the testbench are being
written, so no figure in this specification has been measured yet.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Closed by
   * - ``NUM_TC`` from the first synthesis
     - trial synthesis at 1 to 4
   * - slice outline and top die area at RTL freeze
     - first synthesis, then freeze
   * - spine cut of 58%
     - first global route of the top
   * - ``K`` and chain lengths
     - first scan insertion
   * - readmission of a containment that waits for a running sweep (about
       3,140 cycles)
     - to be decided, for example a sweep that a late slot joins at its
       current word
   * - restart rule of section 12.4
     - ``model/recovery_msgs.m``
