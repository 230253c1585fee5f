=======================
Morpeth-HRS layout runs
=======================

1. Runs
=======

Each row is one run of the flow at one level. Setup and hold are figures at
SS (setup) and FF (hold) with 5% OCV from the func-mode constraints: placed
figures leave out the scan placeholder paths that exist only until the
chains are stitched (see each record), route rows are the flow's own after
routed repair on extracted parasitics, and sign-off rows are the sign-off
command's own. Overflow counts global-route tracks over capacity where it
was read (n/a where not), and DRC the router's count for route rows and the
sign-off markers for sign-off rows.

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
R13    hrs_top    route         0.0         0.0          +7.8           334       0         first H-tree, rule as taper
R14    hrs_top    route         -17.5       -4,510       +9.4           n/a       0         0.16 um trunks
R15    hrs_top    route         -0.5        -0.5         +9.4           n/a       0         partial sign-off, see record
R16    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         R12 layout, bench assertion
R17    hrs_top    route         -10.3       -10.3        +8.7           n/a       0         scan hop buffers
R18    hrs_top    route         -0.0        0.0          +9.3           n/a       0         readmission RTL change
R19    hrs_top    route         -10.7       -10.7        +7.0           n/a       0         denser power grid
R20    hrs_top    route         +9.1        0.0          +9.0           n/a       0         scan inputs false in func
R21    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R20, stopped for R22
R22    hrs_top    route         +1.1        0.0          +10.2          n/a       0         rst_n hold kept in layout
R23    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         R12 layout, after RTL freeze
R24    hrs_top    sign-off      +13.0       0.0          +10.3          n/a       0         7,982 (R22), FAIL on ir
R25    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         R12 layout, signoff 1.6d, PASS
R26    hrs_top    route         +2.4        0.0          +10.4          n/a       0         M6 pairs at the spine's edges
R27    hrs_top    sign-off      +13.1       0.0          +10.0          n/a       0         7,939 (R26), OPEN on ir (tool)
R28    hrs_top    route         +1.5        0.0          +11.1          n/a       0         R26 with M5 every 5.4 um, trial
R29    hrs_top    route         +1.8        0.0          +9.2           n/a       0         branch matched to flat mean
R30    hrs_top    route         +11.2       0.0          +10.1          n/a       0         staggered sweep slots (D9)
R31    hrs_top    route         +7.0        0.0          +8.6           n/a       0         D20, routed setup margin 5 ps
R32    hrs_slice  route         -1.8        -11.4        -24.8          n/a       n/a       boundary loads, trial, not taken
R33    hrs_top    route         +7.1        0.0          +8.2           n/a       0         branch aimed 16 ps early
R34    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         R12 layout, current bench, PASS
R35    hrs_top    sign-off      +13.0       0.0          +7.9           n/a       0         7,776 (R33), OPEN on ir
R36    hrs_top    route         +7.9        0.0          +9.8           n/a       0         R33 with M5 every 5.4 um, trial
R37    hrs_top    route         +5.3        0.0          +9.8           n/a       0         M5 every 5.4 um, final swap
R38    hrs_slice  sign-off      +2.1        0.0          +1.1           0         0         R12, release run, PASS
R39    hrs_top    sign-off      +13.6       0.0          +9.6           n/a       0         R37, release, FAIL on ir (tool)
R40    hrs_slice  route         +1.1        0.0          +0.9           n/a       0         D18/D19/D21 RTL, boundary model
R41    hrs_top    route         +6.3        0.0          +9.5           n/a       0         R37's flow on slice R40
R42    hrs_slice  sign-off      +1.1        0.0          +0.9           0         0         R40, clean clone 86a7f71, PASS
R43    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R41, FAIL on ir, stopped in DRC
R44    hrs_slice  sign-off      +1.1        0.0          +0.9           0         0         R40, clean clone 889a026, PASS
R45    hrs_top    sign-off      +10.1       0.0          +9.0           n/a       0         R41, OPEN on ir (tool rows)
R46    hrs_slice  route         +0.9        0.0          -2.0           n/a       0         1.1 RTL, pin-buffer model
R47    hrs_top    global route  n/a         n/a          n/a            62,600    n/a       pin buffers, one row; six depths
R48    hrs_slice  route         -4.6        n/a          -5.3           n/a       0         1.2 RTL (marker count)
R49    hrs_top    route         +6.0        0.0          +9.1           n/a       0         on the second slice trial
R50    hrs_slice  route         +4.6        0.0          -0.7 (SS)      n/a       0         clean clone 08ecb17
R51    hrs_top    route         n/a         n/a          n/a            n/a       n/a       on R50, not timed
R52    hrs_slice  sign-off      +4.6        0.0          -0.7 (SS)      0         0         R50, FAIL on one input's hold
R53    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R51, stopped after R52
R54    hrs_slice  route         +4.6        0.0          +0.8           n/a       0         clean clone 10ec2a9, 21,526 cells
R55    hrs_top    route         -151.4      -195,360     +9.8           n/a       n/a       pin buffers fixed, sign-off stopped
R56    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         R54, PASS (28 checks)
R57    hrs_top    route         -8.1        n/a          +7.5           n/a       0         a520487, output buffers resizable
R58    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         R54, release bars, PASS (29)
R59    hrs_top    sign-off      -8.1        -9.2         +9.8           n/a       n/a       R57, DRC not ended at commit
R60    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         R54 rebuilt (414cb87), PASS (28)
R61    hrs_top    sign-off      +6.4        0.0          +7.5           n/a       n/a       414cb87, slew 461 ps, stopped
R62    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         R54 rebuilt (26c125e), PASS (28)
R63    hrs_top    route         +25.7       0.0          +10.7          n/a       0         26c125e, 18 pin delay cells
R64    hrs_top    sign-off      +35.8       0.0          +10.5          0         0         R63, OPEN on drop tool rows
R65    hrs_top    route         +32.3       0.0          +10.7          n/a       0         8f76388, flat rst_n -65.4 ps
R66    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         0cfc385, PASS (28)
R67    hrs_top    route         +16.3       0.0          +9.1           n/a       0         edd5936, flat timing passes
R68    hrs_top    sign-off      +24.0       0.0          +9.0           0         0         R67, OPEN on drop tool rows
R69    hrs_slice  sign-off      +4.6        0.0          +0.8           0         0         release bars f9c1a97, PASS (29)
R70    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       release bars, invalid, stopped
R71    both       route         n/a         n/a          n/a            n/a       0         7b4b227 rebuilt, equal to R54/R67
R72    hrs_top    route         -101.2      n/a          +8.6           10,497    0         df1f2b3 (D28)
R73    hrs_top    route         n/a         n/a          n/a            n/a       n/a       placed slice views, stopped
R74    both       route         +32.1       0.0          +9.8           3,467     0         b662e9c, full reroute
R75    hrs_top    route         -123.1      n/a          +8.9           3,333     0         5c521fb (D30)
R76    hrs_top    route         +24.6       0.0          +9.8           n/a       0         bc00932, second repair
R76a   hrs_top    route         -107.0      n/a          +8.7           n/a       0         bc00932 without reroute
R77    hrs_top    route         +10.7       0.0          +9.6           n/a       0         f010588, scan_en constraints
R78    hrs_slice  sign-off      +2.4        0.0          +1.0           0         0         R74 at f010588, gatesim FAIL
R79    both       sign-off      n/a         n/a          n/a            n/a       n/a       clean clone f010588, stopped
R80    both       route         +10.7       0.0          +9.6           n/a       0         clean clone ab81515
R81    hrs_slice  sign-off      +2.4        0.0          +1.0           0         0         R80, PASS (28)
R82    hrs_top    sign-off      +2.6        0.0          +9.5           0         0         R80, OPEN on drop tool rows
R83    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R80, drop alone, 2.81%/2.48%
R84    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R80, DRC seed 2, cut off
R85    both       route         +10.7       0.0          +9.6           n/a       0         clean clone 676fa6c, equal R80
R86    hrs_slice  sign-off      +2.4        0.0          +1.0           0         0         R85, release bars, PASS (29)
R87    hrs_top    sign-off      n/a         n/a          n/a            n/a       n/a       R85, release bars, cut off
R88    both       route         +10.7       0.0          +9.6           n/a       0         clean clone 1da5fc3, equal R80
R89    hrs_slice  sign-off      +2.4        0.0          +1.0           0         0         R88, release bars, PASS (28)
R90    hrs_slice  sign-off      n/a         n/a          n/a            n/a       n/a       R89 with lock, stopped
R91    hrs_top    sign-off      +2.6        0.0          +9.5           0         0         R88, release bars, FAIL on ir
R92    hrs_top    sign-off      n/a         n/a          n/a            n/a       0         R88, DRC seed 2
R93    hrs_slice  sign-off      +2.4        0.0          +1.0           0         0         R88, release bars, PASS (29)
R94    hrs_top    sign-off      n/a         n/a          n/a            n/a       0         R88, DRC seed 3
R95    hrs_top    sign-off      n/a         n/a          n/a            n/a       0         R88, DRC seed 4
=====  =========  ============  ==========  ===========  =============  ========  ========  ==========================

2. Pictures
===========

``hrs_slice_place.png`` shows the placed slice of R04 and
``hrs_top_place.png`` the placed top of R08, each drawn from the run's DEF
by ``scripts/layout_picture.tcl``. The layout viewer's image writer fails
on this machine from R33 on, so the pictures of the layouts of release 1.1
are drawn with klayout. ``hrs_slice_routed.png`` (slice R80, M4 green, M5
gold, M6 blue; R88 is the same database) and ``hrs_top_routed.png`` (top
R80, M4 to M7, M7 red, the
slices as outlines) come from the GDS by ``scripts/gds_picture.py``, and
``hrs_top_htree.png`` from R80's DEF by ``scripts/clock_picture.py``, with
only the clock nets' wiring on M6 (blue) and M7 (red) over the slice
outlines: the trunk from the north pin, the H-tree along the spine's centre
line with its four column runs to the taps, the upper levels of the top's
own branch, and ``apb_pclk`` from the west edge. The commands are::

    $PYTHON_EXE scripts/gds_picture.py build/hrs_top/final/hrs_top.gds runs/hrs_top_routed.png \
        --width 1000 --layers 40/0:#2e8b57 50/0:#d4a017 60/0:#1f5fbf 70/0:#c0392b
    $PYTHON_EXE scripts/gds_picture.py build/hrs_slice/final/hrs_slice.gds runs/hrs_slice_routed.png \
        --width 1000 --layers 40/0:#2e8b57 50/0:#d4a017 60/0:#1f5fbf
    $PYTHON_EXE scripts/clock_picture.py build/hrs_top/final/hrs_top.def runs/hrs_top_htree.png \
        --width 1200 --slice-size 175.131 109.862

3. Records
==========

The records below give the cause and fix of each run that decided
something: ``r01_num_tc.rst`` (R01), ``r02_slice_inputs.rst`` (R02, R04),
``r03_top_allocator.rst`` (R03, R05 to R08), ``r04_slice_signoff.rst``
(R09 to R12), ``r05_top_layout.rst`` (R13 to R24),
``r06_spine_grid.rst`` (R25 to R28), ``r07_clock_reference.rst`` (R29
to R36), ``r08_release.rst`` (R37 to R39), ``r09_release_1_1.rst``
(R40 to R45), ``r10_release_1_2.rst`` (R46 to R59) and
``r11_release_1_2_1.rst`` (R60 to R70), ``r12_release_1_3.rst`` (R71 to
R82) and ``r13_release_1_3_1.rst`` (R83 to R95). ``signoff.csv`` holds the main
figures of R81 (slice) and R82 (top), written by the sign-off command's
``--record``. ``drc_windows_slice.csv`` lists the slice's DRC windows that
sampled runs checked, written by ``scripts/drc_coverage.py --write``.
