===============================
R01 Slice size against NUM_TC
===============================

1. Run
======

The slice was synthesized at SS with every unit at full size, once for each
value of ``NUM_TC`` allowed by the specification, from a copy of the RTL with
only ``hrs_pkg.sv`` changed. Counts include the seven memories and the 64
lock-up latches, and area includes 7,488 um2 of memories.

=======  ======  =========  ==========
NUM_TC   Cells   Registers  Area (um2)
=======  ======  =========  ==========
1        12,497  3,487      9,131
2        14,027  3,906      9,396
3        16,422  4,325      9,710
4        18,580  4,741      10,001
=======  ======  =========  ==========

2. Decision
===========

``NUM_TC`` is 4, the value whose count comes nearest the planned 22,000
cells. After the input-register changes of R04 the slice synthesizes to
18,911 cells (4,810 registers, 10,041 um2), which is still 14% under the
plan. Nothing was added to reach the planned size. The placed slice holds
23,867 instances with taps, port buffers and repair.
