==============================================================
R71-R82 Release 1.3: D28, D29, D30 and the scan constraints
==============================================================

1. Runs
=======

The runs of release 1.3 are listed below. The machine was new at the start,
so R71 rebuilt the released layouts first.

=====  =========  ========================================================  ============  ===========
Run    Level      Change                                                    Setup (ps)    Hold (ps)
=====  =========  ========================================================  ============  ===========
R71    both       7b4b227 rebuilt on this machine: the databases of R54     n/a           n/a
                  and R67 come out byte for byte
R72    hrs_top    df1f2b3 (D28): the new slice pins and 32 sequencer        -101.2        +8.6
                  inputs
R73    hrs_top    R72 with a full global route after the repairs, built     n/a           n/a
                  on the slice's placed views; stopped
R74    both       b662e9c (D28, D29) with the full reroute (f2cc008)        +32.1         +9.8
R75    hrs_top    5c521fb (D30) with the full reroute                       -123.1        +8.9
R76    hrs_top    bc00932: timing repaired again on the full reroute        +24.6         +9.8
R76a   hrs_top    bc00932 without the reroute                               -107.0        +8.7
R77    hrs_top    f010588: shift-mode and layout constraints for scan_en    +10.7         +9.6
R78    hrs_slice  sign-off of R74 at f010588 in the working tree            +2.4          +1.0
R79    both       ``make signoff`` in a clean clone of f010588, stopped     n/a           n/a
R80    both       ``make signoff`` in a clean clone of ab81515: the         see R81/R82   see R81/R82
                  layouts
R81    hrs_slice  sign-off of R80, ``--record``, ``SIGNOFF PASS``           +2.4          +1.0
R82    hrs_top    sign-off of R80, ``--record``                             +2.6          +9.5
=====  =========  ========================================================  ============  ===========

Route rows are the router's own figures after the routed repair and the Vt
swap, setup at SS and hold at FF. Sign-off rows are the sign-off command's
slack check, the least of func and shift.

2. Rebuild on a new machine (R71)
=================================

The machine was replaced before this release. ``make hrs_slice-final`` and
``make hrs_top-final`` at 7b4b227 rebuilt both levels from synthesis in
about 2 and 8 minutes. The final databases' SHA-256 equal those of R54 and
R67 in ``runs/handoff_contents_1_2_1.txt`` (``cb4582d2...`` and
``5107ca9b...``), so the flow repeats exactly at its fixed thread counts.

3. The spine's centre after the repairs (R72 to R76)
====================================================

The top of df1f2b3 (D28: four slice outputs and 32 sequencer inputs more)
routed to -211.6 ps before its routed repair and -101.2 ps after it, where
R67 read -7.6 ps and +16.3 ps. The global route itself was no worse (751
tracks of overflow against 1,033), but the incremental reroutes after the
routing stage's repairs, which add about 25,000 buffers, left 10,497 tracks
of overflow against R67's 2,005, nearly all in the spine's centre::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 10497.
      Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO RCX-0910] Routed: setup slack -211.562, total -257122.704

The worst paths ran from slice to slice through the crossbar, with all 272
receive bits of slices 0, 1, 6 and 7 failing. Commit f2cc008 routes the
whole design again after the repairs (``flow/hrs_top/grt_reroute.tcl``):
R74 read 3,467 tracks of overflow and +32.1 ps. R73, the first try, was
stopped: a top rebuilt after a slice change alone had taken the slice's
placed views, whose ``clk`` pin read 1,800 fF, and the H-tree's tap
estimate rose to 1.1 ns. The make rules now wait for the routed views
(commit 6963db0).

With the D30 netlist (5c521fb) the same flow gave -123.1 ps (R75). The
wires on the worst path lay close to their bounding boxes and mostly on M6
and M7, but the full reroute had moved the crossbar's long nets after the
repair had sized them: one path read -20 ps before the reroute and -151 ps
after it on the estimates of the new routes. Commit bc00932 repairs timing
once more on the new routes; R76 reads +24.6 ps, and R76a, the same netlist
without the reroute, -107.0 ps.

=====  ================================  ================  =============
Run    Netlist and flow                  Overflow after    Routed setup
                                         repairs (tracks)  (ps)
=====  ================================  ================  =============
R67    release 1.2.1, stock              2,005             +16.3
R72    D28, stock                        10,497            -101.2
R74    D28 and D29, full reroute         3,467             +32.1
R75    D30, full reroute                 3,333             -123.1
R76    D30, reroute and second repair    n/a               +24.6
R76a   D30, stock                        n/a               -107.0
=====  ================================  ================  =============

The top therefore sits close to a cliff: the crossbar's paths cross about
560 um of the die in one cycle, and small netlist changes move them by
more than 100 ps before these two steps.

4. Scan constraints and the bench's link fault (R77, R78)
=========================================================

R77 (f010588) lays the top out with ``scan_en``'s setup over six function
cycles in place of a false path; it reads +10.7 ps and flat timing passes.
The slice's sign-off R78 on R74 failed ``gatesim`` on the final netlist::

    fail final/test=link: fails from seed1, seed2, seed3, ones: BENCH FAIL,
      after: ERROR mac 4 cycle 2400: flit taken at edge 1 after the link
      fault was last seen high, before the output is UP again

The bench drove ``mac_link_fault`` at the clock edge. In the final
netlist the flops hang on a tree of zero-delay buffers, so the new gate
ahead of the ``mac_tx_valid`` flop took the value at that same edge, a
cycle earlier than in the RTL. Commit ab81515 drives the fault half a
cycle later to the core and to the MAC models alike. The final-netlist
runs of ``link`` and ``multi`` then pass, all RTL runs pass, and ``link``
and ``multi`` still fail on the egress of release 1.2.1. R78 also left the
slice's mutants 15 and 20 of the full report; the same commit adds their
check. R79, the first clean-clone run at f010588, was stopped for it.

5. Release run (R80 to R82)
===========================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ab81515 ran in
one piece from 01:12 to 02:50 UTC on 8 threads, with nothing else heavy
beside the top's sign-off. The slice of R80 is the database of R74. The
verdicts::

    hrs_slice: SIGNOFF PASS hrs_slice: 28 passed
    hrs_top: SIGNOFF OPEN hrs_top (not signed off): 28 passed; open: ir
    build/hrs_slice/physical.rpt: PHYSICAL FAIL: 1 of 6 checks missed (utilization_synthesis)
    build/hrs_top/physical.rpt: PHYSICAL PASS: 9 checks

The steps file reads ir-spread 0, physical 2, scan-checks 0, flat-timing
0 and clock-figures 0, so ``make signoff`` ends ``signoff: FAILED`` on the
listed utilization miss alone. R82 reads::

    OPEN  ir   0 of 2 items passed
      fail drop/VDD: 2.8086 % (at most 1.5), 19.7 mV at u_slice_1
      fail drop/VSS: 2.48 % (at most 1.5), 17.4 mV at u_slice_0
    PASS  mutants   2 of 2 items passed
      note: survivor 96 (control): rtl/top/xbar.sv:26: 'select[o*NUM_PORTS+s]
        & tx_drop[s]' stuck at 0, in the logic of u_xbar.rx_drop

The figures of R80 to R82 are in the README (section 1) and
``runs/signoff.csv``. ``make handoff-integration`` was run afterwards in
the same clone and passed.

6. Not run
==========

- No ``--release`` run of either level.
- No top DRC seed. The slice's seeds 2 and 3 ran on the slice of R74 (the
  same database as R80) and found no marker.
- The protocol models were not rerun for D28's full report.
