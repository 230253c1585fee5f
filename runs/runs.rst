=======================
Morpeth-HRS layout runs
=======================

1. Runs
=======

Each row is one run of the flow at one level. Setup and hold are figures at
SS (setup) and FF (hold) with 5% OCV from the func-mode constraints: placed
figures leave out the scan placeholder paths that exist only until the
chains are stitched (see each record), and sign-off rows are the sign-off
command's own, on extracted parasitics of the routed slice. Overflow counts
global-route edges short of tracks, and DRC the sign-off markers.

=====  =========  ============  ==========  ===========  =============  ========  ========  ==========================
Run    Level      Stage         WNS (ps)    TNS (ps)     Hold WNS (ps)  Overflow  DRC       Area (cells, um2)
=====  =========  ============  ==========  ===========  =============  ========  ========  ==========================
R01    hrs_slice  synthesis     n/a         n/a          n/a            n/a       n/a       1,643 to 2,513 (NUM_TC 1-4)
R02    hrs_slice  placement     -110.9      -885.7       +7.1           n/a       n/a       18,749 cells, NUM_TC 2
R03    hrs_top    placement     -54.6       -12,854      not read       n/a       n/a       21,153 cells, abstract
R04    hrs_slice  placement     0.0         0.0          +1.7           n/a       n/a       3,325 (23,867 instances)
R05    hrs_top    placement     -26.5       -133         none failing   n/a       n/a       3,322 (25,608 cells), abstract
R06    hrs_top    placement     -84.6       -955.5       +3.4           n/a       n/a       real slice views
R07    hrs_top    placement     -446.2      -167,089     +4.3           n/a       n/a       allocator fence, reverted
R08    hrs_top    placement     0.0         0.0          -3.0           n/a       n/a       3,611 (27,966 cells)
R09    hrs_slice  sign-off      -12.4       -253.5       -1.3           0         0         3,660 (routed)
R10    hrs_slice  sign-off      -5.3        -19.8        +1.1           0         0         3,717 (25,873 cells)
R11    hrs_top    placement     0.0         0.0          -3.0           n/a       n/a       routed slice views
R12    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         3,717 (25,873 cells)
=====  =========  ============  ==========  ===========  =============  ========  ========  ==========================

2. Pictures
===========

``hrs_slice_place.png`` shows the placed slice of R04,
``hrs_slice_routed.png`` the routed slice of R10 (R12 differs only in the
Vt of 60 cells) and ``hrs_top_place.png``
the placed top of R08, each drawn from the run's DEF by
``scripts/layout_picture.tcl``.

3. Records
==========

The records below give the cause and fix of each run that decided
something: ``r01_num_tc.rst`` (R01), ``r02_slice_inputs.rst`` (R02, R04),
``r03_top_allocator.rst`` (R03, R05 to R08), ``r04_slice_signoff.rst``
(R09 to R12). ``signoff.csv`` holds the main figures of R12, written by the
sign-off command's ``--record``.
