==============================================================
R60-R69 Top slew, pin buffers and release 1.2.1
==============================================================

1. Runs
=======

=====  =========  ========================================================  ============  ===========
Run    Level      Change                                                    Setup (ps)    Hold (ps)
=====  =========  ========================================================  ============  ===========
R60    hrs_slice  sign-off in a clean clone of 414cb87, R54 rebuilt          +4.6          +0.8
R61    hrs_top    414cb87: routed Vt swap steps on to super-low Vt, and     +6.4          +7.5
                  its sign-off, stopped
R62    hrs_slice  sign-off in a clean clone of 26c125e, ``--record``        +4.6          +0.8
R63    hrs_top    26c125e: scan-enable clusters cut above 150 um             +25.7         +10.7
R64    hrs_top    sign-off of R63, ``--record``, ``SIGNOFF OPEN``           +35.8         +10.5
R65    hrs_top    R63 rerouted with every pin buffer kept at its size       +32.3         +10.7
                  in the routed repair (8f76388)
R66    hrs_slice  sign-off at 0cfc385, ``--record``, ``SIGNOFF PASS``       +4.6          +0.8
R67    hrs_top    4a45292: rst_n bounded at the slices' pin buffers         +16.3         +9.1
R68    hrs_top    sign-off of R67, ``--record``, ``SIGNOFF OPEN``           +24.0         +9.0
R69    hrs_slice  release bars at f9c1a97, ``SIGNOFF PASS``                +4.6          +0.8
R70    hrs_top    release bars on R67 at be32a44, invalid, stopped          n/a           n/a
=====  =========  ========================================================  ============  ===========

R61, R63, R65 and R67 are the router's own figures in its final report,
after the routed repair and the Vt swap, except R61's, which are its
sign-off run's. The others are the sign-off command's slack check. Setup
is at SS and hold at FF, the least of func and shift.

2. Scan-enable slew (R61)
=========================

Commit 414cb87 lets the routed Vt swap step on to super-low Vt, and the
routed top of its clean clone met setup at SS (+6.4 ps in its sign-off).
The same run failed ``electrical``::

    FAIL  electrical   12 of 13 items passed
      fail slew: 461 ps at scan_enable_leaf_238/A (at most 320)

The scan-enable tree (``flow/hrs_top/scan_enable_tree.tcl``) groups the
enable's loads by bisection until a group fits one leaf buffer, and a kept
branch net then drives its leaves. One kept net,
``scan_enable_branch_27``, drove 8 leaves spread over 157 x 117 um of the
spine, and ``scan_enable_branch_19`` read 292 ps. The bisection stopped on
the count of loads alone. From commit 26c125e it also cuts every cluster
whose loads span more than 150 um of half perimeter. The top R63 then
builds 263 leaves, 46 branches and 18 trunks, the widest 148.3 um.

R61's sign-off also failed ``slack`` on its own pending row: setup met,
and the row ``hrs_top:slack:setup/func/SS`` of the earlier miss stood, so
the check failed it as a row with nothing under it. The row was removed
(commit c7396a4). R61's run was stopped before mutants, drop and DRC.

3. Record run of 26c125e (R62 to R64)
=====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 26c125e took
105 minutes on 8 threads. The slice's sign-off R62 ends ``SIGNOFF PASS``
with 28 checks and the figures of R56 (setup +4.589 ps at SS, hold
+0.813 ps at FF, 76.41 mW, drop 0.44%). The top's R64 ends::

    SIGNOFF OPEN hrs_top (not signed off): 28 passed; open: ir

with setup +35.8 ps at SS, hold +16.0 ps (func) and +10.5 ps (shift) at
FF, 663.97 mW, the drop tool rows at 2.84% and 2.50% (tried again on this
layout, with the same result), no DRC marker in 555
windows, and mutants 27 of 30 and 17 of 20 with survivors 6, 10, 24, 94,
98 and 106.

The run ended at the slice's physical report, whose utilization miss is
listed, and left the top's physical report, the scan checks, flat timing,
the clock figures and the verdicts unrun, because the recipe shell stops
at the first failing command. The steps now run in a target of their own
that records each status and goes on (commit a2c2701, with a fault case
that fails on the old loop). Run by hand in the same clone at a2c2701, flat
timing failed the boundary model::

    outside: u_slice_2/alloc_drain[16] drives HB1xp67_ASAP7_75t_R, not one buffer
    outside: u_slice_4/mac_tx_data[198] drives HB1xp67_ASAP7_75t_SL, not one buffer
    FAIL  boundary/model  18 of 11848 slice pins outside the model (18 misses)

The top's ``physical`` step stopped at the slice's report, as ``make
physical`` does, so the top's report was not written in that pass.

4. Pin buffers in the routed repair (R65)
=========================================

Reading each stage's database of R63 showed no delay cell among the output
pin buffers after global route and 18 after the routed stage: the routed
repair had resized them into ``HB1xp67`` for hold on slice status and
transmit paths. The model of section 7.3 of the specification allows a
buffer of any size there, and a delay cell's input pin lies below it. The
routed repair now keeps all 5,648 output pin buffers at their size and
mends hold after them (commit 8f76388). The same clone, checked out at
8f76388, rebuilt the top from the routing stage only (R65)::

    [INFO FLW-0921] Slice pin buffers kept at their size in the routed repair: 5648
    [INFO FLW-0909] After routed repair, slow: setup wns 37.2 tns 0.0, hold wns 29.7 tns 0.0
    [INFO FLW-0909] After routed repair, fast: setup wns 197.6 tns 0.0, hold wns 10.6 tns 0.0
    PASS  boundary/model  11848 slice pins in 8 placements within the model

5. Release path into the slices (R67)
=====================================

The record run started on R65 in the same clone at 0cfc385 gave the
slice's sign-off R66 (``SIGNOFF PASS``, 28 checks, the figures of R62).
The top's run beside it was stopped by the kernel for memory when a CI run
was started next to it (a 21 GB sign-off process), and the project's steps
that followed ran on R65 without the top's run. Flat timing failed setup
on the release of ``rst_n``::

    func_slow  FAIL  flat/setup   WNS -65.4 ps, TNS -79.8 ps, 2 failing endpoints
    u_slice_0/u_reset.pin_rst_n$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  861.98  927.42  -65.44 (VIOLATED)
    u_slice_0/remap6760/A2 (AOI21x1_ASAP7_75t_SL)               888.90  903.24  -14.34 (VIOLATED)

The path runs from the ``rst_n`` port through eleven ``BUFx2`` buffers
placed for slew and length (885.8 ps at the pin buffer's output) into the
slice's synchronizer. The top's constraints bound it by one cycle with
``-ignore_clock_latency``, but with slice views the bound ends at the
slice's ``rst_n`` setup arc, which counts the slice's own clock insertion,
so neither repair nor the top's sign-off (+35.8 ps in R64) saw the miss.
R57 had met it by its placement. The flow's constraints now also bound the
path to each slice's ``rst_n`` pin buffer by a cycle less the slice's
140 ps input budget and 60 ps for the buffer (commit 4a45292), and the top
was built again from synthesis in the same clone (R67).

R67's routed repair ended at +19.5 ps of setup at SS and +9.1 ps of hold
at FF, and the final report read +16.3 ps. ``make flat-timing`` on R67
with R54 then passes every item, the boundary model included::

    func_slow  PASS  flat/setup             WNS 16.5 ps, TNS 0.0 ps, 0 failing endpoints
    func_fast  PASS  flat/hold              WNS 8.6 ps, TNS 0.0 ps, 0 failing endpoints
    shift_fast PASS  flat/hold              WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints
    func_slow  PASS  flat/budget_reset      0 of 8 over, worst 72.5 ps at u_slice_3/rst_n
    PASS  boundary/model  11848 slice pins in 8 placements within the model

=====================================  ==========  ==========  ==========
Figure                                 R63         R65         R67
=====================================  ==========  ==========  ==========
setup at SS, router's final report     +25.7       +32.3       +16.3
flat setup at SS, func (ps)            n/a         -65.4       +16.5
output pin buffers that are delay      18          0           0
cells
slice pins outside the boundary model  18          0           0
=====================================  ==========  ==========  ==========

R63's flat setup was not read, because its flat timing failed on the
boundary model first.

6. Sign-off of R67 (R68)
========================

The same clone, checked out at edd5936, rebuilt the top's views and
hand-off files, ran the sign-off command on the top with ``--record``, then
``make signoff-steps`` and ``make signoff-verdicts``, as ``make signoff``
does after the slice's run (R66 stands for the slice, whose inputs did not
change)::

    OPEN  ir           0 of 2 items passed, 1890 s
      fail drop/VDD: 2.8369 % (at most 1.5), 19.9 mV at u_slice_1 (92.601, 62.125) [open: tool: ...]
      fail drop/VSS: 2.5051 % (at most 1.5), 17.5 mV at u_slice_0 (92.601, 309.915) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2196 s
    PASS  drc          3 of 3 items passed, 3694 s
    SIGNOFF OPEN hrs_top (not signed off): 28 passed; open: ir

Setup is +24.0 ps at SS, hold +18.3 ps (func) and +9.0 ps (shift) at FF,
power 663.6 mW. The spread analysis reads 0.90% and 0.92%. The steps
ended::

    ir-spread: passed
    physical: FAILED, exit status 2
    scan-checks: passed
    flat-timing: passed
    clock-figures: passed

``physical`` fails on the slice's listed utilization (55.61%). Its loop
still stopped there before the top's report, which was then written by
``make hrs_top-physical`` in the same clone (``PHYSICAL PASS: 9 checks``:
hold buffers 5.17% of the top's own cell area and 3.25% overall, SLVT
9.88% overall, chains of 680 to 698 flops, drop 1.34% and 1.35% with the
slice's). Each step now runs with ``-k`` (commit 589e163).

The mutant check caught 24 and 98 with the checks of f9c1a97 and left 94.
The hand copy of 94 had forced the count of slot 1, while the sign-off's
netlist forces slot 2 (the count's bits 5:3). A check in ``multi`` written
after R68 (commit 254b2fb) fails on that netlist with 94 selected (endpoint
30 left its slot while output 0 was stopped) and passes without it; it has
not run inside a sign-off run.

7. Release bars (R69, R70)
==========================

R69 applied the release bars to the slice at f9c1a97, beside R67's first
sign-off attempt, and ended ``SIGNOFF PASS`` with 29 checks, the record
check among them (19 of 19 figures as in ``runs/signoff.csv``), and
mutants 30 of 30 and 19 of 20. No later commit changes a slice input.

R70 applied the release bars to the top R67 at be32a44 in a second clone
whose build folder was linked from the first. The slice's sign-off folder
had been moved out of it, so the top's run took the slices' power from
their Liberty views alone::

    note: the power of hrs_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1759 s
      note: nothing fails under the pending row hrs_top:ir:drop/VDD in signoff 1.6d: remove the row if its fault is mended

Its drop read 0.90% and 0.91% on that estimate, against R68's 2.84% and
2.51% with the slices' powers. Every check that had ended passed, mutants
28 of 30 with the same survivors as R68. The run was stopped during DRC,
so it has no verdict, and no valid release-bar run of the top was made;
the session had no time left for another.

8. DRC windows
==============

On the slice, R66 and the seeds 2, 9, 15 and 21 to 30 found no marker.
``scripts/drc_coverage.py --write`` lists the windows that they checked in
``runs/drc_windows_slice.csv``:

=======  =============  ================
Runs     New windows    Windows checked
=======  =============  ================
R66      40             40 of 198
s2       19             59
s9, s15  16, 9          84
s21-s30  0 to 10 a run  115 (58.1%)
=======  =============  ================

The seeds 3 to 8, 10 to 14 and 16 to 20 were stopped when the machine's
memory ran short beside R68. The seeds of release 1.2 (129 windows) ran
on the same layout, but their folders were lost with the machine. No seed
was run on the top R67: each takes about two hours and 8 GB, and cannot
run beside a top sign-off.

9. CI
=====

``.ci/run`` in a clean clone of 589e163, with only ``PATH`` and an empty
``HOME``, ended ``10 passed, 0 failed`` in 15.9 minutes on 8 threads, with
no other run on the machine. A CI run of f9c1a97 beside R65's first
sign-off attempt also ended ``10 passed, 0 failed`` (18.8 minutes); the
kernel stopped that sign-off run for memory.
