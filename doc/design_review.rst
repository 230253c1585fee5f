==========================
Morpeth-HRS Design Review
==========================

1 Plan Review
=============

The plan was reviewed twice before design work. Each case below is a fault
that the review could show with a concrete example. The first review gave
R1 to R12, and the second gave S1 to S6. Every fix is part of the
specification, and no requirement was eased.

The last column names what covers each case on the design as built: bench
runs by their ``+test`` names, the Murphi models, the RTL assertions listed
in section 14.4 of the specification, and placement runs (R01 to R07 of the
run table, and the placement of the top with the pipelined allocator). All
twelve bench runs pass in the bench checks of the release 1.3.1 runs R89
(slice) and R91 (top) on the RTL and testbench of commit 1da5fc3, and
bench figures in the rows come from those runs unless a run is named.
What a case still lacks is stated in its row and collected in section 4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single flit keeps its queue's request visible through the
       three-cycle request and grant loop, so the queue is granted three
       times and two grants find it empty.
     - serious
     - Each queue reports a saturating count and is granted only while the
       count exceeds its grants in flight. With the pipelined allocator the
       report has 3 bits (``min(7, count)``) and four grants are counted in
       flight.
     - ``first_flit`` and ``spread`` (lone flits), ``workload`` (100.00%,
       a deep queue granted every cycle), assertions
       ``grant_to_busy_queue`` and ``tail_chase_has_next``, the credit check
       at the end of every run
   * - R2
     - The single-port routing table must serve a lookup every cycle and the
       sequencer's read-modify-write, so either the update starves or two
       flits pass without a lookup.
     - serious
     - Table operations take the port through the holding buffer of S2,
       which replaced the plan's wait for an empty ingress.
     - ``readmit`` (APB containment at full load, no flit lost or
       misrouted), ``idle_update``, ``model/ingress_dequeue.m``, assertions
       ``lookup_off_busy_port``, ``hold_never_overflows`` and
       ``one_operation_at_a_time``
   * - R3
     - Linking a cell needs two descriptor writes to one write port, and a
       next-field write can land at the edge at which the chase reads it.
     - serious
     - The tail descriptor is held in flops and written once, with its next
       field, when the next cell arrives. The chase reads a tail from the
       flops.
     - ``spread``, ``model/ingress_dequeue.m``, assertion
       ``tail_chase_has_next``
   * - R4
     - With the chase on one read port and every cell in banks 0 and 1, the
       sweep never reads descriptor memory 0 and never ends.
     - serious
     - The sweep owns both read ports one cycle in four and dequeue skips
       that cycle, so a sweep takes 512 cycles.
     - ``sweep`` (519 cycles), assertion ``no_grant_in_sweep_slot``. The
       bench cannot force every cell into one bank pair, and
       ``model/ingress_dequeue.m`` has no banks, so the failing load itself
       is not run.
   * - R5
     - Readmission reloaded a transmit counter that other traffic still
       used, so a MAC could receive 26 flits against 16 entries, and after a
       link fault the output's stale cells were never granted.
     - serious
     - Outputs pass DOWN, FLUSH and UP. A down output is granted without
       credit, the counter is loaded only at UP, and readmission changes no
       counter.
     - ``readmit`` and every other run with the MAC model's overflow check,
       ``link`` (fault held with the counter at 0, then link-up and the
       output at 97% or more), the allocator's counter and FLUSH assertions
   * - R6
     - New traffic of the other class behind the markers shares the output
       with a queue holding 240 cells ahead of its marker, which drains at
       one cell in 16 cycles and takes 3,840 cycles.
     - serious
     - While a drain is pending, both allocator stages prefer queues whose
       marker has not returned.
     - ``readmit`` (all eight ports fill their buffers for one output in
       class 0, class 1 traffic follows, 2,583 cycles for one containment
       and at most 2,597 with three later ones)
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
       of the same endpoint, readmitted only after link-up),
       ``model/recovery_msgs.m``
   * - R8
     - The slice's synchronous reset reaches over 2,000 flops in about
       260 ps at SS against the 120 ps input budget.
     - serious
     - ``rst_n`` is registered at the slice pin and spread through
       registered copies.
     - R04 (placed slice, 0.0 ps), and flat timing of R37: the clocked
       ``rst_n`` paths take 79.9 ps of the 140 ps budget in every placement.
   * - R9
     - A core reset during recovery cleared the slots but not the tables,
       leaving the endpoint unadmitted for good or the eight tables with
       different epochs.
     - serious
     - A core reset walks every table to zero, and software reprograms the
       routes.
     - ``core_reset`` (mid-recovery and mid-traffic, then reprogramming,
       traffic and an access in the first cycle after the reset ends)
   * - R10
     - A 120 um spine gives 2,187 pin positions at two-track spacing for
       2,423 pins at the west end, and the crossbar-face cut was too full.
     - serious
     - The spine is 140 um and the pins are placed at one-track spacing.
     - top floorplans of R03, R05 to R07 and the pipelined allocator run,
       with every pin placed. No global route has been run, so the cut (at
       most 64% with the 3-bit reports) is not confirmed.
   * - R11
     - The top's 590 ps budget left out the OCV on the unshared clock
       latency and the tap spread.
     - minor
     - The top has 530 ps, with LVT in the allocator and the crossbar
       repeaters. The request register was added (R05), and then a register
       between the allocator stages (D4), first flit 13 cycles.
     - placed top with the pipelined allocator, 0.0 ps at SS (worst real
       path +27.8 ps). Flat timing has not been run.
   * - R12
     - Eight full buffers hold 2,048 cells, not 1,920, which leaves steps 1
       to 3 about 900 cycles rather than 1,000.
     - minor
     - The readmission budget was corrected.
     - ``readmit``, with eight full buffers and 2,036 flits held for the
       output at the containment: 2,583 cycles alone and at most 2,597 with
       three later containments, against about 2,640 derived for 2,048
       cells (specification section 12.6).
   * - S1
     - A flit sent on a credit reaches its write cycle when the only free
       cells are in the bank being read, so the write or the granted read is
       lost.
     - serious
     - Credits are bounded by the free cells outside the bank with the most
       free cells, and the write goes to the allowed bank with the most.
     - ``congest``, assertions ``write_off_read_bank``,
       ``no_read_and_write_in_one_bank``, ``write_to_free_cell`` and
       ``count_matches_map_0`` to ``_3``. ``model/ingress_dequeue.m``
       checks the credit rule against all free cells only.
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
     - ``model/ingress_dequeue.m``, ``sweep``, ``random +seed=1`` and
       ``multi`` through the scoreboard. The marks of tail and free cells
       are checked only through their effects, and no assertion looks at
       the marks.
   * - S4
     - Two recoveries whose markers fall on one tail cell either wait for
       ever or readmit the later endpoint while its cells are still queued.
     - serious
     - Each descriptor holds one marker bit per slot, and markers return
       with their slot.
     - ``multi`` (two markers on one tail cell, and the second endpoint
       still in recovery when the first is readmitted),
       ``model/recovery_msgs.m``
   * - S5
     - Stale cells freed at dequeue return no transmit credit, so every
       containment leaks credits until the output stops.
     - serious
     - A stale cell still crosses the crossbar with its drop bit set, and
       egress discards it and returns the credit.
     - ``multi`` (output at 98% or more after 20 containments), ``readmit``
       (the sum of ``TX_DROP`` over all outputs at least the stale cells
       freed), the credit check at the end of every run
   * - S6
     - After a core reset alone the MAC still holds receive credits and
       transmit flits that the core has forgotten, so flits are lost or the
       credit counts disagree.
     - serious
     - ``mac_core_ready`` is low through the reset and the table walk, and
       the MAC then drops its credits and empties its transmit buffer.
     - ``core_reset``, also with ``test_mode`` high, and the bench's pin
       check that no credit, transmit flit or ``mac_core_ready`` appears
       during a core reset

2 Faults Found in Later Work
============================

Deriving the specification's budgets turned up D1 to D3 and D9. Synthesis,
placement, routing, the sign-off command's checks, flat timing and the bench
turned up D4 to D8, D10 to D17, D20 and D21. The review of the staggered sweep
slots that fix D9 turned up D18 and D19.

The rules for D18, D19 and D21 were read against the requirements before
the RTL was built by a reviewer who did not write them. The review worked a
third containment, a slot freed and reused within one drain, a core reset
in mid-drain and a ``PORT_EP`` write in every wait state through the rules,
and found D22 to D26. The RTL of the rules then turned up D27, a fault of
the released arbiter. D28 is a stop of the marker rule of D22, and D29 and
D30 are link faults that are short or repeated fast. D30 is the epoch wrap
that section 12.4 of the specification had left open. Each rule was
changed as its row states, except for D26, which is kept with a procedure
for software.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A containment whose update ends just after another slot's sweep has
       started waits up to about 520 cycles for the next sweep, so with
       2,048 cells ahead of its markers it is readmitted after about 3,140
       cycles.
     - serious
     - Fixed. A slot whose update ends during a sweep joins it at the
       current word and leaves after 128 words, wrapping into a new pass.
       The top mirrors the slices' word counter to count them. The worst
       single containment is now about 2,640 cycles.
     - ``readmit``, whose three later slots join a running sweep near its
       end, and ``link``, ``multi`` and ``random +seed=1``, in which several
       updates end inside a running sweep, and the assertion that the
       sequencer's copy of the sweep flag equals every slice's. No run
       places the join at a chosen word, and neither model contains the
       join.
   * - D2
     - A readmission waiting on a down link admits the endpoint when the
       link comes up, although the endpoint has been contained again over
       APB meanwhile.
     - serious
     - A containment cancels a waiting readmission of the same endpoint,
       and also an admission queued for the table (M2).
     - ``model/recovery_msgs.m``. ``link`` holds a waiting readmission
       through a ``PORT_EP`` change, a route write for the stored endpoint
       and the containment of another endpoint (D20), but no run contains
       the stored endpoint while its readmission waits, so the case is
       still open at cycle level.
   * - D3
     - An APB read acknowledged just before a core reset can complete with
       cleared read data and no error, because the acknowledge is still in
       the synchronizer.
     - minor
     - The core side's read data and error registers have no reset, and the
       core side takes no request while not ready.
     - ``core_reset`` (a read in flight at the reset, not yet acknowledged,
       ends with ``PSLVERR``). A read whose acknowledge is still in the
       synchronizer at the reset is not forced.
   * - D4
     - In one cycle the allocator ran from a slice's ``alloc_count`` pin
       (157 ps after the clock) over about 140 ps of spine wire and about 19
       levels of both stages to the grant register. It missed by 54.6 ps on
       the slice abstract (R03) and, after the request register, by 84.6 ps
       with the placed slice's views (R06), whose 175 um width puts the far
       sources about 290 um from the spine center.
     - serious
     - A request register with 3-bit reports (R05, -26.5 ps on the
       abstract), then a register between the stages, so that stage 1 runs
       beside its slice and the crossing and stage 2 have a cycle of their
       own. Stage 2 checks credits exactly. First flit 13 cycles, the limit.
     - placed top with the pipelined allocator, 0.0 ps at SS (worst real
       path +27.8 ps), ``first_flit`` (13 cycles), ``workload`` (100.00%)
       and every other bench run
   * - D5
     - Holding every allocator cell in a 160 um region in the middle of the
       spine closed the allocator, but pushed the crossbar's AND-OR cells
       west of the region, and the crossbar's slice-to-slice paths lost
       446 ps (R07, -446.2 ps).
     - serious
     - The fence was removed, and the allocator was pipelined instead (D4).
     - R07, and the pipelined allocator run without a fence
   * - D6
     - The first slice placement (R02) missed setup by 110.9 ps at SS.
       ``mac_rx_valid`` reached the credit counter through 4 to 6 gates
       (-111 ps), ``ctl_tbl_valid`` was the load enable of 18 flops, a valid
       pin drove a clock-gate enable, ``ctl_sweep_start`` cleared the sweep
       counter, and the free counts took 23 levels to the credit counter
       (-14 to -16 ps each).
     - serious
     - Every ``ctl_`` input and ``mac_rx_valid`` enter a flop at the pin,
       the MAC and crossbar receive registers run ungated, the credit margin
       is registered a cycle early with the credit issued meanwhile taken
       off, and the mark clear uses the allocation registered a cycle later.
     - R04 (0.0 ps WNS and TNS at SS, hold +1.7 ps at FF), every bench run,
       assertions ``flit_holds_credit`` and ``hold_never_overflows``
   * - D7
     - The table write put the new entry into its word at a variable offset.
       In the Yosys reading of the RTL, on which the sign-off command's
       mutant check simulates, this became a shift whose bits outside the
       entry read as unknown, so every table write corrupted the other three
       entries and ``workload`` reached 25.00%. The simulator passed on the
       RTL.
     - serious
     - The word is built from four constant entry slices and a select.
     - the sign-off mutant check (``workload`` on the Yosys reading with no
       mutant on), and the entry reads of ``first_flit``, ``link``,
       ``readmit`` and ``core_reset``
   * - D8
     - In ``apb_reset``, an access in the first ``apb_pclk`` cycle after an
       APB reset alone ended with ``PSLVERR`` although the core was ready,
       because the core-ready synchronizer still held its reset value.
     - minor
     - The bridge waits two cycles after the reset before it judges the
       core's state, so the access is extended instead of failed. Every
       APB-side flop resets from a registered copy of the synchronized
       reset.
     - ``apb_reset`` (an access at once after the release, and resets in a
       transfer and during table accesses)
   * - D9
     - Every sweep closes one grant cycle in four for every output. Sweeps
       started for later containments during a drain of 2,048 cells add
       128 cycles each, so three of them bring that containment to about
       3,020 cycles.
     - serious
     - Fixed by staggered sweep slots. Slice ``s`` takes its slots in phase
       group ``s mod 4``, each slice has its own ``ctl_sweep_slot`` and
       only its own source is closed. An output loses no grant cycle to a
       sweep while slices of two or more groups offer to it. The sequencer
       keeps one copy of the word counter per group and counts a join by
       rounds. Sweeps through a drain then cost at most 171 cycles
       (specification section 12.6).
     - ``sweep`` (519 cycles from the first gap of group 0 to the last of
       group 3, the groups one cycle apart), the per-group busy assertion,
       and ``readmit``, whose second round contains three more endpoints
       512 cycles apart during a drain of 2,035 flits. With one slot cycle
       for all slices the first endpoint took 2,971 cycles in that round
       against 2,587 alone, 384 cycles more, as derived. With the staggered
       slots it takes 2,581 against 2,583 alone, and the round's worst is
       2,597. The run passes on the previous RTL as well, since 2,971 is
       within 3,000, so it shows D9 only as that rise in its figure and
       cannot show a readmission beyond the limit.
   * - D10
     - The routed slice missed setup by 12.4 ps on 139 input paths at SS
       with a 120 ps input budget, while its outputs held only 6.4 ps.
     - serious
     - The split moved to 140 ps in and 150 ps out; the top keeps about
       510 ps, which its placed crossbar paths exceed.
     - sign-off runs R09 and R10 of the slice (input setup passes in R10),
       top placement R11.
   * - D11
     - The RTL assertions were guarded by registered reset copies, which a
       random start can set high, so gate-level runs failed at the first
       edge.
     - serious
     - The guards also require the slice's ``rst_n`` pin or the top's
       synchronized reset, and the bench lets both resets fall before the
       first clock edge.
     - sign-off gatesim, 24 of 24 (R10).
   * - D12
     - Ten ``scan_out`` ports leave their lock-up latches 5.3 ps late in
       func mode at SS, because the routed repair put a slow hold buffer or
       delay cell in front of each.
     - minor
     - After the routed repair, those cells are swapped for their low-Vt
       Vt-swapped cells of the same outline, so no wire moves.
     - sign-off slack of R12 and of its release run R38 (setup +2.1 ps,
       hold +1.1 ps).
   * - D13
     - With the slices stitched, the scan hops between slices are real
       half-cycle paths, which miss by 25.8 ps at SS in func mode although
       only shift mode uses them.
     - minor
     - Closed. With ``scan_en`` low every scan flop takes D, so SI pins and
       the slices' ``scan_in`` are false paths in function mode (the SDFH
       arcs carry no condition on SE); shift mode times them at 10 ns. The
       bench asserts that ``scan_en`` is low whenever ``test_mode`` is.
     - top placement R11; top R19 (hop -10.8 ps before the exception),
       flat timing and sign-off slack after it.
   * - D14
     - The top's readmission logic was about 25 levels deep, from
       ``slot_endpoint`` through the containment compare, the service pick,
       the endpoint mux and a second compare to ``readmit_pending``, and
       missed setup by 0.5 to 10.3 ps from run to run; ``link_up`` from the
       far slices fed logic directly and missed by 52 ps.
     - serious
     - ``link_up`` is registered twice before any logic, and the set and
       clear of ``readmit_pending`` pass through a register; a clear on its
       way masks the pick and a set on its way blocks a route write.
     - bench (figures unchanged), top runs R18 and R20.
   * - D15
     - Estimates before routing drew the H-tree's 0.16 um trunks at the
       layers' own width, which put the taps about 130 ps late; hold repair
       then padded the slices' MAC inputs for a delay that extraction did
       not show, and the routed top missed setup by 17.5 ps.
     - serious
     - The tree and routing stages read the extraction rules for their
       estimates; the trunks now keep the layers' own width.
     - top runs R14 and R15.
   * - D16
     - The first drop analysis of the top read 6.8% (VDD) and 7.7% (VSS) at
       the slices' supply pins against the top's 1.5%; each slice draws
       about 107 mA through its M6 straps.
     - serious
     - M7 straps every 6 um instead of 12, M8 and M9 straps every 6.4 um
       instead of 25, took it to 4.0% and 3.9% (R24), worst at the spine's
       corners; M6 pairs at both edges of the spine took those to 1.31% and
       1.43% (R26). With them R33 still read 1.62% and 1.61% at the spine's
       east corners, and M5 straps every 5.4 um instead of 10.8 um took the
       top's worst to 0.72% and 0.84% (R37, with the powers of its release
       run R39), both in the spine's centre. Open as a tool row: the
       sign-off analysis feeds each slice's current in along its centre
       column and reads 2.77% and 2.44% at the slices' terminals (R27, R39
       on R37) and 2.82% and 2.49% (R43 on R41). A retry on R37 that read
       0.72% and 0.84% had no slice sign-off run beside it, so it left the
       slices' power out.
     - sign-off ``ir`` of R15, R24, R27, R39 and R43; ``make ir-spread`` on
       R22, R26, R33, R37 and R41, and ``make physical``, which judges the
       top's drop from the spread analysis.
   * - D17
     - Flat timing checks the slice budgets in all eight placements. In R26,
       2,379 functional outputs reached their pins after the 150 ps budget
       at SS (worst 162.7 ps) and 1,161 changed earlier than 30 ps at FF
       (least 16.1 ps). Half of each miss was the top's load (up to 18.7 fF
       against the 5 fF of the slice's own sign-off) and half the top's
       clock variation up to the slice pin, which a figure counted from the
       mean register arrival in context carries; ``rst_n`` read 460.4 ps
       through the top's unclocked reset bound, and the scan outputs were
       held to the functional 150 ps in shift.
     - minor
     - Fixed. Each class is judged in its own mode and corner without the
       top's clock variation, ``rst_n`` on clocked paths, and the scan ports
       against 1 ns each in shift. A re-close at the top's loads (R32)
       missed its own sign-off, because the router timed the output budgets
       against the other edge of the reference's arrival window (22.6 ps at
       SS, 12.9 ps at FF on R12) and the outputs' small drivers left no room
       for a hold cell. With the constraints converted to the sign-off
       reference, BUFx12 and BUFx24 output drivers, Vt swaps to slower cells on the
       output stages after routed repair and a scan_out driver one size up
       where the Vt swaps run out, slice R40 closes at the boundary model of
       R37's loads, and in R41 every class passes in all eight placements
       (least early output 33.5 ps). R41's own loads leave that model for
       14 output families, which stays open as ``slice-boundary-model``.
     - flat timing of R41 (``make flat-timing``), fault cases of
       ``make flat-faults``
   * - D18
     - ``alloc_drain`` is the OR over the slots, so the markers of a later
       containment set it on more queues of the same output, and the drain
       preference no longer favours the earlier slot. With the R6 load
       (class 1 traffic behind the markers) and a second containment whose
       markers land 1,000 cycles into the first drain, the first
       readmission takes about 3,640 cycles in a cycle model of the
       allocator, and up to about 4,090.
     - serious
     - Fixed. The sequencer keeps the drain order of the slots by the edge
       of their placement and sends its first slot to the slices as a
       one-hot mask on four new input pins, ``ctl_drain_slots``.
       ``alloc_drain`` marks only the queues that hold a marker of that
       slot, so the preference serves one drain at a time. Both
       readmissions of the case are derived at about 2,640 cycles
       (specification section 12.6).
     - directed phase of ``+test=readmit``, and the assertions that at most
       one bit of ``ctl_drain_slots`` is set and only for a slot with
       markers out
   * - D19
     - Table updates go before readmissions, so the updates of later
       containments hold back a slot's ``TBL_ADMIT``, by about 88 cycles
       with three other slots. Containments of the other slots' endpoints
       repeated once every 22 cycles hold it back indefinitely.
     - minor
     - Fixed. Updates and admissions alternate while both wait (D24), and
       updates are served round robin (D23). A lone readmission is done
       within about 66 cycles of its request however often other endpoints
       are contained, about 2,850 cycles in all with the worst order of
       grants and sweeps. If the other slots' endpoints are also contained
       again while the containment's own update waits, that update waits up
       to 154 cycles and the worst-case sum reaches about 3,010, which
       stays open (section 4).
     - directed phase of ``+test=multi``, and the assertion that no update
       is issued right after another while an admission can be issued
   * - D20
     - The top kept one waiting readmission per port and admitted the
       endpoint that ``PORT_EP[p]`` held at link-up. A link fault on port 4
       with ``PORT_EP[4]`` = 4 freed its slot at cycle 2399 with the
       readmission waiting. ``PORT_EP[4]`` was written to 12 at cycle 3958,
       the link came up at 4026, and the admission at 4038 was for endpoint
       12. Endpoint 4 then read not admitted in every slice, and no register
       showed it. With endpoint 11 held in its drain step by a blocked queue
       and attached instead, link-up admitted endpoint 11 during its drain.
     - serious
     - Fixed. The endpoint is stored with the waiting flag when its slot
       frees, and link-up admits the stored endpoint. A containment of the
       stored endpoint clears the flag, and a route write for it leaves it
       not admitted. A slot freed for another endpoint of the same port
       while the flag is set admits its endpoint at once.
     - ``link``: with port 4's readmission waiting, the port is attached to
       endpoint 12, a route write for endpoint 4 must leave it not
       admitted, and endpoint 12 is contained and must be admitted when its
       slot frees. The port is then attached to endpoint 11, held in its
       drain by a stopped output. Link-up must admit endpoint 4 (slices 0,
       3 and 6) and leave endpoint 11 not admitted until its slot frees. On
       the previous RTL the run fails on the entries of endpoints 4, 11 and
       12. No run contains the stored endpoint after a ``PORT_EP`` change.
   * - D21
     - A link-fault containment that waits for a free slot (all four slots
       busy) keeps only its port's flag and is served for the endpoint that
       ``PORT_EP[p]`` holds when a slot frees. A ``PORT_EP`` write in that
       wait contains the new endpoint, and not the endpoint whose link
       failed. The detach case was not read.
     - minor
     - Fixed. Each port stores the endpoint that ``PORT_EP[p]`` attaches in
       the cycle before the fault is seen, and the containment is for the
       stored endpoint whatever ``PORT_EP[p]`` holds when a slot frees.
     - directed phase of ``+test=link``, with a ``PORT_EP`` write that
       attaches another endpoint and one that detaches the port during the
       wait. After each write ``IRQ_STATUS`` is cleared and the link fails
       again, and the merged fault must set ``IRQ_STATUS.link_fault``. The
       phase fails with that bit held off for a port whose containment
       waits.
   * - D22
     - A containment repeated 10 cycles after its slot placed markers
       behind 2,048 cells at full load places its new markers only when the
       earlier ones are home (M1), about 2,040 cycles later and behind
       about 2,048 more cells. It is readmitted about 4,120 cycles after
       the repeat, and by the worst-case sum after about 4,560 cycles with
       the update wait that the review took, or about 4,670 with the
       arbiter's bound of D24.
     - serious
     - Fixed in release 1.2. Each slice counts, per queue and slot, the
       cells that carry the slot's marker (3 bits, 384 flops), and a
       restarted slot places its new round as soon as its new sweep ends
       and moves to the end of the drain order. Both models were rerun with the rule.
       The stop at seven rounds out that came with it was replaced by the
       full report of D28.
     - ``+test=readmit`` and ``+test=repeat``: the repeat at five points of
       the round reads 2,581 to 2,608 cycles (4,026 at D22 and 3,084
       mid-drain on the release 1.1 RTL); both models pass
   * - D23
     - Updates were served lowest slot first. With slots 0 to 2 busy and
       port 0's link failing every 4 cycles, each fault restarts slot 0,
       which asks for a new update while its last one runs. A containment
       that takes slot 3 then never gets its update, so its endpoint has no
       sweep, no markers and no readmission while the link flaps. Four
       containments seen in one cycle also left slot 3's update behind
       three updates and the operation in progress, about 88 cycles.
     - serious
     - Fixed. Updates are served round robin from the slot after the one
       served last, so a waiting update follows at most one update of
       each other slot.
     - directed phase of ``+test=link``: a containment into slot 3 asked
       for as port 0's link starts to flap every 4 cycles for 1,000 cycles,
       because slot 0 makes at most 15 updates in its life (D30). It waits
       13 cycles over the idle figure on the current RTL in the simulator
       (14 in the sign-off command's bench) and 109 on the
       lowest-slot-first arbiter, against 48.
   * - D24
     - An update set the aged flag of every waiting admission, and all
       aged admissions went before the next update. With seven port
       readmissions waiting on links that came up together and two
       containments 20 cycles apart, the second update waited about 151
       cycles (173 behind a route access) against the 44 of the derived
       budget, and the worst-case sum of a fourth containment reached about
       3,040 to 3,060 cycles.
     - serious
     - Fixed. The aged flags are replaced by alternation. After an update
       the next operation is one admission if one can be issued, and after
       an admission an update if one waits. An update then waits for at
       most the operation in progress, three updates and three admissions,
       154 cycles at full load. With that bound the worst-case sums reach
       about 3,030 cycles for a third containment and about 3,010 for a
       single containment whose update waits behind repeats of the other
       slots, which stays open (section 4).
     - directed phase of ``+test=multi`` with six port readmissions
       waiting and two updates: 10 cycles over the idle figure in the
       simulator and 13 in the sign-off command's bench, against 70. The
       phase also passes on the arbiter that serves the waiting admissions
       first (50 cycles over). It fails with an update held 120 cycles
       while a port readmission waits. No
       bench case that times the update from the pins can tell the two
       arbiters apart: the fault is an order of operations, whose cost is
       the number of admissions served ahead times the length of an
       operation, and an operation lasts 22 cycles only when the MACs hold
       credits at its start. In a run of operations, or with full buffers,
       they hold none and an operation takes 5 to 23 cycles, so the four or
       five extra admissions of the aged arbiter cost 40 to 60 cycles,
       within the 70 allowed. Across link-up leads of 0 to 60 cycles and
       loads of 70 to 100%, the aged arbiter reached at most 67 cycles over
       idle and alternation at most 33. Only a count of operations, which
       no register shows, would show the fault. The assertion that no
       update is issued right after another while an admission can be
       issued holds in every run.
   * - D25
     - The interface gave about 66 cycles from a freed slot or an UP output
       to ``IRQ_STATUS.readmitted`` for every readmission, which holds only
       for a lone admission. Two slots freed at one edge, with an update in
       progress and another waiting, left the second ``TBL_ADMIT`` done
       after 88 cycles, and eight outputs reaching UP in one cycle left
       port 7's after about 176. The derived budget of a third containment
       left out an admission of a lower slot freed at the same edge.
     - minor
     - Fixed in the documents. An admission with ``k`` admissions ahead of
       it is done within ``22 x (3 + 2k)`` cycles at full load
       (specification section 4.4, interface section 6), and the third
       containment's budget counts the lower slots freed with it.
     - directed phase of ``+test=multi`` for a lone admission. No run puts
       admissions ahead of another.
   * - D26
     - With all four slots busy, port 3's fault stores endpoint E1.
       Software then attaches E2 to port 3, and the link comes up and fails
       again. The second fault is merged into the waiting containment, so
       E2 is not contained, and its cells queued during the fault are
       delivered with its unchanged epoch once the link is up. Software
       sees one ``link_fault`` bit for all ports and one ``contain_wait``
       bit for all sources, and cannot tell a merged fault from a new one.
     - minor
     - Kept as a known weakness. Section 6 of the interface gives the
       procedure: after attaching an endpoint to a port while
       ``STATUS.contain_wait`` is 1, software writes ``CONTAIN`` for it on
       each later link fault of the port until ``contain_wait`` falls.
     - the D21 phase of ``link`` on port 5. A second fault is merged after
       ``PORT_EP`` attaches endpoint 13, which must keep its epoch and stay
       admitted while endpoint 5 is contained. The phase fails when a
       merged fault replaces the stored endpoint.
   * - D27
     - The released arbiter cleared a waiting admission whenever it issued
       another operation in its place: a freed slot's admission under an
       update, and a port's readmission under an update or a slot's
       admission. The endpoint then stayed not admitted in every table
       until its route was written again. Found while the RTL of D19 was
       built.
     - serious
     - Fixed. The clears of a slot's admission and of a port's waiting
       readmission, and the mark of an issued update, follow the operation
       actually issued.
     - directed phase of ``+test=multi``, a readmission behind repeated
       updates
   * - D28
     - The sequencer clears a slot's count of rounds out only when none of
       the slot's markers is out, so the count holds the placements since
       the slot last had no marker out, and not the rounds still queued.
       With the output's buffers full a round is home about 2,030 cycles
       after its placement, so containments of one endpoint less than about
       2,030 cycles apart never let the count clear, and no queue has to be
       held back for that. The seventh round sets the count to 7, and the
       round of the eighth containment waits at the stop until the seventh
       round is home, as do the rounds of later containments seen before
       then. On the load of ``+test=readmit`` (2,036 flits held for output
       2, class 1 traffic behind the markers), endpoint 2 contained eight
       times 1,000 cycles apart waits about 1,030 cycles at the stop and is
       readmitted 3,615 cycles after the eighth ``CONTAIN`` write. At 600
       cycles apart it takes 4,030 cycles, and at 1,600 apart 3,026. With
       one class (class 0 traffic behind the markers) the 1,000-cycle case
       takes 3,622. The seventh containment at 1,000 cycles apart takes
       2,579, and eight containments 2,400 cycles apart never reach the
       stop (2,586).
     - serious
     - Fixed. Each slice reports ``sts_marker_full[s]``, the registered OR
       over its queues of ``marker_count[q][s] = 7``. The sequencer
       registers the OR of the eight reports and places no round of slot
       ``s`` while it is high. The count of rounds out and its stop are
       gone, and a flag per slot keeps the drain order. A placement shows
       in the registered report four edges after its launch, and two
       placements of a slot are at least 512 cycles apart, so the report is
       current at every decision. The wait needs one queue to keep a marked
       cell through seven placements (at least 3,072 cycles), so it is not
       reached with no queue blocked. The change costs four slice outputs
       and four flops a slice. The top takes 32 inputs and has four
       registers fewer.
     - ``readmit``: eight containments at 530, 600, 1,000, 1,600 and 2,030
       cycles apart are readmitted 2,580 to 2,610 cycles after the eighth
       write, against 4,099, 4,017, 3,615, 3,025 and 2,610 on the release
       1.2.1 RTL, and the marker counts reach at most 4. ``multi`` holds
       the eighth round at a full count with every slot busy. With the
       report ignored it fails, and ``marker_place_while_full`` fires.
       ``+test=repeat_fast`` runs the phase alone. ``model/ingress_dequeue.m``
       in its full size fails with the report ignored.
   * - D29
     - A link fault of one or two cycles at a loaded output. Egress
       discarded only while the registered fault was high, and
       ``ctl_tx_enable`` reached it three edges after the registered fault
       rose. The flits judged at the edges in between therefore passed, as
       did the flits already in the stale check and MAC transmit registers,
       and they reached a MAC that had seen the fault fall and emptied its
       buffer. The output entered UP with 16 credits eleven edges after the
       fault. With a MAC credit delay of 5 or 6 cycles their credits came
       back in UP and the counter passed 16. With 20 the output was granted
       16 more flits, and the MAC received a 17th flit into its full
       buffer.
     - serious
     - Fixed. Egress holds the discard from the registered fault until it
       sees ``ctl_tx_enable`` low, and clears ``mac_tx_valid`` while
       ``mac_link_fault`` or its pin register is high, through one gate in
       front of the flop (specification, sections 3.7, 3.10 and 11). The
       synthesis estimate of the pin path leaves 62.5 ps of the 140 ps
       input budget.
     - ``link``: faults of one and two cycles with credit delays of 5, 6
       and 20, and 16 random faults from one cycle, with a MAC model that
       flags a flit taken after the fault before UP and an overflow, and
       the allocator's assertions. On the RTL before the fix a fault of one
       cycle let four flits through, the counter assertions failed at
       delays 5 and 6, and the MAC overflowed at 20. ``multi`` also failed
       there, on the flit in the MAC transmit register at a long fault.
   * - D30
     - Endpoint X is routed to output o and attached to port f, and o's MAC
       returns no credit. Port s sends 17 flits of another endpoint to o,
       one of X and four more. ``mac_link_fault[f]`` then rises sixteen
       times, 6 cycles high and 6 low. Each fault restarts X's slot, and all
       sixteen updates end within 192 cycles, before the sweep reads the
       cell's word. The 4-bit epoch is back at the cell's stamp, so the
       cell is not marked, egress sees equal epochs, and the cell reaches
       o's MAC after X is readmitted once o returns credits. The interface
       limits neither the length nor the rate of link faults.
     - serious
     - Fixed. A slot makes at most 15 updates in one life, counting one
       still to be issued, and a later containment of its endpoint is
       merged into the running one with no update, sweep, marker round or
       slot (specification, section 12.4). The entry stays not admitted
       from the slot's first update until the slot frees, so every stale
       cell carries one stamp, which differs from the epoch after 15
       updates, and the sweep after the 15th update marks every such cell.
       The merged endpoint is readmitted when the slot frees, within about
       2,640 cycles of the 15th containment at full load. Holding the
       containment until the slot's sweep had ended was built first and
       gave about 3,190 cycles from its fault (derived), over the limit, so
       it was not kept.
     - ``multi``, which fails on the release RTL (``SLOT`` epoch 0 after 16
       fast link faults, ``STALE_FREE`` and ``TX_DROP`` unchanged, the cell
       delivered with epoch 0). On the current RTL the sixteenth fault is
       merged, and the endpoint is readmitted 641 cycles after it in the
       simulator and in the sign-off command's bench. ``IRQ_STATUS`` is then
       cleared and a seventeenth fault, also merged, must set
       ``IRQ_STATUS.link_fault``. The phase fails with that bit held off for
       a port whose endpoint's slot has made its 15 updates. The APB phases of ``sweep`` and ``multi`` check that the
       sixteenth and seventeenth containments are merged. RTL assertions
       check the update count and admissions of a busy slot's endpoint.
       ``model/recovery_msgs.m`` in its link-fault size finds the escape
       with the merge removed.

3 Findings of the Protocol Models
=================================

The two Murphi models pass with the marker count, the full report of D28
and the limit of updates in one slot life of D30 (``model/recovery_msgs.m``
in two sizes, 1,773,290 states in 99 s and 126,599 states in 7 s, and
``model/ingress_dequeue.m`` in two sizes, 4,385,952 states in 250 s and
1,319,710 states in 139 s, ``make model``). A full count is 2 in the
models, and ``ingress_dequeue.m`` has the report's latency (specification,
section 14.3). While they were written they showed the five
cases below, each of which is now a rule of the specification and of the
RTL. Rerun with the count, they showed three more: a model fault (two slots'
placements applied out of launch order, which the RTL's fixed latency rules
out), and two variants of the rule that each fail a check, a restarted slot
that keeps its old place in the drain order and a judgement of
``sts_marker_pending`` one edge early, which confirm the move to the end of
the order and the three-edge rule (specification, section 14.3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - M1
     - A slot restarted in its drain places new markers while markers of
       the earlier round are still queued. The slice keeps one pending bit
       per queue and slot, so an old marker leaving clears it, and the slot
       can be freed with a new marker still queued.
     - serious
     - Release 1.0 and 1.1: a slot places its markers only after every
       earlier marker of the slot has returned, which cost D22. Release
       1.2: the slice counts the cells that carry each slot's marker in
       each queue, so an old marker leaving lowers the count and the slot
       is freed only when every count is zero.
     - ``model/recovery_msgs.m`` and ``model/ingress_dequeue.m`` with the
       count, and the repeat phases of ``+test=readmit``, which restart a
       slot in its drain with markers queued.
   * - M2
     - A containment of an endpoint whose admission is queued for the
       table, or whose readmission waits on a port, leaves that admission in
       place, and the endpoint is admitted in the middle of its recovery.
     - serious
     - A containment clears every queued admission and pending readmission
       of the endpoint.
     - ``model/recovery_msgs.m``. No bench run forces the case, which is
       open at cycle level.
   * - M3
     - A marker placed at the edge of an enqueue to the same queue goes to
       the old tail, whose descriptor that edge writes to memory without
       the bit, so the bit is lost and the pending flag never clears.
     - serious
     - The bit goes to the new tail.
     - ``model/ingress_dequeue.m`` (a pending marker is always queued),
       ``readmit`` and ``multi``, whose placements meet enqueues at full
       rate (a lost bit would keep the slot busy)
   * - M4
     - A marker placed at the edge that dequeues a queue's last cell sets
       ``pending`` with no cell to carry the bit, so the slot waits for
       ever.
     - serious
     - The placement is registered in the slice and applied to the queue as
       it stands after that edge, so such a queue takes no marker.
     - ``model/ingress_dequeue.m``. No bench run forces the case, which is
       open at cycle level.
   * - M5
     - The top cannot see the end of a sweep in time, so a slot pulse can
       follow the read of word 127, when the slice has no word left.
     - minor
     - A sweep slot after word 127 is ignored.
     - every run with a sweep (``sweep``, ``readmit``, ``link``,
       ``multi``, ``random +seed=1``), with the assertion that the
       sequencer's copy of the sweep flag equals every slice's

Neither model contains a change of ``PORT_EP``. A change of ``PORT_EP``
before link-up admitted the port's new endpoint, which is now fixed as D20
and run by ``link``. ``model/recovery_msgs.m`` has four epochs and limits a
slot to three updates in one life, which its link-fault size reaches. With
the merge of D30 removed, that size fails the limit, and with the limit
removed as well it delivers a stale cell under its own stamp.
``model/ingress_dequeue.m`` never wraps the epoch.

4 Runs and What They Leave Open
===============================

The layouts of release 1.3.1 are slice and top R88, built from synthesis
in a clean clone of commit 1da5fc3 by ``make signoff``. Their databases are
byte for byte those of R80, the layouts of release 1.3
(``runs/r13_release_1_3_1.rst``). The slice's sign-off at the release bars
ends ``SIGNOFF PASS`` (R89 with 28 checks, and R93 with the locked limits
compared). The top's ends ``SIGNOFF FAIL`` at the release bars with 29
checks passed and only ``ir`` failed, on the two drop tool rows (R91). The
runs that cover the design are listed below, each with its main figures.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - What was run
     - Run
     - Result
   * - repeated containment at five points of the round, D18, D19, D21,
       D23 and the worst-case sum phase
     - bench of R66 and R68 (release 1.2.1)
     - repeats 2,581 to 2,608 cycles (4,026 and 3,084 on the release 1.1
       RTL), readmission figure 2,586, worst-sum phase 2,623
   * - the twelve runs with D28, D29 and D30: eight fast repeats, short
       link faults, seventeen containments and sixteen fast link faults in
       one slot life
     - bench of R89 and R91 at commit 1da5fc3, and ``make bench-sim`` at
       73d02ee in the simulator
     - all twelve runs pass in both. Fast repeats 2,581 to 2,589 cycles
       (2,580 to 2,610 over the simulator's and the sign-off's runs at
       6963db0), marker counts at most 4 (7 in the count phase of
       ``multi``), readmission 641 cycles after the sixteenth fast fault,
       readmission figure 2,586, D24 phase 28 cycles idle and 41 among the
       admissions
   * - protocol models with the marker count, the full report of D28 and
       the update limit of D30
     - ``make model`` at 64674de
     - 1,773,290, 126,599, 4,385,952 and 1,319,710 states, no error, in
       103, 7, 248 and 132 s; the full size fails with the report ignored or five
       edges late, the link-fault size fails without the merge
   * - slice sign-off at the release bars
     - R89
     - ``SIGNOFF PASS``: setup +2.4 ps at SS, hold +1.0 ps at FF, IR
       0.44%, 75.64 mW, coverage 100% and 99.4%, mutants 30 of 30 and 19
       of 20 in control logic (survivor 108)
   * - the slice boundary model on the routed top
     - R88, ``scripts/boundary_loads.py``
     - all 11,880 slice pins of the eight placements within the model;
       the fault case fails
   * - flat timing of R88
     - ``make flat-timing``
     - setup +11.4 ps at SS, hold +11.8 ps (func) and +6.4 ps (shift) at
       FF, every slice budget class met in all eight placements
   * - top sign-off at the release bars
     - R91
     - ``SIGNOFF FAIL`` on ``ir`` alone: setup +2.6 ps at SS, hold +17.4
       ps (func) and +9.5 ps (shift) at FF, LVS passes, no DRC marker in
       555 windows, drop 2.81% and 2.48% in the tool rows (0.85% and 0.88%
       in the spread analysis of R88); mutants 28 of 30 and 18 of 20,
       survivors 6, 10, 96 and 107
   * - the drop-bit assertion of top survivor 96
     - ``make bench-sim`` at 73d02ee
     - holds in the twelve runs (about 14,600 flits with the drop bit at
       an enabled output); fails in each with the bit forced on a flit
       that is not stale
   * - top DRC, seeds 2, 3 and 4
     - R92, R94, R95 (seeds 2, 3 and 4)
     - no marker in 555 windows each, 266, 196 and 162 of them new, so
       1,179 of the die's 2,775 windows (42.5%) are checked with R91's
       sample

The bench checks for the survivors of the release 1.1 mutant checks were
added before R56 and count in it. The survivors of R56's slice mutant check
are listed below with the test that now answers each.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 93
     - ``enq_hit`` of queue 8 (output 2, class 0) inverted in the
       ``marker_rise`` term of slot 1
     - A placement onto a tail that already carries the bit counts the
       cell again, so the count never returns to 0 and slot 1 is never
       freed. The restart check of the ``sweep`` run fails with the
       mutant (endpoint 13 not readmitted within 3,000 cycles).
   * - 101
     - ``marker_rise`` of queue 17 (output 4, class 1), slot 0, read as 0
       in the decrement condition of ``marker_count``
     - A placement and the dequeue of a marked cell at one edge lower the
       count, so slot 0 is freed while a marked cell waits. The same check
       fails with the mutant (endpoint 11 left its slot).
   * - 107
     - the term of ``single`` for a lone cell written at the last edge
       stuck at 0 (release 1.1's 104)
     - Changes no output. That cell cannot be granted before its count and
       report rise, and ``take_marker`` takes the same value through its
       other arm. It stays a survivor.

The top's mutant check of R64, the sign-off of commit 26c125e, left 24, 94
and 98 in the marker logic of the queues, besides 6, 10 and 106, which
change no output. Each test below passes on the RTL and fails with its
mutant applied by hand to a scratch copy of the RTL, in the named slice,
queue and slot only, in the simulator and under Verilator. R68 (commit
edd5936), with the checks for 24, 94 and 98 of commit f9c1a97, caught 24
and 98 and left 94, whose hand copy had forced slot 1 where the mutant
forces slot 2. The check for 94 in the ``multi`` run (commit 254b2fb) also
fails on the sign-off's own mutated netlist with 94 selected, and has not
yet run inside a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 24
     - bit 2 of the count of queue 3 (output 0, class 3), slot 1, read as
       0 in ``marker_up`` of slice 3
     - From the fifth marked cell on, the count starts again from 1, so
       seven marked cells read 3. It reaches 0 while four of them wait and
       reads 4 once all have left, so slot 1 is never freed. The count
       limit check of the ``multi`` run (seven rounds of four slots, all
       32 queues for output 0 stopped) fails with the mutant (endpoint 29
       not readmitted within 3,000 cycles).
   * - 94
     - ``marker_rise & ~marker_fall`` of queue 2 (output 0, class 2), slot
       2, stuck at 1 in ``marker_count`` of slice 2. The whole condition
       is forced, so the count steps every cycle from reset whatever the
       queue holds.
     - The count passes 0 once in eight cycles. Slice 2 then reports
       ``sts_marker_pending[2]`` low whenever no other of its queues holds
       a marker of slot 2, so slot 2 is freed up to seven cycles late, or
       early while its marker still waits in that queue. The drain
       preference check of ``readmit`` covers slot 1 only and passes.
       The ``multi`` run now places the markers of all four slots while
       this queue alone holds cells, at stopped output 0. It fails with
       the sign-off's own mutated netlist under Verilator and with the
       mutant applied by hand in the simulator (endpoint 30 left its slot
       while output 0 is stopped).
   * - 98
     - ``~empty & ~single`` of queue 23 (output 5, class 3) stuck at 1 in
       ``take_marker`` of slice 1
     - The queue takes every placement while it is empty, and counts it
       unless its tail register already carries the bit. That register
       has no reset, so the outcome rested on its start value wherever no
       cell had passed through the queue before the placement.
       The ``idle_update`` run now passes a cell through every queue of
       every slice and then contains four endpoints with all queues
       empty. It fails with the mutant (endpoint 12 not readmitted within
       3,000 cycles).

The slice's mutant check of release 1.3 in CI (commit bc00932) left 15
and 20 in the new full report, besides 108 (the earlier 107, which changes
no output). Mutant 15 reads the count of queue 24 where the full report of
queue 25, slot 1, is judged, and mutant 20 reports slot 0 of queue 2 full
at a count of 6. The ``multi`` run of commit ab81515 places seven rounds of
slot 0 while queue 2 alone grows to six cells, and eight rounds of slot 1
while queue 25 alone holds a cell for each. With the sign-off's own mutated
netlist it fails with 15 (endpoint 29 left its slot while eight rounds of
its markers wait in queue 25) and with 20 (endpoint 28 left recovery only
after all 16 cells behind its seventh marker), and it passes without a
mutant. R81 catches both and leaves 108 alone (30 of 30, 19 of 20 in
control logic).

The top's mutant check of R82 leaves 6, 10 and 107 (release 1.2's 6, 10
and 106, which change no output) and 96, which loses the drop bit across
the crossbar (``rtl/top/xbar.sv``, ``select & tx_drop`` stuck at 0). No
bench case shows 96, and none was written: egress also discards a stale
flit by its own check while a valid slot holds its endpoint with another
epoch. Since D30 a slot's epoch never returns to the stamp of its stale
cells within its life, and the slot stays valid until the marker behind a
marked cell, or on it, has returned, which comes several edges after that
cell's stale check. By that reasoning, not by a proof, the drop bit only
repeats the stale check, so 96 stays a survivor (18 of 20 in control
logic, against the 85% bar). Commit 6d56b56 adds the assertion
``drop_bit_on_stale_flit``, bound into every egress in the simulator's runs
(``make bench-sim``) but not in the sign-off's, which requires that a flit
taken with the drop bit while its output is enabled is also stale by
egress's own check, so that losing the bit changes neither the discard nor
the credit return. It held in the twelve bench runs and in ``repeat``,
``repeat_fast``, ``worst_sum`` and ``random`` with seeds 2 to 25, which
checks the argument on those runs and does not prove it.

The survivors of the release 1.1 runs are answered as follows: slice 18
fails ``spread`` and slice 95 fails ``workload`` with the mutant applied,
and slice 30 and 104 and top 6, 10 and 105 change no output. With each of
those five applied by hand all twelve runs pass and the output pins match
the unmutated design in every half cycle. In RTL each chain's lock-up
latches (top 6) behave as the last one, and in the netlist the latch sets
only the hop's hold margin, which shift-mode timing judges.

The points below are still not covered by any test or run, or stay open
with the figure given.

* The worst-case sums of the readmission budget with the arbiter's bounds
  reach about 3,010 to 3,160 cycles (derived, section 12.6 of the
  specification); the bench's phase reads 2,623 because its table
  operations take 5 cycles.
* D24's phase passes on the arbiter that it should reject, and no bench
  case timed from the pins can tell the two apart. The phase dates the end
  of the update by the receive cycle of the last probe delivered with the
  old epoch, since the slot's stale check drops every probe still queued
  with that epoch from then on. The probes come from port 7, which sends
  nothing else. The phase reads 28 cycles with the arbiter idle and 38
  among the admissions in the simulator (41 in the sign-off command's
  bench), against 70 allowed over the idle figure, and it fails when no
  such probe is delivered after the ``CONTAIN`` write or the last one was
  sent before it. A delay that is the same with the arbiter idle is not
  judged by this phase.
* The MAC model flags a flit only from the link fault until the output is
  UP again. A flit granted in DOWN that reached the MAC after UP would be
  caught only by the credit and overflow checks. ``link`` takes no
  ``+seed``, so its random faults follow each simulator's default seed.
* The bench's reference model counts a restart that joins an update still
  to be issued as a step, so it can merge earlier than the RTL, and after
  fast repeats the bench reads the epoch back from a table. The model has
  no rule for a fault merged into a port's waiting containment, so the D21
  phases of ``link`` drive their second fault without it.
* The protocol models check the full report of D28 at a full count of 2
  and at their own spacing of placements (9 edges against 512 cycles), and
  leave out a repeat while a placement waits. ``recovery_msgs.m`` cannot
  pass the count at its size, so the count bound rests on
  ``ingress_dequeue.m``.
* The top is not signed off: its sign-off drop rows stay tool rows
  (2.81% and 2.48% in the sign-off analysis of R91, against 1.5%), for
  which the spread analysis stands in. The top's sign-off with slice views cannot see
  the release path of ``rst_n`` into the slices' synchronizers, which only
  flat timing judges.
* The sign-off DRC ran on a sample of windows: on the slice of release
  1.2.1 (R54), R66 and seeds 2, 9, 15 and 21 to 30 checked 115 of 198
  windows (58.1%) with no marker, and on the slice of R80 and R88 the
  sign-off sample and release 1.3's seeds 2 and 3. On the top R88, R91's
  own sample of 555 of 2,775 windows and the seeds 2, 3 and 4 (R92, R94, R95)
  checked 1,179 of 2,775 windows (42.5%) with no marker.
* No test can put every cell into one bank pair (R4), the sweep's marking
  of tail and free cells is checked only through its effects (S3), and the
  sweep join at a chosen word (D1), M2 and M4 are not forced at cycle
  level.
* No run contains an endpoint while its readmission waits (D2, M2).
* Figures through the SRAM macros are estimates, because the macro views
  are typical only (10% derate).
