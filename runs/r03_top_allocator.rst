===================================
R03, R05-R08 Top allocator timing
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

3. Pipelined allocator (R08)
============================

A register between the two stages now holds each source's offer, so the
first stage runs beside its slice's pins and the spine crossing with the
second stage has the next cycle. The exact transmit-credit check moved to
the second stage; the first stage keeps a hint that can be one grant late.
With four grants in flight the request register holds "count above the two
older grants by at least 1, 2 and 3". First-flit latency is 13 cycles, the
specification's limit, and all twelve bench runs pass.

The comparison below is read from the func-mode report of each run.

================================  ===============  ============================
Figure                            R06              R08
================================  ===============  ============================
Setup WNS, SS                     -84.6 ps         0.0 ps
Setup TNS, SS                     -955.5 ps        0.0 ps
Worst real path                   grant_valid      readmit_pending, +27.8 ps
Hold WNS, FF                      +3.4 ps          -3.0 ps
Synthesized cells, registers      25,604, 3,010    27,966, 3,538
================================  ===============  ============================

The 0.0 ps endpoints are the lock-up latches, which meet by borrowing. The
hold miss of R08 is on the APB holding registers (``hold_addr``,
``hold_write``, ``hold_wdata``) with ideal clocks, before any clock tree or
hold repair. The allocator costs 528 more flops than R06.
