=======================================
R02, R04 Slice input paths at placement
=======================================

1. Failure
==========

The first placement of the slice (R02, ``NUM_TC`` 2) missed setup by
110.9 ps at SS. Almost every failing endpoint began at an input pin:

============================================  ========  ===============================
Path                                          Slack     Cause
============================================  ========  ===============================
``mac_rx_valid`` to the credit counter        -111 ps   4 to 6 gates after the pin
``ctl_tbl_valid`` to the table op registers   -16 ps    pin is the load enable of 18 flops
``mac_rx_valid`` to the receive clock gate    -15 ps    pin drives a clock-gate enable
``ctl_sweep_start`` to the sweep counter      -14 ps    pin drives the counter's clear
free counts to the credit counter             -15 ps    23 levels in one cycle
============================================  ========  ===============================

A scan flop needs 25 to 42 ps of setup at SS. After the 25 ps of
uncertainty, about 50 ps of the 120 ps input budget is left for the port
buffer and logic, so an input can pass one gate at most before its flop.

2. Fix
======

Every ``ctl_`` input and ``mac_rx_valid`` now enter a flop at the pin. The
MAC and crossbar receive registers run without a clock gate, since their
enables would come straight from pins. The credit margin (free cells outside
the fullest bank, less unwritten flits and outstanding credits) is registered
a cycle early, and the credit issued in that cycle is subtracted, so that
the rule is never optimistic. ``NUM_TC`` went to 4 in the same change (R01).

3. Result
=========

The comparison below is from ``3_place_timing.rpt`` of each run.

==================================  ============  ============
Figure                              R02           R04
==================================  ============  ============
Setup WNS, SS                       -110.9 ps     0.0 ps
Setup TNS, SS                       -885.7 ps     0.0 ps
Hold WNS, FF                        +7.1 ps       +1.7 ps
Placed utilization                  54.1%         57.7%
==================================  ============  ============

The 64 ``scan_out`` endpoints (-272.7 ps) are set apart in both runs. Until
the chains are stitched each lock-up latch takes ``scan_in`` and borrows into
``scan_out``, a path that the stitched slice does not have. The 0.0 ps
endpoints of R04 are the same latches' inputs, which meet by borrowing. Hold
was not repaired; the clock tree is not built.
