==================================
Morpeth-HRS Integration Notes
==================================

1 Design
========

Morpeth-HRS is handed to chip integration as two hardened levels. The port
slice ``hrs_slice`` holds seven SRAM macros and is placed eight times in the
top ``hrs_top``, which adds the crossbar, the allocator, the recovery
sequencer, the APB4 bridge, the clock tree and the power mesh up to M9. The
function and the ports are specified in ``doc/spec.rst`` and
``doc/interface.rst``. This document gives what the chip needs to place,
clock, feed, test and time the core.

The layouts handed over are slice R54 and top R67 of release 1.2.1. R54 is
the slice of release 1.2, hardened for the marker count of D22 and closed
at the boundary model of section 12, and rebuilt from the same inputs in
this release. R67 is the top on it with a buffer at every slice pin, built
with the changes of section 13. Both were built in one clone by ``make
signoff`` with ``--record``, started at commit 26c125e and carried on at
0cfc385 and edd5936, which change only the top's flow and constraints. The
slice's run R66 ends ``SIGNOFF PASS`` with 28 checks and its release bars
R69 pass too, so the slice is signed off. The top's run R68 ends
``SIGNOFF OPEN`` with 28 checks, open only on the two drop tool rows, so
the top is not signed off. Flat timing of R67 with R54 passes in both
modes at both corners with every slice pin inside the boundary model. The
hand-off packages of both levels were built in that clone by ``make
handoff`` at commit 589e163, which changes no build input after edd5936.

The GDS of both levels references the three SRAM macros by name without a
layout for them, since the kit has none. A chip that streams out must
supply it.

9 Open Items
============

The design carries the open rows of ``signoff/pending`` below, each with its
figure and run. The two drop rows are tool rows, which the file marks
``tool:``.

=============================== ================================================== ========
Row                             Figure                                             Run
=============================== ================================================== ========
``hrs_top:ir:drop/VDD``         tool row. The drop analysis ties each slice's      R68, R67
                                current to the middle of each of its supply
                                straps, so a slice's current enters the top grid
                                along its centre column. The spread analysis
                                (``make ir-spread``) stands in, with the straps
                                cut into 6 um pieces. The sign-off analysis
                                reads 2.84%, the spread analysis 0.90%.
``hrs_top:ir:drop/VSS``         tool row, as ``drop/VDD`` for each slice's ground  R68, R67
                                current. The sign-off analysis reads 2.51%,
                                the spread analysis 0.92%.
``readmit-worst-sums``          the worst-case sums of the arbiter's bounds reach  derived
                                about 3,010 to 3,160 cycles. The bench's phase
                                for the case reads 2,623 cycles.
=============================== ================================================== ========

10 Package
==========

``make handoff`` builds the package in ``build/handoff`` from the layouts in
``build/`` and writes ``contents.txt`` with the size, origin and SHA-256 of
every file. The package handed over was built at commit edd5936 in the
clone of R66 and R68, after those runs, so its files come from the layouts
that they judged, and its origin column names R54 and R67. Its ``contents.txt`` is kept as ``runs/handoff_contents_1_2_1.txt``. The files
are listed below with the run that made them.

=============================================== ======================================== ========
File                                            Contents                                 Run
=============================================== ======================================== ========
``hrs_slice/hrs_slice.gds``                     slice GDS                                R54
``hrs_slice/hrs_slice.lef``                     slice abstract                           R54
``hrs_slice/hrs_slice_{slow,fast,typical}.lib`` slice timing views                       R54
``hrs_slice/hrs_slice.v``                       routed netlist                           R54
``hrs_slice/hrs_slice.odb``                     routed database                          R54
``hrs_slice/hrs_slice_{slow,fast}.spef``        extracted parasitics                     R54
``hrs_slice/hrs_slice_{func,shift,common}.sdc`` constraints by mode                      source
``hrs_slice/hrs_slice_boundary.sdc``            the slice's boundary model (section 12)  source
``hrs_top/hrs_top.gds``                         top GDS with the slice's merged          R67
``hrs_top/hrs_top.lef``                         top abstract                             R67
``hrs_top/hrs_top_{slow,fast,typical}.lib``     top timing views                         R67
``hrs_top/hrs_top.v``                           routed netlist, slices as cells          R67
``hrs_top/hrs_top.odb``                         routed database                          R67
``hrs_top/hrs_top_{slow,fast}.spef``            extracted parasitics                     R67
``hrs_top/hrs_top_{func,shift}.sdc``            constraints by mode                      source
``integration/clock_tree.tcl``                  the H-tree script                        R67
``integration/slice_budgets.rst``               budgets in the eight placements          R67
``integration/slice_pin_order.csv``             pin order of the slice's spine edge      R54
=============================================== ======================================== ========

Each Liberty view is written in a session of its own that loads only its
corner's libraries, from the routed database and its SPEF, with the SDC's
``set_driving_cell`` skipped while it is read so that no arc counts a
driving cell; the session stops if the SDC set none
(``flow/hrs_slice/write_views.tcl``, ``flow/hrs_top/write_views.tcl``). The
slow session also writes the LEF. The kit's extraction rules have one
process corner, so the slow and fast SPEF of a level are the same
extraction. The SDCs take the port delays from ``at_mean_arrival``, a
procedure of the sign-off command's SDC library, which a chip-level timer
must provide.

11 Changes from Release 1.0
===========================

Release 1.1 carries a functional change of the recovery sequencer and of
the slice, with the slice hardened again (layout R40) and the top routed
again on it (layout R41). The outline, the macro placement, the clock
structure, the grid and the floorplan of both levels are those of release
1.0.

11.1 Slice Pins
---------------

The slice has four new inputs, listed below. Every other pin keeps its name,
side, layer and order.

==================== ========= ===== ==========================================
Pin                  Direction Width Function
==================== ========= ===== ==========================================
``ctl_drain_slots``  input     4     the recovery slot whose drain the
                                     allocator prefers, one-hot or zero,
                                     registered at the pin
==================== ========= ===== ==========================================

The pins are the first four of the ``ctl_`` group on the spine edge, after
``rst_n`` and before ``ctl_marker_place``, low bit nearest the MAC end. The
pins of the west group east of them sit 0.384 um nearer the centre than in
release 1.0, and ``clk`` and the east group do not move. The top drives all
eight slices from one register in the sequencer. The pins take the 140 ps
input budget of the other ``ctl_`` inputs. The slice has 1,482 pins.

11.2 Budgets
------------

The budgets of section 4.1 are unchanged. The slice is now closed at a
boundary model taken from the routed top. Each output bit carries its heaviest
load in the eight placements of top R37 plus 25% for setup and its lightest
less 20% for hold
(``constraints/hrs_slice_boundary.sdc``, then written by ``make boundary-model``, which release 1.2 removes),
and every functional output is driven by a BUFx12 (BUFx24 on
``mac_tx_data`` and ``mac_tx_sideband``). Inputs keep the BUFx4 driving
cell, since the sign-off command accepts an input slew only at pads. In
release 1.0, 32 outputs changed 28.1 to 29.98 ps after the clock at FF in
context. In R41 every class of port passes in all eight placements, with
the least early output at 33.5 ps and the latest output at 131.2 ps.

The model gives each output bit its own loads, and the top's re-route moved
single bits further than the margins: in R41, 529 of the 770 output bits
load more than their model (up to 23.6 fF against 9.3 fF) and 37 less.
Flat timing of R41 judges the budgets at those loads and passes, but the
slice's own sign-off does not yet bound every placement on its own
(section 9).

11.3 Readmission
----------------

Three cases of the sequencer are fixed, as listed below. The register map
is unchanged.

====== =========================================== ==========================================
Case   Release 1.0                                 Release 1.1
====== =========================================== ==========================================
D18    the drain preference covered every slot's   the preference covers the slot that placed
       markers, so a second containment delayed    its markers first (``ctl_drain_slots``).
       the first: 3,491 cycles in the bench        The same case reads 2,586 cycles
D19    updates went before readmissions, so        updates go round robin over the slots and
       repeated link faults of other endpoints     alternate with admissions when both wait,
       held a readmission back without bound,      so an admission with k admissions ahead
       and a readmission that lost the arbiter     starts within 22 x (3 + 2k) cycles
       to another operation was dropped (D27)
D21    a link-fault containment that waited for    the endpoint is stored with the request,
       a slot contained the endpoint that          and a ``PORT_EP`` write during the wait
       ``PORT_EP`` held when a slot freed          does not change it
====== =========================================== ==========================================

A second fault on a port whose containment still waits is merged into it
and keeps the stored endpoint (D26). Software that attaches another endpoint
to such a port and must contain it writes ``CONTAIN`` for it
(``doc/interface.rst``, section 6).

11.4 Build and Sign-off
-----------------------

``make signoff`` now fails when any of its own scripts fails or leaves no
exit status, which release 1.0 did not. The top's drop rows stay tool rows
(section 9).

12 Changes from Release 1.1
===========================

Release 1.2 changes the marker rule of the recovery sequencer and the
slice, and the boundary at which the slice is closed. The slice is hardened
again (layout R54) and the top routed again on it (layout R57). The outline,
the macro placement, the pins and their order, the clock structure, the
grid and the floorplan of both levels are those of release 1.1.

12.1 Readmission
----------------

Each slice now counts, for each queue and recovery slot, the cells that
carry the slot's drain marker, where release 1.1 kept one pending bit. A
slot whose endpoint is contained again places its new markers as soon as
its new sweep ends, without waiting for the markers of its earlier round,
and moves to the end of the drain order. The case is given below.

====== =========================================== ==========================================
Case   Release 1.1                                 Release 1.2
====== =========================================== ==========================================
D22    a containment repeated just after its       the new markers follow the new sweep, so
       slot placed its markers waited for them,    the endpoint is readmitted about 2,640
       and was readmitted about 4,120 cycles       cycles after the repeat at any point of
       after the repeat (4,026 in the bench)       the round (2,581 to 2,608 in the bench)
====== =========================================== ==========================================

A slot places no new round while seven of its rounds are out.
``SLOT[s].step`` reads 4 (drain) in that wait. No register, field or pin
changes (``doc/interface.rst``, section 6).

12.2 Boundary of the Slice
--------------------------

The slice is closed at a boundary model that follows from the top's
structure (specification, section 7.3). A top that takes the slice views
must keep it, and ``make flat-timing`` fails a placement that does not:

* every slice signal pin but ``clk`` and ``scan_out`` meets one buffer of
  its own within 12 um (centre to centre) and 24 um of routed wire, and the
  net between them carries nothing else;
* an input's buffer is a ``BUFx4`` of any threshold voltage, and an
  output's a buffer of any size and threshold voltage, never a delay cell
  (the flow places a ``BUFx12f``, lets repair resize it before routing and
  keeps its size in the routed repair);
* ``scan_out`` meets one ``BUFx6f`` in RVT within 4 um and 5 um of wire.

The resulting load ranges are 0.66 to 7.41 fF on functional outputs and
1.27 to 2.28 fF on ``scan_out``, and inputs see at most 4.56 fF of wire.
``flow/hrs_top/pin_buffers.tcl`` and ``flow/hrs_top/scan_hop_buffers.tcl``
place the buffers and ``flow/hrs_top/pin_buffer_check.tcl`` measures them
after placement. The budgets of section 4.1 are unchanged. The strong
output drivers inside the slice stay.

12.3 Size
---------

The count adds 256 flops to each slice. Synthesis gives 21,533 cells
(18,752 in release 1.1) and 5,070 registers. The top adds 11,848 pin and
hop buffers, 1,481 at each slice.

13 Changes in Release 1.2.1
===========================

Release 1.2.1 changes the top's flow only. The slice is layout R54 of
release 1.2, rebuilt from the same inputs, and its pins, budgets, boundary
model and views are unchanged. The top is layout R65. Its outline,
floorplan, H-tree, taps, grid and slice placements are those of release
1.2, and the changes below move no top pin.

=========================================== ==========================================
Change                                      Effect
=========================================== ==========================================
the routed Vt swap may step from low to     cells on paths still short of setup after
super-low Vt; other repairs keep            routing can be made faster without moving
super-low Vt out                            a wire (R65 needed none)
the scan-enable tree cuts every cluster     no kept branch drives leaves spread wider
whose loads span more than 150 um           than 150 um (R61 read 461 ps of slew on
                                            one, against 320)
the routed repair keeps every slice pin     no output pin buffer becomes a delay cell
buffer at its size                          (R63 had 18), so every placement stays
                                            inside the slice's boundary model
=========================================== ==========================================

A chip that repairs the core's top after hand-off must keep the rule of
section 12.2 the same way: an output pin buffer may change size or Vt but
must stay a buffer.

14 Changes in Release 1.3
=========================

Release 1.3 changes the slice's queues and egress and the top's recovery
sequencer for D28, D29 and D30 of the design review. The outline, the macro
placement, the clock structure, the grid and the floorplan of both levels
are those of release 1.2.1. Both levels were laid out again from synthesis (R80, commit ab81515); the slice signs off (R81) and the top's sign-off ends ``SIGNOFF OPEN`` on the two drop tool rows alone (R82).

14.1 Slice Pins
---------------

The slice has four new outputs, listed below. Every other pin keeps its
name, side, layer and budget.

==================== ========= ===== ==========================================
Pin                  Direction Width Function
==================== ========= ===== ==========================================
``sts_marker_full``  output    4     some queue holds seven cells with the
                                     slot's drain marker, launched from a flop
==================== ========= ===== ==========================================

The pins lie in the ``sts_`` group after ``sts_link_up`` and before
``sts_marker_pending``, low bit nearest the MAC end. The pins of the west
group east of them sit 0.384 um nearer the centre than in release 1.2.1,
and ``clk`` and the east group do not move. The pins take the 150 ps output
budget and the boundary model's load of every functional output (section
12.2). The top ORs the eight slices' bits of each slot into one register in
the sequencer. The slice has 1,486 pins, and the top places 1,485 pin and
hop buffers at each slice, 11,880 in all. All 11,880 slice pins of R80
lie inside the boundary model.

14.2 Link Faults
----------------

``mac_link_fault`` is still registered at the slice pin, and now also
drives one gate in front of the ``mac_tx_valid`` flop, so that a flit is
dropped at the edge at which the fault is sampled. The pin keeps the input
budget of 140 ps. The synthesis estimate of the new path leaves 62.5 ps of
it. Flat timing of R80 reads 80.3 ps at worst, at ``u_slice_0``.

Egress discards every flit for the port from the registered fault until
the output is UP again. The slice drives no flit on ``mac_tx_valid`` from
the edge at which it samples the fault until ten edges after it samples the
fault low, and a fault of one cycle is acted on. The MAC's obligations are unchanged
(``doc/interface.rst``, section 4).

14.3 Recovery Sequencer
-----------------------

Two cases of the sequencer are fixed, as listed below. The register map is
unchanged.

====== =========================================== ==========================================
Case   Release 1.2.1                               Release 1.3
====== =========================================== ==========================================
D28    a slot stopped placing while seven of its   a slot waits to place only while a queue
       rounds were out, and that count cleared     holds seven cells with its marker, which
       only when none of its markers was out, so   happens only behind a blocked queue. The
       the eighth of containments of one endpoint  same case reads 2,580 to 2,610 cycles in
       less than about 2,030 cycles apart was      the bench
       readmitted 3,025 to 4,099 cycles after its
       write in the bench
D30    sixteen link faults of one endpoint within  a slot makes at most 15 updates in one
       about one sweep brought its epoch back to   life, and a later containment of its
       the stamp of its stale cells, and such a    endpoint is merged into the running one,
       cell could reach the MAC after              with no update, sweep, marker round or
       readmission                                 slot. The endpoint is readmitted when the
                                                   slot frees
====== =========================================== ==========================================

A merged ``CONTAIN`` write is served at once, as a restart is, and a
merged link fault sets ``IRQ_STATUS.link_fault`` as before. No register
shows the merge (``doc/interface.rst``, section 6).

14.4 Shift-Mode Constraints
---------------------------

The shift-mode constraints of both levels and the top's layout constraints
change. The pins and the function-mode constraints do not. The changes and
what they ask of the chip are listed below.

=========================================== ==========================================
Change                                      What the chip must do
=========================================== ==========================================
``scan_en`` has no case analysis in shift   deliver ``scan_en`` to the core's pin at
mode at either level, and ``test_mode``     most 5 ns after the mean clock arrival at
stays at 1                                  the core's registers and not before it
                                            (outside delays of 5,000 and 0 ps). A
                                            chip-level shift mode then times it to
                                            every SE pin and clock-gate test enable
``scan_en`` to the 77 SE pins of the APB    keep this bound while ``apb_pclk`` stays
chain is bounded by one shift cycle from    asynchronous to ``clk`` in shift mode
the ``clk`` edge, outside delay included,
with hold cut
the slice's ``scan_in`` and ``scan_out``    nothing, unless the chip times a slice
have a 9 ns outside delay in shift mode     alone in shift mode. The top's scan ports
(``scan_out`` from the falling edge), so    keep 5 ns
each keeps 1,000 ps, in place of 5 ns
the top's views carry setup arcs on         hold ``scan_en`` at 0 in function mode, as
``scan_en`` against ``clk`` and             the core's own function-mode constraints
``apb_pclk``, which the earlier views       do, or the ``clk`` arc reads as a miss at
left out                                    888.9 ps
=========================================== ==========================================
