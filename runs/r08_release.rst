==================================================
R37-R39 Spine grid at 5.4 um, final swap, release
==================================================

1. Runs
=======

=====  =========  =======================================================  ============  ===========
Run    Level      Change                                                   Setup (ps)    Hold (ps)
=====  =========  =======================================================  ============  ===========
R37    hrs_top    R33 with M5 straps every 5.4 um and a low-Vt swap on      +5.3          +9.8
                  the final extraction
R38    hrs_slice  release run of R12, from a clean checkout                 +2.1          +1.1
R39    hrs_top    release run of R37, from a clean checkout                 +13.6         +9.6
=====  =========  =======================================================  ============  ===========

R37's figures are the final report's, after the swap (setup at SS, hold at
FF); the routed repair before it read +7.9 ps and +9.8 ps. R38 and R39 are
the sign-off command's, from one ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of commit 06e76cc, which rebuilt both layouts first.

2. The spine's east corners (R36, R37)
======================================

2.1 Cause
---------

The spine's rows are fed by M5 pairs that run between the M6 pairs at the
spine's edges (every 12.4 um, none on the centre line, where the H-tree's
trunk runs). With M5 every 10.8 um, the rows at the die's east end, which
have feed points on one side only, read 1.62% (VDD) and 1.61% (VSS) in the
spread analysis of R33 with R35's powers, against 1.5%.

2.2 Fix
-------

The M5 pitch is halved to 5.4 um (``flow/hrs_top/pdn.tcl``). The M5 pairs
take 0.312 um of every 5.4 um of M5. Global routing left 327 tracks over
the adjusted capacity on 319 gcell edges, all with free tracks (R33: 360
on 349), and detailed routing ended with no violation. The
spread analysis of R37 with the same powers (R35's, for the 213,616
instances that both layouts name; the fill and decap cells that were
renamed carry no power, and the other renamed cells are about 43% of the
top's own power) reads:

=====  ===========================  ===========================================  =====================
Rail   R33                          R37                                          At the slices (R37)
=====  ===========================  ===========================================  =====================
VDD    1.62%, east corners          0.59%, 4.1 mV at hold39427 (738.1, 248.7)    0.22% (u_slice_1)
VSS    1.61%, east corners          0.66%, 4.6 mV at a filler (370.4, 184.7)     0.16% (u_slice_0)
=====  ===========================  ===========================================  =====================

The VSS worst moved to the spine's centre, under the trunk, where no M6
pair runs.

3. Setup at the final extraction (R36, R37)
===========================================

R36's routed repair read +7.9 ps of setup at SS on its own extraction,
and its final report read -2.5 ps on one path, from
``u_recovery_seq.ctl_tbl_op[1]`` into ``u_slice_7``: ten buffers on long
M4 and M5 runs, rewired by detailed routing after the repair had judged
them. The slice views and flat timing both gave -2.5 ps. The low-Vt swap
(``flow/hrs_top/route_flavor.tcl``) now also runs on the final wires,
ahead of the final report (``flow/hrs_top/final_flavor.tcl``). It changes
no wire, so the report's own extraction reads the same parasitics. From
R37's final report::

    [INFO FLW-0919] Round 0: 7 cells to low Vt, setup -2.5 -> 5.3 ps, hold 9.8 -> 9.8 ps
    [INFO FLW-0920] After the low-Vt swap (7 cells), slow: setup wns 5.3, hold wns 27.3
    [INFO FLW-0920] After the low-Vt swap (7 cells), fast: setup wns 212.8, hold wns 9.8

Flat timing of R37 with slice R12 (``make flat-timing``), worst slack in ps:

=====  ==========  ==========  ==========  ==========
Mode   Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====  ==========  ==========  ==========  ==========
func   +5.8        +38.9       +247.7      +15.8
shift  +616.3      +20.7       +761.0      +4.1
=====  ==========  ==========  ==========  ==========

The clock figures of R37 (``make clock-figures``) are a tap spread of
2.86 / 2.52 ps, a skew of 31.0 / 41.6 ps over 42,070 registers and an
insertion delay of 416.3 / 286.6 ps (SS / FF). The top's registers arrive
at 401.4 ps on average at SS, the slices' at 406.5 to 409.3 ps.

4. The drop rows
================

The sign-off analysis still ties each slice's current to the middle of
each of its supply straps, so it reads the slices' centre columns. With
the top's own grid now within 1.5% in the spread analysis, both rows in
``signoff/pending`` are ``tool:`` rows, and the spread analysis stands in.
``make physical`` now reads the top's own drop from it
(``--drop-spread``), after checking that the analysis read the same DEF
(its path in the rail logs, its digest in ``def.sha256``). Three fault
cases fail as they should: a drop over the limit (``phys_spread_high``),
another DEF (``phys_spread_other``) and an earlier version of the DEF
(``phys_spread_stale``). On R37 with the powers above, ``make physical``
ends ``PHYSICAL PASS`` with 9 checks, the drop split at 1.03% (VDD) and
1.09% (VSS) of slice and top together, against 2%.

5. Release runs (R38, R39)
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
06e76cc from 03:50 to 06:49 UTC on 8 threads, and exited 2. It rebuilt both
levels from the RTL. The slice's final DEF and the top's came out
byte-identical to R12 and R37 (SHA-256 e02b9e2c... and 59b8efb2...), so the
flows repeat exactly at their pinned thread counts. A first attempt with
``--release --record`` was refused by the command before any check ran
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so R38 and R39 compare their figures with
``runs/signoff.csv`` as R34 and R35 recorded them.

R38, the slice (21 min to its last check)::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R39, the top (2 h 11 min to its last check, DRC)::

    PASS  bench        16 of 16 items passed, 546 s
    PASS  slack        48 of 48 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  lvs          7 of 7 items passed, 2226 s
    FAIL  ir           0 of 2 items passed, 2732 s
            fail drop/VDD: 2.7677 % (at most 1.5), 19.4 mV at u_slice_1 (92.601, 62.125) [open: tool: ...]
            fail drop/VSS: 2.4437 % (at most 1.5), 17.1 mV at u_slice_0 (92.601, 309.915) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 4372 s
    PASS  drc          3 of 3 items passed, 7850 s
            note: the deck ran on 555 of the die's 2775 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL hrs_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run takes no open item, so the two ``tool:`` rows fail R39 where
R35 ended ``OPEN`` on the same rows. Every other check passes. The main
figures of both runs:

=================================  ==================  ==================
Figure                             R38 (slice)         R39 (top)
=================================  ==================  ==================
setup at SS, hold at FF            +2.1, +1.1 ps       +13.6, +9.6 ps
mutants, all and control           28/30, 18/20        28/30, 15/20
power                              74.57 mW            638.9 mW
sign-off drop, VDD / VSS           0.44% / 0.43%       2.77% / 2.44%
DRC violations                     0                   0
=================================  ==================  ==================

The project's scripts in the same run:

=======================  ==================================================================
Script                   Result
=======================  ==================================================================
``make ir-spread``       PASS, 0.72% (VDD, 5.1 mV) and 0.84% (VSS, 5.9 mV) at the spine's
                         centre under the H-tree trunk, 0.22% and 0.16% at the slices'
                         terminals, 638.9 mW
``make physical``        slice PASS (6 checks), top PASS (9 checks), drop split 1.16% and
                         1.27% of 2%
``make scan-checks``     scan flush PASS on both levels (65 chains, 41,569 flops, longest
                         664 at the top), four-state PASS on both
``make flat-timing``     FAIL on the 32 early outputs only (section 3 and row
                         slice-budgets), every other class and check passes
``make clock-figures``   PASS, the figures of section 3
``signoff-verdicts``     FAIL, on R39's verdict
=======================  ==================================================================

With R39's own powers the spread analysis reads 0.72% and 0.84%, against
0.59% and 0.66% with R35's filtered powers (section 2.2), and the worst
points of both rails now lie at the spine's centre, where the H-tree's
trunk runs and no M6 pair is placed. ``make handoff`` in the same clone
then built the package (``build/handoff/contents.txt``, 22 s).

After the release runs, the top's control survivors 94, 95, 103 and 109
got bench checks (a class-1 marker held by one queue of slice 7, the epoch
wrap through outputs 5 and 1 in class 1 with the drop counters read, and a
fair-share run at a slow output 7). Each was seen to fail with its mutation
applied by hand to its instance. Survivor 105 adds reads of a descriptor
memory whose data nothing uses in those cycles, 6 is a lock-up latch's
clock (scan only), and 10 clears a mark that allocation clears again
before any read, so none of them changes an output. These checks are not
in R38 or R39.

6. Not run or unchecked
=======================

- R39 is not signed off: its ``ir`` items are the sign-off analysis's
  centre-column model of the slices (tool rows); the spread analysis that
  stands in for them is the project's own.
- The DRC deck of R39 ran on 555 of the die's 2,775 windows, as the command
  samples them; the other windows were not checked in this run.
- The 32 early slice outputs (row slice-budgets) stay open; no slice
  re-close was made in this release.
- No release run includes the new bench checks; the scores above are
  R39's. The function run of CI at commit c589c61 (mutant check only, not
  a release run) caught 28 of 30 and 19 of 20 in control logic on the top,
  with 6, 10 and 105 surviving.
