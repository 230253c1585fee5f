==========================================================
R46-R59 Marker count, slice boundary at pin buffers, 1.2
==========================================================

1. Runs
=======

=====  =========  =======================================================  ============  ===========
Run    Level      Change                                                   Setup (ps)    Hold (ps)
=====  =========  =======================================================  ============  ===========
R46    hrs_slice  1.1 RTL at the first pin-buffer model, ``scan_out``      +0.9          -2.0
                  1.27 to 3.35 fF
R47    hrs_top    pin buffers on R46's views, one row and then six depths  n/a           n/a
R48    hrs_slice  1.2 RTL (marker count) at the same model                 -4.6          -5.3
R49    hrs_top    on the second trial of section 3.2, routed               +6.0          +9.1
R50    hrs_slice  clean clone of 08ecb17: hop buffers within 4 um,         +4.6          -0.7
                  ``scan_out`` 1.27 to 2.28 fF, tree of BUFx10 and up
R51    hrs_top    on R50, every pin buffer kept from sizing                n/a           n/a
R52    hrs_slice  sign-off of R50, ``SIGNOFF FAIL`` on one input's hold    +4.6          -0.7
R53    hrs_top    sign-off of R51, stopped when R52 failed                 n/a           n/a
R54    hrs_slice  clean clone of 10ec2a9: a BUFx2 at a flop input short    +4.6          +0.8
                  of hold after the routed repair
R55    hrs_top    on R54, every pin buffer kept from sizing                -151.4        +9.8
R56    hrs_slice  sign-off of R54, ``--record``, ``SIGNOFF PASS``          +4.6          +0.8
R57    hrs_top    on R54, output pin buffers left to repair (a520487)      -8.1          +7.5
R58    hrs_slice  release bars on R54 (``--release``), ``SIGNOFF PASS``    +4.6          +0.8
R59    hrs_top    sign-off of R57, ``--record``                            -8.1          +9.8
=====  =========  =======================================================  ============  ===========

R46, R48, R50 and R54 are the sign-off command's slack check on the
layout, R49's, R55's and R57's the routed repair's own figures after the
low-Vt swap. R52 and R56 to R59 are the sign-off command's whole runs.
Setup is at SS and hold at FF, except R50's and R52's hold, which is at SS.

R50 to R53 came from one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of 08ecb17. Its first attempt was stopped for a change of the hop
buffers; the clone was made again, and the slice's run then ended
``SIGNOFF ERROR`` because the stopped run had left files in its folder.
``make signoff`` was run again in the same clone, which rebuilt nothing,
and R52 failed only on one input path's hold at SS (``ctl_slot_endpoint[7]``
to ``u_reclaim_sweep.slot_endpoint[0][7]``, -0.68 ps), which the routed
repair had left at -1.1 ps with nothing to change. A routed hold margin of
4 ps left the same path at -0.71 ps. The fix is a ``BUFx2`` at each flop
input still short of hold after the repair (commit 296badb), which R54
took (two inputs).

R54 to R56 came from ``make signoff`` in a clean clone of 10ec2a9. R56 and
the release bars R58 passed. The top R55 had every pin buffer kept at its
first size: its global route drew 25,590 repair buffers and 15,113 more in
timing repair, overflowed on 56,115 tracks before the last passes, and the
routed repair read -151.4 ps, with chains of twelve ``BUFx12f`` on
crossings such as ``u_slice_6/sts_sweep_busy`` to the allocator. Its
sign-off run was stopped at the slack check (-153.3 ps on 1,967 endpoints).
With the output pin buffers left to repair (commit a520487) the same
crossings route, and R57 was built in the same clone, checked out at
a520487, which changes no input of the slice, by ``make hrs_top-handoff``.
R59, the project's scripts and ``make signoff-verdicts`` followed there in
the order of ``make signoff``. A second clean clone for the whole run was
not attempted, because a ``make -j2 signoff`` in it failed at once (the
layout flow's own make took the flag and ran stages out of order) and the
time left would not have covered a serial run. Two notes on the clone's
working tree during R59: it held the testbench and ``signoff/pending`` of
commit c305f33 from 02:59 to 03:00 UTC, when R59's slack check read the
pending file, and ``signoff/pending`` of c305f33 again from 03:02; the
testbench of that commit passes the bench at 52c161f.

2. Repeated containment
=======================

The bench phases of section 12.4 of the specification were written first
and run on the release 1.1 RTL in the sign-off command's bench check
(commit fd0bdde). Each repeat is placed from ``SLOT`` reads, which take
about 67 cycles, so the D22 repeat comes 67 cycles after the placement is
first seen rather than 10::

    [48733] D22 just after the markers were placed: readmit_cycles 4026   (1.1 RTL)
    [56931] D22 in the middle of the drain: readmit_cycles 3084            (1.1 RTL)

Both failed ``+test=readmit`` against 3,000. With the marker count
(commit 9bc0b1a) the same runs read::

    [34341] D22 early in the sweep: readmit_cycles 2608
    [41447] D22 at the end of the sweep: readmit_cycles 2597
    [48733] D22 just after the markers were placed: readmit_cycles 2608
    [56931] D22 in the middle of the drain: readmit_cycles 2581
    [66120] D22 just before the slot was freed: readmit_cycles 2587

=================================  =============  =============
Repeat                             Release 1.1    Release 1.2
=================================  =============  =============
early in the sweep                 2,608          2,608
at the end of the sweep            2,597          2,597
just after the markers (D22)       4,026          2,608
in the middle of the drain         3,084          2,581
just before the slot is freed      2,586          2,587
=================================  =============  =============

The phase for the worst-case sums reads 2,623 cycles on both RTLs against
the derived 3,030, because every table operation took 5 cycles rather than
22: with full buffers the MACs hold no credits, so ingress is empty when an
operation starts. The arbiter served the third containment's update after
the update in progress, two updates of the other slots and three
admissions, one update fewer than the bound, which round robin does not
reach for a new slot.

3. Slice boundary model
=======================

3.1 Cause
---------

Release 1.1 closed the slice at each output's loads in one routed top
(R37), and the re-routed top R41 loaded 529 of 770 output bits above that
model. A model taken from routes can only follow them. The first cell that
the top's router puts on a slice pin can stand anywhere on the wire, so the
load of a pin has no bound of its own.

3.2 Fix
-------

The top gives each slice signal pin a buffer of its own beside the pin, and
the slice is closed at the loads and drivers that this structure allows
(specification, section 7.3). With one row of 1,417 buffers along each
slice edge, the top's global route overflowed after repair (R47): 27,798
repair buffers, and 62,600 overflowing tracks near the edges. Six depths
from 2.0 to 8.0 um spread the buffers, and the same top routed globally
with 1,296 left before the last passes, which cleared them. The pin check
after placement then stopped on legalization (12.09 um against 12 um, and
hop buffers at 5.2 to 5.6 um), so pin buffers start at 2.6 um and the hop
buffers are fixed on a free site of the first row at their pin.

On the 1.2 RTL the slice missed its own sign-off only on ``scan_out``
(R48: setup -4.6 ps on 9 ports, hold -5.3 ps on 11). Each ``scan_out``
leaves a lock-up latch that opens on the falling edge, so its window is the
output budget at SS against 30 ps of hold at FF. The latches hung on
branches with ``BUFx4`` buffers, which came 20 ps late against the mean at
SS and 6 ps early at FF. The trials are listed below, each with the
sign-off command's slack check on the slice.

===================================================  ===========  ===========  ==========================
Trial                                                Setup (ps)   Hold (ps)    Failing
===================================================  ===========  ===========  ==========================
R48, ``scan_out`` 1.27 to 2.97 fF                    -4.6         -5.3         9 setup, 11 hold
hop buffer fixed, 1.27 to 2.40 fF, 16 ps aim         -1.0         -6.1         7 setup, 20 hold
tree of BUFx10 and up                                -1.9         -3.2         3 setup, 11 hold
hop within 2.5 um, 1.27 to 2.12 fF                   -1.1         -0.9         1 input setup, 2 hold
hop in RVT, 1.27 to 2.00 fF, 6 ps setup margin       +4.6         +2.0         none
hop within 4 um, 1.27 to 2.28 fF (R50)               +4.6         -0.7         1 input hold at SS
BUFx2 at a flop input short of hold (R54)            +4.6         +0.8         none
===================================================  ===========  ===========  ==========================

With the ``BUFx10`` tree the latches' clocks came within 4 ps of the mean
at SS and 2 ps at FF. The router's own figures on the final wires, with the
constraints read as in the flow, were within 0.3 ps of sign-off on the
``scan_out`` paths that were checked (-5.8 against -6.1 ps of hold).

3.3 Loads of the routed top
---------------------------

``make boundary-loads`` on R49 read these ranges, all within the model:
functional outputs 0.83 to 4.00 fF, ``scan_out`` 1.33 to 1.82 fF, and
input wires up to 2.27 fF, each input driven by one ``BUFx4``. It failed 4
pins, whose output buffer repair had resized into a ``HB1xp67`` delay cell,
so the output buffers were then kept from sizing (R55), which cost the top
151 ps, and were left to repair again for R57. On R57 every one of the
11,848 slice pins in the eight placements lies within the model::

    scan_out    out   512   1.82  u_slice_5/scan_out[22]      1.33  u_slice_2/scan_out[0]
    xbar_tx_data out 2176   3.71  u_slice_1/xbar_tx_data[21]  0.87  u_slice_5/xbar_tx_data[36]
    mac_tx_data  out 2048   3.26  u_slice_3/mac_tx_data[40]   0.95  u_slice_3/mac_tx_data[28]
    mac_rx_data  inp 2048   2.15  u_slice_6/mac_rx_data[104]  0.28  u_slice_1/mac_rx_data[110]
    PASS  boundary/model  11848 slice pins in 8 placements within the model

The same check with ``tests/cases/boundary_tight.sdc`` as the model fails,
as it must::

    FAIL  boundary/model  11838 of 11848 slice pins outside the model (11838 misses)

4. Top setup
============

R57's routed repair ends at -8.1 ps at SS on two endpoints, the worst from
``u_slice_6/sts_sweep_busy`` through the pin buffer, repair buffers
and the allocator's stage-1 logic to ``u_allocator.output_open[56]``. Every
cell on it is LVT already, so the routed low-Vt swap had nothing to change.
The pin buffer adds one stage to each crossing; top R41 met setup by
+10.1 ps without it. The miss is listed in ``signoff/pending``.

R59, the sign-off of R57, agrees: ``slack`` is open on the same two
endpoints, with the pending row of this miss::

    OPEN  slack        47 of 48 items passed, 416 s
      fail setup/func/SS: -0.008088 ns (at least 0), u_slice_6/sts_sweep_busy to
        u_allocator.output_open[56]$_SDFF_PP0_/D; 2 of 8908 endpoints miss, by 0.00923 ns in all
    OPEN  ir           0 of 2 items passed, 1964 s
      fail drop/VDD: 2.8369 % (at most 1.5), 19.9 mV at u_slice_1 (92.601, 62.125) [open: tool: ...]
      fail drop/VSS: 2.5051 % (at most 1.5), 17.5 mV at u_slice_0 (92.601, 309.915) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2032 s

The other 23 checks that had ended pass. Its DRC was still running when
this record was written, so R59 has no verdict here. The project's scripts
ran on R57 in the same clone while R59 ran: flat timing fails on the setup
miss (-7.8 ps, 8 endpoints) and passes every budget class and the boundary
model; the clock figures (tap spread 6.93 and 5.77 ps), scan flush and
four-state runs, the spread drop analysis (0.82% and 0.88%) and the top's
physical report pass. The slice's physical report misses its synthesis
utilization target (55.61% against 54% +/- 1%).

5. DRC windows
==============

The sign-off DRC checks a sample of windows of 10 um, and ``--seed`` draws
others. On the slice R54 the sign-off run R56 and nineteen more runs with
``--only drc`` and seeds 2 to 20, each with its own ``--out``, found no
marker outside the stock rules. ``scripts/drc_coverage.py`` places each
run's window clips on the die and counts them:

=====  =============  ================
Runs   New windows    Windows checked
=====  =============  ================
R56    40             40 of 198
s2     18             58
s3     17             75
s2-20  2 to 18 a run  129 (65.2%)
=====  =============  ================

The draws overlap more with each seed, so the whole die was not reached.
No further seed was run on the top, whose DRC alone takes about an hour.
