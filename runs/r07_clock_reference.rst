==========================================================
R29-R36 One clock reference, staggered sweeps, re-sign-off
==========================================================

1. Runs
=======

=====  =========  =======================================================  ============  ===========
Run    Level      Change                                                   Setup (ps)    Hold (ps)
=====  =========  =======================================================  ============  ===========
R29    hrs_top    register branch matched to the slices' registers as      +1.8          +9.2
                  linked flat (R26's RTL and slice)
R30    hrs_top    R29 with the staggered sweep slots (case D9)             +11.2         +10.1
R31    hrs_top    R30 with the waiting readmission's endpoint (D20) and    +7.0          +8.6
                  a 5 ps setup margin in routed repair
R32    hrs_slice  re-close at the loads of the routed top, trial           -1.8          -24.8
R33    hrs_top    R31 with the branch aimed 16 ps early                    +7.1          +8.2
R34    hrs_slice  whole sign-off of the R12 layout, current bench          +2.1          +1.1
R35    hrs_top    whole sign-off of R33                                    +13.0         +7.9
R36    hrs_top    R33 with M5 straps every 5.4 um, trial                   +7.9          +9.8
=====  =========  =======================================================  ============  ===========

Layout rows give the flow's own figures after routed repair (setup at SS,
hold at FF); R32's are the slice flow's own; sign-off rows give the sign-off
command's. R32 and R36 were trials and were not taken (sections 4 and 6.2).

2. The register branch against the slices (R29 to R33)
======================================================

2.1 Cause
---------

Linked flat, R26 clocked the top's registers at 476.3 ps at SS and the
slices' registers at 407.5 to 410.7 ps, 67 ps apart. The flow had matched
the branch to the tap arrival plus the slice's mean register latency, and
three terms were off:

=====================================================  ==========  ==========
Term                                                   Used        Flat
=====================================================  ==========  ==========
tap arrival, placement estimate, late (5% derated)     308.1 ps    270.8 ps
slice register latency, with the SDC's BUFx4 driver    151.9 ps    138.8 ps
last delay buffer's overshoot (30 ps steps)            +14.3 ps    n/a
=====================================================  ==========  ==========

Flat timing and the port budgets count from the midway arrival, and the
tap there is driven by the H-tree's tap buffer at a 12 ps slew, not by the
SDC's driving cell. The mismatch put the MAC ports and the slice-to-top
paths 67 ps apart between the slice views and flat timing: 4,075 hold
buffers padded top registers fed from the slices and 1,848 the
``mac_tx_data`` ports.

2.2 Fix
-------

``flow/hrs_top/cts_repair.tcl`` now routes the design globally at the tree
step (the H-tree with its own layers, through the global-route hook) and
takes the taps midway between early and late. The slice's latency report
(``flow/hrs_slice/report_latency.tcl``) gives the mean register latency
for pin slews of 5 to 60 ps without the SDC's driving cell, and the branch
takes it at the taps' slew. The last two delay buffers are sized from
BUFx2 to BUFx12f for the least gap. R30 and R31 then found the routed
top's registers 14 and 16 ps later than the tree step's estimate, so R33
aims the branch 16 ps early (``BRANCH_ROUTE_OFFSET``).

2.3 Figures
-----------

The figures below are from ``make clock-figures`` and
``make physical`` on each run (SS unless named).

================================  ===========  ===========  ===========  ===========  ===========
Figure                            R26          R29          R30          R31          R33
================================  ===========  ===========  ===========  ===========  ===========
top registers, mean               476.3 ps     412.4 ps     419.4 ps     421.8 ps     401.1 ps
slices' registers, mean           407.5-410.7  405.5-407.9  see below    405.6-407.1  403.5-408.0
skew over all registers, SS / FF  87.9 / 33.4  28.7 / 38.1  35.0 / 31.8  40.1 / 27.1  28.8 / 41.3
insertion delay, SS / FF          486.6/305.1  425.3/285.1  429.5/283.9  436.8/284.3  416.5/285.2
tap spread, SS / FF               3.20 / 2.61  2.47 / 1.98  3.21 / 2.59  1.49 / 1.55  4.60 / 4.43
hold buffers, top's own area      11.05%       6.87%        7.65%        7.38%        7.03%
hold buffers, whole design        8.69%        7.80%        7.98%        7.92%        7.85%
setup flat, func, SS              +2.0 ps      -0.8 ps      +3.6 ps      -2.3 ps      +12.8 ps
hold flat, func / shift, FF       15.7 / 4.1   14.5 / 4.1   18.4 / 4.1   17.9 / 4.1   18.4 / 4.1
================================  ===========  ===========  ===========  ===========  ===========

Arrivals and skew in ps, at SS where one figure is given. Of R30's slices only
u_slice_0 and u_slice_1 were read (405.5 and 405.4 ps) before its results were
overwritten by R36. R29 missed flat setup on an allocator register (-0.8 ps) and a
``mac_tx_data`` port (-0.5 ps), R31 on one ``mac_tx_sideband`` port
(-2.3 ps). The MAC ports are timed against the top registers' mean, and in
R31 the routed top's registers sat 16 ps after the slices', which R33's aim
removes.

3. Staggered sweep slots and the readmission run (R30, R31)
===========================================================

Every sweep slot was global, so one grant cycle in four was lost on every
output while a sweep ran. The rewritten ``+test=readmit`` loads all eight
ports for one output (2,036 flits at containment) and contains three more
endpoints during the drain, each starting a sweep. On R26's RTL it measured
2,971 cycles against the 3,000 limit; the first endpoint lost exactly
3 x 128 cycles to the three sweeps. With each slice's slot at phase
``s mod 4`` and only that source closed, it reads 2,597 (the worst of the
five containments) and ``sweep_cycles`` 519, in the bench check of the
sign-off command on the current commit. The review of the new rule found
two open cases (D18, D19) and the bench found D20, fixed in R31; they are
in ``doc/design_review.rst``.

4. The slice's boundary model (R32)
===================================

In R26 flat timing put 2,379 of the slice's 5,648 functional outputs over
150 ps at SS and 1,161 under 30 ps at FF. Two causes of about equal size:
the loads (up to 18.7 fF in context against the slice's 5 fF model) and the
clock reference, since a figure counted from the mean register arrival in
the top also carries half the early-to-late spread of the slice's tap,
17.6 ps at SS, which is the top's clock variation up to the slice pin and
is in the top's budget. ``flow/common/flat_timing.tcl`` now judges six
classes of port in their own mode and corner, each without that half
spread, and lists the raw figure beside it. ``rst_n``'s 460.4 ps was the
top's unclocked ``set_max_delay`` path through the reset synchronizer's
bypass multiplexer; its clocked path reads 95 to 98 ps.

R32 re-closed the slice at the heaviest and lightest load of each port
group (``make boundary-loads``). In R26's context its outputs met 150 ps
(132.8 ps worst without the tap's spread) and all but three early outputs
met 30 ps, but its own sign-off timing missed output setup by 7.4 ps on 63
outputs, setup by 3.9 ps on 20 endpoints and output hold at FF by 14.1 ps
on 167 outputs. It was not taken. R12 stays the slice; its figures in R33's
context are in section 5.

5. Slice budgets in context (R33)
==========================================

``make flat-timing`` on R33 with the R12 slice judges each class in each
placement. Figures are without the top's clock variation up to the slice
pin; the raw figure, counted from the mean register arrival in the top, is
in parentheses.

======================  =====  ======  =============  ======================  ==========================
Class                   Mode   Corner  Budget         Worst                   Over
======================  =====  ======  =============  ======================  ==========================
functional outputs      func   SS      at most 150    144.4 ps (161.8 ps)     0 of 5,648
early outputs           func   FF      at least 30    28.3 ps (16.4 ps)       28 of 5,648, all mac_tx_data
functional inputs       func   SS      at most 140    113.7 ps (131.2 ps)     0 of 5,088
``rst_n``               func   SS      at most 140    79.4 ps (96.8 ps)       0 of 8
``scan_out``            shift  SS      at most 1,000  150.2 ps (167.7 ps)     0 of 512
``scan_in``             shift  SS      at most 1,000  102.1 ps (119.6 ps)     0 of 512
======================  =====  ======  =============  ======================  ==========================

The 28 early outputs are bits of ``mac_tx_data`` (bit 188 first) in every
placement, at 28.3 to 29.97 ps, against the 5 fF model at which the slice
closed its own 30 ps floor. They stay in ``signoff/pending`` (row
slice-budgets). Flat hold holds in both modes at FF (+18.4 ps func,
+4.1 ps shift), so no path fails on them. The fault cases of
``make flat-faults`` (budgets tightened for each class, an empty top SPEF, a
hop with its hold bound moved, a tap with added latency, an unreached
clock) each end with the expected failing line.

6. Sign-off (R34, R35)
======================

6.1 Runs
--------

R34 is the whole sign-off run of R12 with the current bench, at commit
bcc8176, and R35 that of R33 at commit b7c9eea, each in both modes and at
both corners under the sign-off command 1.6d, at ``-j 8`` with
``--record``. The slice's ``--release`` run at commit b7c9eea ran beside
R35 at ``-j 4``. Their last lines::

    SIGNOFF PASS hrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hrs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Lines of R35's report::

    PASS  slack        48 of 48 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  lvs          7 of 7 items passed, 2300 s
    OPEN  ir           0 of 2 items passed, 3323 s
            fail drop/VDD: 2.768 % (at most 1.5), 19.4 mV at u_slice_1 (92.601, 62.125) [open: ...]
            fail drop/VSS: 2.444 % (at most 1.5), 17.1 mV at u_slice_0 (92.601, 309.915) [open: ...]
    PASS  routing      6 of 6 items passed, 4495 s
    PASS  drc          3 of 3 items passed, 7631 s
    PASS  levels       1 of 1 items passed, 0 s

=================================  ==================  ==================
Figure                             R34 (slice)         R35 (top)
=================================  ==================  ==================
setup slack, SS                    +2.1 ps             +13.0 ps
hold slack, FF                     +1.1 ps             +7.9 ps
mutants caught, all / control      28 of 30, 18 of 20  28 of 30, 15 of 20
synthesized cells                  18,741              28,267
static drop, VDD / VSS             0.44% / 0.43%       2.77% / 2.44%
run time                           23 min              2 h 16 min
=================================  ==================  ==================

In R34 the mutant check set mutant 11 aside by its rule and proved 16
equivalent, so its score no longer rests on a time-limited set-aside; the
new checks catch survivors 2 and 22 of R25 (and the top's 29), and 18 and
30 have no effect at the ports (18 clears a pending bit only when a marker
is placed at the exact edge that reads a queue's lone cell, 30 holds the
second holding entry only in cycles that pop it). R35's top survivors are
6 (a lock-up latch's clock, scan only), 10 (a mark cleared at a reset that
allocation clears again before any read) and control 94, 95, 103, 105,
109; the control score has one mutant of margin. The ``record`` checks
wrote their figures to ``runs/signoff.csv`` instead of comparing them,
because the bench's readmission figure moved from 2,326 to 2,597 cycles
with the new run.

The project's own scripts on R33 and R12: ``make scan-checks`` passes (scan
flush of 65 chains and 41,569 flops, longest 664, and both four-state runs),
``make flat-timing`` fails only on the 28 early outputs (section 5),
``make clock-figures`` passes, ``make ir-spread`` fails at the spine's east
corners (section 6.2), and ``make physical`` passes on the slice (6 checks)
and fails on the top's drop split, which reads the sign-off analysis's
figures (4 of 9 checks). ``make signoff-verdicts`` therefore fails.

6.2 The top's drop (R33, R36)
-----------------------------

R35's ``ir`` check reads 2.77% (VDD, at u_slice_1) and 2.44% (VSS, at
u_slice_0), the slices' centre columns, as R27 did. ``make ir-spread`` on
R33 with R35's powers reads:

=====  ===============================================  =====================
Rail   Worst                                            At the slices
=====  ===============================================  =====================
VDD    1.62%, 11.3 mV at hold40768 (736.0, 249.2)       0.22% (u_slice_1)
VSS    1.61%, 11.3 mV at a filler (738.1, 120.4)        0.16% (u_slice_0)
=====  ===============================================  =====================

R26 read 1.31% and 1.43% with R27's powers, so the spine's east corners
now miss 1.5% in the project's own analysis too. The worst drop in each
20 x 10 um bin of the spine, VDD, R33 with R35's powers (legend as in
``r06_spine_grid.rst``, section 3.3)::

       250 --............................-....-o
       240 oo....-..............-........-....-O
       230 ......-.......................-......
       220 ......---........---.................
       210 .................---.................
       200 ...........--....---.................
       190 ............-...----.................
       180 .........----...----.................
       170 .................---.................
       160 .................--..................
       150 .................-...................
       140 .................--..................
       130 ......-........-.............--......
       120 --....-.......................-....-O
       110 --...................-........-....-o

R36 is R33's flow with the M5 straps every 5.4 um instead of 10.8 um, as
R28 was on R26's. Routed, it keeps setup (+7.9 ps) and hold (+9.8 ps), and
flat timing misses setup at SS by 2.5 ps on one path (the sequencer's
``ctl_tbl_op`` into slice 7), where R28 missed by 15.9 ps with the old
clock reference. With the same powers for both layouts (R35's, for the
213,616 instances whose names both layouts share, 57% of the top's power),
the spread analysis reads 1.44% on R33 and 0.59% on R36 (VDD). R33 on the
left, R36 on the right::

       250 --.................................-o     250 ....................................-
       240 --.................................-o     240 ....................................-
       230 .....................................     230 .....................................
       220 ........-........--..................     220 .....................................
       210 .................-...................     210 .....................................
       200 ..................-..................     200 .....................................
       190 ................-....................     190 .....................................
       180 ..........-......--..................     180 ..................-..................
       170 .....................................     170 .....................................
       160 .....................................     160 .....................................
       150 .................-...................     150 .....................................
       140 .....................................     140 .....................................
       130 ......-........-.....................     130 .....................................
       120 --.................................-o     120 -..................................--
       110 --.................................-o     110 ....................................-

R36 was not signed off: its sign-off run would not have ended within this
session. It is the candidate for the drop rows.

7. Not run or unchecked
=======================

- The top's ``--release`` run was not made. It was started beside R35 at
  ``-j 4``, the machine had 16 GB of its 47 GB free with R35 and the
  slice's release run going, and it was stopped within a minute.
- R32's layout was not taken and its DRC was not run.
- The drop of R36 (section 6.2) was measured with the 57% of R35's top
  power whose instances keep their names in both layouts, so its figures
  only compare with R33's under the same powers.
- The branch aim of 16 ps comes from R30 and R31. R33 came out 4.7 ps early
  against the slices, and the aim was not measured again.
- The layout viewer's image writer fails on this machine (``GUI-0078``,
  for R26's DEF too), so R33's pictures come from klayout:
  ``scripts/gds_picture.py`` (the merged GDS) and ``scripts/clock_picture.py``
  (the clock nets' M6 and M7 wiring read from the DEF).
- D18, D19 and D21 have no run (``doc/design_review.rst``).
