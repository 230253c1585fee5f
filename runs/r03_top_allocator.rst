===================================
R03, R05-R07 Top allocator timing
===================================

1. Failure
==========

The first top placement (R03, on an abstract of the planned slice outline)
missed setup by 54.6 ps, all in the allocator. The path began at a slice's
``alloc_count`` pin (157 ps after the clock), crossed about 140 ps of spine
wire and then about 19 levels of the two arbitration stages to the grant
register.

2. Fixes tried
==============

**Request register (R05).** The allocator registers the queue reports as
they arrive, as the plan allows. Three grants are then in flight, so the
report became 3 bits a queue (saturating at 7) to keep one grant a cycle on
a single deep queue, and first-flit latency became 12 cycles. Registering the
raw counts gave -429 ps, because the placer puts each source's first stage
next to its slice's pins and the loop crossed the spine three times. The
final form registers two "count above grants in flight" bits a queue and
crosses the spine once a cycle: -26.5 ps on the abstract.

**Real slice views (R06).** With the placed slice's views the same RTL gave
-84.6 ps (TNS -955.5 ps), at the eight ``grant_valid`` flops and two
``output_open`` copies. The slice's real pin timing and the 175 um slice
width move the far sources about 290 um from the spine center. Layout was
first driven with scan left free, which let 608 ps of unbuffered
``scan_en`` inside each slice view set the repair targets (-284 ps); scan
is now held off in layout as the func mode holds it.

**Allocator fence (R07).** All allocator cells were held in a 160 um wide
region in the middle of the spine, so that the spine crossing would fall on
the request register's input. The allocator closed, but the crossbar's AND-OR
cells were pushed west of the region and its slice-to-slice paths lost
446 ps. The fence was removed.

3. Next
=======

The allocator gets a register between its two stages, so that the spine
crossing and the second stage have a cycle of their own. First-flit latency
then becomes 13 cycles, the specification's limit.
