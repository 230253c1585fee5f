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

The layouts handed over are slice R12 and top R37. R37 is routed from the
current RTL, with the staggered sweep slots and the fix of case D20
(``doc/design_review.rst``). It keeps the flow of the earlier top R33 with
the spine's M5 straps every 5.4 um instead of 10.8 um (section 6) and a
low-Vt swap on the final extraction, which moved 7 cells to low Vt ahead of
the final report. That report gives a worst setup slack of 5.3 ps at SS and
a worst hold slack of 9.8 ps at FF.

Both levels were rebuilt from the RTL of commit 06e76cc in a clean clone by
one ``make signoff`` with the sign-off command's release runs, and the
slice's DEF and the top's came out identical to R12 and R37. The slice's
release run R38 ends ``SIGNOFF PASS`` with 29 checks passed, so the slice is
signed off. The top's release run R39 passes 29 checks and ends
``SIGNOFF FAIL`` on ``ir`` alone, whose two drop items are the tool rows of
section 9. A release run takes no open item, so the top is not signed off.
The package of section 10 was built in the same clone after those runs.

2 Placement and Pins
====================

2.1 Die and Slices
------------------

The top's die is 740.524 x 369.724 um, and the core sits 2.16 um inside it.
The eight slices (175.131 x 109.862 um each) stand in two rows of four about
a horizontal spine from y = 114.862 to 254.862 um, with 10 um channels
between columns and a 5 um edge. Their placements in R37 are given below as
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
end toward the spine's center. The MACs are expected at the west end (ports
0 to 3) and the east end (ports 4 to 7), beside the SerDes columns. The die
is derived from the slice outline (4W + 40 by 2H + 150), so a new slice
outline moves every figure of this section.

2.2 Top Pins
------------

The top's signal pins sit on three edges. They are listed below as placed
in R37.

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

All 1,478 signal pins of the slice are on M5 along its spine edge, the south
edge of its own frame, at a 0.096 um pitch. From the MAC end (x = 0) they
run as ``mac_rx_*`` in byte-lane order, ``mac_tx_*``, the link and ready
pins, ``rst_n``, ``ctl_*``, ``sts_*``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` (to x = 77.052 um), then ``clk`` alone at
x = 87.612 um, then ``alloc_*``, ``xbar_rx_*`` and ``xbar_tx_*`` in crossbar
bit order from x = 108.540 um to the crossbar corner at 174.108 um. The
package's ``slice_pin_order.csv`` gives every pin with its layer and offset,
read from the routed slice LEF. In the slices placed FN and S the offsets
run from the die's east end.

3 Clock
=======

3.1 Tree
--------

``clk`` enters at the north edge above the channel between columns 1 and 2.
An entry buffer at the pin drives the trunk down the channel on M7 to the
root in the spine's center. From the root an H-tree runs on M6 to two half
nodes and four column nodes on the spine's center line, and from each column
node on M7 north and south to a tap buffer beside each slice's ``clk`` pin.
The buffers of R37 are listed below with the origins of their cells.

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
``clk_branch_root``      BUFx24_ASAP7_75t_L         1        369.5, 183.6
``clk_branch_delay_0``   BUFx6f_ASAP7_75t_R         1        368.7, 183.6
``clk_branch_delay_1``   BUFx4_ASAP7_75t_R          1        367.9, 183.6
======================== ========================== ======== =================

Every tree net, from the pin to the slices' ``clk`` pins, is held to M6
(horizontal) and M7 (vertical) and carries the non-default rule
``clock_trunk``: the layers' own width of 0.032 um at double spacing
(0.064 um). Double width can't be drawn on these layers, and the next legal
width (0.16 um) broke M7's rectangle and spacing rules at the pin jogs
(specification, section 7.1). The tree's cells and nets are fixed and
marked so that repair leaves them alone. ``scripts/check_htree.py`` passes
on the routed top R37 on all 17 nets, with the two half nets within 1.1% of
each other (185.3 and 187.5 um) and the four column nets within 1.5%
(138.6 to 140.7 um).

3.2 Latency and Spread
----------------------

The figures below are measured with both levels linked flat and each
level's extracted parasitics (``make clock-figures``, run R37). Latency is
from the ``clk`` pin.

================================= ================== ==================
Figure                            SS                 FF
================================= ================== ==================
tap latency                       267.7 to 270.5 ps  187.5 to 190.0 ps
tap arrival spread                2.86 ps            2.52 ps
slice register latency, mean      406.5 to 409.3 ps  277.8 to 280.3 ps
top register latency, mean        401.4 ps           253.7 ps
skew over all registers           31.0 ps            41.6 ps
insertion delay                   416.3 ps           286.6 ps
================================= ================== ==================

The limits are 20 ps of spread, 100 ps of skew and 595 ps of insertion
delay, all met. The top's own 3,590 registers arrive at 385.3 to 413.6 ps
at SS and the slices' registers at 397.6 to 416.3 ps, so the skew lies
between the top's earliest register (a lock-up latch) and the slices'
latest, at both corners. The branch is matched at SS (section 3.3), so at
FF the top's registers arrive 24.1 to 26.6 ps before each slice's mean.

3.3 Ninth Branch
----------------

The top's own 3,590 ``clk`` registers hang on a branch that starts at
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
that much early. The figures of the tree step of R37 at SS are given
below, from its log (``4_1_cts.log``) and the slice's latency table.

======================================= ==================================
Figure                                  R37
======================================= ==================================
mean tap arrival, midway                270.6 ps
slew at the taps                        12.0 ps
slice register latency at that slew     140.0 ps
branch aim                              394.6 ps
delay buffers                           2, sized BUFx6f and BUFx4
gap to the aim after sizing             1.0 ps early
top register mean after repair          393.6 ps, against an aim of 394.6 ps
======================================= ==================================

Linked flat after routing, the top's registers arrive at 401.4 ps on
average at SS and each slice's at 406.5 to 409.3 ps. The top's hold
buffers take 7.18% of its own cell area (6,483 cells, 560.1 of
7,800.9 um2) and 7.88% of the whole design's, against the limit of 10%.

The MAC ports are timed from the register nearest the mean clock arrival of
the core's registers (``at_mean_arrival``). Timed with the slice views, as
the flow and the sign-off command time the top, that mean counts only the
top's own registers, and linked flat it counts the slices' registers as
well. Chip-level timing of the MAC paths must therefore link both levels
flat, as every figure of this document does. R37 meets flat setup by
5.8 ps (function mode, SS) and flat hold by 15.8 ps (function mode, FF)
and 4.1 ps (shift mode, FF).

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
(specification, section 12.6). The slot pins are timed with the other
``ctl_*`` inputs (section 4.2).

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
3.3), and the routing stage holds the tree's nets to M6 and M7 with a
per-net layer range. The tree step is run again when the global-route hook
or the route layers change, because it routes globally. The checks to run
afterwards are ``scripts/check_htree.py`` on the routed DEF and
``make clock-figures``.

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
input pin to capture setup, SS     140 ps      scan flop setup 25 to 42 ps
least clock to output change, FF   30 ps       covers the top's hold
================================== =========== ================================

The split leaves the top about 510 ps for its wire, crossbar and allocator
(specification, section 7.3). The slice meets these budgets alone in its
release run R38, driven by BUFx4_ASAP7_75t_R on every input and with 5 fF
on every output (``constraints/hrs_slice_common.sdc``). In shift mode each
side of a functional port takes half of the 10 ns cycle, and ``scan_out``
and ``scan_in`` take 1,000 ps each of the 5 ns that a scan hop has from the
falling edge (specification, section 9).

4.2 Eight Placements
--------------------

``make flat-timing`` judges each class of slice port in every placement of
the linked hierarchy, in its own mode and corner. Output figures are taken
at the driving cell, so that the top's load is included, and count from the
mean of the slice's own register arrivals in the top. A figure counted
that way also carries half the early-to-late spread of the slice's tap
(17.6 to 17.8 ps at SS and 12.2 to 12.4 ps at FF in R37), which is the
top's clock variation up to the slice pin and lies in the top's budget.
Each figure is therefore judged without it, as the slice's own sign-off
counts from an ideal clock pin, and the raw figure is listed beside it.
The figures of R37 are given below, in ps.

=================== =========== ============== ======= ======= ============== ===============================
Class               Mode        Budget         Worst   Raw     Ports missing  Worst port
=================== =========== ============== ======= ======= ============== ===============================
functional outputs  func, SS    at most 150    147.2   165.0   0 of 5,648     ``u_slice_3/mac_tx_data[15]``
early outputs       func, FF    at least 30    28.1    15.9    32 of 5,648    ``u_slice_7/mac_tx_data[188]``
functional inputs   func, SS    at most 140    115.1   132.9   0 of 5,088     ``u_slice_3/mac_rx_data[45]``
``rst_n``           func, SS    at most 140    79.9    97.6    0 of 8         ``u_slice_3/rst_n``
``scan_out``        shift, SS   at most 1,000  150.3   168.1   0 of 512       ``u_slice_2/scan_out[44]``
``scan_in``         shift, SS   at most 1,000  104.6   122.4   0 of 512       ``u_slice_0/scan_in[7]``
=================== =========== ============== ======= ======= ============== ===============================

The 32 early outputs are all bits of ``mac_tx_data``, led by bit 188 in
every slice, and stay open (section 9). The top still meets hold flat
(+15.8 ps at FF in function mode), so no path of the hierarchy fails. The
``rst_n`` figure counts the clocked path from the top's reset synchronizer
through its ``test_mode`` bypass multiplexer to the slice's pin flop. The
top's ``set_max_delay`` path through the same multiplexer has no capture
clock and is not a budget path (specification, section 7.3).
``slice_budgets.rst`` in the package lists the figures by port group and
placement.

4.3 Boundary Model
------------------

The slice that is signed off (R12) was closed alone at 5 fF on every output
and with BUFx4_ASAP7_75t_R driving every input. The heaviest and lightest
load of each output group in R26's context are given below, with the top's
wire on the pin's net and the input pins on that net
(``make boundary-loads``, from the top's netlist and SPEF).

===================================================  =============  ===================================  =============
Output group                                         Heaviest (fF)  Port                                 Lightest (fF)
===================================================  =============  ===================================  =============
``sts_*``                                            13.91          ``u_slice_7/sts_marker_pending[3]``  1.37
``mac_tx_*``, ``mac_core_ready``, ``mac_rx_credit``  17.31          ``u_slice_4/mac_tx_sideband[14]``    0.53
``alloc_*``                                          14.10          ``u_slice_6/alloc_tx_credit[0]``     0.72
``xbar_tx_*``                                        18.70          ``u_slice_0/xbar_tx_data[48]``       0.74
``scan_out``                                         1.44           ``u_slice_1/scan_out[23]``           0.76
===================================================  =============  ===================================  =============

The 5 fF of the model lie below the heaviest load of every functional group
and above the lightest, so the slice's own sign-off does not bound its
outputs in every placement. Each class is therefore judged in context, in
all eight placements, by flat timing of both levels (section 4.2). Inputs
keep BUFx4 as their driving cell. In R26's context they are driven by
``BUFx2`` to ``BUFx6`` and ``INVx1`` cells through up to 28 fF, with a slew
of up to 138 ps at SS on ``xbar_rx_data``. A driving cell that gave that
slew would also count its own delay against the slice's input budget,
while that delay is the top's, and the input figures of flat timing carry
the real slew.

A re-close of the slice at these loads, run R32, took the heaviest load of
each group for the 150 ps budget and the lightest for the 30 ps floor. It
met the budgets in R26's context bar three early outputs, but missed its
own sign-off timing (output setup by 7.4 ps, output hold by 14.1 ps), and
was not taken. R12 stays the slice, and its 32 early outputs in R37's
context remain open.

5 Scan
======

The core clock has 64 chains and ``apb_pclk`` one. Core chain ``k`` runs
from ``scan_in[k]`` through the top's own segment (54 or 56 flops) and then
through the slices in the order 0, 2, 4, 6, 7, 5, 3, 1 (74 or 76 flops each)
to ``scan_out[k]``, 646 to 664 flops in all against a limit of 800. The APB
chain holds the 77 ``apb_pclk`` flops from ``scan_apb_in`` to
``scan_apb_out``. The four flops of the two reset synchronizers are not
scanned. Every scan port is on the west edge.

Each segment ends in a lock-up latch (DLLx1_ASAP7_75t_R) clocked by its own
branch and open while ``clk`` is low, so the next segment's first flop takes
the data half a shift cycle later. Shift runs every clock at 10 ns with
``scan_en`` and ``test_mode`` high. The shift-mode hold slack of each hop,
from flat timing of R37 (``scan_hops.csv``), is given below, worst and best
over the 64 chains.

=================== ============= ====================== ======================
From                To            FF (ps)                SS (ps)
=================== ============= ====================== ======================
top segment         u_slice_0     4,997.9 to 5,377.5     5,064.6 to 5,807.6
u_slice_0           u_slice_2     5,161.6 to 5,214.1     5,320.3 to 5,431.1
u_slice_2           u_slice_4     5,185.6 to 5,232.7     5,367.6 to 5,459.4
u_slice_4           u_slice_6     5,167.7 to 5,229.2     5,329.6 to 5,451.4
u_slice_6           u_slice_7     5,115.0 to 5,154.9     5,224.0 to 5,313.3
u_slice_7           u_slice_5     5,146.0 to 5,222.4     5,295.7 to 5,452.5
u_slice_5           u_slice_3     5,181.9 to 5,242.1     5,354.5 to 5,495.0
u_slice_3           u_slice_1     5,177.1 to 5,239.9     5,338.8 to 5,493.7
u_slice_1           ``scan_out``  85.0 to 121.5          173.1 to 254.4
=================== ============= ====================== ======================

The last hop ends at the top's ``scan_out`` port, timed against the shift
SDC's output delay, so its margin depends on the chip's path to the
tester. The scan flush simulation of the final netlists of R12 and R37,
run by the ``make signoff`` of section 1, shifts every chain with its exact
length, in the slice alone (64 chains, 4,746 flops, the longest 76) and in
the top (65 chains, 41,569 flops, the longest 664). The four-state runs of
both levels pass in the same run.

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
pitch. The M5 pairs stand every 5.4 um from R37 on (10.8 um up to R33).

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

The chip grid is expected to drop onto the M9 straps. For the drop analysis
each rail is fed at points 50 um apart along every M9 strap, starting at
y = 9.862 um, which ``flow/hrs_top/power_sources.tcl`` writes at the
floorplan and ``signoff/hrs_top.power.toml`` repeats: 912 points on VDD (114
straps) and 920 on VSS (115 straps). The final stage stops if the two lists
differ.

6.3 Drop
--------

The static drop limit of 2% per rail is split because the drops of the two
levels add: 0.5% inside the slice and 1.5% in the top. The figures are
given below.

===================================================== ============== ======== ========
Measurement                                           Run            VDD      VSS
===================================================== ============== ======== ========
slice alone, sign-off analysis                        R38            0.44%    0.43%
top, sign-off analysis                                R39            2.77%    2.44%
top, slice current spread over its pins, worst        R37            0.72%    0.84%
top, slice current spread, at the slices' terminals   R37            0.22%    0.16%
worst of top and slice added (``make physical``)      R37, R38       1.16%    1.27%
===================================================== ============== ======== ========

The slice's worst points are at its descriptor memories. The sign-off
analysis ties each slice's current to the middle of its M6 straps, which
cross the whole slice, so all of it enters the top grid along the slice's
centre column. Its two drop items are therefore tool rows (section 9), and
they are the only items that fail R39. ``make ir-spread`` stands in for
them: it runs the same static analysis on the same layout, feed points and
powers with each slice strap cut into pieces of at most 6 um, so that the
current leaves the grid where the cells draw it. It needs the top's
sign-off power report and the slice's sign-off report in
``build/signoff``, and it records the digest of the DEF that it reads.
``make physical`` judges the top's own drop from it, and fails unless the
analysis read the DEF that it reports, by path and by digest. ``make
signoff`` runs the spread analysis before ``make physical``.

The spread figures of R37 use the instance powers of R39's power report,
638.9 mW in all, with each slice at the 74.57 mW of R38. The top's worst
point on each rail lies in the spine's centre, under the H-tree's trunk,
where no M6 pair is placed. On VDD it is ``_33197_`` at 370.2, 185.0 um,
and on VSS ``FILLER_675_6817`` at 370.4, 184.7 um. Both lie within the
top's 1.5%. On VDD a slice cell sees its own 0.44% and the top's 0.22%, and
``make physical`` adds the top's worst to the slice's worst (1.163% on VDD,
1.266% on VSS), which bounds every cell of either level, against 2%.
With the M5 straps every 10.8 um (R33) the spread analysis read 1.62% (VDD)
and 1.61% (VSS) at the spine's east corners, whose rows the M5 runs between
two M6 pairs feed. The trial R36 with M5 every 5.4 um read 0.59% there
where R33 read 1.44% with the same powers, and R37 keeps that grid.

7 Reset and Readiness
=====================

``rst_n`` is asserted asynchronously at the top pin and released through a
two-flop synchronizer that ``test_mode`` bypasses. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least 16 ``clk``
cycles. ``apb_presetn`` works the same way in the ``apb_pclk`` domain and
must stay low for at least 3 ``apb_pclk`` cycles. Each reset acts alone
(specification, section 10).

After the core reset is released, each slice writes zero to all 256 words
of its routing table, which takes 256 cycles, so every route is invalid
afterwards. ``mac_core_ready`` of every port is low through the reset and
the walk, and the handshake with each MAC is given below.

======================= ===================================================
``mac_core_ready``      MAC obligation
======================= ===================================================
low                     sends nothing, discards the receive credits that it
                        holds, empties its transmit buffer without
                        returning credits
rising                  holds no receive credit and has an empty buffer
high                    sends only against credits, at most 16 held
======================= ===================================================

Software must reprogram the routes and ``PORT_EP`` after a core reset. An
APB access while the core is not ready (``STATUS.core_ready`` 0) completes
with ``PSLVERR``.

8 Estimates
===========

The kit's views of the three SRAM macros are typical only, and the kit has
no layout for them. The figures below rest on those views and are
estimates.

* Every timing figure through an SRAM, with a 10% derate at SS and FF: the
  slice's setup and hold slack in R38 (+2.1 ps, +1.1 ps) and the pointer
  chase.
* The macro powers (6, 3 and 2 mW) and so the slice's 74.57 mW (R38), the
  core's 638.9 mW (R39) and every drop figure of section 6.3.

The GDS of both levels references the three SRAM macros by name without a
layout for them, since the kit has none. A chip that streams out must
supply it.

9 Open Items
============

The design carries the open rows of ``signoff/pending`` below, each with its
figure and run. The two drop rows are tool rows, which the file marks
``tool:``, and they are the only items that fail the top's release run
R39.

========================= ======================================================== ========
Row                       Figure                                                   Run
========================= ======================================================== ========
``hrs_top:ir:drop/VDD``   tool row. The drop analysis ties each slice's current    R39, R37
                          to the middle of each of its supply straps, which cross
                          the whole slice, so a slice's 74.6 mW enters the top
                          grid along its centre column (R39 reads 2.77% at
                          ``u_slice_1`` that way on layout R37). The spread
                          analysis (``make ir-spread``) stands in. It reads the
                          same layout, feed points and powers with the straps
                          cut into 6 um pieces, and on R37 with R39's instance
                          powers it reads 0.72% at worst (``_33197_``, in the
                          spine's centre) and 0.22% at the slices' terminals,
                          against 1.5%. ``make physical`` judges the top's drop
                          from it.
``hrs_top:ir:drop/VSS``   tool row, as ``drop/VDD`` for each slice's ground        R39, R37
                          current (R39 reads 2.44% at ``u_slice_0``). The
                          spread analysis of R37 with R39's instance powers
                          reads 0.84% at worst (the spine's centre) and 0.16%
                          at the slices' terminals, against 1.5%.
``slice-budgets``         flat timing judges the slice budgets by class in all     R37
                          eight placements, without the top's clock variation up
                          to the slice pin. Functional outputs (worst 147.2 ps of
                          150), inputs (115.1 of 140), ``rst_n`` on clocked paths
                          (79.9 of 140) and the scan ports in shift (150.3 and
                          104.6 of 1,000) pass. 32 of 5,648 outputs change earlier
                          than 30 ps at FF (least 28.1 ps,
                          ``u_slice_7/mac_tx_data[188]``). The re-close R32 at the
                          top's loads missed its own sign-off timing and was not
                          taken (section 4.3). The top still meets hold flat
                          (+15.8 ps in function mode, +4.1 ps in shift, at FF).
``readmit-later-markers`` a second containment's markers set ``alloc_drain`` on    R39
                          more queues of the same output, so the drain preference
                          stops favouring the earlier slot (case D18). A cycle
                          model of the allocator gives about 3,640 cycles for the
                          first readmission, and up to about 4,090, against 3,000.
                          No bench run builds the case (``+test=readmit`` reads
                          2,597). The fix needs the drain reported per slot at the
                          slice's pins, a change of the hardened slice.
========================= ======================================================== ========

10 Package
==========

``make handoff`` builds the package in ``build/handoff`` from the layouts in
``build/`` and writes ``contents.txt`` with the size, origin and SHA-256 of
every file. The package handed over was built at commit 06e76cc, in the
clean clone whose ``make signoff`` gave R38 and R39, so its files come from
the layouts that those runs judged. The files are listed below with the run
that made them.

=============================================== ======================================== ========
File                                            Contents                                 Run
=============================================== ======================================== ========
``hrs_slice/hrs_slice.gds``                     slice GDS                                R12
``hrs_slice/hrs_slice.lef``                     slice abstract                           R12
``hrs_slice/hrs_slice_{slow,fast,typical}.lib`` slice timing views                       R12
``hrs_slice/hrs_slice.v``                       routed netlist                           R12
``hrs_slice/hrs_slice.odb``                     routed database                          R12
``hrs_slice/hrs_slice_{slow,fast}.spef``        extracted parasitics                     R12
``hrs_slice/hrs_slice_{func,shift,common}.sdc`` constraints by mode                      source
``hrs_top/hrs_top.gds``                         top GDS with the slice's merged          R37
``hrs_top/hrs_top.lef``                         top abstract                             R37
``hrs_top/hrs_top_{slow,fast,typical}.lib``     top timing views                         R37
``hrs_top/hrs_top.v``                           routed netlist, slices as cells          R37
``hrs_top/hrs_top.odb``                         routed database                          R37
``hrs_top/hrs_top_{slow,fast}.spef``            extracted parasitics                     R37
``hrs_top/hrs_top_{func,shift}.sdc``            constraints by mode                      source
``integration/clock_tree.tcl``                  the H-tree script                        R37
``integration/slice_budgets.rst``               budgets in the eight placements          R37
``integration/slice_pin_order.csv``             pin order of the slice's spine edge      R12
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
