==========================
Morpeth-HRS Design Review
==========================

1 Plan Review
=============

The plan was reviewed twice before design work. Each case below is a fault
that the review could show with a concrete example. The first review gave
R1 to R12, and the second gave S1 to S6. Every fix is now part of the
specification, and no requirement was eased. The RTL, the models and the
testbench are being written, so every test and run named below is planned
and none has run yet. The bench runs are given by their ``+test`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run (planned)
   * - R1
     - A single flit keeps its queue's request visible through the
       three-cycle request and grant loop, so the queue is granted three
       times and two grants find it empty.
     - serious
     - Each queue reports a 2-bit count, and a queue is granted only while
       the count exceeds its grants in flight.
     - ``first_flit`` and ``workload``, with assertions that no grant
       reaches an empty queue and that transmit credits are conserved
   * - R2
     - The single-port routing table must serve a lookup every cycle and the
       sequencer's read-modify-write, so either the update starves or two
       flits pass without a lookup.
     - serious
     - Table operations take the port through the holding buffer of S2,
       which replaced the plan's wait for an empty ingress.
     - ``readmit`` (APB containment at full load, no flit lost or
       misrouted) and ``idle_update``
   * - R3
     - Linking a cell needs two descriptor writes to one write port, and a
       next-field write can land at the edge at which the chase reads it.
     - serious
     - The tail descriptor is held in flops and written once, with its next
       field, when the next cell arrives. The chase reads a tail from the
       flops.
     - ``spread``, ``model/ingress_dequeue.m``
   * - R4
     - With the chase on one read port and every cell in banks 0 and 1, the
       sweep never reads descriptor memory 0 and never ends.
     - serious
     - The sweep owns both read ports one cycle in four and dequeue skips
       that cycle, so a sweep takes 512 cycles.
     - ``sweep`` with every cell in one bank pair, ``sweep_cycles`` at most
       600
   * - R5
     - Readmission reloaded a transmit counter that other traffic still
       used, so a MAC could receive 26 flits against 16 entries, and after a
       link fault the output's stale cells were never granted.
     - serious
     - Outputs pass DOWN, FLUSH and UP. A down output is granted without
       credit, the counter is loaded only at UP, and readmission changes no
       counter.
     - ``readmit`` with a MAC model that flags overflow, ``link`` (fault
       held with the counter at 0, then link-up)
   * - R6
     - New traffic of the other class behind the markers shares the output
       with a queue holding 240 cells ahead of its marker, which drains at
       one cell in 16 cycles and takes 3,840 cycles.
     - serious
     - While a drain is pending, both allocator stages prefer queues whose
       marker has not returned.
     - ``readmit`` with every port sending to one output and the other
       class behind the markers, ``readmit_cycles`` at most 3,000
   * - R7
     - Slots held until the link cleared let four long link faults block
       every other containment, and an APB containment of an endpoint with
       its link down readmitted it while the link was still down.
     - serious
     - One slot per endpoint, a repeated containment restarts its slot, the
       slot is freed when its markers return, and readmission waits on a
       per-port flag.
     - ``link`` (four links down while a fifth endpoint on a healthy port is
       contained over APB, and a link fault followed by an APB containment
       of the same endpoint)
   * - R8
     - The slice's synchronous reset reaches over 2,000 flops in about
       260 ps at SS against the 120 ps input budget.
     - serious
     - ``rst_n`` is registered at the slice pin and spread through
       registered copies.
     - slice placed timing, flat timing of the ``rst_n`` paths
   * - R9
     - A core reset during recovery cleared the slots but not the tables,
       leaving the endpoint unadmitted for good or the eight tables with
       different epochs.
     - serious
     - A core reset walks every table to zero, and software reprograms the
       routes.
     - ``core_reset`` in mid-recovery and mid-traffic, then reprogramming,
       traffic and an access in the first cycle after the reset ends
   * - R10
     - A 120 um spine gives 2,187 pin positions at two-track spacing for
       2,423 pins at the west end, and the crossbar-face cut was too full.
     - serious
     - The spine is 140 um and the pins are placed at one-track spacing.
     - top floorplan and global route with its congestion map
   * - R11
     - The top's 590 ps budget left out the OCV on the unshared clock
       latency and the tap spread.
     - minor
     - The top has 530 ps, with LVT in the allocator and the crossbar
       repeaters, and a request register may be added (12 cycles).
     - top placed timing at SS, flat timing
   * - R12
     - Eight full buffers hold 2,048 cells, not 1,920, which leaves steps 1
       to 3 about 900 cycles rather than 1,000.
     - minor
     - The readmission budget was corrected.
     - ``readmit``, ``readmit_cycles`` at most 3,000
   * - S1
     - A flit sent on a credit reaches its write cycle when the only free
       cells are in the bank being read, so the write or the granted read is
       lost.
     - serious
     - Credits are bounded by the free cells outside the bank with the most
       free cells, and the write goes to the allowed bank with the most.
     - ``congest``, with an assertion that no bank is written and read in
       one cycle
   * - S2
     - An idle MAC keeps its 16 credits, so an update that waits for them
       hangs, and one that waits only for an empty pipeline meets the MAC's
       next flit on the table port.
     - serious
     - A two-entry holding buffer before the lookup lets an operation take
       the port at once. Credits are withheld only while an operation waits
       on a non-empty buffer.
     - ``idle_update``, ``model/ingress_dequeue.m``
   * - S3
     - A reused cell that is a queue's tail still has an old descriptor of a
       contained endpoint in memory, so the sweep marks a healthy flit and
       dequeue discards it.
     - serious
     - The sweep compares a tail cell against the tail flops and skips free
       cells, and a mark is cleared when its cell is allocated.
     - ``model/ingress_dequeue.m``, ``sweep``, ``random``
   * - S4
     - Two recoveries whose markers fall on one tail cell either wait for
       ever or readmit the later endpoint while its cells are still queued.
     - serious
     - Each descriptor holds one marker bit per slot, and markers return
       with their slot.
     - ``multi``, ``model/recovery_msgs.m``
   * - S5
     - Stale cells freed at dequeue return no transmit credit, so every
       containment leaks credits until the output stops.
     - serious
     - A stale cell still crosses the crossbar with its drop bit set, and
       egress discards it and returns the credit.
     - ``multi``, with the output at full rate after 20 containments
   * - S6
     - After a core reset alone the MAC still holds receive credits and
       transmit flits that the core has forgotten, so flits are lost or the
       credit counts disagree.
     - serious
     - ``mac_core_ready`` is low through the reset and the table walk, and
       the MAC then drops its credits and empties its transmit buffer.
     - ``core_reset``

2 Faults Found in Later Work
============================

Deriving the specification's budgets and rules turned up the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run (planned)
   * - D1
     - A containment whose update ends just after another slot's sweep has
       started waits up to about 520 cycles for the next sweep, so with
       2,048 cells ahead of its markers it is readmitted after about 3,140
       cycles.
     - serious
     - Open. One way is a sweep that a late slot joins at the current word
       and that ends for it after 128 words.
     - ``multi`` with a second containment one cycle into a sweep at full
       load
   * - D2
     - A readmission waiting on a down link admits the endpoint when the
       link comes up, although the endpoint has been contained again over
       APB meanwhile.
     - serious
     - A containment cancels a waiting readmission of the same endpoint.
     - ``link``, ``model/recovery_msgs.m``
   * - D3
     - An APB read acknowledged just before a core reset can complete with
       cleared read data and no error, because the acknowledge is still in
       the synchronizer.
     - minor
     - The core side's read data and error registers have no reset, and the
       core side takes no request while not ready.
     - ``core_reset`` with a read in flight at the reset
