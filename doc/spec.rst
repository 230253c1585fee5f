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
levels are listed below with the names that sign-off uses, their planned
size and their synthesized size in the sign-off runs R81 (slice) and R82
(top) of release 1.3.

=========== ========== ======================== ======= ============= ========
Level       Module     Instances                Planned Synthesized   Macros
=========== ========== ======================== ======= ============= ========
Port slice  hrs_slice  u_slice_0 to u_slice_7   22,000  21,459 cells  7
Top         hrs_top    1                        20,000  29,032 cells  8 slices
=========== ========== ======================== ======= ============= ========

The slice count includes the seven memories and the 64 lock-up latches and
has 5,075 registers. The top count leaves out the slices and has 3,793
registers. Neither count was padded toward the plan.

The cell ceiling of this specification is twice the planned size: 44,000
cells for the slice and 40,000 for the top. These are the ``cells`` figures
of the locked limits. The ceiling is twice the plan because synthesis
settings alone move a count by about half, so a count within it says
nothing about the design's function. Both synthesized counts are well
inside it. The slice was 15% under its planned size with ``NUM_TC`` at its
largest value in run R01, and with the marker counts of release 1.2 it is
2.5% under it in R81.

The requirements put the core at about 196,000 cells and 56 SRAM macros as
placed, which is the planned 8 x 22,000 + 20,000 cells. The routed layouts
hold the counts below, read from the final DEF of each level of layout R80.
Standard cells include the scan flops, clock tree, hold and repair
buffers. Physical cells are the taps, decaps and fillers.

=========================== ======== ============= =============== ======
Level                       Copies   Standard      Physical        SRAM
=========================== ======== ============= =============== ======
``hrs_slice`` (R80)         8        26,491        42,117          7
``hrs_top`` (R80)           1        82,650        415,383         0
hierarchy                            294,578       752,319         56
=========================== ======== ============= =============== ======

Synthesized, the hierarchy is 200,704 cells with its 56 macros (8 x 21,459 +
29,032), 102% of the requirements' figure. As placed it is 294,578 standard
cells, 50% over it, with the 56 SRAM macros of the plan. Layout adds 5,032
cells to each slice (hold buffers, port buffers and repair) and 53,618 to
the top. Of the top's added cells, 11,880 are the slice pin and hop buffers
(section 7.3), and most of the rest are buffers on the spine's long nets
(19,923 slew repair, 11,983 rebuffer and 5,083 hold buffers). The plan's
cell estimate counted none of them.

The sizes below are fixed in ``hrs_pkg``.

=================== ======= ==============================================
Parameter           Value   Meaning
=================== ======= ==============================================
NUM_PORTS           8       ports, slices and crossbar outputs
NUM_TC              4       traffic classes
NUM_QUEUES          32      queues per slice, ``q = port * NUM_TC + tc``
QUEUE_W             5       bits of a queue number
REPORT_W            3       bits of a queue's report to the allocator
NUM_CELLS           256     cells per slice, four banks of 64
RX_CREDITS          16      receive credits outstanding at a MAC
TX_CREDITS          16      entries of a MAC transmit buffer
NUM_SLOTS           4       recovery slots
endpoints           1,024   10-bit endpoint number
epochs              16      4-bit epoch, counted modulo 16
SCAN_CHAINS (K)     64      scan chains of the core clock
=================== ======= ==============================================

``NUM_TC`` moves the slice's size the most. It was set after the first
synthesis to the value within 1 to 4 whose slice count came nearest 22,000
(run R01 gave 12,497, 14,027, 16,422 and 18,580 cells for 1 to 4), and the
slice's instantiation never overrides it. The core therefore holds 256
queues. A traffic class value at or above ``NUM_TC`` is treated as
``NUM_TC - 1``, which with four classes never happens.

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

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift``, ``test_mode`` is 1, ``scan_en`` is left
free so that its changes are timed (section 9), and every clock runs at
10 ns. At 1 with ``scan_en`` at 0 the function is unchanged and each
reset bypasses its synchronizer, so its release must meet the clock's setup.
Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Timing
holds at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at FF. No port
is on a divided clock.

Each reset is asserted asynchronously at its top pin and released through a
two-flop reset synchronizer of its own domain, which ``test_mode`` bypasses.
These two synchronizers are the only flops with an asynchronous reset and
the only flops that are not scanned, because no ASAP7 scan flop has an
asynchronous reset. Every other flop has a synchronous reset or none (wide
data registers have none). Each top unit takes a registered copy of its
domain's synchronized reset, and every flop of the unit resets from that
copy, so no synchronizer stage and no wide fan-out is driven straight from
a reset pin when ``test_mode`` bypasses the synchronizer. The slice's
``rst_n`` pin takes the top's synchronized core reset, so the slice treats
it as synchronous. It is registered in one flop at the pin (bypassed by
``test_mode``) and spread through one registered copy per unit. Because the
resets act on clock edges, ``clk`` must run while ``rst_n`` is low, and
``rst_n`` must stay low for at least 40 ``clk`` cycles, so that an APB access
acknowledged just before the reset completes before the core side can serve
its request again. ``apb_presetn`` must stay low for at least 3 ``apb_pclk``
cycles.

What each reset does alone is described in section 10.

3 Port Slice
============

3.1 Units
---------

The slice units are listed below in pipeline order.

================= =============================================================
Unit              Function
================= =============================================================
``slice_reset``   reset pin register and one copy per unit
``ingress``       MAC receive register, holding buffer, lookup, epoch stamp,
                  drop of flits without a valid and admitted route, credits
``route_table``   routing table wrapper, lookup port and table operations,
                  reset walk
``cell_alloc``    free cells per bank, bank and cell choice
``cell_buffer``   four data banks, write and read steering
``voq``           head, tail, count and tail descriptor of each queue,
                  drain markers and the allocator report
``dequeue``       slice grant register, one-cycle pointer chase, cell free,
                  drop bit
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
file take ``clk``. The kit's views of these macros are typical only, so
every timing figure through them is an estimate made with a 10% derate.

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
operation is a read-modify-write of one word. The written word is built from
four constant entry slices, of which the addressed one takes the new entry
and the other three are written back unchanged. The operations are listed
below.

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

The operation fields are registered at the slice pin, and the operation is
pending from the next edge. The table macro has one port. Ingress therefore
has a two-entry holding buffer between the receive register and the lookup,
bypassed when empty. A pending operation takes the port, for a read cycle
and then a write cycle, as soon as the holding buffer is empty. Flits that
arrive during those two cycles wait in the buffer and are looked up after
the write, so they see the new entry. While an operation is pending and the
buffer is not empty, no receive credit is issued, so the buffer empties at
the latest when the MAC has used its credits. An operation never waits for
an idle MAC to use its credits. With an empty buffer, ``sts_tbl_done`` is
launched at the fourth edge after the edge that launched ``ctl_tbl_valid``,
one edge later than without the pin register.

3.5 Receive Credits and Cells
-----------------------------

The slice issues receive credits to its MAC as one-cycle pulses on
``mac_rx_credit``, at most one a cycle. A credit is issued only when all of
these hold:

* ``mac_core_ready`` is high, and no operation is pending with a non-empty
  holding buffer.
* Fewer than 16 credits are outstanding (issued, flit not yet received), or
  16 are outstanding and a flit arrives in that cycle.
* The outstanding credits, plus the flits received but not yet written
  (receive register, holding buffer and lookup), plus one, do not exceed
  the free cells outside the bank that has the most free cells.

The third rule guarantees a writable cell to every flit sent on a credit.
The data banks have one port, and a granted read cannot wait because the
crossbar selects are timed to it. The free cells outside the bank with
the most free cells are never more than those outside whichever bank is read
in a flit's write cycle. The margin of the third rule is registered one
cycle ahead from the free counts, and the credit issued at that edge is
taken off it, so the rule is never optimistic. A write lowers the free
count by at most one and also retires its flit, and a free only raises it.
A flit that arrives without an outstanding credit is a MAC error, which the
slice ignores.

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

Each queue reports ``min(7, count)`` to the allocator on
``alloc_count[3q+2:3q]``. The count changes one cycle after an enqueue's
write and one cycle after the slice grant register, and the report is loaded
at the same edge as the count. Four grants to a queue can be in flight when
the allocator reads its report (section 4.2), so the report must be able to
exceed four, and three bits saturating at 7 keep one grant a cycle on a
single deep queue.

3.7 Egress
----------

A flit from the crossbar passes the crossbar receive register, the stale
check register and the MAC transmit register. At the stale check it is
discarded if its drop bit is set, if it is stale (a valid recovery slot has
its endpoint and a different epoch), if the port's link is down or if
``ctl_tx_enable`` is low. The link counts as down from the rise of the
registered fault until both the registered fault is low and egress has
registered ``ctl_tx_enable`` low, which comes three edges after the rise. A
hold flop bridges a fault shorter than that, so a fault of one or two cycles
leaves no gap. A flit already past the stale check is cleared in the MAC
transmit register while ``mac_link_fault`` or its pin register is high. The
edges are given in section 11.

A discard of a drop-bit or stale flit while the registered
``ctl_tx_enable`` is high returns the transmit credit that its grant spent
and pulses ``sts_tx_drop``. Such a return in the three edges after a fault
reaches the allocator while the output is DOWN or in FLUSH, where returns
are ignored. Discards while the output is disabled return nothing and are
not counted. ``alloc_tx_credit`` carries the registered ``mac_tx_credit``
plus such a returned credit (0 to 2 a cycle). ``sts_link_up`` is the
inverted ``mac_link_fault`` after two flops. The stale check uses the slot
contents as registered at the slice pin.

3.8 Reclaim Sweep and Marks
---------------------------

Each cell has a mark bit in flops. The sweep sets it, and allocating the cell
clears it. The sweep judges a cell in the cycle after its read and never marks
a cell that is free in that cycle. The clear of an allocated cell's mark is
applied one edge after the cell's write, to keep it off the path from the
lowest-free-cell search. A set at that edge wins, which is correct because
the sweep has then judged the new flit. Dequeue of a marked cell frees the
cell and still sends the flit on the crossbar with ``xbar_tx_drop`` set, so
the destination egress discards it and returns the transmit credit that the
allocator spent. ``sts_stale_free`` pulses for it.

``ctl_sweep_start`` and ``ctl_sweep_slot`` are registered at the slice pin.
The start clears the sweep's word counter, and ``sts_sweep_busy`` rises at
the second edge after the edge that launched the start. While any sweep
runs, the top sends the slice ``ctl_sweep_slot`` every fourth cycle, timed
like a grant, and grants nothing to that slice at those edges. The slices
take their slots in four phases (section 4.4), which a slice does not see.
In each slot the sweep reads word ``i`` of both descriptor memories (cells
``i`` and ``128 + i``) and judges each cell as follows:

* A free cell is skipped.
* For a cell that is the tail of a queue, the tail flops are compared.
* For a cell whose descriptor is written at the edge of the read, the
  written value is compared.
* Otherwise the memory word is compared.

A cell is stale, and is marked, when some valid slot has its endpoint and a
different epoch. ``sts_sweep_busy`` falls when the mark of word 127 is
written. A slot pulse that arrives after that is ignored (M5), because the
top cannot see the end of a sweep in time to stop its last pulse.

3.9 Drain Markers
-----------------

``ctl_marker_place[s]`` is registered at the slice pin and is applied to
each queue as it stands after the edge at which it takes effect. Every
queue that holds a cell after that edge takes marker bit ``s`` in its tail
descriptor flops. When a cell is enqueued to the queue at that edge, the bit
goes to the new tail (M3). A queue that the edge empties, and any other
empty queue, takes no marker (M4).

Each queue keeps a 3-bit count ``marker_count[q][s]`` of its cells that
carry bit ``s``. A placement raises it by one when the tail that takes the
bit did not already carry it. A tail that still carries bit ``s`` from an
earlier round of the slot is the same cell, so the count stays. A dequeue of
a cell that carries bit ``s`` lowers the count by one, and a placement and
such a dequeue at one edge net out. The count is therefore exactly the
number of cells of queue ``q`` that carry bit ``s``. It never passes 7,
because the top places no marker of slot ``s`` while any slice reports
``sts_marker_full[s]`` (section 4.4). ``sts_marker_pending[s]`` is the
registered OR over the queues of ``marker_count[q][s] != 0``, and
``sts_marker_full[s]`` is the registered OR of ``marker_count[q][s] == 7``.
With ``NUM_TC`` at 4 the counts take 384 flops and the full report four
more.

``ctl_drain_slots`` names the slot whose drain the allocator prefers
(section 4.4). It has one bit per slot, at most one of them set, and is
registered at the slice pin like every ``ctl_`` input. ``alloc_drain[q]`` is
the registered OR over the slots of ``marker_count[q][s] != 0`` AND bit
``s`` of that pin register, so it is set only for queues that hold a marker
of the named slot, of any of its rounds. The markers of other slots set
nothing in ``alloc_drain``. The mask takes effect in ``alloc_drain`` one
edge after the slice samples it. A mask
launched at edge ``n`` is in the pin register from ``n + 1`` and in
``alloc_drain`` from ``n + 2``. The top registers it at ``n + 3`` (section
4.2), so the first grant decided with it is registered at ``n + 5``. The pin
register resets to 0, and ``alloc_drain`` stays 0 through a core reset.

3.10 Slice Pins
---------------

Every slice output comes straight from a flop, and ``scan_out`` from a
lock-up latch. Every input enters a flop at the pin with at most one gate in
front. An SS scan flop needs 25 to 42 ps of setup, which after the 25 ps of
uncertainty and the clock variation on the slice's own insertion delay
leaves about 70 ps of the 140 ps input budget for the port buffer and that
gate. The rule sets the following details:

* Each ``ctl_`` input is registered at the pin before use, and so are
  ``alloc_grant_*``, ``mac_tx_credit`` and ``mac_link_fault``.
  ``mac_link_fault`` also passes one gate to the ``mac_tx_valid`` flop,
  which drops a flit at the edge at which the fault is sampled (section
  3.7).
* ``mac_rx_valid`` is registered before it reaches the credit counter.
* The MAC receive register and the crossbar receive register run on the
  free clock, because a clock-gate enable taken from a valid pin would not
  meet the input budget.
* ``rst_n`` enters one flop, and the ``test_mode`` bypass follows that flop.
  The pin has the input budget of 140 ps as a budget of its own, on clocked
  paths only (section 7.3).
* ``scan_en`` drives only clock-gate test enables, ``test_mode`` only the
  reset bypass, and ``scan_in`` the lock-up latches.

The costs are one cycle on table operations (section 3.4), on the start of
a sweep (section 3.8) and on a change of the drain mask (section 3.9), and a
registered copy of the slot contents in the stale check and the sweep.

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
one match per cycle over the ``8 x 8 x NUM_TC`` queues. It is pipelined over
three edges, so that the spine crossing and stage 2 have a cycle of their
own. Stage 1 is placed beside its source slice's pins, and stage 2 in the
middle of the spine. The registers are listed below in order, with the edges
of a lone flit (section 5.1).

===== ===================== =================================================
Edge  Register              Contents
===== ===================== =================================================
E5    request register      three bits a queue (the report exceeds the two
                            older grants in flight by at least 1, 2 and 3),
                            ``alloc_drain``, and each source's own copy of
                            the output-open hints
E6    stage-1 register      each source's offer (one queue, one-hot) with a
                            bit for a draining queue, and the exact credit
                            state of each output for stage 2
E7    grant register        ``alloc_grant_valid`` and ``alloc_grant_queue``
                            of each slice, the offer just decided, and the
                            stage-2 pointers
===== ===================== =================================================

A grant registered at edge ``n`` reaches a slice's report at ``n + 2`` and
the request register at ``n + 3``. Stage 1 decides for the grant edge two
after the request register, so four grants to a queue can be in flight when
it reads the report. The two older ones are known when the report arrives
and are taken off in the request register. The two newer ones are the offer
now at stage 2 and the offer now in the grant register, and both count as
granted until their grants have reached the request register. This can
only over-count. A queue is eligible at stage 1 when the bit that matches
its newer offers is set (at least 3 with both offers on this queue, at least
2 with one, at least 1 with none) and its output's hint is open. A queue
that reports 7 is therefore eligible every cycle, so a deep queue is granted
every cycle.

Stage 1 of each source picks one eligible queue by round robin and stage 2
of each output picks one of the sources that offer to it, also by round
robin. While a drain is pending, stage 1 prefers queues whose
``alloc_drain`` is set and stage 2 prefers sources whose offer is such a
queue. ``alloc_drain`` marks only the queues that hold a marker of the
oldest drain (sections 3.9 and 4.4), so the preference serves one slot at a
time. It is a priority only. A queue without the bit is offered and granted
by round robin whenever its source has no eligible queue with the bit and
its output no offer of one. Note that a source whose preferred queue loses
at stage 2 offers nothing else in that cycle, so while the first slot
drains, the source's traffic for other outputs waits behind its preferred
queues, even for an idle output. Such cells can then be caught by a later
containment and leave as stale cells. Stage 2 checks the output's transmit
credit exactly, from the next counter value less the grant being decided.
Stage 1 uses the output-open hint, which is registered with the same timing
but assumes a grant, so it can be one grant optimistic, and stage 2 then
rejects the offer. The stage-2 pointers move at the grant edge and the
stage-1 pointers one cycle after the grant register, so a queue can win
three times in a row before its pointer passes it.

A sweep slot closes only its own source. For a pulse launched to slice
``s`` at edge ``L``, bit ``s`` of the sequencer's ``sweep_block_next`` is
high in the cycle that ends at ``L - 2``, and source ``s``'s copy of the
output-open hints is registered closed at that edge. Stage 1 of the source
offers nothing in the next cycle, the stage-1 register holds no offer from it
at ``L - 1``, and no grant for that slice is registered at ``L``. The bit
leads the sequencer's decision to send the pulse, made in the cycle that ends
at ``L - 1``, by one cycle. Stage 2, the exact credit state and the other
sources are not affected. Slots go to two slices a cycle (section 4.4), so at
most two sources are closed in any cycle, and an output loses no grant
cycle to a sweep while slices of two or more phase groups offer to it.

The pipeline has the costs below, none of which lowers the line rate of a
permutation.

* An offer that loses at stage 2 counts as in flight for two more cycles.
* At the last credit of an output a source can lose one offer.
* After a cycle without a grant, an output's hint needs two credits to
  reopen. A deep queue still uses all 16.
* The sequencer sees the end of a sweep late, so after its last read a
  slice can lose up to two more grant cycles of the sweep, one with a slot
  pulse that it ignores and one without a pulse.
* The request register has no reset. The slices hold their reports at zero
  through a core reset, and the hints are cleared, so no queue is eligible
  in the first cycle after it.

4.3 Transmit Credits and Output States
--------------------------------------

The allocator keeps a transmit credit counter (0 to 16) for each output. A
grant to an output that is up takes one credit, decoded from the grant
register one cycle later, and ``alloc_tx_credit`` of the output's slice adds
0 to 2. Each output is in one of three states, given below.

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

The table operations of all slices are issued by one arbiter, one at a
time, and an operation runs to its end once issued. A broadcast goes to all
eight slices and a route read to one, and the next operation waits for
every ``sts_tbl_done`` of the one in progress. The arbiter serves three
kinds of request: sequencer updates, admissions and APB route accesses.
Updates are served round robin over the slots, starting from the slot after
the one whose update was issued last (D23). Admissions are the readmissions
of freed slots (lowest slot first) and then the readmissions that waited
for a link (lowest port first). A slot's admission waits from the cycle
after the slot is freed. A port's readmission can be issued only while its
link is up, its output is UP and no clear of it is on its way (section
12.3).

While updates and admissions both wait, they alternate (D19, D24). After an
update is issued, the next operation is an admission if one can be issued.
After an admission or a route access, the next operation is an update if
one waits. A request leaves the arbiter only when it is issued itself or
cancelled (section 12.2), and never because another operation was issued in
its place (D27). A route access is issued only when no update or admission
waits, so it delays them by the operation in progress at most. It has no
bound of its own, because it waits for as long as updates and admissions
follow one another.

The bounds that follow from these rules are given below, counted in table
operations. An operation takes about 22 cycles at full load (section 12.6).
The round robin serves every other slot at most once ahead of a waiting
update, and each admission is counted once, because within these bounds no
slot can be freed again and no port's readmission can be set again.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Request
     - Issued after at most
     - Done within
   * - update
     - the operation in progress, three updates of other slots and three
       admissions
     - 8 (176)
   * - update of a slot restarted while its own update is in progress
     - that update, three updates of other slots and four admissions
     - 9 (198)
   * - admission with ``k`` admissions ahead of it
     - the operation in progress, ``k`` admissions and ``k + 1`` updates
     - ``2k + 3`` (``22 x (3 + 2k)``)

The last column counts operations from the request, with cycles at full
load in parentheses. ``k`` counts the admissions issued ahead of the one
considered while it waits. For a freed slot's admission they can only be
the admissions of lower freed slots, so ``k`` is at most 3 (198 cycles).
For the readmission of port ``p`` they can be the admissions of all four
slots and the readmissions of lower ports, so ``k`` is at most ``4 + p``
(550 cycles for port 7). A lone admission is done within 66 cycles however
often other endpoints are contained.

Each slot keeps a flag that markers of some round may still be out. A
placement sets it. It is cleared when no slice reports
``sts_marker_pending[s]``, judged from the cycle after the third edge that
follows the slot's latest placement, when that placement first shows in the
reports. The sequencer registers the OR of the eight slices'
``sts_marker_full[s]``, and a slot does not place while it is high, so no
slice count can pass 7 (section 3.9). A placement launched at edge ``n``
shows in that register from ``n + 4``. A slot places again only after a new
update and a sweep, whose 128 reads of group 0 come one cycle in four, so
two placements of one slot are at least 512 cycles apart and the report is
current whenever a placement is decided. The wait holds a slot while one
queue keeps seven cells with its marker, which happens only behind a
blocked queue (section 12.4). ``SLOT[s].step`` reads 4 (drain) while a
placement waits.

The sequencer keeps the drain order, which is the order of the latest
placements of the slots that have markers out. A slot joins the end of the
order at the edge that launches its ``ctl_marker_place`` pulse, and slots
that place at the same edge join in slot order. A slot that is already in
the order, because markers of an earlier round are out, leaves its earlier
place at that edge. A slot leaves the order at the edge at which its flag
is cleared, when none of its markers is out. For a slot in its drain
step that is the edge that frees it. ``ctl_drain_slots`` is launched from
one top flop to all eight slices and names the first slot of the order, or
no slot while no marker is out. It changes at the edge at which the first
slot leaves or, with an empty order, joins. The slices then prefer the
queues that hold a marker of that slot, of any round (section 3.9).

The order follows the placements, and not the entries into the drain step,
because every cell ahead of a slot's markers is then also ahead of the
markers of every slot later in the order. While the first slot is
preferred, each grant that the preference steers serves a cell that all the
later drains wait for. A restarted slot moves to the end when it places
again for the same reason. Every queue that holds a marker of its earlier
round at that edge also took the marker of every slot that placed in
between, so the preference of those slots still serves the earlier markers.
A restarted slot that kept its earlier place would be preferred ahead of
those slots with new markers that lie behind theirs. ``model/recovery_msgs.m``
checks the order against the queues, and fails when a restarted slot keeps
its place (section 14.3).

The sequencer runs one sweep at a time. It starts a sweep while a slot waits
for one or a slot still has words to see, and ends it when every slice's
``sts_sweep_busy`` is low. One ``ctl_sweep_start`` goes to all slices, and
each slice has its own ``ctl_sweep_slot``. Slice ``s`` belongs to phase
group ``s mod 4`` and takes its slots in that group's cycle of every four.
With ``S`` the edge that launches the start, the slot pulses of the groups
are launched at the edges below, for ``k`` from 0 while the sweep runs.

===== =========== ====================
Group Slices      Pulse edges
===== =========== ====================
0     0 and 4     ``S + 4 + 4k``
1     1 and 5     ``S + 5 + 4k``
2     2 and 6     ``S + 6 + 4k``
3     3 and 7     ``S + 7 + 4k``
===== =========== ====================

No pulse goes to any slice at edges ``S`` to ``S + 3``, so the first slot of
every slice comes at least four edges after the start and after its busy
flag has risen. The ``k``-th pulses of the four groups make up round ``k``.
Every slice reads word ``k`` in round ``k``, group 0 first and group 3 three
cycles later, so the slices of group ``g`` lag group 0 by ``g`` cycles in
every read and in the fall of ``sts_sweep_busy``. The pulses of a group go
on every fourth cycle until the sequencer sees every slice's busy flag low,
so each group can take a pulse after its word 127, which it ignores (M5).

The sequencer keeps a copy of the word counter and busy flag of each group,
fed by the start and by that group's slot pulses at the same edges as the
slices, so it knows which pulses read a word. An assertion checks that the
busy flag of each copy equals ``sts_sweep_busy`` of both slices of its
group. A slot that joins a sweep (section 12.2) counts the rounds whose read
in group 0 comes after the edge at which it joined. It has seen all 128
words in every slice once group 3 has judged the word of the 128th such
round. Groups 1 to 3 read the word of a round after group 0, so in the
counted rounds every slice reads each of the 128 words after the join. A
round never spans two passes, because the next pass starts only after every
slice has read word 127, and the pulses in between read nothing.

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

An access completes with ``PSLVERR`` without a request while the
synchronized core-ready flag is low (core in reset or in its table walk).
While it is not ready, the core side answers a request with an error and
acts on nothing. The held request fields
change only when a new request starts, and the core side's read data and
error registers have no reset, so an access that was acknowledged just before
a core reset completes with the data it read. The APB side's synchronizers
hold their reset values for two ``apb_pclk`` cycles after an APB reset. The
bridge judges the core's state only after that, so an access in those
cycles waits with ``PREADY`` low. The acknowledge synchronizer resets to 1,
so that no request starts before an acknowledge left from an earlier access
has fallen. ``apb_irq`` is the OR of the enabled interrupt status bits,
synchronized into ``apb_pclk`` and driven from an ``apb_pclk`` flop. The
register map is in the interface specification.

5 Normal Operation
==================

5.1 First-Flit Pipeline
-----------------------

A flit takes 13 cycles from the MAC receive pin of one slice to the MAC
transmit pin of another when nothing contends. The limit is 13, so the
pipeline has no spare cycle, and any new stage must be paid for by removing
another. The stages are listed below, each ending at the rising edge named
in the last column.

===== ================================================================ ========== ======
Cycle Stage                                                            Level      Edge
===== ================================================================ ========== ======
1     MAC receive register                                             slice      E1
2     routing table read (address from the receive register)           slice      E2
3     entry select, stamp, cell choice, bank and descriptor write,     slice      E3
      queue tail update
4     queue request register (count, ``alloc_count``)                  slice      E4
5     top request register, output-open hints                          top        E5
6     stage 1, stage-1 register                                        top        E6
7     spine crossing, stage 2, top grant register                      top        E7
8     slice grant register                                             slice      E8
9     head address to the bank and descriptor memory                   slice      E9
10    crossbar transmit register                                       slice      E10
11    crossbar, destination crossbar receive register                  top, slice E11
12    stale check register                                             slice      E12
13    MAC transmit register                                            slice      E13
===== ================================================================ ========== ======

The figure ``first_flit_cycles`` counts from the edge that samples
``mac_rx_valid`` at the source pin to the edge at which the destination MAC
samples ``mac_tx_valid``. The crossbar selects are the grant register
delayed by three edges, to E10.

5.2 Line Rate
-------------

Each port moves one flit a cycle in each direction, 256 bits at 1.125 GHz or
288 Gb/s. The allocator makes up to eight grants a cycle, one per output and
one per source, so a permutation of sources to outputs runs at full rate once
the round robin has settled. During a sweep every slice loses one grant in
four.

At full rate on every port, a broadcast table operation costs every output
two cycles when the holding buffers are empty, and the two flits that arrive
meanwhile stay in each buffer while the rate holds. An operation that finds
the buffers not empty, as the next one at full rate does, stops the receive
credits until they have emptied (sections 3.4 and 3.5) and costs every
output the receive loop of section 5.3, ``s + 2`` cycles, which is 3 to 16.

5.3 Credit Loops
----------------

The receive loop runs from the edge at which the slice issues a credit to
the edge at which it can issue that credit again. A credit issued at edge
``c`` is sampled by the MAC at ``c + 1``. The MAC's share ``s`` runs from
there to the edge ``f`` at which the slice samples the flit. The slice
counts the arrival from its registered ``mac_rx_valid`` and can issue the
credit again at ``f + 1``, so the loop is ``s + 2`` cycles. With 16 credits
the port runs at full rate while the loop is at most 16 cycles, so ``s``
may be up to 14 cycles. The pin register of ``mac_rx_valid`` takes the place
of the count update, so the loop is not longer than before.

The transmit loop is counted in the same way. A grant registered at E7
reaches the MAC transmit register at E13, and the MAC samples the flit at
E14. The slice registers the MAC's credit pulse at ``E14 + m`` and sends it
on ``alloc_tx_credit`` from ``E15 + m``. The top takes it into the exact
credit state at ``E16 + m``, and stage 2 can use it for a grant registered
at ``E17 + m``. The loop is therefore ``10 + m`` cycles, and 16 credits
sustain full rate while ``m`` is at most 6. The request register and the
stage-1 register lie before the grant register and are not part of the
loop. At full rate ``8 + m`` credits are out after each grant, which leaves
``8 - m`` in the counter. Stage 2 and the stage-1 hint both need two at that
point (the grant being decided and the next one), which gives the same
bound of 6. The testbench's MAC model returns its credit with ``m = 2``.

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
the chase logic between them. SLVT cells may be used on this path. The
placed slice met setup on it in R04, and in the sign-off run R81 of layout
R80 every path through the macros, the chase among them, holds setup by at
least 64.0 ps at SS. Through the macros these figures are estimates.

6 Floorplan
===========

6.1 Slice Outline
-----------------

The slice outline is sized at 54% utilization of macros and cells, at 1.6:1
with the long edge on the spine. It is derived below from the macro sizes
and the netlist synthesized from the RTL of run R04 at ``NUM_TC`` 4 as the
layout reads it.

=============================================== ===================
Item                                            Value
=============================================== ===================
four banks, 33.25 x 46.80 um each               6,224 um2
routing table, 16.72 x 42.00 um                 702 um2
two descriptor memories, 8.36 x 33.60 um        562 um2
macros                                          7,488 um2
standard cells (18,911 cells synthesized)       2,736 um2
design area                                     10,224 um2
core area at 54%                                18,933 um2
core at 1.6:1 (height 0.625 of the width)       174.03 x 108.77 um
outline with a 0.54 um core margin              175.109 x 109.848 um
=============================================== ===================

The floorplan snaps the outline to the placement sites and rows, so the
slice as laid out is 175.131 x 109.862 um, with a core of 174.042 x
108.540 um. At the RTL freeze of release 1.0 the synthesized netlist filled
54.1% of that core. The netlist of release 1.3 fills 55.67%, above the
target of 54 +/- 1% (section 16), the scan flops take it to 57.62% and the
routed slice, with the clock tree, hold buffers and port buffers, to 61.01%
(R80). This outline is the one that the RTL freeze of the README fixes,
and it can join the limits. The flow takes it as laid out (``DIE_AREA`` and
``CORE_AREA`` in ``flow/hrs_slice/config.mk``) rather than from the
utilization, so that a later netlist keeps the outline, the macro places
and the pins. The placed slice of R04 held 23,867 instances at 57.7%
placed utilization.

In the slice's own frame the spine edge is the south edge. Banks 0 and 1 are
stacked at the MAC end (x = 0) with their pins toward the center, and banks 2
and 3 at the crossbar end. The routing table and the two descriptor memories
sit in the middle, the descriptor memories facing each other with the
dequeue logic between them. The slice routes on M1 to M6.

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
``alloc_*``                                    136
``ctl_*``                                      89
``sts_*``                                      31
scan and ``test_mode``                         130
``clk``, ``rst_n``                             2
total                                          1,486
============================================== =======

The wide interfaces (MAC, crossbar and allocator) take 1,232 pins. At two
tracks of M5 (96 nm) a pin, all 1,486 pins need 143 um of the 175 um edge.
``clk`` sits at the center of the edge, and the other pins form two groups
at the same spacing. The west group runs from the MAC end in this order:
``mac_rx_*`` in byte-lane order, ``mac_tx_*``, ``mac_link_fault``,
``mac_core_ready``, ``rst_n``, ``ctl_*``, ``sts_*``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` (801 pins, 77 um of the 87 um
half). The east group holds ``alloc_*``, then ``xbar_rx_*`` and ``xbar_tx_*``
in crossbar bit order, and ends at the crossbar corner (684 pins).

The ``ctl_*`` group lies in name order with each bus's low bit nearest the
MAC end, so the four ``ctl_drain_slots`` pins that release 1.1 adds are the
first pins of the group, after ``rst_n`` and before ``ctl_marker_place``, in
slot order. The pins west of them keep their places, the west group's pins
east of them move 0.384 um (eight tracks at the two-track step) toward the
centre, and ``clk`` and the east group do not move. ``ctl_drain_slots`` is
a functional input with the budget of every other ``ctl_`` input, 140 ps
from the pin to the capture setup (section 7.3). At the top it is one broadcast bus from the
sequencer's flop to all eight slices, as ``ctl_marker_place`` is, and its
path lies within the top's share of section 7.3.

The ``sts_*`` group also lies in name order, so the four
``sts_marker_full`` pins sit after ``sts_link_up`` and before
``sts_marker_pending``, in slot order. ``sts_marker_full`` takes the 150 ps
output budget and the boundary model's load of the other ``sts_`` outputs.

6.3 Top Placement
-----------------

The top is two rows of four slices about a horizontal spine. The bottom row
is mirrored about x, and the east columns about y, so that every slice has
its MAC pins toward its own MAC end and its crossbar pins toward the center.
The placements are given below as lower-left corners in the die frame.

======= ========== ========================== ==========================
Column  x (um)     North row (y = 254.848)    South row (y = 5)
======= ========== ========================== ==========================
0       5          ``u_slice_0``, R0          ``u_slice_1``, MX
1       190.109    ``u_slice_2``, R0          ``u_slice_3``, MX
2       375.218    ``u_slice_4``, MY          ``u_slice_5``, R180
3       560.327    ``u_slice_6``, MY          ``u_slice_7``, R180
======= ========== ========================== ==========================

The die follows the slice outline (``W`` x ``H``). Its width is 4W + 40 and
its height 2H + 150, with 10 um channels between columns, a 5 um edge and a
140 um spine. With the planned outline of section 6.1 this was 740.436 x
369.696 um. With the outline as laid out (175.131 x 109.862 um) the die at
RTL freeze is 740.524 x 369.724 um (0.2738 mm2), with the spine from y =
114.862 to y = 254.862, and the column origins of the table move by 0.022 um
per column. The floorplan script derives all of it from the slice's LEF.
The crossbar and stage 2 of the allocator sit in the spine center, stage 1
of each source beside its slice's pins, the sequencer beside the crossbar
and the APB bridge at the west end. The MACs sit at the spine's west end
(ports 0 to 3) and east end (ports 4 to 7), beside the SerDes columns.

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
``rst_n``                                            1          0
scan (``scan_*``, ``test_mode``)                     132        0
total                                                2,424      2,200
==================================================== ========== ==========

At the default spacing of two tracks only 2,551 positions exist, 95% full
at the west end. The pins are therefore placed at one-track spacing, on M4
and M6 tracks in turn, in runs of at most 40 um of the spine's height. This
fills 48% of the positions at the west end and 43% at the east end. The
APB, reset and scan ports are centered between the west MAC bands. ``clk``
enters on the north edge at x = 370.2, the die center.

The busiest vertical cut of the spine is at each face of the crossbar,
where the nets of four slices enter. They are counted below, with every
allocator pin taken to the face.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Nets across one crossbar face
     - Count
   * - crossbar (548), allocator (136) and per-slice control and status
       (33), 717 a slice
     - 2,868
   * - broadcast control (``ctl_tbl_*`` fields, ``ctl_slot_*``, sweep and
       marker commands, drain mask), shared by the slices
     - 87
   * - scan hops (chain input, top segment to slice 0, slice 2 to 4, slice 5
       to 3)
     - 256
   * - APB crossing to the core side
     - 80
   * - total, about
     - 3,291

About 3,291 nets on 5,103 tracks fill 64% of M4 and M6 at the cut. This is
an upper bound, because stage 1 of the allocator sits beside its slice and
only the offers (33 nets a source), the grants and the credit returns reach
the center. The MAC buses run on M4 and M6 along the spine ends and do not
reach the cut. The figure is confirmed from the first global route of the
top (open).

7 Clock and Timing Budgets
==========================

7.1 Clock Tree
--------------

The clock enters on the north edge at x = 370.2, where an entry buffer
drives the trunk down the 10 um channel between columns 1 and 2 on M7 to
the root in the spine center (x = 370.3, y = 184.9). From the root an
H-tree reaches eight taps: a horizontal M6 run to the two half nodes (x =
184.5 and 554.6), M6 runs from each half node to its two column nodes (x =
92.0, 277.0, 462.0 and 647.0), and from each column node a vertical M7 run
north and south to a tap buffer beside each slice's ``clk`` pin at the
center of its spine edge. Every node is a buffer on the spine's center line,
so each tap sees the same cells and the same lengths of wire.

Every net of the tree, from the clock pin to the slices' clock pins, is held
to M6 (horizontal) and M7 (vertical) and drawn at the layers' own width of
0.032 um with double spacing (0.064 um), under the non-default rule
``clock_trunk``. The plan asked for double width as well, but M6 and M7 take
only the widths 0.032, 0.16, 0.288 um and up, so 0.064 um can't be drawn.
The next legal width, 0.16 um, was built in runs R14 and R15 before release
1.0, and the sign-off routing check of R15 found it breaking M7's rectangle
and spacing rules where the trunk jogged into the buffer pins. The tree
keeps the layers' own width from R20 on.

``flow/hrs_top/clock_tree.tcl`` builds the tree, finding the slice clock
pins by query, and ``scripts/check_htree.py`` checks on the routed DEF that
each tree net has the rule, its horizontal wire on M6 and its vertical wire
on M7, and that the nets of one level match in length. On the final DEF of
R80 it passes on all 17 nets, with the half nets at 185.2 and 185.7 um and
the column nets at 138.6 to 140.8 um.

The ninth branch starts at a buffer beside the root, and the tree builder
builds it out to the top's own registers (3,713 in R80). Delay buffers in
front of it then bring the top's mean register arrival to the slices' mean
register arrival as linked flat. At the tree step the design is routed
globally, with the H-tree on its own layers, and the target is the mean tap
arrival, midway between early and late, plus the slice's own mean register
latency at the taps' slew. ``flow/hrs_slice/report_latency.tcl`` gives that
latency on the routed slice for pin slews of 5 to 60 ps, without the SDC's
driving cell (143.8 ps at the taps' 11.4 ps at SS in R80). The last two
delay buffers are sized for the least gap, and the branch aims 16 ps early,
the lateness that detailed routing added to the top's registers against the
estimate in runs R30 and R31, before release 1.0 (``BRANCH_ROUTE_OFFSET`` in
``flow/hrs_top/config.mk``). The tree's buffers are LVT, since the top has
no SLVT cells. The MAC buses keep to M4 and M6, and M7 is left to the clock
and power where they cross. Inside the slice, the SRAM clock pins are on an
early branch.

The requirements put the H-tree on M7, but its horizontal levels run on M6,
the layer below. The ASAP7 technology LEF makes M7 vertical and M6
horizontal, both 0.032 um wide on a 0.064 um pitch, and marks both as
rectangle-only with wires on the grid in the preferred direction. The router
draws wires only in a layer's preferred direction, and no signal net of the
routed top R80 has a wrong-way segment. A horizontal M7 run would also cross
the M7 straps of ``flow/hrs_top/pdn.tcl``, which run vertically over the
whole die, a pair every 6 um. Between the outer column nodes the spine's
centre line is crossed by 185 M7 straps and 1,241 vertical M7 signal wires
in R80. M8 lies above the routing range of ``flow/hrs_top/config.mk`` (M2 to
M7) and carries the power mesh, with a VDD strap over the centre line. The
M6 straps leave 11.7 um clear around the centre line, so the horizontal
levels run there.

The cost of the choice is small. The Elmore wire delays of one root arm
(185.1 um) and one half arm (92.5 um) into a 2.27 fF buffer input are listed
below, with the resistance and capacitance per um of the platform's
``setRC.tcl`` (M8's resistance from ``flow/hrs_top/layer_rc.tcl``, with
M6's capacitance, since the platform gives M8 none).

==================  ===========  ===========  ==========  ==========
Layer               R (ohm/um)   C (fF/um)    Root (ps)   Half (ps)
==================  ===========  ===========  ==========  ==========
M6, as built        11.86        0.176        40.8        11.4
M7, wrong way       12.53        0.147        36.8        10.5
M8                  8.4          0.176        28.9        8.1
==================  ===========  ===========  ==========  ==========

Extracted at SS on R37 (release 1.0), the M6 arms took 31.1 to 32.0 ps and
9.4 to 11.4 ps. Both arms of a level share their layer, so the choice adds
no skew or tap spread, and wrong-way M7, were it drawn, would save about 5
ps of insertion delay against the 595 ps target. Each change of M6 track
adds two V6 cuts and an M7 stub (4, 3 and none on the root and half nets of
R80).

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
   * - H-tree wiring
     - M6 and M7
     - 0.032 um width, 0.064 um spacing, rule ``clock_trunk``

``flow/common/clock_figures.tcl`` measures them on the routed top with both
levels linked flat and each level's extracted parasitics, one corner a
session, from the midpoint of early and late arrival. The figures of layout
R80 (release 1.3) are listed below, with release 1.1's R41 in brackets.

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
tap arrival spread         5.96 ps (1.27)      4.74 ps (1.20)
skew, all registers flat   24.3 ps (23.2)      39.5 ps (38.2)
insertion delay            422.1 ps (418.5)    292.9 ps (284.5)
=========================  ==================  ==================

Linked flat, the top's registers of R80 arrive at 412.0 ps on average at SS
and each slice's at 410.3 to 416.3 ps (R41: 406.3 against 408.7 to
410.0 ps). Before the branch was matched to the flat arrivals (R26, before
release 1.0), the top's registers sat 67 ps after the slices' (476.3
against 407.5 to 410.7 ps) and the skew at SS was 87.9 ps, because the
target took the taps' late arrival from a placement estimate (308 ps against
271 ps routed) and the slice's latency with the SDC's driving cell
(151.9 ps against 138.8 ps in context).

7.3 Slice Ports and the Spine
-----------------------------

The slice port budgets, in every one of the eight placements, are 150 ps
from the mean clock arrival to an output pin and 140 ps from an input pin to
the capture setup, which section 3.10 meets with a flop at every pin. The
input budget was 120 ps until the routed slice missed it by 12.4 ps on 139
input paths while its outputs held 6.4 ps (R09, before release 1.0), so
20 ps moved from the top to the slice. A
slice output must not change earlier than 30 ps after the clock. The path
from one slice's flop through the top to another slice's flop (the
crossbar, and the allocator's stage-1 offers to stage 2) leaves the top the
time derived below.

========================================================= ==========
Item                                                      ps
========================================================= ==========
clock period                                              888.9
slice output budget                                       -150
slice input budget                                        -140
setup uncertainty                                         -25
5% OCV on about 430 ps of unshared latency, both sides    -43
tap arrival spread                                        -20
left for the top's wire, crossbar and allocator           about 510
========================================================= ==========

About 165 ps of the insertion delay, from the pin to the root, is shared by
every pair of slices, which leaves about 430 ps unshared on each side. The
crossbar repeaters and the allocator use LVT cells. For hold at FF, the top's
slice-to-slice paths must cover the hold uncertainty, the tap spread and the
OCV on the unshared latency, less the 30 ps that the slice guarantees. Hold
buffers that the top adds count against the hold-buffer share.

The allocator in one cycle did not fit this budget (section 13, D4). With
the request register and the stage-1 register, each cycle crosses the spine
once, and the placed top meets setup (section 14.5).

An output's delay depends on the load that it drives, and the load of one
port would differ between the eight placements if the top's first cell on it
could stand anywhere. The top therefore gives every signal pin of every
slice except ``clk`` a buffer of its own (``flow/hrs_top/pin_buffers.tcl``).
It is placed on the spine side of the pin, at the pin's position along the
edge, and the net between pin and buffer is marked dont_touch, so no repair
adds to it. Neighbouring pins take six depths in turn, 2.6 to 8.0 um from
the edge, because a single row of 1,417 buffers and their pins along one
edge overflowed the global route. An input's buffer is a ``BUFx4`` kept from
sizing, which is the slice's driving cell in every placement. An output's
buffer starts as a ``BUFx12f``, because it drives the top's long wire, and
repair may resize it, so the model bounds it as a buffer of any size. Kept
at its first size it drew about 15,000 more repair buffers at global route,
and the routed top missed setup by 151 ps (R55, release 1.2). Repair once
made four of them delay cells (``HB1xp67``), whose input pin lies below the
model, and flat timing fails such a pin. The routed repair, which made 18 of
them delay cells for hold in R63 (release 1.2.1), keeps every pin buffer at
its size and mends hold after it. ``scan_out`` keeps its scan hop buffer
(section 9), a ``BUFx6f`` fixed on a free site of the rows within 3 um of
the pin, so that its output has the narrow load range that the lock-up
latch's setup at SS and hold at FF need. After detailed placement the top's
flow stops when a pin buffer stands more than 12 um from its pin, or a hop
buffer more than 4 um, centre to centre
(``flow/hrs_top/pin_buffer_check.tcl``). The routed net is allowed 24 um and
5 um. The bounds below follow from these rules, with the input pins of the
kit's buffers and the capacitance of the extraction rules, and do not come
from a routed top.

================================================================== ===============
Item                                                               Bound
================================================================== ===============
input pin of an output's buffer, ``BUFx2`` to ``BUFx24``, any Vt   0.51 to 2.85 fF
input pin of a hop buffer, ``BUFx6f`` in RVT                       1.12 to 1.33 fF
wire to a pin buffer, 1 um at 0.15 fF/um to 24 um at 0.19 fF/um    0.15 to 4.56 fF
wire to a hop buffer, 1 um at 0.15 fF/um to 5 um at 0.19 fF/um     0.15 to 0.95 fF
functional output load                                             0.66 to 7.41 fF
``scan_out`` load                                                  1.27 to 2.28 fF
input driver                                                       one ``BUFx4``, any Vt
input wire                                                         at most 4.56 fF
================================================================== ===============

The capacitances are the least at SS and the most at FF over RVT, LVT and
SLVT, and the wire's are those of M3 (lightest) and M4 (heaviest) in the
kit's extraction rules.

``constraints/hrs_slice_boundary.sdc`` sets these figures on every port,
and the common constraints keep ``BUFx4`` as the driving cell. Flat timing
(``make flat-timing``) holds each placement to them: ``scripts/boundary_loads.py``
reads the top's netlist and SPEF and fails when an output's net has another
receiver than one buffer or a load outside the range, or when an input is
not driven by one ``BUFx4`` through at most 4.56 fF of wire
(``tests/cases/boundary_tight.sdc`` is its fault case). Release 1.1 closed
the slice at each output's heaviest load in top R37 plus 25% and its
lightest less 20%. That bound was taken from one route, and the re-routed
top R41 loaded 529 of the 770 output bits above it (23.6 against 9.3 fF on
``mac_tx_data[66]``), because the router's first cell on a pin could stand
anywhere along the top's wire.

Every functional output is driven by an SLVT ``BUFx12f``, and the MAC
transmit data and sideband by an SLVT ``BUFx24``
(``flow/hrs_slice/output_drivers.tcl``). At 20 fF a ``BUFx12f`` takes about
22 ps at SS, against 43 ps for a ``BUFx3``, and on 1 fF at FF it is no
faster, so the late and early figures of one output lie close enough for
the hold delay that its lightest load needs to fit within the setup budget
at its heaviest. The MAC transmit registers sit behind the transmit clock
gate, which clocks them 3 to 7 ps before the mean at FF, and their
``BUFx24`` adds about 5 ps at FF for 5 ps at SS. After the routed repair,
the buffers and inverters between an output and its register get Vt swaps,
to the cell of the same footprint in another threshold voltage, where that
helps (``flow/hrs_slice/output_flavor.tcl``): slower ones on an output short of
hold at FF, while its setup at SS allows, and a faster one for a
``scan_out`` hold cell that has hold to spare.

A re-close at the loads of each group's extremes, R32 (before release 1.0),
missed its own sign-off by 7.4 ps of output setup and 14.1 ps of output
hold. The runs of the present model found two causes that apply to it. The
layout tool read an output delay's reference pin otherwise than sign-off,
each output 22.6 ps later at SS and 12.9 ps earlier at FF
(``tools/README.rst``), so its repair aimed at a narrower window than
sign-off judges. And with the ``BUFx2`` to ``BUFx6f`` port buffers that the
flow then chose (R12, before release 1.0), the late and early figures of one
output lay too far apart for the smallest step of a hold cell, which costs
about 2.4 ps at SS for each ps at FF.

Inputs keep ``BUFx4`` as their driving cell, which is now the top's own
pin buffer. Until release 1.1 they were driven by ``BUFx2`` to ``BUFx6``
cells and ``INVx1`` through up to 28 fF, with slews at the pin of up to
138 ps at SS. The slew at the pin buffer's own input is the top's, and
sign-off takes an input's slew (``set_input_transition``) only at a pad, so
the input figures of flat timing carry it.

Flat timing (``make flat-timing``) judges each port in each placement.
Output figures are taken at the driving cell, so that the top's load is
included, and count from the mean of the slice's own register arrivals in
the top, midway between early and late. A late output at SS then also
carries half the early-to-late spread of the slice's tap, 17.4 to 17.7 ps in
R80, and an early output at FF half of 24.2 to 24.7 ps. That spread is the
top's clock variation up to the slice's clock pin, which the top's budget
above carries, so each figure is judged with it taken out, as the slice's
own sign-off counts from an ideal clock pin. The reports list both figures.
Each class of port is judged in its own mode and corner, as listed below.

======================  =====  ======  =========================================  ===========
Class                   Mode   Corner  Figure                                     Budget (ps)
======================  =====  ======  =========================================  ===========
functional outputs      func   SS      register mean to the pin, less tap spread  at most 150
early outputs           func   FF      register mean to the pin, less tap spread  at least 30
functional inputs       func   SS      pin to capture setup                        at most 140
``rst_n``               func   SS      pin to capture setup, clocked paths only    at most 140
``scan_out``            shift  SS      falling edge to the pin                     at most 1,000
``scan_in``             shift  SS      pin to capture setup                        at most 1,000
======================  =====  ======  =========================================  ===========

The top's ``rst_n`` port also reaches each slice's reset flop, through the
reset synchronizer's ``test_mode`` bypass, which synthesis built with a
consensus term (``rst_n`` or ``stage[1]``) that case analysis on
``test_mode`` does not remove. That path is bounded by the top's
``set_max_delay`` of one period without clock latency, so it has no
capture clock and is not a budget path. Counted as one in R26, before
release 1.0, it read 460 ps, which is the insertion delay of the capture
clock that the bound leaves out. The clocked path, from the top's
synchronizer through the same multiplexer to the slice's pin flop, reads
73.5 to 74.0 ps in R80, and 56.1 to 56.4 ps without the tap's variation.

7.4 MAC and APB Ports
---------------------

The MAC ports have 356 ps of outside delay for input and output, referenced
to the mean clock arrival of the core's registers. An input therefore has
888.9 - 356 - 25 = 508 ps from the top pin to the slice's capture, of which
the slice takes 140 ps. An output has the same 508 ps from the slice's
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

As built, the top has M7 straps of 0.544 um every 6 um for each rail and M8
and M9 straps of 1.6 um every 6.4 um, which cover half the die, over spine
straps of 0.12 um on M5 every 5.4 um and 0.288 um on M6 every 12.4 um, with
one M6 pair just inside each edge of the spine and none on its centre line,
where the H-tree's trunk runs. That gives 912 (VDD) and 920 (VSS) feed
points. The top's sign-off run R82 reads 656.7 mW for the core, with each
slice at the 75.64 mW of its own run R81. Before release 1.0, in R24, with
M6 every 21.6 um, the top dropped 4.0% on VDD and 3.9% on VSS at the spine's
corners at the die's ends, whose rows within 22 um of the spine's edge were
fed only by M5. With the edge pairs (R26) the project's drop analysis, which
spreads each slice's current over its supply pins, read 1.31% on VDD and
1.43% on VSS, still worst at those corners. With M5 every 10.8 um, R33 read
1.62% and 1.61% there with the powers of its sign-off run R35, over the
top's 1.5%, and the trial R36 with M5 every 5.4 um read 0.59% where R33 read
1.44% with the same powers (``runs/r07_clock_reference.rst``, section 6.2).
Every top since R37, R80 among them, keeps that pitch. With R82's instance
powers the analysis of R80 reads 0.85% on VDD and 0.88% on VSS, both at the
H-tree's root buffer in the spine's centre, under the trunk, and 0.23% and
0.17% at the slices' terminals. The slice's own drop is 0.44% (VDD) and
0.43% (VSS) in R81, so the two levels add to at most 1.29% on VDD and 1.31%
on VSS. The sign-off analysis of R80 (run R82) reads 2.81% and 2.48% at the
slices' terminals, because it feeds each slice's current in along the
slice's centre column (``runs/r06_spine_grid.rst``, section 3). Its drop
items are therefore tool rows in ``signoff/pending``, and they are the only
items open in R82. ``make physical`` judges the top's drop from the spread
analysis (``make ir-spread``), which must have read the same DEF, checked by
its path and digest.

9 Test
======

Every flop except those of the two reset synchronizers is a scan flop. The
wide data registers are clock-gated through the ``clock_gate`` wrapper, whose
test enable is ``scan_en``, except the MAC and crossbar receive registers,
which run on the free clock (section 3.10). The core clock has ``K = 64``
chains of at most 800 flops, which holds up to 51,200 scan flops. ``K`` is
confirmed at the first scan insertion from the flop count. Chain ``k`` runs
from ``scan_in[k]`` on the west edge through the top's own segment and then
through the slices in neighbor order 0, 2, 4, 6, 7, 5, 3, 1 to
``scan_out[k]``. The ``apb_pclk`` flops form a chain of their own from
``scan_apb_in`` to ``scan_apb_out``, so no chain crosses between the two
clocks.

Each slice is clocked from its own tap, so every segment boundary is a
crossing between clock branches with their own latency. The conditions for
shift across clock domains and for capture skew are those of *VLSI Test
Principles and Architectures*, chapter 2, section 2.7.1 (Scan Design Rule
Checking and Repair), and the lock-up latch at the end of a segment follows
section 2.7.2 (Scan Synthesis). Each segment therefore ends in a lock-up
latch (``DLLx1`` through the ``lockup_latch`` wrapper), clocked by the
segment's own branch and open while ``clk`` is low. The next segment's first
flop sees new data half a shift cycle later, so the shift hold margin on a
hop is 5 ns less the skew between the two branches. The same half cycle is
the setup window of a hop. The last flop of a segment launches at a rising
edge, the latch passes its data when ``clk`` falls 5 ns later, and the next
segment's first flop captures at the following rising edge, another 5 ns
on. The 5 ns from the falling edge to that capture are shared as listed
below. The slice's shift constraints give ``scan_out`` and ``scan_in`` an
outside delay of 9 ns, which leaves each port its 1,000 ps, and the slice's
sign-off entries for the two ports stand ahead of its general shift entry,
so that they bind. Flat timing holds the same two parts in every placement.
In ``func`` the ``scan_out`` constraint stays at 150 ps from the falling
edge.

=======================================================  =========
Part of the shift hop, from the falling edge             ps
=======================================================  =========
``scan_out`` of the slice, lock-up latch to pin            1,000
``scan_in`` of the next slice, pin to capture setup        1,000
setup uncertainty                                             25
skew between the two slices' branches, at most              100
left for the top's wire and scan hop buffers               2,875
=======================================================  =========

``scan_en`` changes only between shift and capture, at the shift clock.
Shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free at both
levels, so each shift cycle times the rise and the fall of ``scan_en`` from
the top pin through the top's tree and each slice's own tree to every SE pin
and clock-gate test enable. The D paths are timed at 10 ns beside the SI
paths, which covers a capture at the shift clock. The time from the rising
edge to an enable's setup is shared as listed below.

===================================================  =========
Part of a ``scan_en`` change, from the rising edge   ps
===================================================  =========
outside delay at the pin                               5,000
setup uncertainty                                         25
enable trees of both levels, at most                   4,975
===================================================  =========

The slice is signed off alone with the same outside delay at its own pin,
and the top with the slice's timing view, whose ``scan_en`` arc carries the
slice's tree. Hold counts from an outside delay of 0 at the top pin and
30 ps at the slice pin. The 77 flops of the APB chain take ``scan_en`` on
``apb_pclk``, which has no phase relation to ``clk``, so their paths are
bounded by one shift cycle from the ``clk`` edge with the outside delay
included, and their hold is cut with the rest of the crossing. In layout
the top takes the setup of ``scan_en`` over six function cycles (5,333 ps,
which leave 4,952 ps after the 356 ps input delay and the uncertainty), and
the slice within one function cycle after a 30 ps input delay, so repair
works to a bound no looser than sign-off's. The testbench asserts that
``scan_en`` is low whenever ``test_mode`` is low, which the six-cycle bound
rests on.

Capture uses the
functional paths between slices, and the clock skew between two slices must
stay below such a path's delay plus the launching clock-to-output. This is
the functional hold check of section 7.3, run in both modes at FF, and
shift-mode hold is listed for every slice-to-slice hop.

In R80 the top's own segment of each chain holds 56 to 58 of its flops,
stitched by location after the first placement in strips from west to east,
and the 77 ``apb_pclk`` flops form the APB chain. The four flops of the two
reset synchronizers have an asynchronous reset and no scan equivalent, and
stay out of scan, since ``test_mode`` bypasses them. A slice's segment holds
78 to 80 flops, so a core chain is 680 to 698 flops long, against the limit
of 800. In the RTL each of the top's lock-up latches still takes
``scan_in``, and the layout inserts the top's segment ahead of it. The
flops' SI pins and the slices' ``scan_in`` pins are false paths in function
mode, where ``scan_en`` is low and every scan flop takes D; shift mode times
them at the 10 ns shift clock.

Scan shift is verified by a simulation of the project's own through every
chain of the final netlists (``make scan-checks``), with a flush pattern
that shows each transition and the exact chain length, as in section 2.7.4
(Scan Verification) of the same chapter. Probes also compare the order of
the flops with the chain files. A short four-state run from X checks that
no control output is unknown after reset.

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
not taken. The recovery slots, pending containments with their stored
endpoints, readmissions, the drain order and its mask, the registers and
the counters are lost with the reset, and software reprograms
the routes and ``PORT_EP``.

While ``mac_core_ready`` is low, the MAC sends nothing, discards the receive
credits that it holds and empties its transmit buffer without returning
transmit credits. Both credit loops then restart from known values. The
receive side starts with no credit outstanding, and each transmit counter
starts in DOWN and is loaded with 16 when its output reaches UP.

The APB bridge keeps running. An access while the core is not ready
completes with ``PSLVERR`` and sends nothing to the core. An access in
flight when the core reset is asserted completes with ``PSLVERR`` if the
bridge sees the core not ready first, or normally if it sees the acknowledge
first. ``apb_irq`` falls once the cleared status has passed the
synchronizer. An access in the first cycle after ``rst_n`` is released meets
the table walk and completes with ``PSLVERR``. Accesses succeed again once
``STATUS.core_ready`` is 1.

10.2 APB Reset
--------------

An APB reset (``apb_presetn`` alone) clears only the bridge's ``apb_pclk``
side: its request, its synchronizers and the ``apb_irq`` flop. Traffic,
recovery and every register keep running and keep their values. While
``apb_presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are 0,
so no transfer completes. A request that had reached the core before the
reset is carried out, except a route access that still waits for the table
arbiter, which is dropped. Its completion is lost. After the release the
synchronizers need two ``apb_pclk`` cycles to settle. An access in those
cycles waits with ``PREADY`` low instead of failing, then waits further
until the core side's acknowledge is low, and is then served normally.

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
``mac_link_fault``  nothing is contained. A fault that rises     unaffected
                    during the walk sets
                    ``IRQ_STATUS.link_fault``, and one that is
                    high when ``rst_n`` is released, or rises
                    within the four cycles after, is not a
                    rising fault.
``apb_*``           ``PSLVERR``, nothing sent to the core        ``PREADY`` 0, nothing accepted
``apb_irq``         falls after the synchronizer                 0
=================== ============================================ ==============================

11 Link Faults
==============

``mac_link_fault[p]`` is a level from the MAC, with no minimum length. While
it is high the link is down. The allocator moves the output to DOWN as soon
as ``sts_link_up[p]`` falls. In DOWN the counter is zero, the output's queues
are granted without credit and egress discards what arrives, so no queue
waits on a dead link. A rising fault also sets ``IRQ_STATUS.link_fault``
and, when ``PORT_EP[p]`` is attached, contains the endpoint that it attaches
when the fault is seen (section 12.1).

When the fault falls, ``sts_link_up[p]`` rises and the output passes FLUSH for
eight cycles, in which nothing is granted to it. It then enters UP with 16
credits. The MAC must have emptied its transmit buffer by then. The
readmission that waits on this port, if any, follows when the output is UP.

Egress discards every flit for the port from the registered fault until the
output is UP again, so no flit that the MAC takes before UP can return a
credit after it. The edges are given below for a fault that the slice's pin
register samples high at edges ``n`` to ``n + L - 1``, with ``L`` of 1 or
more, and low at ``n + L``.

============== ============================================================
Edge           Event
============== ============================================================
``n``          The pin register takes the fault. The MAC transmit register
               takes no flit.
``n + 1``      ``sts_link_up`` falls. The MAC transmit register is cleared,
               and the stale check discards from this edge.
``n + 2``      The allocator enters DOWN with its counter at 0 and drives
               ``ctl_tx_enable`` low.
``n + 3``      Egress registers ``ctl_tx_enable`` low. Until then the
               discard is held by the registered fault, or for ``L`` below 3
               by the hold flop.
``n + L + 1``  ``sts_link_up`` rises.
``n + L + 2``  FLUSH begins.
``n + L + 10`` UP, counter 16, ``ctl_tx_enable`` high.
``n + L + 11`` Last edge at which the stale check discards for the fault.
============== ============================================================

The MAC therefore takes no flit at edges ``n + 1`` to ``n + L + 10``. The
first flit granted in UP reaches it nine edges after UP. A fault that rises
again before UP starts the sequence again from its own edge ``n``.

A fault concerns the port's output only, and its ingress goes on.

12 Containment and Readmission
==============================

12.1 Sources
------------

An endpoint is contained by an APB write to ``CONTAIN`` or by a rising
``mac_link_fault[p]`` when ``PORT_EP[p]`` attaches it to port ``p``. The APB
source has one request register, and a second ``CONTAIN`` write while the first
still waits completes with ``PSLVERR``. Each port has a pending flag and an
endpoint store. When a slot can be taken, requests are served in this
order: APB, then ports 0 to 7, one containment a cycle. Requests for one
endpoint that wait at the same time are served as one containment. A request
for an endpoint whose slot has made 15 updates, counting one still to be
issued, is merged into the slot's running containment in the same way
(section 12.4).

A port's request stores its endpoint when the fault is seen (D21). The
sequencer sees a rising fault at the third edge after the edge at which the
slice's pin register samples it, because ``sts_link_up`` falls one edge
later and the top registers it twice. At that edge, if ``PORT_EP[p]`` is
attached, the pending flag is set and the store takes the endpoint that
``PORT_EP[p]`` attaches in the cycle before it. A ``PORT_EP[p]`` write that
takes effect at that edge or later is not seen. The containment, when a
slot is taken or restarted for it, is for the stored endpoint. A write to
``PORT_EP[p]`` while the request waits changes neither the request nor its
endpoint, whether it attaches another endpoint or detaches the port.

A port holds one waiting containment. A further rising fault on the port
while it waits is merged into it and keeps the stored endpoint, and it sets
``IRQ_STATUS.link_fault`` again. If ``PORT_EP[p]`` attaches another
endpoint by then, that endpoint is not contained by the fault, and software
must contain it through ``CONTAIN`` (D26). No register shows whether a
fault was merged, so the interface specification (section 6) gives the
procedure. A fault seen at the edge at which the waiting request is served,
or merged into a containment of the same endpoint from another source,
starts a new request, with the endpoint attached in the cycle before. A
core reset clears every flag and store (section 10.1). The readmission of
the stored endpoint follows section 12.3 with ``PORT_EP`` as it stands when
its slot frees, so an endpoint detached or replaced in the wait is
readmitted when its slot frees, whatever the state of the link of port
``p``.

12.2 Steps
----------

A containment runs these steps in its slot.

1. If the endpoint holds a slot, that slot restarts at step 2, and its stale
   checks keep the previous epoch until the new update ends. A restart while
   the slot's update is still to be issued joins that update. If the slot
   has made 15 updates since it was taken, counting one still to be issued,
   the containment is merged instead and the slot goes on (section 12.4).
   An endpoint without a slot takes the lowest free slot, or waits while
   all four are busy (``STATUS.contain_wait``). The endpoint stays admitted
   while it waits. A containment also clears any admission of the same
   endpoint that is queued for the table and any readmission that waits on
   a port (M2).
2. Update. ``TBL_CONTAIN`` is broadcast to all eight tables, and the slot takes
   the new epoch from slice 0's read data. The slot contents go to the slices
   from the end of this step.
3. Sweep. If a sweep runs, or starts in that cycle, the slot joins it,
   counts rounds as in section 4.4 and stays until every slice has read 128
   words for it, wrapping into a new pass if the sweep ends first. Otherwise
   the slot starts a sweep. Every flit looked up with the old entry is
   written before the first word that the slot counts is read in any slice,
   so its 128 words see every stale cell of the endpoint.
4. Drain. Marker ``s`` is placed in every slice as soon as the sweep step
   ends, also while markers of an earlier round of this slot are out (M1).
   The placement waits while any slice reports a queue with seven cells
   that carry marker ``s`` (section 4.4). The slot joins the end of the
   drain order and waits until no slice reports ``sts_marker_pending[s]``,
   which covers the markers of every round.
5. The slot is freed and ``IRQ_STATUS.slot_done`` is set.

``SLOT[s].step`` shows the step (0 free, 1 update, 2 wait for sweep,
3 sweep, 4 drain). Step 2 of the register lasts one cycle at most, because a
slot joins or starts a sweep at once.

12.3 Readmission
----------------

When a slot is freed, its endpoint is readmitted at once (``TBL_ADMIT``
broadcast) unless it is attached to a port whose output is not UP. In that
case ``readmit_pending`` of the port is set and the endpoint is stored with
it, and the stored endpoint is readmitted when the port's link is up and its
output is UP. ``IRQ_STATUS.readmitted`` is set when the broadcast completes.
By then every credit that the endpoint's stale flits took has come back
through egress, so readmission starts with the credits rebuilt and changes
no counter. An endpoint is attached to one port at most, and the outcome of
attaching it to several is not specified.

The setting and the clearing of ``readmit_pending`` take effect one cycle
after their cause, because their logic is too deep for one cycle at the top.
A clear on its way already masks the readmission, and a set on its way
already blocks a route write for the endpoint.

A port holds one waiting readmission, and a later write to ``PORT_EP[p]``
does not change it. Link-up admits the stored endpoint, a containment of the
stored endpoint clears the flag whatever ``PORT_EP[p]`` holds, and a route
write for the stored endpoint leaves it not admitted. When a slot frees for
another endpoint attached to the port while the readmission waits, that
endpoint is readmitted at once through the slot's own admission, even though
the link is down (D20).

An admission waits for the table arbiter, which bounds its wait by the
number of admissions ahead of it (section 4.4). A lone admission waits for
the operation in progress and one update at most, against none with the
arbiter free.

12.4 Repeated Containment
-------------------------

A containment of an endpoint in a slot advances its epoch again and restarts
the slot at step 2, so a new sweep follows, unless the slot has made its 15
updates (see below). The slot places its new markers as soon as the new sweep
ends, also while markers of its earlier rounds are out. The slices count the
cells that carry each slot's marker (section 3.9), so a marker of an earlier
round that leaves cannot hide one of the new round, and the slot is freed only
when no marker of any of its rounds is out (M1). Its last round was placed
after its last sweep, so every stale cell of the earlier rounds has been
marked by that sweep or leaves with the drop bit whether or not the slot is
still valid. Both models check this rule (section 14.3).

In every queue that holds a marker of an earlier round, the new marker is
placed at the tail, behind it, so the earlier rounds are home no later than
the last one. The readmission therefore depends on the last round alone,
and the budget of section 12.6 applies from the repeat as from a first
containment. With ``t`` the cycle in which the repeat is seen in the core,
the new markers are placed at about ``t + 556``, behind at most 2,048 cells,
and the ``TBL_ADMIT`` is done at about ``t + 2,640`` at full load. The
release 1.1 rule placed them only once the earlier round was home, at about
``t + max(556, R)`` with ``R`` the cycles that the earlier markers still
needed. The cases are derived below for a repeat at full load, with the
earlier markers placed at ``P`` behind 2,048 cells. The figures are cycles
from the repeat to the ``TBL_ADMIT`` done, with no wait at the table arbiter
and no later sweep.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Repeat seen at
     - Earlier round out
     - Release 1.1 rule
     - Count rule
   * - early in the first sweep
     - none
     - about 2,640
     - about 2,640
   * - the end of the first sweep, before ``P``
     - none
     - about 2,640
     - about 2,640
   * - ``P + 10`` (D22)
     - 2,048 cells ahead
     - about 4,130
     - about 2,640
   * - ``P + 1,000``, mid-drain
     - about 1,050 cells ahead
     - about 3,140
     - about 2,640
   * - ``P + 2,045``, a few cycles before the slot is freed
     - the last marker
     - about 2,640
     - about 2,640

In the D22 case the new markers are placed at about ``P + 566``. By then the
output has sent about 566 of the cells ahead of the earlier markers, and the
buffers have filled again with traffic of other endpoints, so about 2,048
cells lie ahead of the new markers. The earlier markers come home at about
``P + 2,053``, and the new round at about ``P + 2,620``, when the slot is
freed. The ``TBL_ADMIT`` is done at about ``P + 2,647``, about 2,640 cycles
after the repeat. A repeat seen mid-drain or just before the slot is freed
gives the same figure from its own cycle, because only the cells queued when
the new round is placed count. A third repeat, seen 10 cycles after the
second round is placed, places a third round about 566 cycles later with
the first two still out, and the slot is readmitted about 2,640 cycles after
it. Each repeat adds a round and starts the same count again. The worst-case
sums with the waits of section 4.4 and the later sweeps at their bounds are
given in section 12.6. A repeat seen while the slot's own update runs waits
up to 198 cycles for its new update to be done, 22 more than a first
containment.

A slot places no round while any slice reports ``sts_marker_full[s]``
(section 4.4). A count reaches 7 only when a queue keeps the cell that took
the first of seven placements until the seventh. Seven placements span at
least 3,072 cycles, and with no queue blocked a round is home about 2,030
cycles after its placement at full load, so the wait is reached only behind
a blocked queue. The slot then waits as every drain behind a blocked queue
does. On the load of ``+test=readmit``, the eighth of eight containments
of one endpoint at five spacings from 530 to 2,030 cycles is readmitted
2,580 to 2,610 cycles after its ``CONTAIN`` write, and the marker counts
reach at most 4.

From a slot's first update until it is freed, the endpoint's entry is never
admitted. ``TBL_CONTAIN`` clears ``admitted``, a route write supplies 0
while the endpoint holds a slot, a containment clears any admission or
readmission of the endpoint that waits, and ingress drops every flit of an
entry that is not admitted. Every stale cell of the endpoint in one slot
life therefore carries the epoch that its entry had before the slot's first
update, and a repeat in that life adds no stale cell.

The epoch has four bits, so a sixteenth update in one slot life would bring
the epoch back to that stamp. If all sixteen updates ended before the sweep
read the cell's word, the cell would be neither marked nor found stale at
egress. Sixteen link faults of one endpoint within about one sweep would
reach this, since the interface limits neither the length nor the rate of
link faults. A slot therefore makes at most 15 updates in one life. It
counts the updates issued since it was taken, and a restart that joins an
update still to be issued adds none. A containment of the endpoint after
the 15th update, or while the 15th is still to be issued, is merged into
the running containment, as requests that wait at the same time are
(section 12.1). It sends no ``TBL_CONTAIN``, starts no restart, sweep or
marker round and takes no slot. The request is consumed as if served, and
the slot goes on with its sweep and drain and is freed as usual.

After 15 updates the slot's epoch differs from the stamp of every stale
cell, and so does each epoch that the slot held before. The sweep that
follows the 15th update reads all 128 words while the epoch differs, so it
marks every such cell, and the stale check at egress drops any cell that
the sweep has not reached yet. The slot is freed only when no marker of any
round is out, and its last round was placed after its last sweep. The
merged containment's endpoint is readmitted when the slot frees, at most
about 2,640 cycles after the 15th containment at full load, and so within
that figure of the merged one.

``+test=multi`` contains one endpoint seventeen times over APB in one slot
life with a cell held behind each of two stopped outputs. It also raises
sixteen link faults of another endpoint 12 cycles apart with a cell held
behind a stopped output, and then, with ``IRQ_STATUS`` cleared, a
seventeenth, which must set ``IRQ_STATUS.link_fault``. In both cases the containments after the 15th
update are merged and every held cell is dropped at egress.

12.5 Sweep Budget
-----------------

A slice reads 128 words in each memory, one word a slot, and its slots come
every fourth cycle, so its sweep takes 128 x 4 = 512 cycles. The start, the
alignment to the first slot and the last mark add about 4 cycles. Groups 1
to 3 take their slots one to three cycles after group 0, so the sweep ends
with group 3 about 519 cycles after the start, against the limit of 600. The
bench measures 519 cycles from the first gap of group 0 to the last gap of
group 3 (``+test=sweep``). With every slice in the same slot cycle it
measured 516.

A slot that joins a running sweep in round ``w`` sees words ``w`` to 127 and
then words 0 to ``w - 1`` of a new pass, in every slice. The restart between
the passes (the sequencer sees every slice's busy flag low, starts again and
waits for the first slot) adds about 12 cycles, three more than with one
slot cycle for all slices, because a pass ends only when group 3 is done.
The slot therefore spends about 531 cycles in its sweep wherever it joins.
The bank choice cannot starve the sweep, because the sweep owns both read
ports of its slice in its slots however the cells are spread over the two
memories.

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
update broadcast (pin register, holding buffer drain up to 16,  22
read, write, done)
sweep, joined in any round                                      about 531
end of the sweep to the first sample of ``pending``             6
drain of 2,048 cells for one output                             2,048
last marker granted to the slot freed                           5
``TBL_ADMIT`` broadcast                                         22
total                                                           about 2,640
=============================================================== ==========

This leaves about 360 cycles against the limit of 3,000. Steps 1 to 3 take
about 560 cycles, within the 920 that the drain leaves. The drain preference
keeps new traffic of another class behind the markers from slowing the
queues that hold them. Before the sweep join, a containment whose update
ended just after another slot's sweep had started waited up to about 520
more cycles for the next sweep, about 3,140 in all (D1). With the join that
containment takes the same path as any other, so the total above is the
worst case of a single containment.

Later containments can start sweeps while this drain runs. A slot that joins
a sweep just after it starts keeps it running for a second pass, so such
sweeps can follow one another through the whole drain. Each slice is then
closed one grant cycle in four, but in a different cycle from the slices of
the other groups, so the output loses a grant cycle only when every slice
that still holds its cells is in one group. With 256 cells in each slice,
the round robin of stage 2 shares the output evenly among the eight sources,
the slices empty within a few cycles of each other, and the sweeps add only
a few cycles however many run.

The bound does not rest on the round robin. When the output's remaining
cells are all in the two slices of one group, three cycles in four still
carry a grant, and at most 512 cells can be left there, so the sweeps cost
at most 512 / 3 = 171 cycles. Against the sweeps alone, the containment is
then readmitted within about 2,810 cycles, 190 below the limit. The later
containments also place markers and make table updates, which are taken
up below (D18 and D19). The same argument bounds a drain of ``N``
cells spread in any way over the slices by ``N + 171`` cycles, and ``N`` is
at most 2,048, so no distribution does worse. A load concentrated in fewer slices is smaller and
drains sooner. The cases are compared below, and the last column gives the
containment's figure with the staggered slots.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Load of the output
     - Drain, one slot cycle
     - Drain, staggered
     - Containment, staggered
   * - 2,048 cells, 256 in each slice, no later sweep
     - 2,048
     - 2,048
     - about 2,640
   * - 2,048 cells, 256 in each slice, three later sweeps
     - 2,432
     - about 2,050
     - about 2,640
   * - 2,048 cells, 256 in each slice, sweeps through the drain
     - 2,731
     - about 2,050
     - about 2,640
   * - 2,048 cells, sweeps through the drain, worst order of grants
     - 2,731
     - 2,219
     - about 2,810
   * - 512 cells, all in slices 0 and 4, sweeps through the drain
     - 683
     - 683
     - about 1,270
   * - 1,280 cells, slices 0 and 4 full, 128 in each other slice,
       sweeps through the drain
     - 1,707
     - about 1,370
     - about 1,960

With one slot cycle for all slices, every sweep closed every output one
cycle in four, so three later sweeps brought the containment to about 3,020
cycles (D9) and sweeps through the whole drain to about 3,320. The
staggered slots fix this.

``+test=readmit`` measures the readmission at the ports. All eight ports
fill their buffers for output 2 in class 0, which leaves 2,036 flits held
for the output when the containment is written. Class 1 traffic for another
endpoint of the output follows at full rate. For each contained endpoint,
one port other than port 2 sends a probe flit every fourth cycle, which
ingress drops until the endpoint is admitted again. A readmission is timed
from the first cycle of the ``CONTAIN`` write, APB crossing included, to the
edge at which the source slice samples the first probe that is delivered
with the endpoint's new epoch, so it is at most four cycles late. The run
has two rounds. The first contains output 2's endpoint alone. The second
contains it again and then the endpoints of outputs 5, 6 and 7, at 512,
1,024 and 1,536 cycles after it, so that each later slot joins the running
sweep near its end and sweeps run through most of the first drain.
``readmit_cycles`` is the worst readmission of both rounds. The bench's
figures are given below for the current RTL and for the RTL with one slot
cycle for all slices.

=============================================== ========== ============== ==========
Containment                                     Written at One slot cycle Staggered
=============================================== ========== ============== ==========
output 2's endpoint alone                       0          2,587          2,583
output 2's endpoint, three later containments   0          2,971          2,581
output 5's endpoint                             512        2,850          2,589
output 6's endpoint                             1,024      2,717          2,586
output 7's endpoint                             1,536      2,611          2,597
``readmit_cycles``                                         2,971          2,597
=============================================== ========== ============== ==========

With one slot cycle for all slices, the three later sweeps cost the first
endpoint 384 cycles, which are the 3 x 128 grant cycles derived above. With
the staggered slots they cost it nothing, and the run covers D9 through this
figure. The run also passes on the previous RTL, because 2,971 cycles is
within the limit. It therefore shows the loss of D9 only as the rise in its
figure and cannot show a readmission beyond 3,000 cycles. The 3,020 cycles
of D9 rest on the derived budget for 2,048 cells, and no run reaches them.

The markers of later containments (D18) were a fault of release 1.0, in
which ``alloc_drain`` was the OR of a queue's pending bits over all slots.
The markers of a later containment set it on more queues of the same
output, and the preference no longer favoured the queues that held the
earlier slot's markers. With the load of R6 (all eight slices full for the
output in class 0, class 1 traffic for it behind the markers), the markers
of a second containment that land 1,000 cycles into the first drain find
about 1,000 cells in the class 1 queues. Both classes were then preferred
alike, and in a cycle model of the allocator the first containment was
readmitted after about 3,640 cycles, and after up to about 4,090 when the
second markers landed about 1,450 cycles into the drain.

With the drain mask (sections 3.9 and 4.4) the first slot stays first in the
drain order through its whole drain, and the class 1 queues, which hold only
the second slot's markers, are not preferred. The case is derived below,
with ``P`` the edge at which the first markers are placed, about 562 cycles
after the first containment, and the second containment written at about
``P + 438``.

================================================================ =============
Event                                                            Cycle
================================================================ =============
first markers placed, 2,048 class 0 cells ahead of them          ``P``
second markers placed, 1,048 class 0 and about 1,000 class 1     ``P + 1,000``
cells ahead of them
last class 0 cell granted, the first slot's last marker          ``P + 2,048``
first slot freed, the mask names the second slot                 ``P + 2,053``
first ``TBL_ADMIT`` done                                         ``P + 2,075``
last of the 1,000 class 1 cells granted, the second slot's last  ``P + 3,048``
marker
second ``TBL_ADMIT`` done                                        ``P + 3,075``
================================================================ =============

The first containment is readmitted after about 2,640 cycles and the second
after about 2,640 cycles of its own, the figure of a single containment.
When the second markers land 1,450 cycles into the drain, the second slot
finds 598 class 0 and about 1,450 class 1 cells ahead of its markers, and
both figures stay at about 2,640. The change of mask costs the second slot
nothing in this case, because once the class 0 queues are empty the class
1 queues are the only queues of the output, and their oldest cells are the
ones ahead of the second markers.

The bound of a later slot rests on the cells ahead of its markers. Take a
slot C whose markers are placed while two slots earlier in the drain order,
A and B, still drain. Every queue that holds a cell at that edge takes C's
marker behind it, so the cells ahead of C's markers are the cells queued
then, at most 2,048, and no later cell gets ahead of them. C's drain runs in
three phases, in which A, B and C in turn are first in the order. In each
phase the preferred queues hold only cells ahead of the first slot's
markers, which are also ahead of C's, and the phase lasts as long as the
first slot's cells for its slowest output take. The cells that set the
length of a phase are served in it and are not counted in another, so the
three phases together take no longer than the 2,048 cells of the budget
above on one output. The mask changes five edges after a slot's last marker
is granted and steers the grants from five edges after that, so each change
leaves about ten grant cycles that round robin can give to cells behind
C's markers. The worst case of a third containment is given below, with
the waits for the table arbiter of section 4.4 and the sweeps of the worst
order of grants at their bounds.

=============================================================== ====== ======
Step                                                            Even   Worst
=============================================================== ====== ======
request seen in the core to slot taken                          3      3
update waits for the operation in progress, three updates of    0      154
other slots and three admissions
update broadcast                                                22     22
sweep, joined in any round                                      531    531
end of the sweep to the first sample of ``pending``             6      6
drain of the cells ahead of C's markers, three phases           2,048  2,048
two changes of the mask                                         20     20
later sweeps during the drain                                   0      171
last marker granted to the slot freed                           5      5
``TBL_ADMIT`` waits for the operation in progress and an update 0      44
``TBL_ADMIT`` broadcast                                         22     22
total, about                                                    2,660  3,030
=============================================================== ====== ======

The worst case exceeds the limit of 3,000 by about 30 cycles. It needs
three other updates in C's update wait, which with A and B draining means
that the endpoints of both are contained again and the fourth slot is
taken, while three admissions wait. A restarted A or B places its new round
as soon as its sweep ends and moves to the end of the drain order (section
4.4). When it places after C it is no longer ahead of C, and when it places
before C its new markers lie ahead of C's, so the phases above still cover
it and C has at most three drains ahead in any case. Without those repeats,
C's update waits at most for the operation in progress, the fourth slot's
update and one admission, 66 cycles, and the total is about 2,940.

A lower slot freed at the edge that frees C, and whose admission still
waits, goes ahead of C's admission. Slots whose markers lie on the same
cells of the queue that empties last are freed at the same edge, which is
the case when no cell joins that queue between their placements. With
``k`` lower slots freed with C, C's ``TBL_ADMIT`` is done within
``22 x (3 + 2k)`` cycles of the edge that frees it (section 4.4). The
worst-case sums that follow from the bounds of section 4.4 are given below.
All of them are derived, with the sweeps of the worst order of grants (171
cycles) and C's update waiting 154 cycles behind repeats of the other slots,
or 176 cycles for a repeat seen while the slot's own update runs. None has
been measured.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Containment
     - Mask changes
     - Admission wait
     - Total, about
   * - single containment
     - 0
     - 44
     - 3,010
   * - single containment, repeat seen while its own update runs
     - 0
     - 44
     - 3,030
   * - third containment (A and B ahead)
     - 20
     - 44
     - 3,030
   * - fourth containment (three drains ahead)
     - 30
     - 44
     - 3,040
   * - third containment, one lower slot freed with C
     - 20
     - 88
     - 3,070
   * - two lower slots freed with C, one drain ahead ends earlier
     - 10
     - 132
     - 3,100
   * - three lower slots freed with C
     - 0
     - 176
     - 3,140
   * - three lower slots freed with C, repeat seen while its own update runs
     - 0
     - 176
     - 3,160

Each of these sums exceeds the limit of 3,000 and is an open item (section
16). They need the other three slots to be contained again inside C's
update wait of about 150 cycles while three admissions wait, together with
the worst order of grants. Without repeats in C's update wait (66 cycles),
a third containment is within about 2,940, or 2,980 with one lower slot
freed with it, but with three lower slots freed with C the sum is still
about 3,050. A third containment that lands during the second drain, after
the first slot is freed, has one drain ahead of it and one change of the
mask fewer.

No change of the arbiter that brings these sums within 3,000 cycles has
been found. A lone admission must go after the operation in progress and
one update at most (D19), so an admission can pass a waiting update after
every update, and updates must be served round robin (D23), so each of the
other three slots can go once ahead of C. These two rules alone give C's
update its bound of seven operations. Sending the admissions of slots freed
at one edge one after another, without updates between them, cuts C's
admission wait for ``k = 3`` from 176 to 88 cycles. A waiting update can
then follow such a group of three admissions as well as one admission
after each update, up to 198 cycles, and the case still sums to about
3,090. The sums therefore stay open.

The preference for one slot cannot starve the others, because it is a
priority only (section 4.2). A queue without ``alloc_drain`` is still
granted by round robin whenever its source and its output have no eligible
preferred queue. While a slot is first, its preferred queues only lose
cells, since no cell joins a queue ahead of a marker. With no queue
blocked, the first slot's drain therefore ends within the budget above, and
the slot leaves the order, unless it places a new round first. Every slot
joins the order at its end, so no later slot passes it, and each slot is
first after at most three drains. A restarted slot leaves its place for the
end, so it only drops back. A blocked queue (an output whose MAC returns no
credit) can hold the first slot, and the mask with it, for as long as it
stays blocked. The other drains then run by round robin alone and still
end, but the limit of 3,000 cycles holds only when no queue is blocked.

The updates of later containments (D19) were the second fault of release
1.0, in which the arbiter served every update before any readmission. Three
other slots put about 88 cycles of updates ahead of a slot's ``TBL_ADMIT``,
and when their endpoints were contained again at least once every 22 cycles
an update always waited and the readmission was held back for as long as
that lasted. In the RTL of release 1.0 the fault was worse. The arbiter
cleared a waiting admission whenever it issued another operation in its
place (a slot's admission under an update, a port's readmission under an
update or a slot's admission), so the endpoint stayed not admitted in every
table until its route was written again (D27). With the alternation of
section 4.4 a lone readmission goes after at most the operation in progress
and one update, so its ``TBL_ADMIT`` is done within about 66 cycles of its
request however often the other endpoints are contained. That is 44 cycles
more than the budget above allows for it, about 2,850 cycles in all with
the worst order of grants and sweeps. If the other slots' endpoints are
also contained again while the containment's own update waits, that update
waits up to 154 cycles (section 4.4), and the sum reaches about 3,010,
above the limit (section 16). Updates are served round robin, so the
repeated updates of one slot cannot hold back the update of another
(D23).

Each case has a directed phase in the bench. The third round of
``+test=readmit`` builds D18. The buffers are emptied, all eight ports fill
them for output 2 in class 0, endpoint 2 is contained, and class 1 traffic
for the output starts once a ``SLOT`` read shows the first slot in its
drain, 534 cycles after the containment. Endpoint 5 is contained 1,000
cycles after endpoint 2, and its markers land 1,003 cycles into the first
drain. On the RTL of release 1.0 the first readmission took 3,491 cycles,
below the cycle model's 3,640 because the class 1 traffic starts up to one
``SLOT`` read after the markers, so about 940 class 1 cells lie ahead of the
second markers rather than 1,000. On the current RTL it takes 2,586 cycles,
which is the bench's ``readmit_cycles``. The last phase of ``+test=multi``
builds D19. Endpoint 13 on a healthy port is readmitted when a stopped
output is released, once alone and once while the endpoints of the other
three slots are contained by link faults every 22 cycles each. The second
readmission may be at most 64 cycles later than the first (two table
operations and the probe spacing). On the RTL of release 1.0 it never came,
and it now comes 6 cycles later. ``+test=link`` ends with the D21 cases, a
``PORT_EP`` write that attaches another endpoint and one that detaches the
port while a link-fault containment waits for a slot. Both contained the
written endpoint on the RTL of release 1.0.

13 Cases Found by the Reviews and the Models
============================================

The plan was reviewed twice before design work (R1 to R12, S1 to S6). More
faults were found while the budgets of this specification were derived (D1 to
D3 and D9), in synthesis, placement and the bench (D4 to D8 and D20), by the
review of the staggered sweep slots (D18 and D19), by reading the RTL against
the interface (D21), by the review of the rules that fix D18, D19 and D21 (D22
to D26), in the RTL of those rules (D27) and by the protocol models (M1 to
M5). D28 is a stop of the marker rule of D22, and D29 and D30 are link faults
that are short or repeated fast. Each case is listed below with the section
that holds its rule. The design review gives each case's failing example, its
fix and the test or run that covers it, and also lists D10 to D17, the cases
of layout, sign-off and timing closure.

====== ======================================================= ===========
Case   Rule                                                    Section
====== ======================================================= ===========
R1     3-bit reports, grants in flight counted                 3.6, 4.2
R2     table operations through the holding buffer             3.4
R3     tail descriptor in flops, one write per enqueue         3.6
R4     sweep slots on both read ports                          3.8, 12.5
R5     output states, counter loaded at UP only                4.3
R6     drain preference in both allocator stages               4.2
R7     one slot per endpoint, per-port readmission flag        12
R8     registered slice reset                                  2, 3.10
R9     table walk after a core reset                           10.1
R10    140 um spine, one-track pin spacing                     6.4
R11    530 ps top budget, LVT, request register                7.3, 4.2
R12    2,048 cells in the readmission budget                   12.6
S1     credits bounded by cells outside the fullest bank       3.5
S2     holding buffer, operation never waits for the MAC       3.4
S3     sweep compares tail flops, skips free cells             3.8
S4     one marker bit per slot                                 3.9
S5     stale cells leave with the drop bit                     3.7, 3.8
S6     ``mac_core_ready`` through reset and walk               10.1
D1     a late slot joins the running sweep                     4.4, 12.2, 12.5
D2     a containment cancels a waiting readmission             12.2
D3     APB read data held through a core reset                 4.5
D4     allocator over three edges, first flit 13               4.2, 5.1
D5     allocator cells not fenced                              6.3
D6     a flop at every slice input                             3.10
D7     table word built from constant entry slices             3.4
D8     APB bridge waits for its synchronizers after reset      4.5, 10.2
D9     staggered sweep slots, fixed                            4.2, 4.4, 12.6
D18    drain mask of the oldest drain, fixed                   3.9, 4.2, 4.4, 12.6
D19    updates and admissions alternate, fixed                 4.4, 12.3, 12.6
D20    a waiting readmission keeps its endpoint                12.3
D21    a waiting port containment stores its endpoint, fixed   12.1
D22    a restarted slot places at once, marker counts, fixed   3.9, 4.4, 12.4
D23    updates round robin over the slots, fixed               4.4
D24    one admission at most between two updates, fixed        4.4, 12.6
D25    admission bound counts the admissions ahead             4.4, 12.3
D26    a merged fault does not contain a new endpoint          12.1
D27    a request stays until it is issued itself, fixed        4.4
D28    no placement while a slice reports a full count, fixed  3.9, 4.4, 12.4
D29    egress discards from the fault until UP, fixed          3.7, 3.10, 11
D30    at most 15 updates a slot life, then merged, fixed      12.1, 12.2, 12.4
M1     a slot is freed only when no round of it is out         3.9, 12.2, 12.4
M2     a containment clears queued and pending readmissions    12.2
M3     a placement with an enqueue marks the new tail          3.9
M4     a placement with the last dequeue places nothing        3.9
M5     a sweep slot after word 127 is ignored                  3.8
====== ======================================================= ===========

14 Verification
===============

14.1 Testbench
--------------

The reference model and the self-checking top-level testbench are written from
this specification, and the slice is tested where it stands in the top. The
scoreboard checks every flit that a MAC takes: it was sent, once, in the order
of its queue, with its data and sideband intact, at the port of its route and
with the endpoint's epoch. It also checks that no flit of a contained endpoint
is delivered after readmission, that no flit of a healthy endpoint is lost and
that every routed flit arrives. The MAC models send only on a credit and flag
more than 16 receive credits, a transmit buffer overflow and any flit taken
after a link fault before the output is UP again (the tenth edge after the MAC
sees the fault fall). A MAC model can also return each transmit credit a set
number of cycles after it takes the flit. Every run ends with a drain, a check
that each idle MAC holds 16 receive credits and each output with its link up
runs at 98% or more, and a check of the drop counters. The twelve runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Load and checks
   * - ``+test=workload``
     - every MAC offers a flit each cycle to a permutation that changes every
       1,024 flits, all four classes, 10,240 cycles after a 400-cycle warm-up
       (``line_rate_pct``), then 16 route writes at full load, around which
       no port may wait more than 8 cycles in all for a receive credit
   * - ``+test=first_flit``
     - register map, holes, read-only registers and ignored strobes, route
       entries read back, two lone flits from every port
       (``first_flit_cycles``), unrouted flits dropped and counted
   * - ``+test=sweep``
     - containment under full load, the gaps that each phase group's slots
       leave in the outputs that it feeds, spaced four apart in every group
       and one cycle apart between groups, sweep span from the first gap of
       group 0 to the last gap of group 3 (``sweep_cycles``). Then a lone
       marker: one queue behind an output that takes a flit every 64 cycles
       holds the only cells when another endpoint is contained, and the
       slot must stay busy until that queue has drained. The same follows
       from the east end with a class 1 queue of slice 7, and then
       seventeen containments of one endpoint in one slot life (as in
       ``+test=multi``) from slice 7 through outputs 5 and 1 in class 1,
       with the drop counters read.
   * - ``+test=readmit``
     - all eight ports fill their buffers for one output in class 0 (2,036
       flits held), class 1 traffic follows, and probe flits time each
       readmission at the ports. One APB containment alone, then four 512
       cycles apart, then the D18 round of section 12.6 with a second slot's
       markers in the first drain (``readmit_cycles``, the worst of the
       three rounds). Then the repeat at five points of the round (D22),
       the worst-sum phase, and eight containments of the output's endpoint
       at 530, 600, 1,000, 1,600 and 2,030 cycles apart, each eighth
       readmission within 3,000 cycles (D28). Entries read back, and the
       sum of ``TX_DROP`` over all outputs at least the stale cells freed,
       because stale cells of the probes to the later endpoints leave
       through their own outputs. ``+test=repeat``, ``+test=worst_sum`` and
       ``+test=repeat_fast`` run those phases alone, outside the twelve
       (``+spacing=N`` gives ``repeat_fast`` one spacing).
   * - ``+test=link``
     - held fault on a busy port with its interrupt, readmission waiting.
       The port is then attached to a second endpoint, which is contained
       and must be readmitted when its slot frees, a route write for the
       waiting endpoint must leave it not admitted, and a third endpoint,
       held in its drain by a stopped output, is attached before link-up,
       which must admit the waiting endpoint only (D20). Four links down
       while a fifth endpoint is contained over APB (a second ``CONTAIN``
       refused), and a link fault followed by an APB containment of the
       same endpoint. Then the D21 cases (a link-fault containment waiting
       for a slot with its port attached elsewhere or detached during the
       wait, then a second fault of the port, merged, which must set
       ``IRQ_STATUS.link_fault`` again) and D23 (a slot's update asked for as port 0's link starts to
       flap every 4 cycles, at most 48 cycles over the same containment
       with the table arbiter idle). Slot 0 makes at most 15 updates in its
       life, so it asks for about 14 more within about the first 120
       cycles. Then D29: faults of one and two cycles at an output loaded
       from the seven other ports, with the MAC's credit delay at 5, 6 and
       20 cycles and the output's rate checked after each, and 16 random
       faults from one cycle with random credit delays, drain rates and
       loads.
   * - ``+test=core_reset``
     - a shift through every scan chain, ``rst_n`` alone in mid-traffic, in
       mid-recovery and with ``test_mode`` high, an access in flight and
       one in the first cycle after the release, MAC credits dropped,
       registers at their reset values, routes reprogrammed
   * - ``+test=apb_reset``
     - ``apb_presetn`` alone in a transfer, between transfers with an access
       at once after the release, and during table accesses, interrupts
       cleared by writing ones
   * - ``+test=random +seed=1``
     - random traffic and rates, unrouted flits, a random epoch field from
       the MAC, slow MACs, three rounds of up to three APB containments
   * - ``+test=spread``
     - one MAC over four outputs, one flit every fourth cycle per queue,
       then mixed patterns
   * - ``+test=congest``
     - seven ports into a slow output and a fast one, buffers full, then
       seven sources sharing one output, each within a tenth of its share,
       first at a full-rate output and then at one whose MAC takes a flit
       every second cycle
   * - ``+test=idle_update``
     - containment with every MAC idle and holding 16 credits, then five
       containments with flits racing the update at different offsets.
       Then an epoch wrap from 15 to 0 in slot 1, beside another endpoint in
       slot 0: six flits with epoch 15 wait behind a stopped output through
       the sweep, and each must be freed as stale and dropped at egress.
   * - ``+test=multi``
     - two slots' markers on one tail cell of a slow queue, a second marker
       behind the first, twenty containments with stale cells for a busy
       output, and the markers of all four slots behind one slow queue.
       Four stale tails in a row: each round puts a flit of a new endpoint
       at the tail of a long slow queue and contains it in the next slot,
       and a fifth round restarts the first slot. Seventeen containments
       of one endpoint in one slot life with a cell held behind each of two
       stopped outputs. The sixteenth and seventeenth are merged (no wait,
       ``SLOT[s]`` keeps its drain step and its fifteenth epoch), a route
       write leaves the endpoint not admitted, and both cells are dropped
       at egress. Then the D19 phase of section 12.6 and D24 (an update
       among six port readmissions whose links come up together, at most
       70 cycles over the idle figure). The D24 phase does not tell its
       rule from an arbiter that lets one update age every waiting
       admission, on which it also passed (62 cycles), because its table
       operations take 6 to 23 cycles rather than 22. The update's end is
       dated by the last probe with the old epoch that output 1 receives,
       with the probes sent from the otherwise idle port 7. Seven rounds of the four slots
       then fill all 32 queues of a stopped output to a count of 7, and an
       eighth round must wait at its placement with every slot busy until
       the output drains. The markers of all four slots are then held by
       one queue. Last, sixteen link faults of one endpoint 12 cycles apart
       (6 cycles high, 6 low) with a cell held behind a stopped output
       (D30). The sixteenth is merged, the cell is dropped (``STALE_FREE``
       and ``TX_DROP`` step by 1), and probes time the readmission from the
       sixteenth fault, which must come within 3,000 cycles and reads 641.
       A seventeenth fault after ``IRQ_STATUS`` is cleared is merged too and
       must set ``IRQ_STATUS.link_fault``.

14.2 Figures
------------

The testbench prints the figures below, which the sign-off limits hold as
goals. The measured column comes from the bench check of the sign-off
runs R81 (slice) and R82 (top) on the RTL and testbench of commit ab81515.
In R82 all twelve runs and the command's four other bench items pass (16
of 16), and R81 tests the slice through the same runs (15 of 15 items) and
reads the same figures.

======================== ========= ========== ======================
Figure line              Goal      Measured   Run
======================== ========= ========== ======================
``line_rate_pct``        >= 99.0   100.00     ``+test=workload``
``first_flit_cycles``    <= 13     13         ``+test=first_flit``
``sweep_cycles``         <= 600    519        ``+test=sweep``
``readmit_cycles``       <= 3,000  2,586      ``+test=readmit``
======================== ========= ========== ======================

The sweep figure includes the three cycles by which group 3 ends its sweep
after group 0 (section 12.5). The readmission figure is the worst of one
containment alone, four containments 512 cycles apart, with 2,036 flits
held for the output, and the D18 round (section 12.6).

14.3 Protocol Models
--------------------

The recovery protocol is model-checked in Murphi at the smallest size at
which requests collide. The models hold the marker rule of sections 3.9,
4.4 and 12.4: a count of marker cells per queue and slot, placement as soon
as the sweep ends, no placement while a slice reports a full count of the
slot's marker (D28), and the move of a restarted slot to the end of the
drain order. A full count is 2 in the models, not 7, so three containments
of one endpoint reach it. They also hold the limit of updates in one slot
life (section 12.4), modelled as 3 updates with four epochs. ``make model``
runs four checks in turn, each on two threads and each within its limit of
ten minutes, and took 9 min 55 s on a loaded machine. The results are given below (rumur
2025.02.02, the verifier compiled with ``-O2 -mcx16``).

==================================== ============ ======= ==============
Model                                States       Time    Result
==================================== ============ ======= ==============
``recovery_msgs.m``                  1,773,290    99 s    no error found
``recovery_msgs.m``, link-fault size 126,599      7 s     no error found
``ingress_dequeue.m``                4,385,952    250 s   no error found
``ingress_dequeue.m``, full size     1,319,710    139 s   no error found
==================================== ============ ======= ==============

``model/recovery_msgs.m`` models the messages between the sequencer and
the slices with two slices, two slots, three endpoints, two cells a slice,
four epochs and up to three containment events (APB writes and link
faults). It checks one slot per endpoint, that no stale flit is delivered
after readmission and no fresh flit is dropped, that no endpoint is
readmitted while an unmarked stale cell of it is queued, that no slot is
freed with its marker queued, that transmit credits are conserved, and that
every containment ends in a readmission. For the marker rule it also checks
that every count equals the cells that carry the marker, that no count
passes the full count, that the drain order holds exactly the slots with
markers out, and that every marker of a slot earlier in the order has a
marker of each later slot at or behind it in its queue. It also checks
that no slot makes more than three updates in one life and that no stale
flit is delivered while a slot of its endpoint is valid, which at egress
means under the slot's own epoch. Its covers show that a repeat while an
earlier round is out, a full count of one slot in one queue, a placement
held at a full count, a full count behind another drain and a slot whose
last update is made or due are all reached. It reads ``sts_marker_full``
as a level once every slice has applied the slot's latest placement. With
two cells a slice no count can pass 2 in it, so the count bound rests on
``ingress_dequeue.m``.

The link-fault size, which ``model/model.mk`` derives from the same file,
allows four link faults of endpoint 0 and no APB write, so a slot makes its
last update and a further fault is merged. Its cover of a restarted slot
behind another drain is removed, because one slot is used. With the merge
removed, that size fails the update limit. With the limit's check and
count removed as well, it finds the escape of D30: four faults restart the
slot before any sweep, and the cell is delivered under its own stamp.

``model/ingress_dequeue.m`` models one slice cycle by cycle, with one queue,
four cells in two descriptor words per memory, two endpoints and two slots.
It covers the holding buffer and the lookup racing an update, the receive
credit rule, the tail bypass and the one-cycle chase, the sweep's slots
(any superset of one in four), a sweep reading a word written at the same
edge, the mark bits, the marker counts with a placement and a dequeue at
one edge, the placement pulse and the slice's pin register, the registered
``sts_marker_pending`` and ``sts_marker_full``, the top's timer and its
register of the full report, all with the latencies of the interface
specification (a placement launched at edge ``n`` is applied at ``n + 2``,
shows in both reports from ``n + 3`` and decides a later placement from the
cycle after ``n + 4``). It checks that every credited flit finds a cell,
that no grant reaches an empty queue, queue order, that the sweep marks no
fresh flit and no cell allocated at the same edge, the count and order
properties above, that no placement reaches the queues while the slice's
full report is high, that no slot is freed with a marker or an unmarked stale
flit queued, and that every slot is readmitted. In its first size endpoint
0 is contained twice and endpoint 1 once while endpoint 0's slot drains.
The full size, which ``model/model.mk`` derives from the same file,
contains endpoint 0 three times and endpoint 1 never, so the queue reaches
a full count and the third placement waits for the report.

The models leave out the following, which the bench and the derivations of
section 12 must cover:

* route writes from APB, changes of ``PORT_EP`` and resets. The epoch has
  four values in ``recovery_msgs.m``, which models the limit of 15 updates
  in one slot life as 3, and three or four in ``ingress_dequeue.m``, which
  never wraps it.
* the allocator, its round robin and the drain preference. The order of
  the drains is checked against the markers in the queues, not against
  the grants, and no figure of section 12 rests on a model.
* timing in ``recovery_msgs.m``. Ingress, crossbar, egress and the MAC act
  in one step, and so does a slice's sweep, so the sweep join of section
  12.2 is not in it, and ``sts_marker_pending`` is read as a level once
  every slice has applied the slot's latest placement.
* in ``ingress_dequeue.m``, a second queue, a repeat before the slot's
  drain step, while its own update runs or while its placement waits, the
  sweep join and slot reuse. Its first size proves no liveness, because
  that proof does not finish within the limit, and the full size proves
  it with one slot.
* the margin of the report's latency at the design's size. Two placements
  of one slot are at least 9 edges apart in ``ingress_dequeue.m`` against
  512 cycles in the design, so the report is current at every decision
  with 4 edges to spare. The full count is modelled at 2, and the
  assertion ``marker_place_while_full`` and the count phase of
  ``+test=multi`` judge the count of 7.

The rerun for the full report of D28 found no counterexample. With the
report ignored, the full size places a third round on a queue with two
marked cells and fails the check that no placement reaches the queues
while the report is high, and with that check removed it fails the count
bound. With the top's register five edges late, the second round shows in
the slice's report at edge 21 but the third is launched at 27 on the
delayed value, and the first check fails. One edge late passes.

The rerun for the marker rule of release 1.2 found two counterexamples,
both of the models' own rules, and a third came from a deliberate change of a rule. Each trace is kept as a
bench phase to be written (section 4 of the design review).

* ``recovery_msgs.m`` let a slice apply the placements of two slots in the
  other order than they were launched. Slots 0 and 1 placed one after the
  other, slice 0 applied slot 1's placement, a flit for endpoint 1 was
  enqueued, and slice 0 then applied slot 0's placement on the new cell,
  so slot 0, first in the order, had its marker behind slot 1's. The RTL
  applies every placement two edges after its launch, so the model now
  applies them in launch order. Bench phase: two slots place a few cycles
  apart with enqueues between, and every queue must return the first
  slot's markers no later than the second's.
* With a restarted slot kept in its place in the order, ``recovery_msgs.m``
  fails the order check. Endpoints 0 and 2 are contained and swept, slot
  0 places, a link fault contains endpoint 0 again, slot 1 places, a flit
  for endpoint 1 is enqueued and slot 0 places its second round on it,
  behind slot 1's marker while still first. This is why a placing slot
  moves to the end (section 4.4). Bench phase: the D18 round with the
  first endpoint contained again after the second slot has placed, and
  ``ctl_drain_slots`` must name the second slot from the repeat's
  placement on.
* With the top judging ``sts_marker_pending`` one edge early,
  ``ingress_dequeue.m`` frees a slot with its marker queued. A flit for
  endpoint 1 is queued alone, slot 0 places on it, and the report loaded
  at the placement edge still shows no marker. Bench phase: a placement on
  a single queued cell whose output is held, and the slot must stay busy
  until that cell leaves.

The models of release 1.1 found M1 to M5 (section 13). Each is a rule of
this specification and of the RTL.

14.4 RTL Assertions
-------------------

The RTL carries the assertions below. All of them hold in the twelve runs
of a bench build with assertions enabled.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Assertions
   * - ``route_table``
     - ``lookup_off_busy_port``, ``one_operation_at_a_time``
   * - ``ingress``
     - ``flit_holds_credit``, ``hold_never_overflows``
   * - ``cell_alloc``
     - ``write_to_free_cell``, ``free_of_used_cell``,
       ``write_off_read_bank``, ``count_matches_map_0`` to ``_3``
   * - ``cell_buffer``
     - ``no_read_and_write_in_one_bank``
   * - ``voq``
     - ``grant_to_busy_queue``, ``marker_count_no_wrap``,
       ``marker_count_no_underflow``, ``marker_place_while_full``
   * - ``dequeue``
     - ``no_grant_in_sweep_slot``, ``tail_chase_has_next``
   * - ``allocator``
     - one match per output and per source, one select per crossbar
       output, one-hot offers, counter at most 16, no grant at zero credit
       in UP, no grant in FLUSH, no return beyond 16
   * - ``recovery_seq``
     - one table operation at a time, done only from a slice in the
       operation, no ``CONTAIN`` taken while one waits, no slot both
       restarted and taken, the busy flag of each phase group's sweep copy
       equal to ``sts_sweep_busy`` of both slices of the group, at most one
       bit of ``ctl_drain_slots`` and only for a slot with markers out,
       markers out only for a busy slot, each slot with markers out in one
       place of the drain order, no update issued right after another while
       an admission can be issued, at most 15 updates issued by a slot in
       one life, and no ``TBL_ADMIT`` or route write with ``admitted`` 1
       issued for the endpoint of a busy slot

14.5 Layout
-----------

The placed and routed figures are given below. Setup is at SS with 5% OCV
in the ``func`` constraints, and hold at FF. They leave out the paths
through the unstitched lock-up latches (section 9), which the stitched
design does not have. The slice figures include paths through the SRAM
macros and are estimates, because the macro views are typical only and
carry a 10% derate.

================================= ============ ============ =============================
Level and run                     Setup WNS    Hold WNS     Note
================================= ============ ============ =============================
slice, R04 (placed)               0.0 ps       +1.7 ps      57.7% placed, estimate
top, R06 (placed)                 -84.6 ps     +3.4 ps      one-stage allocator
top, R08 (placed)                 0.0 ps       -3.0 ps      worst real path +27.8 ps
slice, R10 (routed, sign-off)     -5.3 ps      +1.1 ps      10 ``scan_out`` ports miss
slice, R12 (routed, sign-off)     +2.1 ps      +1.1 ps      ``SIGNOFF OPEN``, mutants
top, R11 (placed)                 0.0 ps       -3.0 ps      routed slice views
slice, R81 (R80, release 1.3)     +2.4 ps      +1.0 ps      ``SIGNOFF PASS``, 28 checks
top, R82 (R80, release 1.3)       +2.6 ps      +17.4 ps     ``SIGNOFF OPEN`` on ``ir``
slice, R89 (R88, release 1.3.1)   +2.4 ps      +1.0 ps      ``SIGNOFF PASS``, release bars
top, R91 (R88, release 1.3.1)     +2.6 ps      +17.4 ps     ``SIGNOFF FAIL`` on ``ir``, release bars
================================= ============ ============ =============================

The runs R04 to R12 came before release 1.0. The placed figures use ideal
clocks. R10 and R12 are the sign-off command's whole runs of the routed
slice. In R10 slack failed only on ten ``scan_out`` ports (func mode, timed
from the falling edge of their lock-up latches); R12 gives their hold cells
low-Vt swaps and passes 26 checks, with only the mutant score (25 of 30)
open.

R81 and R82 are the sign-off runs of release 1.3 on layout R80, slice and
top, built by ``make signoff`` with ``--record`` in a clean clone of commit
ab81515. The runs of earlier releases are listed in ``runs/runs.rst``. R81
ends ``SIGNOFF PASS`` with 28 checks. Its worst setup and hold paths end at
``scan_out`` and pass no macro. The slice's clock skew is 17.0 ps with 153.6
ps of insertion at SS. Hold buffers are 3.21% of the cell area and the SLVT
share is 14.3% of cells (``make physical`` on R80). Its static IR drop is
0.44% (VDD) and 0.43% (VSS) at 75.64 mW, both estimates, since the SRAM
power is the stated figure. Coverage reaches 100% of lines and 99.4% of
branches, and the mutant check catches 30 of 30 mutants and 19 of 20 in
control logic. Its DRC found no marker on 40 of the slice's 198 windows.

R82 times the top with the slices' views. It passes 28 checks, among them
DRC and LVS of the merged GDS and ``levels`` (the slice's run passes). Its
least hold slack, 9.5 ps at FF, is in shift mode. It is open only on ``ir``,
on the two tool rows of section 8 (2.81% and 2.48%), so the top is not
signed off. Its DRC found no violation of its 258 rules, but it ran on 555
of the die's 2,775 windows, a sample that ``--seed`` draws anew. R82 reads
656.7 mW, and its mutant check catches 28 of 30 mutants and 18 of 20 in
control logic. Mutants 6, 10, 96 and 107 survive. Mutants 6, 10 and 107
change no output, and 96 drops the crossbar's drop bit, which the stale
check of egress repeats while the slot is valid (section 16).

R89 and R91 are the same checks at the release bars (``--release``) on
layout R88 of release 1.3.1, which is byte for byte R80, in a clean clone of
commit 1da5fc3. Every figure above repeats. R89 ends ``SIGNOFF PASS``, and
R91 ends ``SIGNOFF FAIL``, since at the release bars an open item counts as
a failure, with only ``ir`` failed on the two drop tool rows.

The routed top's clock figures (R80) are in section 7.2. Flat timing of
both levels on R80 meets setup at SS (+11.4 ps, func) and hold at FF
(+11.8 ps in func, +6.4 ps in shift), and every scan hop holds by at least
78.8 ps at FF in shift. R80's own final report reads setup +10.7 ps at SS
and hold +9.6 ps at FF. In R11 the stitched scan hops between slices
missed by 25.8 ps in func mode, a half-cycle path that only shift mode uses
and that func mode now leaves untimed (section 9). The top floorplan has
10 um plain channels, which R80 holds at 9.957 to 10.005 um.

15 Limits at RTL Freeze
=======================

The RTL was frozen at commit 51461f0. The slice outline as laid out
(175.131 x 109.862 um, 54% utilization at ``NUM_TC`` 4, section 6.1) and the
top die derived from it (740.524 x 369.724 um, section 6.3) then joined the
limits as ``die_area_um2`` goals of at most 19,241 um2 and 273,790 um2.
Two later changes reached the RTL, each for a case of the design review:
the staggered sweep slots (D9) and the waiting readmission kept with its
endpoint (D20). Both change only the top's sequencer, allocator and slot
wiring, and leave the slice's RTL and ports as frozen. Release 1.1 changes
the slice for D18. It adds the four ``ctl_drain_slots`` input pins (section
6.2) and their pin register, and ``alloc_drain`` takes the mask (section
3.9). The fixes of D19 and D21 change only the sequencer. The outline and
the pin order of the other pins are unchanged. Release 1.3 adds the four
``sts_marker_full`` output pins for D28 (section 6.2), one flop in egress
for D29 and the update count of each slot in the sequencer for D30. The
outline is unchanged.

16 Open Items
=============

The items below are open. The layout items refer to layout R80 of release
1.3 (slice and top) and its sign-off runs R81 and R82. Release 1.3.1 built
the same databases again (R88) and ran both levels at the release bars
(R89 and R91), with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Closed by
   * - static IR drop of the top in the sign-off analysis: 2.81% (VDD, at
       ``u_slice_1``) and 2.48% (VSS, at ``u_slice_0``) in R82, because the
       analysis feeds each slice's current in along its centre column
       (section 8). The project's spread analysis stands in (``make
       ir-spread``), and on R80 with R82's powers it reads 0.85% and 0.88%
       against 1.5%.
     - an analysis that takes each slice's current at its supply pins
       (the tool rows ``hrs_top:ir:drop/VDD`` and ``drop/VSS`` in
       ``signoff/pending``)
   * - slice utilization. The synthesized netlist fills 55.67% of the slice
       core (3,028.0 um2 of cells and 7,488.4 um2 of macros, R80), against
       the floorplan target of 54 +/- 1% (section 6.1). The outline is kept
       so that the spine-edge pins and the top's floorplan do not move, and
       the routed slice, at 61.0%, closes.
     - an outline about 1.5% wider, or the marker counts of release 1.2 in
       fewer cells (project row ``slice-utilization`` in
       ``signoff/pending``)
   * - H-tree layers. Only the trunk and the vertical column runs are on M7.
       The horizontal root and half arms run on M6, about 740 um (the root
       net's 370.2 um and the half nets' 185.1 and 185.0 um of M6 in R80),
       where the requirements put the H-tree on M7, because the kit's M7 is
       vertical and carries the top's power straps (section 7.1)
     - a horizontal M7 run that leaves the M7 straps and wires clear, or a
       requirement that allows M6 for the horizontal levels (project row
       ``htree-layers`` in ``signoff/pending``)
   * - the worst-case sums of section 12.6 with the arbiter's bounds of
       section 4.4, all derived. They are about 3,010 cycles for a single
       containment whose update waits behind repeated containments of the
       other slots, 3,030 for a repeat seen while its own update runs and
       for a third containment, 3,070 with a lower slot freed with it and
       3,140 with three lower slots freed with it (3,160 for a repeat).
       Without repeats of the other slots during its update wait, a third
       containment is within about 2,940 (2,980 with one lower slot freed
       with it), and with three lower slots freed with it about 3,050. The
       bench's phase for the case reads 2,623 cycles, because its table
       operations take 5 cycles rather than 22.
     - an arbiter rule under which an update and an admission together
       wait for fewer operations without breaking D19 and D23, or a
       tighter derivation of the sums (project row ``readmit-worst-sums``
       in ``signoff/pending``)
   * - setup margin of the top. R82 holds setup by 2.6 ps with the slice
       views and flat timing of R80 by 11.4 ps, and the slice's sign-off
       R81 holds 2.4 ps of setup and 1.0 ps of hold. The top's layout moves
       with small netlist changes: before the flow routed the design again
       after its repairs and repaired timing a second time, R72 and R75 of
       release 1.3 missed by over 100 ps on the crossbar's long paths.
     - more margin on the slice-to-slice paths through the crossbar
   * - the top's sign-off with the slice views does not see the release
       path of ``rst_n`` into the slices' pin flops (section 7.3). The flow
       bounds it at the pin buffers, and only flat timing judges the whole
       path.
     - a sign-off of the top that times the path into the slices
   * - occupancy of the spine cut at the crossbar faces (at most 64%). R80
       routes with no router violation, but the figure has not been read
       from the global route.
     - the global route's congestion at the crossbar faces
   * - figures through the SRAM macros (typical-only views, 10% derate)
     - views at SS and FF, otherwise they remain estimates
   * - DRC of the top covers R91's own sample of 555 of the die's 2,775
       windows and the seeds 2, 3 and 4 (R92, R94, R95) on the same
       layout, with no marker in 1,179 of the 2,775 windows (42.5%)
     - further DRC seeds on the top
   * - the top's release bars (R91) fail on the two drop tool rows alone
     - a drop analysis that spreads each slice's current over its supply
       pins, or a top without them
   * - top mutant 96, which drops the crossbar's drop bit, survives R82
       and R91. It is argued to change no output, because the stale check
       of egress repeats the drop while the slot is valid, and no bench
       case shows otherwise. The simulator's bench runs assert it for
       every flit taken with the drop bit at an enabled output, but the
       sign-off's runs do not carry the assertion, and the argument is not
       proved.
     - a proof, or a bench case that catches the mutant
   * - the ``+test=multi`` phase for D24 does not tell its rule from an
       arbiter that lets one update age every waiting admission (section
       14.1)
     - a phase whose figure differs between the two arbiters
   * - a second fault on a port, merged into the port's waiting
       containment, does not contain an endpoint attached since the first
       (D26, section 12.1), and no register shows the merge
     - software follows the procedure of the interface specification
       (section 6), or each port keeps a second endpoint store
   * - M1, M2, M4 and D2 (a containment of an endpoint whose readmission
       waits on a port) at cycle level in the bench
     - directed runs (section 4 of the design review)
