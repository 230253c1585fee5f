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

The layouts handed over are slice R88 and top R88 of release 1.3.1, built
from synthesis by ``make signoff`` in one clean clone of commit 1da5fc3.
Their final databases are byte for byte those of R80, the layouts of
release 1.3, so the figures of R80 in this document hold for them. The slice's sign-off run R89 ends ``SIGNOFF PASS`` at the release
bars, and R93, the same run with the locked limits compared, ends
``SIGNOFF PASS`` with 29 checks, so the slice is signed off. The top's run
R91 at the release bars ends ``SIGNOFF FAIL``, on its two drop tool rows alone,
so the top is not signed off. Flat timing of R88 passes in both modes at
both corners with every slice pin inside the boundary model. The hand-off
packages of both levels were built in that clone by ``make handoff``.

The GDS of both levels references the three SRAM macros by name without a
layout for them, since the kit has none. A chip that streams out must
supply it.

2 Placement and Pins
====================

2.1 Die and Slices
------------------

The top's die is 740.524 x 369.724 um, and the core sits 2.16 um inside it.
The eight slices (175.131 x 109.862 um each) stand in two rows of four about
a horizontal spine from y = 114.862 to 254.862 um, with 10 um channels
between columns and a 5 um edge. Their placements in R80 are given below as
DEF origins in the die frame.

=========== =========== ============ ============= =============
Instance    x (um)      y (um)       Orientation   Port
=========== =========== ============ ============= =============
u_slice_0   5.040       254.862      N             0
u_slice_1   5.040       5.000        FS            1
u_slice_2   190.176     254.862      N             2
u_slice_3   190.176     5.000        FS            3
u_slice_4   375.309     254.862      FN            4
u_slice_5   375.309     5.000        S             5
u_slice_6   560.397     254.862      FN            6
u_slice_7   560.397     5.000        S             7
=========== =========== ============ ============= =============

Every slice has its MAC end toward its own end of the die and its crossbar
end toward the spine's centre. The MACs are expected at the west end (ports
0 to 3) and the east end (ports 4 to 7), beside the SerDes columns. The die
is derived from the slice outline (4W + 40 by 2H + 150), so a new slice
outline moves every figure of this section. ``make physical`` measures the
plain channels of R80 at 9.957 to 10.005 um between columns and 4.996 to
5.040 um at the die's edges, against 12 um.

2.2 Top Pins
------------

The top's signal pins sit on three edges. They are listed below as placed
in R80.

======================================= ====== ============ ======================
Group                                   Pins   Edge         Span (um)
======================================= ====== ============ ======================
MAC port 0                              550    west         y = 238.800 to 253.840
MAC port 2                              550    west         y = 221.724 to 236.796
APB, ``rst_n``, ``test_mode``, scan     224    west         y = 181.776 to 187.884
MAC port 3                              550    west         y = 132.972 to 148.044
MAC port 1                              550    west         y = 115.884 to 130.956
MAC port 6                              550    east         y = 238.800 to 253.840
MAC port 4                              550    east         y = 221.724 to 236.796
MAC port 5                              550    east         y = 132.972 to 148.044
MAC port 7                              550    east         y = 115.884 to 130.956
``clk``                                 1      north        x = 370.256, on M7
======================================= ====== ============ ======================

The MAC and west-end pins alternate between M4 and M6 tracks at one-track
spacing, in runs of at most 40 um of the spine's height. The bits of each
MAC port follow their slice pins' distance from the slice's MAC end, which
keeps the MAC's byte-lane order. The port whose slice lies nearer the edge
of the die takes the outer band. The supplies are M9 straps over the whole
die (section 6).

2.3 Slice Spine Edge
--------------------

All 1,486 signal pins of the slice are on M5 along its spine edge, the south
edge of its own frame, at a 0.096 um pitch. From the MAC end (x = 0) they
run as ``mac_rx_*`` in byte-lane order, ``mac_tx_*``, the link and ready
pins, ``rst_n``, ``ctl_*``, ``sts_*``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` (to x = 77.820 um), then ``clk`` alone at
x = 87.612 um, then ``alloc_*``, ``xbar_rx_*`` and ``xbar_tx_*`` in crossbar
bit order from x = 108.540 um to the crossbar corner at 174.108 um. The
``ctl_*`` and ``sts_*`` groups lie in name order with each bus's low bit
nearest the MAC end. The package's ``slice_pin_order.csv`` gives every pin
with its layer and offset, read from the routed slice LEF of R80. In the
slices placed FN and S the offsets run from the die's east end.

3 Clock
=======

3.1 Tree
--------

``clk`` enters at the north edge above the channel between columns 1 and 2.
An entry buffer at the pin drives the trunk down the channel on M7 to the
root in the spine's centre. From the root an H-tree runs on M6 to two half
nodes and four column nodes on the spine's centre line, and from each column
node on M7 north and south to a tap buffer beside each slice's ``clk`` pin.
The buffers of R80 are listed below with the origins of their cells.

======================== ========================== ======== =================
Node                     Cell                       Count    Origin (um)
======================== ========================== ======== =================
``clk_htree_entry``      BUFx24_ASAP7_75t_L         1        369.5, 365.6
``clk_htree_root``       BUFx24_ASAP7_75t_L         1        369.5, 184.7
``clk_htree_half_*``     BUFx24_ASAP7_75t_L         2        x = 184.4, 554.6,
                                                             y = 184.7
``clk_htree_column_*``   BUFx16f_ASAP7_75t_L        4        x = 92.1, 277.2,
                                                             462.2, 647.3
``clk_htree_tap_*``      BUFx12f_ASAP7_75t_L        8        beside each
                                                             slice ``clk``
``clk_branch_delay_0``   BUFx4_ASAP7_75t_R          1        368.7, 183.6
``clk_branch_delay_1``   BUFx6f_ASAP7_75t_R         1        368.1, 183.6
``clk_branch_delay_2``   BUFx12f_ASAP7_75t_R        1        367.1, 183.6
``clk_branch_root``      BUFx24_ASAP7_75t_L         1        369.5, 183.6
======================== ========================== ======== =================

The entry buffer drives the root and the first delay buffer, and the delay
buffers feed ``clk_branch_root`` in the order listed. Every tree net, from
the pin to the slices' ``clk`` pins, is held to M6 (horizontal) and M7
(vertical) and carries the non-default rule ``clock_trunk``: the layers' own
width of 0.032 um at double spacing (0.064 um). Double width can't be drawn
on these layers, and the next legal width (0.16 um) broke M7's rectangle
and spacing rules at the pin jogs (specification, section 7.1). The tree's
cells and nets are fixed and marked so that repair leaves them alone.
``scripts/check_htree.py``, run on the final DEF of R80 outside ``make
signoff``, passes on all 17 nets, with the two half nets within 0.3% of
each other (185.2 and 185.7 um) and the four column nets within 1.6%
(138.6 to 140.8 um).

3.2 Latency and Spread
----------------------

The figures below are measured with both levels linked flat and each
level's extracted parasitics, over 44,313 registers (``make clock-figures``
on R80). Latency is from the ``clk`` pin.

================================= ================== ==================
Figure                            SS                 FF
================================= ================== ==================
tap latency                       267.5 to 273.4 ps  187.3 to 192.0 ps
tap arrival spread                5.96 ps            4.74 ps
slice register latency, mean      410.3 to 416.3 ps  282.6 to 287.4 ps
top register latency, mean        412.0 ps           262.3 ps
skew over all registers           24.3 ps            39.5 ps
insertion delay                   422.1 ps           292.9 ps
================================= ================== ==================

The limits are 20 ps of spread, 100 ps of skew and 595 ps of insertion
delay, all met. At SS the top's own registers arrive at 397.9 to 422.1 ps
and the slices' registers at 403.4 to 421.7 ps, so the skew and the
insertion delay both fall on the top's lock-up latches. The branch is
matched at SS (section 3.3), so at FF the top's registers arrive 20.3 to
25.1 ps before each slice's mean, and the skew lies between the top's
earliest register and the slices' latest.

3.3 Ninth Branch
----------------

The top's own 3,713 ``clk`` registers hang on a branch that starts at
``clk_branch_root`` beside the root and is built out by the clock tree
builder, and ``apb_pclk`` has a tree of its own from the same builder.
``flow/hrs_top/cts_repair.tcl`` then matches the branch's mean
register latency to the slices' mean register latency as flat timing sees
it, in the steps below.

1. The design is routed globally at the tree step, with the H-tree on its
   own layers through the global-route hook, and the wires are estimated
   from that route.
2. The taps' arrival is taken midway between early and late, as the port
   budgets take the mean arrival.
3. The slice's own mean register latency is read at the taps' slew from a
   table that ``flow/hrs_slice/report_latency.tcl`` writes for the routed
   slice, by clock pin slew from 5 to 60 ps and without the SDC's driving
   cell, since a tap buffer and not that cell drives the pin in the top.
4. Delay buffers go in front of ``clk_branch_root`` until the top's mean is
   no longer early against the taps' arrival plus that latency, less
   ``BRANCH_ROUTE_OFFSET``.
5. One buffer is a step of about 30 ps, so the last two delay buffers are
   then sized from BUFx2 to BUFx12f for the least gap.

``BRANCH_ROUTE_OFFSET`` is 16 ps (``flow/hrs_top/config.mk``). Detailed
routing put the top's registers later against the slices' than the tree
step's estimate, by 14.0 ps in R30 and 16.0 ps in R31, so the branch aims
that much early. The figures of the tree step of R80 at SS are given
below, from its log (``4_1_cts.log``) and the latency table of the slice
of R80.

======================================= ==================================
Figure                                  R80
======================================= ==================================
mean tap arrival, midway                266.4 ps
slew at the taps                        11.4 ps
slice register latency at that slew     143.8 ps
branch aim                              394.2 ps
delay buffers                           3, the last two sized BUFx6f and
                                        BUFx12f
gap to the aim after sizing             6.6 ps late
top register mean after repair          398.7 ps, against an aim of
                                        393.3 ps
======================================= ==================================

Linked flat after routing, the top's mean register latency at SS lies
within the range of the slices' means (section 3.2). The hold buffers of
R80 take 4.87% of the top's own cell area (5,083 cells, 462.7 of
9,506.4 um2), 3.21% of the slice's and 3.59% of the whole design's, against
the limit of 10% (``make physical``).

The MAC ports are timed from the register nearest the mean clock arrival of
the core's registers (``at_mean_arrival``). Timed with the slice views, as
the flow and the sign-off command time the top, that mean counts only the
top's own registers, and linked flat it counts the slices' registers as
well. Chip-level timing of the MAC paths must therefore link both levels
flat, as every figure of this document does. The worst slacks of R80 linked
flat (``make flat-timing``) are given below in ps.

=====  ==========  ==========  ==========  ==========
Mode   Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====  ==========  ==========  ==========  ==========
func   +11.4       +28.7       +228.6      +11.8
shift  +595.3      +20.4       +748.7      +6.4
=====  ==========  ==========  ==========  ==========

Shift mode times ``scan_en`` free, so its setup row includes the enable's
paths to every SE pin and clock-gate test enable of both levels.

3.4 Sweep Slots
---------------

Each slice takes its own ``ctl_sweep_slot`` from the top. Slice ``s``
belongs to phase group ``s mod 4``, so slices ``s`` and ``s + 4`` share a
group. With ``S`` the edge that launches ``ctl_sweep_start``, the pulses of
slice ``s`` are launched at ``S + 4 + (s mod 4) + 4k`` for ``k`` from 0
while a sweep runs, and none comes at edges ``S`` to ``S + 3``. The pulse is
launched at the edge at which the top would register a grant for the
slice, and the top registers no grant for that slice then. The slice
registers the pulse at the next edge and reads both descriptor memories at
the edge after (``doc/interface.rst``, section 3). In any cycle only the
two slices of one group are closed to the allocator, so a sweep costs an
output a grant cycle only when all its cells lie in the slices of one group
(specification, sections 4.4 and 12.6). The slot pins are timed with the
other ``ctl_*`` inputs (section 4.2).

3.5 Re-running the H-Tree Script
--------------------------------

``flow/hrs_top/clock_tree.tcl`` builds the tree on a placed top database in
the flow's clock tree stage (``make hrs_top-cts``). It finds the eight slice
``clk`` pins by query and stops unless they form four columns of two whose
pins share an x within 2 um. The node heights come from the mean height of
the taps, the column x from the pins, the half nodes and the root from the
midpoints, and each buffer goes to the nearest free site in the row at that
height. A changed floorplan therefore needs no edit as long as the slices
stay in two mirrored rows of four with the clock pin above the root. After
the script, ``flow/hrs_top/cts_repair.tcl`` matches the branch (section
3.3), and the routing stage holds the clock nets that reach no register to
M6 and M7 (``flow/hrs_top/route_layers.tcl``). The tree step is run again
when the global-route hook or the route layers change, because it routes
globally. The checks to run afterwards are ``scripts/check_htree.py`` on
the routed DEF and ``make clock-figures``.

4 Slice Budgets
===============

4.1 Derivation
--------------

Every slice output comes straight from a flop and every input enters a flop
with at most one gate in front, so the slice can promise budgets that hold
in any placement. They are counted from the mean register clock arrival and
are given below for function mode.

================================== =========== ================================
Budget                             Value       Note
================================== =========== ================================
clock to output pin, SS            150 ps      ``scan_out`` from the falling edge
input pin to capture setup, SS     140 ps      to the setup of the pin flop
least clock to output change, FF   30 ps       covers the top's hold
================================== =========== ================================

The split leaves the top about 510 ps for its wire, crossbar and allocator
(specification, section 7.3). The slice meets these budgets alone in its
sign-off run R81 at the boundary model of section 4.3, with
BUFx4_ASAP7_75t_R driving every input (``constraints/hrs_slice_common.sdc``).

In shift mode each side of a functional port takes half of the 10 ns cycle.
``scan_out`` and ``scan_in`` take 1,000 ps each of the 5 ns that a scan hop
has from the falling edge (specification, section 9), and the slice's own
shift constraints hold each port to it with an outside delay of 9 ns
(``scan_out`` from the falling edge). This concerns a chip only where it
times a slice alone in shift mode. The top's scan ports keep 5 ns.

4.2 Eight Placements
--------------------

``make flat-timing`` judges each class of slice port in every placement of
the linked hierarchy, in its own mode and corner. Output figures are taken
at the driving cell, so that the top's load is included, and count from the
mean of the slice's own register arrivals in the top. A figure counted
that way also carries half the early-to-late spread of the slice's tap
(17.4 to 17.7 ps at SS and 12.1 to 12.4 ps at FF in R80), which is the
top's clock variation up to the slice pin and lies in the top's budget.
Each figure is therefore judged without it, as the slice's own sign-off
counts from an ideal clock pin, and the raw figure is listed beside it.
The figures of R80 are given below, in ps.

=================== =========== ============== ======= ======= ============== ===============================
Class               Mode        Budget         Worst   Raw     Ports missing  Worst port
=================== =========== ============== ======= ======= ============== ===============================
functional outputs  func, SS    at most 150    127.2   144.9   0 of 5,680     ``u_slice_2/mac_tx_data[7]``
early outputs       func, FF    at least 30    33.5    21.3    0 of 5,680     ``u_slice_6/mac_tx_data[179]``
functional inputs   func, SS    at most 140    80.3    98.0    0 of 5,120     ``u_slice_0/mac_link_fault``
``rst_n``           func, SS    at most 140    56.4    73.8    0 of 8         ``u_slice_4/rst_n``
``scan_out``        shift, SS   at most 1,000  161.9   179.3   0 of 512       ``u_slice_5/scan_out[21]``
``scan_in``         shift, SS   at most 1,000  76.0    93.7    0 of 512       ``u_slice_0/scan_in[17]``
=================== =========== ============== ======= ======= ============== ===============================

Counted raw, 5,117 of the 5,680 outputs change earlier than 30 ps at FF.
That part of the figure is the top's tap variation, which the top's own
hold paths carry, and the hierarchy meets hold flat (section 3.3). The
``rst_n`` figure counts the clocked path from the top's reset synchronizer
through its ``test_mode`` bypass multiplexer to the slice's pin flop. The
top's ``set_max_delay`` path through the same multiplexer has no capture
clock and is not a budget path (specification, section 7.3). The top's
sign-off with the slice views does not see that release path into the
slices, and only flat timing judges it whole. ``slice_budgets.rst`` in the
package lists the figures by port group and placement.

4.3 Boundary Model
------------------

The slice is closed at a boundary model that follows from the top's
structure (specification, section 7.3), which
``constraints/hrs_slice_boundary.sdc`` sets on every port. A top that takes
the slice views must keep it, and ``make flat-timing`` fails a placement
that does not:

* every slice signal pin but ``clk`` and ``scan_out`` meets one buffer of
  its own within 12 um (centre to centre) and 24 um of routed wire, and the
  net between them carries nothing else;
* an input's buffer is a ``BUFx4`` of any threshold voltage, and an
  output's a buffer of any size and threshold voltage, never a delay cell;
* ``scan_out`` meets one ``BUFx6f`` in RVT within 4 um and 5 um of wire.

The resulting load ranges are 0.66 to 7.41 fF on functional outputs and
1.27 to 2.28 fF on ``scan_out``, and inputs see at most 4.56 fF of wire.
The top therefore places 1,485 pin and hop buffers at each slice, 11,880 in
all. ``flow/hrs_top/pin_buffers.tcl`` and
``flow/hrs_top/scan_hop_buffers.tcl`` place them and
``flow/hrs_top/pin_buffer_check.tcl`` measures them after placement. An
output's buffer is placed as a ``BUFx12f``, repair may resize it before
routing, and the routed repair keeps its size. A chip that repairs the
core's top after hand-off must keep the rule the same way: an output pin
buffer may change size or Vt but must stay a buffer.

In R80 all 11,880 slice pins of the eight placements lie inside the model.
The extremes that flat timing read are given below.

==================================  ========  ================================  ========  ================================
Group                               Least     Port                              Most      Port
==================================  ========  ================================  ========  ================================
functional outputs, load            0.86 fF   ``u_slice_5/alloc_count[31]``     4.25 fF   ``u_slice_4/mac_tx_data[236]``
``scan_out``, load                  1.33 fF   ``u_slice_6/scan_out[10]``        1.81 fF   ``u_slice_5/scan_out[46]``
inputs, wire to the ``BUFx4``                                                   2.19 fF   ``u_slice_6/mac_rx_data[52]``
==================================  ========  ================================  ========  ================================

The output buffers of R80 range from ``BUFx2`` to ``BUFx16f`` in RVT and
LVT. Inside the slice every functional output is driven by an SLVT
``BUFx12f``, and ``mac_tx_data`` and ``mac_tx_sideband`` by an SLVT
``BUFx24`` (``flow/hrs_slice/output_drivers.tcl``). Inputs keep
``BUFx4_ASAP7_75t_R`` as their driving cell, which is the top's own pin
buffer. Sign-off takes an input's slew only at a pad, so the input figures
of flat timing carry the top's slew.

5 Scan
======

The core clock has 64 chains and ``apb_pclk`` one. Core chain ``k`` runs
from ``scan_in[k]`` through the top's own segment (56 to 58 flops) and then
through the slices in the order 0, 2, 4, 6, 7, 5, 3, 1 (78 to 80 flops each)
to ``scan_out[k]``, 680 to 698 flops in all against a limit of 800. The APB
chain holds the 77 ``apb_pclk`` flops from ``scan_apb_in`` to
``scan_apb_out``. The four flops of the two reset synchronizers are not
scanned. Every scan port is on the west edge.

Each segment ends in a ``DLLx1`` lock-up latch clocked by its own branch and
open while ``clk`` is low, so the next segment's first flop takes the data
half a shift cycle later. Shift runs every clock at 10 ns with
``test_mode`` high. The shift-mode hold slack of each hop, from flat timing
of R80 (``scan_hops.csv``), is given below, worst and best over the 64
chains.

=================== ============= ====================== ======================
From                To            FF (ps)                SS (ps)
=================== ============= ====================== ======================
top segment         u_slice_0     5,008.4 to 5,448.6     5,076.9 to 5,964.1
u_slice_0           u_slice_2     5,192.8 to 5,276.1     5,352.1 to 5,547.9
u_slice_2           u_slice_4     5,194.0 to 5,268.4     5,393.3 to 5,542.8
u_slice_4           u_slice_6     5,191.1 to 5,265.5     5,369.7 to 5,554.5
u_slice_6           u_slice_7     5,116.5 to 5,152.5     5,224.3 to 5,296.4
u_slice_7           u_slice_5     5,179.9 to 5,253.8     5,351.3 to 5,518.3
u_slice_5           u_slice_3     5,196.1 to 5,262.9     5,384.6 to 5,525.9
u_slice_3           u_slice_1     5,202.0 to 5,289.2     5,384.0 to 5,594.7
u_slice_1           ``scan_out``  78.8 to 113.7          166.5 to 241.0
=================== ============= ====================== ======================

The last hop ends at the top's ``scan_out`` port, timed against the shift
SDC's output delay, so its margin depends on the chip's path to the
tester. Capture uses the functional paths between slices, which flat timing
holds in both modes at FF (section 3.3).

Shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free at both
levels. The chip must deliver ``scan_en`` to the core's pin at most 5 ns
after the mean clock arrival at the core's registers and not before it
(outside delays of 5,000 and 0 ps), and a chip-level shift mode then times
it to every SE pin and clock-gate test enable. ``scan_en`` also reaches the
77 SE pins of the APB chain. Those paths are bounded by one shift cycle
from the ``clk`` edge, the outside delay included, with their hold cut, and
the chip must keep that bound while ``apb_pclk`` stays asynchronous to
``clk`` in shift mode. The top's views carry setup arcs on ``scan_en``
against ``clk`` and ``apb_pclk``, so a chip that times function mode with
them must hold ``scan_en`` at 0 there, as the core's own function-mode
constraints do, or the ``clk`` arc reads as a miss at 888.9 ps.
``scan_en`` must be low whenever ``test_mode`` is low, which the testbench
asserts and the top's layout bound on ``scan_en`` rests on (specification,
section 9).

The scan flush simulation of the final netlists of R80, run by the ``make
signoff`` of release 1.3 (``make scan-checks``), shifts every chain with its
exact length, in the slice alone (64 chains, 5,011 flops, the longest 80)
and in the top (65 chains, 43,812 flops, the longest 698). The four-state
runs of both levels pass in the same step.

6 Power Grid
============

6.1 Slice
---------

The slice's grid runs on M1 to M6 and its supply pins are its M6 straps,
which span its width. The layers are given below.

======= ============ ============ ============================
Layer   Width (um)   Pitch (um)   Use
======= ============ ============ ============================
M1, M2  0.018        0.54         rails along the rows
M5      0.120        2.7          straps, onto the SRAMs' M4 bars
M6      0.288        5.4          straps, the slice's supply pins
======= ============ ============ ============================

6.2 Top
-------

The top's grid covers the die and reaches the slices' M6 pins from its M7
straps. Its layers are given below, each with a VDD and a VSS strap per
pitch.

======= ============ ============ =================================================
Layer   Width (um)   Pitch (um)   Use
======= ============ ============ =================================================
M1, M2  0.018        0.54         rails of the spine's rows
M5      0.120        5.4          spine straps
M6      0.288        12.4         spine straps, a pair just inside each spine edge
M7      0.544        6.0          over the whole die, down onto the slices' M6 pins
M8      1.600        6.4          mesh
M9      1.600        6.4          mesh, the chip grid's connection
======= ============ ============ =================================================

No M6 pair lies on the spine's centre line, where the H-tree's trunk runs.
The M5 pairs stand every 5.4 um because at 10.8 um (R33) the spine's east
corners, whose rows the M5 runs between two M6 pairs feed, dropped 1.62%
(VDD) and 1.61% (VSS) in the spread analysis, over the top's 1.5%.

The chip grid is expected to drop onto the M9 straps. For the drop analysis
each rail is fed at points 50 um apart along every M9 strap, starting at
y = 9.862 um, which ``flow/hrs_top/power_sources.tcl`` writes at the
floorplan and ``signoff/hrs_top.power.toml`` repeats: 912 points on VDD (114
straps) and 920 on VSS (115 straps). The final stage stops if the two lists
differ.

6.3 Drop
--------

The static drop limit of 2% per rail is split because the drops of the two
levels add: 0.5% inside the slice and 1.5% in the top. The figures of
release 1.3 are given below.

===================================================== ============== ======== ========
Measurement                                           Run            VDD      VSS
===================================================== ============== ======== ========
slice alone, sign-off analysis                        R81            0.44%    0.43%
top, sign-off analysis                                R82            2.81%    2.48%
top, slice current spread over its pins, worst        R80            0.85%    0.88%
top, slice current spread, at the slices' terminals   R80            0.23%    0.17%
worst of top and slice added (``make physical``)      R80, R81       1.29%    1.31%
===================================================== ============== ======== ========

The slice's worst points are at its descriptor memories. The sign-off
analysis ties each slice's current to the middle of its M6 straps, which
cross the whole slice, so all of it enters the top grid along the slice's
centre column. Its two drop items are therefore tool rows (section 9), and
they are the only items open in R82. ``make ir-spread`` stands in for
them: it runs the same static analysis on the same layout, feed points and
powers with each slice strap cut into pieces of at most 6 um, so that the
current leaves the grid where the cells draw it. It needs the top's
sign-off power report and the slice's sign-off report in
``build/signoff``, and it records the digest of the DEF that it reads.
``make physical`` judges the top's own drop from it, and fails unless the
analysis read the DEF that it reports, by path and by digest. ``make
signoff`` runs the spread analysis before ``make physical``.

The spread figures of R80 use the instance powers of R82's power report,
656.7 mW in all, with each slice at the 75.64 mW of R81. The top's worst
point on each rail is the H-tree's root buffer in the spine's centre, under
the trunk, at 370.3, 185.0 um on VDD and 370.3, 184.7 um on VSS. A slice
cell sees its own drop and the top's drop at its slice's terminals, and
``make physical`` adds the top's worst to the slice's worst, which bounds
every cell of either level against 2%.

7 Reset and Readiness
=====================

``rst_n`` is asserted asynchronously at the top pin and released through a
two-flop synchronizer that ``test_mode`` bypasses. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least 40 ``clk``
cycles, so that an APB access acknowledged just before the reset completes
before the core side can serve its request again. ``apb_presetn`` works the
same way in the ``apb_pclk`` domain and must stay low for at least 3
``apb_pclk`` cycles. Each reset acts alone (specification, section 10). With
``test_mode`` at 1 and ``scan_en`` at 0 the function is unchanged, but each
reset then bypasses its synchronizer, so its release must meet the setup of
its clock.

After the core reset is released, each slice writes zero to all 256 words
of its routing table, which takes 256 cycles, so every route is invalid
afterwards. ``mac_core_ready`` of every port is low through the reset and
the walk. In the four-state run of the final top netlist of R80 it rises
262 cycles after the release (``make scan-checks``). The handshake with
each MAC is given below (``doc/interface.rst``, section 4).

======================= ===================================================
``mac_core_ready``      MAC obligation
======================= ===================================================
low                     sends nothing, discards the receive credits that it
                        holds, empties its transmit buffer without
                        returning credits
rising                  holds no receive credit and has an empty buffer
high                    sends only against credits, at most 16 held
======================= ===================================================

The recovery slots, pending containments and registers are lost with a core
reset, so software must reprogram the routes and ``PORT_EP`` after it. An
APB access while the core is not ready (``STATUS.core_ready`` 0) completes
with ``PSLVERR``, and so does an access in the first cycle after ``rst_n``
is released. An APB reset alone clears only the bridge's ``apb_pclk`` side
and leaves traffic, recovery and the registers running.

8 Estimates
===========

The kit's views of the three SRAM macros are typical only. The figures
below rest on those views and are estimates.

* Every timing figure of a path through an SRAM, which carries a 10%
  derate at SS and FF, the pointer chase among them. In R81 the worst such
  path holds setup by 64.0 ps at SS (routing table to descriptor memory)
  and hold by 28.2 ps at FF (ingress to bank 1). The slice's worst paths
  (+2.4 ps and +1.0 ps) end at ``scan_out`` and pass no macro.
* The macro powers (6, 3 and 2 mW) and so the slice's 75.64 mW (R81), the
  core's 656.7 mW (R82) and every drop figure of section 6.3.

9 Open Items
============

The design carries the open rows of ``signoff/pending`` below, each with its
figure and run. The two drop rows are tool rows, which the file marks
``tool:``, and they are the only items failed in the top's sign-off R91 at
the release bars (open in R82). The slice's physical report fails on
``slice-utilization`` alone, so ``make signoff`` ends ``signoff: FAILED``
on it and on the top's verdict.

========================= ======================================================== ========
Row                       Figure                                                   Run
========================= ======================================================== ========
``hrs_top:ir:drop/VDD``   tool row. The drop analysis ties each slice's current    R91, R88
                          to the middle of each of its supply straps, which cross
                          the whole slice, so a slice's 75.6 mW enters the top
                          grid along its centre column (R91 reads 2.81% at
                          ``u_slice_1`` that way on layout R88). The spread
                          analysis (``make ir-spread``) stands in. It reads the
                          same layout, feed points and powers with the straps
                          cut into 6 um pieces, and on R88 with R91's powers it
                          reads 0.85% at worst, against 1.5%. ``make physical``
                          judges the top's drop from it.
``hrs_top:ir:drop/VSS``   tool row, as ``drop/VDD`` for each slice's ground        R91, R88
                          current (R91 reads 2.48% at ``u_slice_0``). The spread
                          analysis of R88 with R91's powers reads 0.88% at
                          worst, against 1.5%.
``readmit-worst-sums``    the worst-case sums of the arbiter's bounds              derived
                          (specification, sections 4.4 and 12.6) reach about
                          3,010 cycles for a single containment, 3,030 for a
                          third, and up to about 3,160 with three lower slots
                          freed with it and a repeat during its own update,
                          against 3,000. They need the other slots' endpoints
                          contained again inside its update wait while three
                          admissions wait, with the worst order of grants.
                          Without those repeats a third
                          containment is within about 2,940 cycles (3,050 with
                          three lower slots freed with it). The bench's phase
                          for the case reads 2,623 cycles, because its table
                          operations take 5 cycles rather than 22. No arbiter
                          rule that meets D19 and D23 and bounds the sums has
                          been found.
``slice-utilization``     the slice's synthesized netlist fills 55.67% of the      R88
                          released core (3,028.0 um2 of cells and 7,488.4 um2 of
                          macros in 174.042 x 108.540 um, ``make physical``),
                          against the floorplan target of 54 +/- 1%. The outline
                          stays as released so that the spine-edge pins and the
                          top's floorplan do not move. The routed slice is at
                          61.0% and closes. A later release either widens the
                          outline by about 1.5% or takes the marker count of
                          release 1.2 into fewer cells.
``htree-layers``          the requirements put the H-tree on M7, but only its      R88
                          trunk and its vertical column runs are on M7. The root
                          and half arms run on M6 (the root net's 370.2 um and
                          the half nets' 185.1 and 185.0 um of M6 in R88),
                          because the kit's M7 is vertical and carries the top's
                          power straps (specification, section 7.1). Both arms
                          of a level share M6, so the choice adds no skew or tap
                          spread, and wrong-way M7 would save about 5 ps of
                          insertion delay.
========================= ======================================================== ========

10 Package
==========

``make handoff`` builds the package in ``build/handoff`` from the layouts in
``build/`` and writes ``contents.txt`` with the size, origin and SHA-256 of
every file. The package handed over was built by ``make handoff`` in the
clone of R88 to R91 at commit 1da5fc3, after those runs, so its files come
from the layouts that they judged, and its origin column names R88. Its
``contents.txt`` is kept as ``runs/handoff_contents_1_3_1.txt``. The files
are listed below with the run that made them.

=============================================== ======================================== ========
File                                            Contents                                 Run
=============================================== ======================================== ========
``hrs_slice/hrs_slice.gds``                     slice GDS                                R88
``hrs_slice/hrs_slice.lef``                     slice abstract                           R88
``hrs_slice/hrs_slice_{slow,fast,typical}.lib`` slice timing views                       R88
``hrs_slice/hrs_slice.v``                       routed netlist                           R88
``hrs_slice/hrs_slice.odb``                     routed database                          R88
``hrs_slice/hrs_slice_{slow,fast}.spef``        extracted parasitics                     R88
``hrs_slice/hrs_slice_{func,shift,common}.sdc`` constraints by mode                      source
``hrs_slice/hrs_slice_boundary.sdc``            the slice's boundary model (section 4.3) source
``hrs_top/hrs_top.gds``                         top GDS with the slice's merged          R88
``hrs_top/hrs_top.lef``                         top abstract                             R88
``hrs_top/hrs_top_{slow,fast,typical}.lib``     top timing views                         R88
``hrs_top/hrs_top.v``                           routed netlist, slices as cells          R88
``hrs_top/hrs_top.odb``                         routed database                          R88
``hrs_top/hrs_top_{slow,fast}.spef``            extracted parasitics                     R88
``hrs_top/hrs_top_{func,shift}.sdc``            constraints by mode                      source
``integration/clock_tree.tcl``                  the H-tree script                        R88
``integration/slice_budgets.rst``               budgets in the eight placements          R88
``integration/slice_pin_order.csv``             pin order of the slice's spine edge      R88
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
slice's own sign-off did not yet bound every placement on its own, which
release 1.2 mends (section 12.2).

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

The slice is now closed at the boundary model of section 4.3, which
follows from the top's structure, in place of the loads of one route of
release 1.1 (section 11.2). For it the top gains a buffer of its own at
every slice signal pin but ``clk`` and a scan hop buffer at every
``scan_out``, and ``make flat-timing`` holds every placement to the model.
The budgets of section 4.1 and the strong output drivers inside the slice
are unchanged.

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

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Effect
   * - the routed Vt swap may step from low to super-low Vt; other repairs
       keep super-low Vt out
     - cells on paths still short of setup after routing can be made faster
       without moving a wire (R65 needed none)
   * - the scan-enable tree cuts every cluster whose loads span more than
       150 um
     - no kept branch drives leaves spread wider than 150 um (R61 read
       461 ps of slew on one, against 320)
   * - the routed repair keeps every slice pin buffer at its size
     - no output pin buffer becomes a delay cell (R63 had 18), so every
       placement stays inside the slice's boundary model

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
and ``clk`` and the east group do not move. The pins take the output
budget and the boundary model of every functional output (sections 4.1 and
4.3). The top ORs the eight slices' bits of each slot into one register in
the sequencer. The slice has four pins more than in release 1.2.1, and the
top four pin buffers more at each slice.

14.2 Link Faults
----------------

``mac_link_fault`` is still registered at the slice pin, and now also
drives one gate in front of the ``mac_tx_valid`` flop, so that a flit is
dropped at the edge at which the fault is sampled. The pin keeps its input
budget (section 4.1). The synthesis estimate of the new path left 62.5 ps
of it, and in R80 the pin is the worst input of section 4.2.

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
change. The pins and the function-mode constraints do not. The changes are
listed below against release 1.2.1, and what they ask of the chip is given
in sections 4.1 and 5.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Release 1.3
     - Release 1.2.1
   * - ``scan_en`` has no case analysis in shift mode at either level, and
       ``test_mode`` stays at 1
     - ``scan_en`` was held at 1, so its change was timed to no SE pin or
       clock-gate test enable
   * - ``scan_en`` to the 77 SE pins of the APB chain is bounded by one shift
       cycle from the ``clk`` edge, outside delay included, with hold cut
     - no such path was timed
   * - the slice's ``scan_in`` and ``scan_out`` have a 9 ns outside delay in
       shift mode (``scan_out`` from the falling edge), so each keeps
       1,000 ps
     - the slice's own constraints gave each port half the shift cycle, and
       only flat timing held the 1,000 ps
   * - the top's views carry setup arcs on ``scan_en`` against ``clk`` and
       ``apb_pclk``
     - the views left them out
   * - the top's layout takes the setup of ``scan_en`` over six function
       cycles
     - the top's layout constraints cut it as a false path

15 Changes in Release 1.3.1
===========================

Release 1.3.1 changes no port, register, constraint or layout script. Both
levels were built again from synthesis (R88) to the databases of R80. The
``TX_DROP[p]`` row of ``doc/interface.rst`` (section 6) now counts the
drop-bit and stale flits that egress discards while it sees the output
enabled, as section 3.7 of the specification does, so a discard in the
edges after a link fault, while the allocator is already DOWN, is counted.
