==================================================================
R83-R95 Release 1.3.1: bench checks, models and the release bars
==================================================================

1. Runs
=======

Release 1.3.1 changes no RTL and no layout script. It adds a bench check
for merged link faults and an assertion for top survivor 96's argument,
mends the timing of D24's bench phase, checks D28's full report in the
protocol models, corrects the interface's ``TX_DROP[p]`` row and the
integration notes, and runs both levels at the release bars. Its runs are
listed below.

=====  =========  =========================================================  ============  ===========
Run    Level      Change                                                     Setup (ps)    Hold (ps)
=====  =========  =========================================================  ============  ===========
R83    hrs_top    drop check alone on R80, previous machine                  n/a           n/a
R84    hrs_top    DRC seed 2 on R80, previous machine, cut off               n/a           n/a
R85    both       ``make signoff`` in a clean clone of 676fa6c, previous     n/a           n/a
                  machine: the layouts
R86    hrs_slice  sign-off of R85, ``--release``, previous machine           +2.4          +1.0
R87    hrs_top    sign-off of R85, ``--release``, previous machine, cut off  n/a           n/a
R88    both       ``make signoff`` in a clean clone of 1da5fc3: the layouts  see R89/R91   see R89/R91
R89    hrs_slice  sign-off of R88, ``--release``, no lock beside the clone   +2.4          +1.0
R90    hrs_slice  R89 with the lock, stopped for memory beside R91           n/a           n/a
R91    hrs_top    sign-off of R88, ``--release``                             +2.6          +9.5
R92    hrs_top    DRC seed 2 on R88                                          n/a           n/a
R93    hrs_slice  R89 with the lock, after R91                               +2.4          +1.0
R94    hrs_top    DRC seed 3 on R88                                          n/a           n/a
R95    hrs_top    DRC seed 4 on R88                                          n/a           n/a
=====  =========  =========================================================  ============  ===========

Sign-off rows are the sign-off command's slack check, the least of func
and shift, setup at SS and hold at FF.

2. Runs on the previous machine (R83 to R87)
============================================

The machine was replaced during R84 and R87, and the logs of R83 to R87
went with it. What was read from their output before then is given here;
none of it is used as a release figure. R83, the drop check of the top
alone on R80, read 2.8086% (VDD, at ``u_slice_1``) and 2.48% (VSS, at
``u_slice_0``) in 1,360 s, as R82 did. R85 rebuilt both levels in a clean
clone of 676fa6c, and both final databases had the SHA-256 of R80
(``5565ba9b...`` for the slice, ``80eedb6f...`` for the top). The first try
of R85 combined ``--release`` with ``--record``, which the sign-off command
refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

R86, the slice's release bars, ended ``SIGNOFF PASS`` with 29 checks
(setup +2.4 ps, hold +1.0 ps, 75.638 mW). R87, the top's, had passed every
check up to ``power`` when the machine stopped, and R84 had not ended.

3. Rebuild on this machine (R88)
================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 1da5fc3 ran
from 05:48 to 07:41 UTC on 8 threads. Synthesis and layout of the slice
took 2 minutes and of the top 8. Both final databases have the SHA-256 of
R80 and R85, so the flow repeats exactly at its fixed thread counts on
this machine too::

    5565ba9bb263df08347e7ba5d8d0f018b9f2d04503042c40eac536d506d6d781  hrs_slice/.../6_final.odb
    80eedb6f6e3023c9ee3d80fd4cb458d7db34eb4c984a620a08d6758fc3afc55e  hrs_top/.../6_final.odb

The router's own figures of the top repeat those of R80 (``After routed
repair, slow: setup wns 10.9``, ``fast: hold wns 9.6``).
``scripts/check_htree.py`` on the top's final DEF passes on all 17 nets
(root 370.2 um of M6, half nets 185.1 and 185.0 um). ``make handoff`` in
the same clone then built the package, whose ``contents.txt`` is kept as
``runs/handoff_contents_1_3_1.txt``.

4. Release bars (R89, R90)
==========================

The verdicts of ``make signoff``::

    hrs_slice: SIGNOFF PASS hrs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hrs_top: SIGNOFF FAIL hrs_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    build/hrs_slice/physical.rpt: PHYSICAL FAIL: 1 of 6 checks missed (utilization_synthesis)
    build/hrs_top/physical.rpt: PHYSICAL PASS: 9 checks

The steps file reads ir-spread 0, physical 2, scan-checks 0, flat-timing
0 and clock-figures 0, and ``make signoff`` ends ``signoff: FAILED`` on the
top's verdict and the listed utilization miss. At the release bars an open
item fails, so R91 fails on the two drop tool rows that left R82 open::

    FAIL  ir   0 of 2 items passed, 2184 s
      fail drop/VDD: 2.8086 % (at most 1.5), 19.7 mV at u_slice_1 (92.601, 62.125)
      fail drop/VSS: 2.48 % (at most 1.5), 17.4 mV at u_slice_0 (92.601, 309.915)

Every other figure of R89 and R91 equals R81's and R82's: setup +2.4 ps
and hold +1.0 ps on the slice, +2.6 ps and +9.5 ps on the top, 75.638 mW
and 656.7 mW, coverage 100%/99.4% and 99.6%/98.4%, mutants 30 of 30 and
19 of 20 on the slice (survivor 108), 28 of 30 and 18 of 20 on the top
(survivors 6, 10, 96 and 107), and no DRC marker in 40 and 555 windows.
Flat timing, the slice budgets, the boundary model, the clock figures, the
scan flush and the spread drop analysis (0.85% and 0.88%) repeat those of
R80 too.

The clone had no locked limits beside it, so R89's lock check read ``N/A
lock: there is no ../shared/lock, so nothing was compared``, and it passed
28 checks where a release run should pass 29. With the limits placed
beside the clone, outside the repository, the top's run R91 passed
``lock`` (2 of 2). R90 repeated the slice's run with them beside R91 and
was stopped at 06:27, when it and R91 left 4 GB of the 47 GB free. R93
repeated it from 07:38 to 07:55, after R91, with R92 beside it::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS hrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R89's.

5. DRC seeds on the top (R92, R94, R95)
=======================================

The top's sign-off draws 555 of the die's 2,775 windows. R92 ran the deck
with ``--seed 2`` on 4 threads, from 06:27 to 08:08 beside R91, R93 and
CI, and found no marker. R94 and R95, seeds 3 and 4, ran side by side on
4 threads each from 08:23 to 10:04 and found none either.
``scripts/drc_coverage.py`` counts the windows of the four runs and writes
them to ``runs/drc_windows_top.csv``::

    r91: drc pass, 0 markers, 555 windows, 555 not checked before
    r92: drc pass, 0 markers, 555 windows, 266 not checked before
    r94: drc pass, 0 markers, 555 windows, 196 not checked before
    r95: drc pass, 0 markers, 555 windows, 162 not checked before
    checked 1179 of 2775 windows (42.5% of the die) in 4 runs

6. Bench and models
===================

The bench and the models changed as listed below. The sign-off's bench
runs of R89 took 55 s and those of R91 52 s, over the 40 s past which the
sign-off command notes that gate-level and mutant runs slow down.

=========  ==================================================================
Commit     Change and result
=========  ==================================================================
0e5e77c    A merged link fault must set ``IRQ_STATUS.link_fault``: the D21
           phases of ``link`` clear the register and fail the link again
           while its containment waits, and the D30 phase of ``multi``
           raises a seventeenth fault after the slot's 15 updates. Each
           check fails with the bit held off. The D30 readmission now
           reads 641 cycles after the sixteenth fault (698 in R81)
676fa6c    D24's phase dates the end of the update by the receive cycle of
           the last probe delivered with the old epoch, from the otherwise
           idle port 7: 28 cycles idle and 41 among the admissions in R89,
           38 in the simulator; an update held 120 cycles fails it
fbf7220    The protocol models check D28's full report: no count passes
           the full count and no placement reaches the queues while the
           report is high
6d56b56    ``drop_bit_on_stale_flit``, bound into every egress in the
           simulator's runs (``make bench-sim``): a flit taken with the
           drop bit at an enabled output must also be stale by egress's
           own check, the argument for top survivor 96
=========  ==================================================================

``make model`` at 64674de passed all four sizes on this machine, once
Debian's ``rumur`` package was installed (it was missing here)::

    1773290 states, 9947341 rules fired in 103s.
    126599 states, 716095 rules fired in 7s.
    4385952 states, 19949350 rules fired in 248s.
    1319710 states, 5664054 rules fired in 132s.

``make bench-sim`` at 73d02ee passed the twelve runs in 31.7 s. The
assertion judged about 14,600 flits with the drop bit at an enabled
output, 12,873 of them in ``readmit``, and never sees the bit in six of the
twelve runs (``workload``, ``first_flit``, ``core_reset``, ``apb_reset``,
``spread`` and ``congest``). ``repeat``, ``repeat_fast``, ``worst_sum`` and
``random`` with seeds 2 to 25 also passed with it. With the drop bit
forced for one cycle on a flit at output 3, in a copy of the bench outside
the repository, each of the twelve runs fails, ``workload`` with::

    ERROR: tb/hrs_tb_drop_check.sv:41: cycle 5001, hrs_tb.dut.u_slice_3.u_egress.u_drop_check.drop_bit_on_stale_flit:
      flit for endpoint 11 at epoch 0 has the drop bit but is not stale (link fault 0, slots 0:- 1:- 2:- 3:-)

The sign-off's bench may not bind into the design, so its bench,
gate-level and mutant runs do not carry the assertion, and mutant 96 still
survives R91.

7. CI and what was not run
==========================

``.ci/run`` in a clean clone of 0883a9d, with only ``PATH`` and an empty
``HOME``, ended ``10 passed, 0 failed`` in 20 minutes, the new
``bench-sim`` step included.

- The top's DRC outside the 1,179 windows of R91, R92, R94 and R95.
- No proof that top mutant 96 changes no output; the assertion checks the
  argument on the simulator's runs only.
- R84 and R87 on the previous machine did not end, and the logs of R83 to
  R87 are lost.
