==================================
R09-R12 Routed slice and sign-off
==================================

1. Runs
=======

The slice was taken from placement through scan stitching (64 chains of 74
to 76 flops, each ending in its lock-up latch), a ``scan_en`` buffer tree,
the clock tree with the SRAM clock pins hung on their own buffers, global and
detailed routing, repair on the routed database, fill and GDS. The whole
sign-off run then judged it (R09), and again after the fixes below (R10).

2. R09 failures and fixes
=========================

R09 failed slack, gatesim, structure, mutants and record:

* ``setup/func/SS``: -12.4 ps on 139 input paths (``ctl_slot_*``,
  ``xbar_rx_data``, ``mac_rx_*``), while the outputs held only +6.4 ps. After
  25 ps of uncertainty, 5% variation on the slice's 150 ps of insertion delay
  and 25 to 42 ps of scan-flop setup, a 120 ps input budget leaves too
  little for the port buffer and wire. The split became 140 ps in, 150 ps
  out; the top keeps about 510 ps, and its placed crossbar paths had more.
* ``gatesim``: 0 of 24. The table-done assertion of the sequencer fired at
  the first edge, because the assertion guards were registered reset copies
  that a random start can set high. The guards now include the slice's
  ``rst_n`` pin or the top's synchronized reset, and the bench lets both
  resets fall before the first edge.
* ``structure``: the four sideband epoch bits that ingress overwrites were
  unread inputs; they are listed with that reason.
* ``record``: no figures yet; R10 was run with ``--record``.

3. R10 result
=============

The lines below are from R10's summary.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 353 s
           fail output_setup/func/SS: -0.005264 ns (at least 0),
           g_lockup[44].u_lockup.u_cell/Q to scan_out[44]; 10 of 770 endpoints miss
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1129 s
   OPEN  mutants      1 of 2 items passed, 1220 s
   SIGNOFF FAIL hrs_slice (not signed off): 25 passed; failed: slack; open: mutants

The comparison below gives the main figures of both runs.

==================================  ============  ============
Figure                              R09           R10
==================================  ============  ============
Setup WNS, func, SS                 -12.4 ps      -5.3 ps
Failing setup endpoints             139           10 (scan_out)
Hold WNS, FF                        -1.25 ps      +1.1 ps
Router and sign-off DRC             0 and 0       0 and 0
Hold buffers, share of cell area    6.6%          8.1%
Clock skew, latency at SS           18, 150 ps    15.8, 152.5 ps
Power, static IR drop               74.6 mW       74.6 mW, 0.44%
==================================  ============  ============

The remaining miss is the func-mode output timing of ten ``scan_out`` ports,
which leave their lock-up latches after the falling edge; it stands in
``signoff/pending`` with the mutant score. The IR drop rests on typical-only
SRAM power and is an estimate.

4. Top on the routed slice views (R11)
======================================

The top was placed again on the routed slice's views. Leaving out nothing
but the lock-up latches themselves, func setup at SS is 0.0 ps and the worst
real path has +51 ps. The scan hops between slices are now real paths, since
the slices are stitched; in func mode they miss by 25.8 ps at SS, a
half-cycle path from one slice's lock-up latch to the next slice's first scan
flop that only shift mode uses. Hold at FF is -3.0 ps on the APB holding
registers before any clock tree.

5. Scan output hold buffers (R12)
=================================

In R10 the routed repair had put a hold buffer or delay cell in front of
each ``scan_out``, and the ten failing ports lost 0.4 to 5.3 ps of setup to
it, although their hold slack at FF was at least 11.4 ps. After the repair,
``flow/hrs_slice/scan_out_flavor.tcl`` Vt-swaps each such cell to the
low-Vt cell of the same outline (60 cells), so no wire moves. The lines
below are from R12's summary.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  gatesim      24 of 24 items passed, 1233 s
   OPEN  mutants      1 of 2 items passed, 1342 s
   SIGNOFF OPEN hrs_slice (not signed off): 26 passed; open: mutants

Setup at SS went from -5.3 ps to +2.1 ps and hold at FF stays +1.1 ps. The
slice is not signed off only because the mutant score is 25 of 30 against
26; the survivors and the argument for each stand in ``signoff/pending``.
The fix runs inside the routed-repair hook, before fill, not as an ECO on
the final database.
