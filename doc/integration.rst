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

The layouts handed over are slice R12 and top R26. The slice is signed off
(run R25, ``SIGNOFF PASS``). The top is not: its whole run R27 ends
``SIGNOFF OPEN`` on its two drop rows alone (section 9). ``make handoff``
builds the package (section 10).

2 Placement and Pins
====================

2.1 Die and Slices
------------------

The top's die is 740.524 x 369.724 um, and the core sits 2.16 um inside it.
The eight slices (175.131 x 109.862 um each) stand in two rows of four about
a horizontal spine from y = 114.862 to 254.862 um, with 10 um channels
between columns and a 5 um edge. Their placements in R26 are given below as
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
in R26.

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
The buffers of R26 are listed below with the origins of their cells.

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
``clk_branch_delay_*``   BUFx4_ASAP7_75t_R          4        beside the root
======================== ========================== ======== =================

Every tree net, from the pin to the slices' ``clk`` pins, is held to M6
(horizontal) and M7 (vertical) and carries the non-default rule
``clock_trunk``: the layers' own width of 0.032 um at double spacing
(0.064 um). Double width can't be drawn on these layers, and the next legal
width (0.16 um) broke M7's rectangle and spacing rules at the pin jogs
(specification, section 7.1). The tree's cells and nets are fixed and
marked so that repair leaves them alone. ``scripts/check_htree.py`` passes
on the routed top with the two half nets equal in length and the four
column nets within 1.3% of each other.

3.2 Latency and Spread
----------------------

The figures below are measured with both levels linked flat and each
level's extracted parasitics (``make clock-figures``, run R26). Latency is
from the ``clk`` pin.

================================= ================== ==================
Figure                            SS                 FF
================================= ================== ==================
tap latency                       268.7 to 271.9 ps  188.1 to 190.7 ps
tap arrival spread                3.20 ps            2.61 ps
slice register latency, mean      407.5 to 410.7 ps  278.3 to 280.9 ps
top register latency, mean        476.3 ps           295.5 ps
skew over all registers           87.9 ps            33.4 ps
insertion delay                   486.6 ps           305.1 ps
================================= ================== ==================

The limits are 20 ps of spread, 100 ps of skew and 595 ps of insertion
delay, all met. The skew at SS is mostly the offset of the top's registers
from the slices' (section 3.3).

3.3 Ninth Branch
----------------

The top's own 3,482 ``clk`` registers hang on a branch that starts at
``clk_branch_root`` beside the root and is built out by the clock tree
builder. Delay buffers in front of it bring the top's mean register
latency to the mean tap latency plus the slice's own mean register latency
(151.9 ps at SS), both estimated at the tree stage. In R26 four buffers
took the top's mean to 474.3 ps against a target of 460.0 ps. The routed
taps arrive about 38 ps earlier than that stage estimated, so linked flat
the top's registers sit about 67 ps after the slices'. The MAC ports are
timed from the register nearest the mean clock arrival, which is earlier
when both levels are linked flat than when the top is timed with the slice
views, so chip-level timing of the MAC paths must link the levels flat. R26
meets flat setup by 2.0 ps.
``apb_pclk`` has a tree of its own from the tree builder.

3.4 Re-running the H-Tree Script
--------------------------------

``flow/hrs_top/clock_tree.tcl`` builds the tree on a placed top database in
the flow's clock tree stage (``make hrs_top-cts``). It finds the eight slice
``clk`` pins by query and stops unless they form four columns of two whose
pins share an x within 2 um. The node heights come from the mean height of
the taps, the column x from the pins, the half nodes and the root from the
midpoints, and each buffer goes to the nearest free site in the row at that
height. A changed floorplan therefore needs no edit as long as the slices
stay in two mirrored rows of four with the clock pin above the root. After
the script, ``flow/hrs_top/cts_repair.tcl`` adds the branch's delay buffers
against the slice latency that ``flow/hrs_slice/report_latency.tcl``
writes, and the routing stage holds the tree's nets to M6 and M7 with a
per-net layer range. The checks to run afterwards are
``scripts/check_htree.py`` on the routed DEF and ``make clock-figures``.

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
(specification, section 7.3). The slice meets these budgets alone in R25,
driven by BUFx4_ASAP7_75t_R on every input and with 5 fF on every output
(``constraints/hrs_slice_common.sdc``). In shift mode each side of a port
takes half of the 10 ns cycle.

4.2 Eight Placements
--------------------

``make flat-timing`` reads each budget in every placement of the linked
hierarchy, and ``slice_budgets.rst`` in the package gives the worst figure
of each port group in each placement, with the top's wire capacitance on
each output and the top's driving cells of each input. The summary of R26
is given below.

==================================== ============ =============== ==================
Budget                               Worst        Bits missing    Worst port
==================================== ============ =============== ==================
functional outputs, SS               162.7 ps     2,379 of 5,648  ``xbar_tx_data``
``scan_out``, SS                     168.4 ps     488 of 512      ``scan_out[44]``
inputs except ``rst_n``, SS          132.5 ps     none            ``mac_rx_data``
``rst_n``, SS                        460.4 ps     8 of 8          ``rst_n``
least clock to output, FF            16.1 ps      1,161 of 6,160  ``mac_tx_data[188]``
==================================== ============ =============== ==================

The misses come from the top's loads, which reach 18 fF of wire on the
crossbar and MAC outputs against the 5 fF at which the slice is timed
alone. The ``rst_n`` figure has not been traced. The top still meets setup
and hold flat (+2.0 ps at SS, +15.7 ps at FF in function mode), so no path
of the hierarchy fails, but the budgets are open (section 9).

.. note::

   Placeholder. The boundary model of the slice ports, with the loads and
   drivers of the eight placements, is being derived from the flat timing
   of R26. It will replace the 5 fF and BUFx4_ASAP7_75t_R environment in
   this section.

5 Scan
======

The core clock has 64 chains and ``apb_pclk`` one. Core chain ``k`` runs
from ``scan_in[k]`` through the top's own segment (52 to 54 flops) and then
through the slices in the order 0, 2, 4, 6, 7, 5, 3, 1 (74 or 76 flops each)
to ``scan_out[k]``, 644 to 662 flops in all against a limit of 800. The APB
chain holds the 77 ``apb_pclk`` flops from ``scan_apb_in`` to
``scan_apb_out``. The four flops of the two reset synchronizers are not
scanned. Every scan port is on the west edge.

Each segment ends in a lock-up latch (DLLx1_ASAP7_75t_R) clocked by its own
branch and open while ``clk`` is low, so the next segment's first flop takes
the data half a shift cycle later. Shift runs every clock at 10 ns with
``scan_en`` and ``test_mode`` high. The shift-mode hold slack of each hop,
from flat timing of R26 (``scan_hops.csv``), is given below, worst and best
over the 64 chains.

=================== ============= ====================== ======================
From                To            FF (ps)                SS (ps)
=================== ============= ====================== ======================
top segment         u_slice_0     5,052.7 to 5,397.8     5,170.9 to 5,874.7
u_slice_0           u_slice_2     5,164.4 to 5,220.0     5,325.9 to 5,447.0
u_slice_2           u_slice_4     5,176.7 to 5,223.2     5,350.5 to 5,454.7
u_slice_4           u_slice_6     5,164.4 to 5,216.6     5,313.9 to 5,443.5
u_slice_6           u_slice_7     5,116.1 to 5,150.3     5,220.6 to 5,301.9
u_slice_7           u_slice_5     5,166.5 to 5,218.8     5,318.5 to 5,441.5
u_slice_5           u_slice_3     5,178.5 to 5,223.1     5,341.8 to 5,455.5
u_slice_3           u_slice_1     5,174.8 to 5,223.9     5,343.9 to 5,450.1
u_slice_1           ``scan_out``  87.5 to 123.5          202.0 to 280.3
=================== ============= ====================== ======================

The last hop ends at the top's ``scan_out`` port, timed against the shift
SDC's output delay, so its margin depends on the chip's path to the
tester. The scan flush simulation of R26's final netlists shifts every
chain with its exact length.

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
M5      0.120        10.8         spine straps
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
slice alone, sign-off analysis                        R25            0.44%    0.43%
top, sign-off analysis                                R27            2.77%    2.44%
top, slice current spread over its pins, worst        R26            1.31%    1.43%
top, slice current spread, at the slices' terminals   R26            0.22%    0.16%
===================================================== ============== ======== ========

The slice's worst points are at its descriptor memories. The top's figures
use the instance powers of R27's power report
and each slice's 74.6 mW. The sign-off analysis ties each slice's current
to the middle of its M6 straps, which cross the whole slice, so all of it
enters the top grid along the slice's centre column. This is the tool row
of section 9. ``make ir-spread`` stands in for it: it runs the same static
analysis on the same layout, feed points and powers with each slice strap
cut into pieces of at most 6 um, so that the current leaves the grid where
the cells draw it. It needs the top's sign-off power report and the
slice's sign-off report in ``build/signoff``. The top's worst points are at
the spine's corners at the die's ends, where the MAC input and hold buffers
stand. Added up, a slice cell sees about 0.66% and a spine corner cell
1.43%, both within 2%.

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
  slice's setup and hold slack in R25 (+2.1 ps, +1.1 ps) and the pointer
  chase.
* The macro powers (6, 3 and 2 mW) and so the slice's 74.6 mW, the core's
  638 mW and every drop figure of section 6.3.

The GDS of both levels references the three SRAM macros by name without a
layout for them, since the kit has none. A chip that streams out must
supply it.

9 Open Items
============

The design carries the open rows of ``signoff/pending`` below, each with its
figure and run.

===================== ========================================================== =========
Row                   Figure                                                     Run
===================== ========================================================== =========
``hrs_top:ir:drop``   2.77% (VDD) and 2.44% (VSS) in the sign-off analysis,      R27, R26
                      1.31% and 1.43% in ``make ir-spread``, limit 1.5% (tool
                      rows)
``slice-budgets``     outputs 162.7 ps at SS (limit 150), ``scan_out``           R26
                      168.4 ps, least clock to output 16.1 ps at FF (limit 30),
                      ``rst_n`` 460.4 ps (limit 140)
``top-hold-share``    hold buffers 11.05% of the top's own cell area, 8.69%      R26
                      with the slices, limit under 10%
``htree-width``       double spacing at the layers' own width, now the rule of   R26
                      the specification (section 7.1)
``planned-cells``     slice 18,741 and top 27,765 cells against a ceiling of     R25, R27
                      44,000 and 40,000, now stated in the specification
===================== ========================================================== =========

10 Package
==========

``make handoff`` builds the package in ``build/handoff`` from the layouts in
``build/`` and writes ``contents.txt`` with the size, origin and SHA-256 of
every file. The files are listed below with the run that made them.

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
``hrs_top/hrs_top.gds``                         top GDS with the slice's merged          R26
``hrs_top/hrs_top.lef``                         top abstract                             R26
``hrs_top/hrs_top_{slow,fast,typical}.lib``     top timing views                         R26
``hrs_top/hrs_top.v``                           routed netlist, slices as cells          R26
``hrs_top/hrs_top.odb``                         routed database                          R26
``hrs_top/hrs_top_{slow,fast}.spef``            extracted parasitics                     R26
``hrs_top/hrs_top_{func,shift}.sdc``            constraints by mode                      source
``integration/clock_tree.tcl``                  the H-tree script                        R26
``integration/slice_budgets.rst``               budgets in the eight placements          R26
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
