==========================
Morpeth-HRS Interface
==========================

1 Top Ports
===========

``hrs_top`` connects eight MACs, an APB4 host and the test controller. The
MAC ports are packed, and port ``p`` occupies bits ``[p*W +: W]`` of each
bus, where ``W`` is the width for one port. The top's ports are listed below.
Every port in the ``clk`` domain is sampled or driven at the rising edge of
``clk``.

===================== ===== ====== ============ ===============================================
Port                  Dir   Width  Clock        Function
===================== ===== ====== ============ ===============================================
``clk``               in    1                   core clock, 888.9 ps
``rst_n``             in    1      async        core reset, low active
``apb_pclk``          in    1                   APB clock, 10 ns
``apb_presetn``       in    1      async        APB reset, low active
``apb_paddr``         in    12     apb_pclk     byte address
``apb_psel``          in    1      apb_pclk     select
``apb_penable``       in    1      apb_pclk     access phase
``apb_pwrite``        in    1      apb_pclk     1 for a write
``apb_pwdata``        in    32     apb_pclk     write data
``apb_pstrb``         in    4      apb_pclk     ignored, every write is a full word
``apb_pprot``         in    3      apb_pclk     ignored
``apb_prdata``        out   32     apb_pclk     read data
``apb_pready``        out   1      apb_pclk     transfer complete
``apb_pslverr``       out   1      apb_pclk     transfer error, with ``apb_pready``
``apb_irq``           out   1      apb_pclk     interrupt, high active level
``mac_rx_valid``      in    8      clk          a flit is present
``mac_rx_data``       in    2048   clk          flit data, 256 a port
``mac_rx_sideband``   in    128    clk          sideband, 16 a port
``mac_rx_credit``     out   8      clk          one receive credit, one-cycle pulse
``mac_tx_valid``      out   8      clk          a flit is present
``mac_tx_data``       out   2048   clk          flit data
``mac_tx_sideband``   out   128    clk          stamped sideband
``mac_tx_credit``     in    8      clk          one transmit buffer entry freed, pulse
``mac_link_fault``    in    8      clk          link down, level
``mac_core_ready``    out   8      clk          core out of reset and table walk
``test_mode``         in    1      static       test mode, bypasses the reset synchronizers
``scan_en``           in    1      clk          scan shift enable
``scan_in``           in    64     clk          chain inputs, west edge
``scan_out``          out   64     clk          chain outputs, west edge
``scan_apb_in``       in    1      apb_pclk     ``apb_pclk`` chain input
``scan_apb_out``      out   1      apb_pclk     ``apb_pclk`` chain output
===================== ===== ====== ============ ===============================================

2 Slice Ports
=============

``hrs_slice`` is clocked by ``clk`` alone, and its ``rst_n`` is synchronous.
Every output comes straight from a flop, and ``scan_out`` from a lock-up
latch. Every input enters a flop at the pin with at most one gate in front,
except ``scan_en`` (clock-gate test enables), ``test_mode`` (the reset
bypass) and ``scan_in`` (the lock-up latches). The slice's ports are listed
below.

============================ ===== ====== ===================================================
Port                         Dir   Width  Function
============================ ===== ====== ===================================================
``clk``                      in    1      core clock
``rst_n``                    in    1      synchronized core reset, low active
``mac_rx_valid``             in    1      a flit is present
``mac_rx_data``              in    256    flit data
``mac_rx_sideband``          in    16     ``{epoch, tc, endpoint}``, epoch driven 0
``mac_rx_credit``            out   1      one receive credit, one-cycle pulse
``mac_tx_valid``             out   1      a flit is present
``mac_tx_data``              out   256    flit data
``mac_tx_sideband``          out   16     stamped sideband
``mac_tx_credit``            in    1      one transmit buffer entry freed, pulse
``mac_link_fault``           in    1      link down, level
``mac_core_ready``           out   1      slice out of reset and table walk
``xbar_tx_valid``            out   1      a flit for the crossbar
``xbar_tx_drop``             out   1      the flit is stale and must be discarded
``xbar_tx_data``             out   272    data and stamped sideband
``xbar_rx_valid``            in    1      a flit from the crossbar
``xbar_rx_drop``             in    1      drop bit of that flit
``xbar_rx_data``             in    272    data and stamped sideband
``alloc_count``              out   96     ``min(7, count)`` of queue ``q`` at ``[3q+2:3q]``
``alloc_drain``              out   32     queue ``q`` holds a marker of the named drain slot
``alloc_grant_valid``        in    1      a grant for this slice
``alloc_grant_queue``        in    5      queue granted
``alloc_tx_credit``          out   2      transmit credits returned for this output, 0 to 2
``ctl_tbl_valid``            in    1      table operation, one-cycle pulse
``ctl_tbl_op``               in    2      ``TBL_READ``, ``TBL_ROUTE``, ``TBL_CONTAIN``, ``TBL_ADMIT``
``ctl_tbl_endpoint``         in    10     endpoint of the operation
``ctl_tbl_wdata``            in    5      ``{valid, port[2:0], admitted}`` for ``TBL_ROUTE``
``ctl_slot_valid``           in    4      slot ``s`` is in force for stale checks
``ctl_slot_endpoint``        in    40     endpoint of slot ``s`` at ``[10s +: 10]``
``ctl_slot_epoch``           in    16     epoch of slot ``s`` at ``[4s +: 4]``
``ctl_sweep_start``          in    1      start a sweep, pulse
``ctl_sweep_slot``           in    1      sweep read slot, pulse
``ctl_drain_slots``          in    4      oldest drain slot, one-hot or zero, registered at the pin
``ctl_marker_place``         in    4      place marker ``s``, pulse
``ctl_tx_enable``            in    1      the output is UP
``sts_ready``                out   1      slice out of reset and table walk
``sts_link_up``              out   1      inverted ``mac_link_fault`` after two flops
``sts_tbl_done``             out   1      table operation finished, pulse
``sts_tbl_rdata``            out   16     entry after the last operation
``sts_sweep_busy``           out   1      sweep running
``sts_marker_pending``       out   4      some queue holds a cell with marker ``s``
``sts_marker_full``          out   4      some queue holds seven cells with marker ``s``
``sts_rx_drop``              out   1      a flit was dropped at ingress, pulse
``sts_stale_free``           out   1      a marked cell was freed at dequeue, pulse
``sts_tx_drop``              out   1      drop-bit or stale flit discarded while the output is enabled, pulse
``test_mode``                in    1      bypass of the reset pin register
``scan_en``                  in    1      scan shift enable, clock gate test enable
``scan_in``                  in    64     chain inputs
``scan_out``                 out   64     chain outputs, each from a lock-up latch
============================ ===== ====== ===================================================

3 Timing Between the Slices and the Top
=======================================

Edges are rising edges of ``clk``. A signal launched at edge ``n`` comes
from a flop loaded at ``n`` and is sampled at ``n + 1`` unless stated
otherwise. ``E1`` to ``E13`` are the edges of the first-flit pipeline, where
``E1`` samples the flit at the source MAC pin. Every slice input is sampled
into a pin register, so its effect inside the slice starts one edge after
the edge that samples it. The timing of each group is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signals
     - Timing
   * - ``alloc_count``
     - Loaded at the edge at which the queue's count changes: E4 after an
       enqueue written at E3, and the edge after the slice grant register
       for a dequeue (E9 for a grant registered in the slice at E8). A grant
       that the top registers at edge ``n`` is therefore seen in
       ``alloc_count`` at ``n + 2`` and in the top request register at
       ``n + 3``. The allocator counts the grants that the report cannot yet
       show as in flight (specification, section 4.2).
   * - ``alloc_drain``
     - Launched from a slice flop, OR over the slots of
       ``marker_count[q][s] != 0`` AND bit ``s`` of the registered
       ``ctl_drain_slots``. The top registers it with ``alloc_count``.
   * - ``alloc_grant_valid``, ``alloc_grant_queue``
     - Launched from the top grant register (E7) and loaded into the slice
       grant register (E8). The bank and descriptor memory sample the head
       address at E9. At most one grant reaches a slice each cycle.
   * - ``xbar_tx_*`` to ``xbar_rx_*``
     - The source's crossbar transmit register loads at E10. The crossbar is
       combinational with selects loaded at E10 from the grant pipeline (E7
       delayed by three edges). The destination's crossbar receive register
       loads at E11.
   * - ``alloc_tx_credit``
     - Launched from a slice flop. A return launched at edge ``n`` is in the
       exact credit state of stage 2 from ``n + 1`` and can enable a grant
       registered at ``n + 2`` at the earliest.
   * - ``ctl_tbl_*``, ``sts_tbl_done``, ``sts_tbl_rdata``
     - ``ctl_tbl_valid`` is a one-cycle pulse and the other ``ctl_tbl_*``
       fields are valid with it only. The slice answers with a one-cycle
       ``sts_tbl_done``, launched at the fourth edge after the edge that
       launched ``ctl_tbl_valid`` when its holding buffer is empty, and later
       by the cycles that the buffer takes to empty. ``sts_tbl_rdata`` holds
       the entry as it stands after the operation, from that pulse until the
       next operation's done. The top sends the next operation to a slice
       only after its done.
   * - ``ctl_slot_*``
     - Levels. A slot's fields are valid while its ``ctl_slot_valid`` bit is
       1, from the end of its table update until it is freed. The epoch
       changes only at the end of an update. The stale check and the sweep
       use them one edge after the slice samples them.
   * - ``ctl_sweep_start``, ``sts_sweep_busy``
     - ``ctl_sweep_start`` is a pulse, launched to all slices at one edge,
       that resets the word counter. ``sts_sweep_busy`` is launched high at
       the second edge after the edge that launched the start and stays high
       until the mark of word 127 is written, which in slice ``s`` comes
       ``s mod 4`` cycles after slice 0's. The top keeps a copy of it for
       each phase group (slices ``s`` and ``s + 4``) and first looks at the
       slices' flag in the cycle after the fourth edge from the start.
   * - ``ctl_sweep_slot``
     - A pulse launched at the edge at which the top would register a grant
       for the slice. With ``S`` the edge that launched the start, slice
       ``s`` takes a pulse at ``S + 4 + (s mod 4) + 4k`` for ``k`` from 0
       while any sweep runs, so slices ``s`` and ``s + 4`` take the same
       pulses and no pulse comes at edges ``S`` to ``S + 3``. The top
       registers no grant for the slice at the edge of its pulse, and the
       other slices are granted as usual. The slice registers the pulse at
       the next edge and reads both descriptor memories at the edge after. A
       pulse that comes after the read of word 127 is ignored.
   * - ``ctl_marker_place``, ``sts_marker_pending``, ``sts_marker_full``
     - ``ctl_marker_place[s]`` is a pulse. A placement launched at edge ``n``
       is applied to the queues at ``n + 2`` and shows in
       ``sts_marker_pending[s]`` and ``sts_marker_full[s]`` from ``n + 3``.
       The top uses ``sts_marker_pending[s]`` in the cycle after that edge.
       It registers ``sts_marker_full[s]`` and uses it from the cycle after
       ``n + 4``. A placement can come while markers of an earlier placement
       of the same slot are still queued. Each queue counts its cells that
       carry bit ``s`` (``marker_count[q][s]``, 0 to 7).
       ``sts_marker_pending[s]`` is the registered OR over the queues of a
       count that is not zero, so it stays high until the markers of every
       placement of the slot have left, and ``sts_marker_full[s]`` is the
       registered OR of a count of 7. The top sends no placement of slot
       ``s`` while any slice reports ``sts_marker_full[s]``, and places a
       slot at most once in 512 cycles, so no count passes 7.
   * - ``ctl_drain_slots``
     - Level from one top flop, broadcast to all slices, with at most one
       bit set. It is registered at the slice pin. A mask launched at edge
       ``n`` is in ``alloc_drain`` from ``n + 2``, in the top's request
       register at ``n + 3`` and in the grants registered from ``n + 5``.
       It changes at the edge at which the first slot of the drain order
       leaves it (specification, section 4.4), which for a slot in its
       drain step is the edge that frees it, five edges after its last
       marker is granted. It also changes at the edge that launches a
       placement of the first slot while other slots have markers out,
       because the placing slot moves to the end of the order. With no
       marker out, it changes at the edge that launches the next
       placement.
   * - ``ctl_tx_enable``
     - Level from a top flop, 1 only while the output is UP. Egress uses it
       one edge after sampling it.
   * - ``sts_ready``, ``sts_link_up``
     - Levels from slice flops. ``sts_ready`` is 0 through reset and the table
       walk. ``sts_link_up`` follows ``mac_link_fault`` after two flops.
   * - ``sts_rx_drop``, ``sts_stale_free``, ``sts_tx_drop``
     - One-cycle pulses, one per event, at most one of each a cycle. The top
       counts them.

4 MAC Obligations
=================

The MAC of each port is synchronous to ``clk``, with 356 ps of outside
delay on every MAC port. It must keep the rules below, which the testbench's
MAC model checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Subject
     - Rule
   * - receive credits
     - The MAC sends a flit only against a credit that it holds, at most one
       flit a cycle, and never holds more than 16 credits. After a reset it
       holds none. For full rate the slice samples the flit within 14
       cycles of the edge at which the MAC sampled the credit.
   * - sideband
     - The MAC drives the epoch field as 0. A ``tc`` value at or above
       ``NUM_TC`` is served as ``NUM_TC - 1``.
   * - transmit buffer
     - The MAC takes every flit with ``mac_tx_valid`` into its 16-entry buffer
       and returns one ``mac_tx_credit`` pulse for each entry that it frees.
       For full rate the slice samples that pulse within 6 cycles of the edge
       at which the MAC sampled the flit.
   * - ``mac_core_ready``
     - While it is low the MAC sends nothing, discards the receive credits
       that it holds and empties its transmit buffer without returning
       transmit credits. When it rises, the MAC holds no receive credit and
       its buffer is empty.
   * - ``mac_link_fault``
     - A level of any length, from one cycle, high while the link is down.
       While it is high the MAC empties its transmit buffer without returning
       credits. When it falls, the buffer is empty with all 16 entries free.
       The slice drives no flit on ``mac_tx_valid`` from the edge at which
       it samples the fault high until the output is UP again, ten edges
       after it samples the fault low (specification, section 11).

The two turnaround limits follow from 16 credits on each loop
(specification, section 5.3). The receive loop is the MAC's share plus two
cycles, and the transmit loop is the MAC's share plus ten. The testbench's
MAC model returns a transmit credit that the slice samples two cycles after
the MAC took the flit, or, in the link-fault cases of ``+test=link``, a set
number of cycles from 2 to 24.

5 APB Transfers
===============

The bridge is an APB4 slave in the ``apb_pclk`` domain. Every register is 32
bits and held in the core domain, so every transfer crosses into ``clk``
through a request and acknowledge handshake. A transfer completes with
``apb_pready`` high for one cycle after some wait cycles. A route access
waits further for its table operation, which queues behind the sequencer's
updates and readmissions. ``apb_pstrb`` and ``apb_pprot`` are ignored.
``apb_pclk`` may stop between transfers, and ``apb_irq`` then keeps its level
until the clock runs again.

A transfer completes with ``apb_pslverr`` in the cases below, which are the
only ones.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - core not ready (``rst_n`` low or table walk)
     - ``PSLVERR`` after one wait cycle, nothing sent to the core
   * - request in flight when the core reset is asserted, not yet
       acknowledged
     - ``PSLVERR``
   * - address not in the map, including one not word aligned
     - ``PSLVERR``, no effect
   * - write to ``CONTAIN`` while an earlier ``CONTAIN`` write waits for a
       slot
     - ``PSLVERR``, the write is dropped

A write to a read-only register is ignored without error. A read of a
write-only register returns 0 without error. In the first two ``apb_pclk``
cycles after an APB reset the bridge's synchronizers still hold their reset
values, so an access that starts then waits with ``apb_pready`` low until
they have settled and is then treated as above.

6 Registers
===========

The register map is given below. Offsets are byte addresses, ``p`` is a port
(0 to 7) and ``s`` is a slot (0 to 3). The core reset sets every register to
its reset value. The APB reset changes none.

======================= ==================== ====== ==============================================
Offset                  Name                 Access Function
======================= ==================== ====== ==============================================
0x000                   ``ID``               RO     design identifier
0x004                   ``STATUS``           RO     core, slot, link and readmission state
0x008                   ``IRQ_STATUS``       W1C    interrupt causes
0x00C                   ``IRQ_ENABLE``       RW     interrupt enables
0x010                   ``ROUTE_WRITE``      WO     route write to all eight tables
0x014                   ``ROUTE_SELECT``     RW     entry and slice for ``ROUTE_ENTRY``
0x018                   ``ROUTE_ENTRY``      RO     the selected routing entry
0x020                   ``CONTAIN``          WO     contain an endpoint
0x040 + 4p              ``PORT_EP[p]``       RW     endpoint attached to port ``p``
0x060 + 4s              ``SLOT[s]``          RO     recovery slot ``s``
0x080 + 4p              ``RX_DROP[p]``       RO     flits dropped at ingress of port ``p``
0x0A0 + 4p              ``STALE_FREE[p]``    RO     stale cells freed at dequeue in slice ``p``
0x0C0 + 4p              ``TX_DROP[p]``       RO     drop-bit and stale flits discarded at egress
                                                    while egress sees the output enabled
                                                    (specification, section 3.7)
======================= ==================== ====== ==============================================

The fields of each register are given below. Bits not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 9 17 12 46

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``ID``
     - [31:0]
     - id
     - 0x4852_5301
     - fixed value
   * - ``STATUS``
     - [0]
     - core_ready
     - live
     - all eight slices and the top are out of reset and table walk
   * -
     - [4:1]
     - slot_busy
     - 0
     - bit ``s`` is 1 while slot ``s`` is busy
   * -
     - [5]
     - contain_wait
     - 0
     - a containment, from ``CONTAIN`` or a link fault, waits to be served
   * -
     - [15:8]
     - link_up
     - live
     - bit ``p`` is ``sts_link_up`` of port ``p``
   * -
     - [23:16]
     - readmit_pending
     - 0
     - bit ``p`` is 1 while a readmission waits for port ``p``
   * - ``IRQ_STATUS``
     - [0]
     - slot_done
     - 0
     - a slot was freed
   * -
     - [1]
     - readmitted
     - 0
     - a readmission broadcast completed
   * -
     - [2]
     - link_fault
     - 0
     - ``mac_link_fault`` rose on some port
   * - ``IRQ_ENABLE``
     - [2:0]
     - enable
     - 0
     - enables for the ``IRQ_STATUS`` bits
   * - ``ROUTE_WRITE``
     - [9:0]
     - endpoint
     - none
     - endpoint to route
   * -
     - [14:12]
     - port
     - none
     - output port
   * -
     - [15]
     - valid
     - none
     - route valid
   * - ``ROUTE_SELECT``
     - [9:0]
     - endpoint
     - 0
     - endpoint to read
   * -
     - [18:16]
     - slice
     - 0
     - slice whose table is read
   * - ``ROUTE_ENTRY``
     - [15:0]
     - entry
     - 0
     - the entry read by ``TBL_READ`` (valid, port, epoch, admitted)
   * - ``CONTAIN``
     - [9:0]
     - endpoint
     - none
     - endpoint to contain
   * - ``PORT_EP[p]``
     - [9:0]
     - endpoint
     - 0
     - endpoint behind port ``p``
   * -
     - [31]
     - attached
     - 0
     - a later link fault on port ``p`` contains that endpoint
   * - ``SLOT[s]``
     - [9:0]
     - endpoint
     - 0
     - endpoint of the slot, kept after the slot is freed
   * -
     - [13:10]
     - epoch
     - 0
     - epoch set by the slot's last update, kept after the slot is freed
   * -
     - [18:16]
     - step
     - 0
     - 0 free, 1 update, 2 wait for sweep, 3 sweep, 4 drain
   * -
     - [31]
     - busy
     - 0
     - the slot is in use
   * - ``RX_DROP[p]``, ``STALE_FREE[p]``, ``TX_DROP[p]``
     - [15:0]
     - count
     - 0
     - event count, wraps at 16 bits

A write to ``ROUTE_WRITE`` sends ``TBL_ROUTE`` to all eight tables, with
``admitted`` 0 while the endpoint holds a slot or waits for readmission and 1
otherwise. The epoch is kept. A read of ``ROUTE_ENTRY`` sends ``TBL_READ`` to
the selected slice and completes with the entry. A write to an
``IRQ_STATUS`` bit with 1 clears it, and an event in the same cycle sets it
again. ``apb_irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows
them through a two-flop synchronizer and an ``apb_pclk`` flop.

A write to ``PORT_EP[p]`` changes which endpoint a later link fault on port
``p`` contains. It never changes a containment or a readmission that
already waits on the port. A link-fault containment keeps the endpoint that
``PORT_EP[p]`` attached in the cycle before the sequencer saw the fault,
which is the third edge after the slice sampled ``mac_link_fault[p]``, and
that endpoint is contained when a slot frees, even if the port has been
detached or attached to another endpoint since. A waiting readmission keeps
the endpoint whose slot set it, and link-up admits that endpoint whatever
``PORT_EP[p]`` holds then. ``PORT_EP[p]`` as it stands when a slot frees
decides whether that slot's endpoint waits for a link (specification,
section 12.3).

A link fault on a port whose containment still waits for a slot is merged
into it, and contains only the endpoint stored with the first fault
(specification, section 12.1). An endpoint that software attaches to the
port while the containment waits is therefore not contained by a later
fault, and no register shows whether a fault was merged. Software that
attaches an endpoint to port ``p`` while ``STATUS.contain_wait`` is 1
follows this procedure until ``STATUS.contain_wait`` reads 0:

1. On each later ``IRQ_STATUS.link_fault`` with ``STATUS.link_up[p]`` at 0,
   it writes ``CONTAIN`` with the new endpoint, if that endpoint must be
   contained.
2. A ``CONTAIN`` write that completes with ``PSLVERR``, because an earlier
   one still waits, is repeated until it completes without.

If the fault was merged, the write is the new endpoint's only containment.
If it was not, the write meets the port's own request for the same
endpoint and the two are served as one containment, or, once that request
has taken a slot, the write restarts the slot, or is merged into the slot's
containment once the slot has made its 15 updates. A restart loses no flit,
but costs a second epoch step and a new sweep and drain. The new markers are
placed as soon as the new sweep ends, and the endpoint is readmitted about
2,640 cycles after the restart at full load. By the worst-case sums of the
table arbiter's bounds the readmission can exceed 3,000 cycles
(specification, sections 12.4 and 12.6). This is a known weakness of the
design (specification, section 16).

A slot advances its endpoint's epoch at most 15 times between being taken
and being freed. A containment of the endpoint after the slot's 15th
update, or while that update is still to be issued, is merged into the
slot's running containment (specification, section 12.4). A merged
``CONTAIN`` write is served at once, as a restart is, so
``STATUS.contain_wait`` does not stay set for it. A merged link fault is
served in the same way and sets ``IRQ_STATUS.link_fault`` as any rising
fault does. ``SLOT[s]`` keeps its step and its epoch, and the endpoint is
readmitted when the slot frees. No register shows the merge.

No register or field changed with the rules of releases 1.1 to 1.3.
``SLOT[s].step`` reads 4 (drain) from the end of the slot's sweep, also
while a placement waits because one queue holds seven cells with the slot's
marker, which happens only behind a blocked queue (specification, section
12.4). ``IRQ_STATUS.link_fault`` and ``STATUS.contain_wait`` keep their
timing.
Updates and admissions alternate at the table arbiter (specification,
section 4.4). ``IRQ_STATUS.readmitted`` is set when the ``TBL_ADMIT``
broadcast is done. At full load that is at most ``22 x (3 + 2k)`` cycles
after the slot is freed, or after the port's output is UP for a
readmission that waited for a link, where ``k`` is the number of
admissions issued ahead of it. A freed slot's admission has only lower
freed slots ahead of it, and a port's readmission every freed slot and the
lower ports. A lone admission is done within 66 cycles however often other
endpoints are contained. ``SLOT[s].step`` reads 1 for at most about 176 cycles
at full load from the cycle in which the slot is taken or restarted, and
about 198 when the slot is restarted while its own update runs.

7 Requests That Meet
====================

Where two requests meet on one address or resource, the outcome is given
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - a lookup and a routing-table operation on one word
     - The operation takes the table port only when the holding buffer is
       empty, for a read cycle and then a write cycle. A flit looked up
       before the read sees the old entry. A flit that arrives from the read
       cycle on waits in the buffer and sees the new entry. No lookup falls
       between the read and the write, and the other three entries of the
       word are written back unchanged.
   * - two table operations
     - One at a time, and one in progress is never cut short. Updates are
       served round robin over the slots. Admissions go in order, freed
       slots by slot and then ports waiting for a link by port. While
       updates and admissions both wait they alternate, one admission
       after each update and one update after each admission. An APB route
       access goes only when no update or admission waits, so it delays
       them by the operation in progress at most. A broadcast completes in
       all eight slices before the next operation starts.
   * - an APB containment and a link fault for one endpoint in one cycle
     - One containment, one epoch step, one slot.
   * - a containment of an endpoint already in a slot
     - Served at once, even with all slots busy. While the slot has issued
       fewer than 15 updates since it was taken, counting one still to be
       issued, it restarts at its update, the epoch advances again, and a
       full sweep follows. A restart while the slot's update is still to be
       issued joins that update. New markers are placed as soon as the
       sweep ends, also while markers of the earlier round are queued, and
       the slot is freed only when no marker of any of its rounds is
       queued. After the 15th update, or while it is still to be issued,
       the containment is merged into the running one. No update, sweep or
       marker round follows, ``SLOT[s]`` and the epoch stay, and the
       endpoint is readmitted when the slot frees.
   * - a containment of an endpoint whose admission is queued for the
       table or whose readmission waits on a port
     - Both are cancelled, and the endpoint takes a slot as a new
       containment.
   * - a containment whose update ends while a sweep runs
     - The slot joins the sweep and counts the rounds whose group 0 read
       follows the join. It leaves once every slice has read 128 words for
       it, wrapping into a new pass if needed.
   * - a fifth endpoint with four slots busy
     - It waits in the APB request register or in its port's pending flag
       with the endpoint stored when the fault was seen
       (``STATUS.contain_wait``), and stays admitted meanwhile. When a slot
       is freed, the APB request goes first, then ports 0 to 7.
   * - a write to ``PORT_EP[p]`` while a link-fault containment waits on
       port ``p``
     - The waiting containment keeps its stored endpoint, whether the write
       attaches another endpoint or detaches the port, and that endpoint is
       contained when a slot frees. A write that takes effect at the edge
       at which the fault is seen is not seen by it.
   * - a rising ``mac_link_fault[p]`` while a containment already waits on
       port ``p``
     - Merged into the waiting containment, which keeps its endpoint.
       ``IRQ_STATUS.link_fault`` is set again. An endpoint attached to the
       port since the first fault is not contained by it, and software
       contains it through ``CONTAIN`` (section 6). A fault seen at the
       edge at which the waiting containment is served starts a new one.
   * - a route write for an endpoint in recovery
     - The route changes at once, with ``admitted`` written as 0 and the
       epoch kept.
   * - a write to ``PORT_EP[p]`` while a readmission waits on port ``p``
     - The waiting readmission keeps its endpoint. Link-up admits that
       endpoint, not the one written. A containment of the waiting endpoint
       cancels the readmission, and a route write for it leaves it not
       admitted, whatever ``PORT_EP[p]`` holds.
   * - a slot freed for an endpoint attached to a port whose output is not
       UP and whose readmission already waits for another endpoint
     - The port holds one waiting readmission, so the endpoint of the freed
       slot is readmitted at once and the waiting one is kept.
   * - an enqueue and a dequeue of one queue in one cycle
     - Both take effect and the count is unchanged. With two or more cells
       queued they touch different cells. With one cell, the dequeue takes
       the head's descriptor from the tail flops and the new cell becomes
       the head. A queue with no cell is never granted.
   * - a sweep and the pointer chase on one descriptor memory
     - Never in one cycle. A slice is not granted in its sweep slot, so its
       dequeue skips that cycle and the sweep reads both memories. The chase
       never reads a word written at the same edge, because the head's
       descriptor is then still in the tail flops.
   * - a sweep read and a descriptor write of one word at one edge
     - The sweep judges the written value.
   * - a sweep mark and a dequeue or allocation of the cell
     - The sweep never marks a cell that is free in the cycle after its
       read, so no mark is set at the edge of an allocation. The clear of
       an allocated cell's mark is applied one edge after the write, and a
       mark set at that edge wins, because the sweep judged the new flit. A
       cell dequeued after the mark is set leaves with the drop bit.
   * - a sweep slot after the read of word 127
     - Ignored. The sweep is no longer busy, and the word counter stays.
   * - a marker placement and an enqueue to one queue at the edge at which
       the placement takes effect
     - The marker goes to the new cell, which is the new tail, so it follows
       every cell that the sweep saw.
   * - a marker placement and the dequeue of the queue's last cell at that
       edge
     - The queue takes no marker. ``marker_count[q][s]`` stays equal to the
       number of cells of the queue that carry bit ``s`` after the edge.
   * - a marker placement for a slot whose earlier marker is on the
       queue's tail
     - The tail is the same cell and keeps the bit, so the count stays.
       The new round's marker leaves with that cell.
   * - a marker placement and the dequeue of a cell that carries bit ``s``
       at one edge
     - Both apply. The count rises by one for a tail that takes the bit and
       falls by one for the cell that leaves, so it stays equal to the
       cells that carry the bit.
   * - a credit return and a grant for one output in one cycle
     - Both apply, so the counter changes by the return less one. The
       counter takes a grant off one cycle after the grant register, and
       stage 2 decides on the next counter value less the grant being
       decided, so a return launched at edge ``n`` enables a grant
       registered at ``n + 2`` at the earliest.
   * - a write to an ``IRQ_STATUS`` bit and its event in one cycle
     - The bit stays set.

8 Ports During a Reset
======================

No port accepts a transfer while the logic behind it is in reset. What each
top port does during a core reset and during an APB reset is given in
section 10 of the specification. The first APB transfer after the core reset
is released meets the table walk and completes with ``PSLVERR``. A request
that had reached the core before an APB reset is carried out, except a route
access that still waits for the table arbiter, which is dropped. Its
completion is lost. The first transfer after the APB reset is released is
held with ``apb_pready`` low for the two cycles in which the synchronizers
settle and then until the core side's acknowledge is low, and is then
served.
