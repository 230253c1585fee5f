=======================================================
R40-R45 Readmission fixes, slice boundary model, 1.1
=======================================================

1. Runs
=======

=====  =========  =======================================================  ============  ===========
Run    Level      Change                                                   Setup (ps)    Hold (ps)
=====  =========  =======================================================  ============  ===========
R40    hrs_slice  RTL of D18, D19 and D21, closed at the boundary model    +1.1          +0.9
                  of R37's loads, output Vt swaps and scan_out drivers
R41    hrs_top    R37's flow on slice R40                                  +6.3          +9.5
R42    hrs_slice  sign-off of R40 from a clean checkout (86a7f71)          +1.1          +0.9
R43    hrs_top    sign-off of R41 from the same checkout                   n/a           n/a  
R44    hrs_slice  sign-off of R40 from a clean checkout (889a026)          +1.1          +0.9 
R45    hrs_top    sign-off of R41 from the same checkout                   +10.1         +9.0 
=====  =========  =======================================================  ============  ===========

R40's figures are the sign-off command's slack check on the layout, R41's
the final report's after a low-Vt swap of 7 cells on the final extraction
(the routed repair read +7.3 ps and +9.5 ps). R42 to R45 are the sign-off
command's whole runs with ``--record``, each from one ``make signoff`` in a
clean clone, which rebuilt both layouts first. Setup is at SS and hold at
FF.

2. Bench runs on the release 1.0 RTL
====================================

The directed phases for D18, D21 and D19 were written from the
specification and run on the RTL of release 1.0 before any RTL change, in
the bench check of the sign-off command (commit f54a18d)::

    FAIL  bench        13 of 16 items passed, 82 s
      fail run/test=readmit: ... D18: readmission after 3491 cycles with a second slot's
        markers in the first drain and class 1 traffic behind the first markers, limit 3000
      fail run/test=link: ... D21: link fault on port 5, attached to endpoint 13 during the
        wait for a slot, contained endpoint 13 instead of endpoint 5 whose link failed
      fail run/test=multi: ... D19: endpoint 13 not readmitted within 3000 cycles of its
        slot's release while the other slots' endpoints were contained every 22 cycles

D18 reads 3,491 cycles against the cycle model's 3,640, because the class 1
traffic starts up to one ``SLOT`` read after the first markers, so about 940
class 1 cells lie ahead of the second markers rather than 1,000. In D19 the
readmission was not late but lost: the arbiter cleared a waiting admission
whenever it issued another operation in its place (D27). On the current RTL
the three phases pass, D18 at 2,586 cycles and D19 6 cycles over the same
readmission without the repeated containments.

3. Slice boundary model
=======================

3.1 Cause
---------

R32 had closed the slice at the heaviest and lightest loads of each port
group and missed its own sign-off (output setup -7.4 ps, output hold
-14.1 ps). Reading R12 in both timers showed the cause. The router timed
an output's ``-reference_pin`` delay against the early arrival of the
reference for setup and the late one for hold, the sign-off command the
other way round, so every output read 22.6 ps worse at SS and 12.9 ps worse
at FF in the flow. The routed repair therefore chased misses that sign-off
did not see and could not see the ones it did. The outputs' BUFx2 to BUFx6
drivers also spread an output's late and early delay too far apart for a
hold cell to fit (a BUFx3 takes 43 ps at SS on 20 fF).

3.2 Fix
-------

The layout flow converts the output delays to the sign-off reference when
it reads the constraints (a hook under ``tools/hooks``), and reads them
again after the tree, at global route and before routed repair. Every
functional output gets a BUFx12 driver, ``mac_tx_data`` and
``mac_tx_sideband`` a BUFx24. After routed repair, on exact extraction,
``flow/hrs_slice/output_flavor.tcl`` gives the output stages Vt swaps to slower cells
until the router reads 36 ps of hold at FF, where setup allows, gives
endpoints under a 4 ps setup margin Vt swaps to faster cells on their worst path, and
gives a ``scan_out`` whose Vt swaps have run out a BUFx4 in place of its BUFx2,
with its nets routed again. A far SRAM clock pin gets a buffer beside it.
The trial runs on the release 1.0 RTL and then on the new RTL are listed
below, with the sign-off command's slack check.

==========================================  ===========  ===========  ==========================
Trial                                       Setup (ps)   Hold (ps)    Outputs failing
==========================================  ===========  ===========  ==========================
R12 at the new model                        -17.5        -4.0         475 setup, 4 hold
converted output delays                     +0.6         -4.4         242 hold
BUFx12 output drivers                       +1.7         -2.2         49 hold
BUFx24 on the MAC transmit outputs          +4.1         -3.3         5 hold
slower output Vt swaps after routed repair   +4.1         +0.4         none
SRAM clock pin buffer, whole run            +2.1         +1.0         none
new RTL                                     -1.6         -1.1         1 setup, 4 hold
faster Vt swaps under 4 ps of setup          +3.6         -0.5         2 hold
36 ps output hold aim, scan_out drivers     +1.1         +0.9         none (R40)
==========================================  ===========  ===========  ==========================

The first figure of the first row comes from a timing session of its own,
the rest from the sign-off command. The 36 ps aim closes the in-context
floor of 30 ps. Without it, 24 outputs (bits 172, 191 and 240 of
``mac_tx_data`` in every placement) changed 29.3 to 29.8 ps after the clock
at FF in R41's context, while the router read 31.9 to 32.7 ps of hold on
them. The router's slack on the outputs behind the transmit clock gate
reads up to 3 ps above the in-context figure, and 2 to 3 ps below it on
the others.

3.3 Loads of the re-routed top
------------------------------

``make boundary-loads`` on R41 gives loads outside the model, which holds
each bit's loads in R37: 529 of 770 output bits load more than their model
(``mac_tx_data[66]``, 23.6 fF against 9.3 fF) and 37 less. Flat timing of
R41 at the real loads passes every class in all eight placements. A model
with each port family's worst over R37 and R41, tried on the same RTL,
changed the slice layout and missed the slice's own sign-off on
``scan_out``::

    FAIL  slack        33 of 36 items passed, 102 s
      fail output_setup/func/SS: -0.007386 ns (at least 0), g_lockup[51].u_lockup.u_cell/Q
        to scan_out[51]; 23 of 770 endpoints miss, by 0.1194 ns in all
      fail output_hold/func/FF: -0.004328 ns (at least 0), g_lockup[63].u_lockup.u_cell/Q
        to scan_out[63]; 13 of 770 endpoints miss, by 0.0302 ns in all

It was not taken, and the gap stays open as ``slice-boundary-model``.

4. Flat timing of R41
=====================

Flat timing of R41 with R40 (``make flat-timing``), worst slack in ps:

=====  ==========  ==========  ==========  ==========
Mode   Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====  ==========  ==========  ==========  ==========
func   +6.0        +44.6       +250.6      +14.6
shift  +617.0      +17.7       +763.3      +5.1
=====  ==========  ==========  ==========  ==========

The worst scan hop holds by +83.6 ps at FF in shift. Each class of slice
port, without the top's clock variation up to the pin::

    func_slow  PASS  flat/budget_output     0 of 5648 over, worst 131.2 ps at u_slice_4/mac_tx_data[73]
    func_slow  PASS  flat/budget_input      0 of 5120 over, worst 118.2 ps at u_slice_2/mac_rx_data[138]
    func_slow  PASS  flat/budget_reset      0 of 8 over, worst 83.6 ps at u_slice_3/rst_n
    func_fast  PASS  flat/budget_early      0 of 5648 over, worst 33.5 ps at u_slice_2/mac_tx_data[240]
    shift_slow PASS  flat/budget_scan_output 0 of 512 over, worst 164.5 ps at u_slice_0/scan_out[4]
    shift_slow PASS  flat/budget_scan_input 0 of 512 over, worst 98.1 ps at u_slice_0/scan_in[17]

5. Static drop of the top
=========================

Tried again at the start of the session on R37 with ``--only ir``, the
sign-off command read 0.72% (VDD) and 0.84% (VSS), the spread analysis's
figures, and said that nothing failed under the two tool rows. The rows
were removed. R43 then read 2.82% and 2.49% at the slices' centre columns
on R41::

    FAIL  ir           0 of 2 items passed, 1310 s
      fail drop/VDD: 2.8227 % (at most 1.5), 19.8 mV at u_slice_1 (92.601, 62.125)
      fail drop/VSS: 2.4923 % (at most 1.5), 17.4 mV at u_slice_0 (92.601, 309.915)

The retry had run on a new machine with no slice sign-off run in
``build/``, so the slices' power, which the command takes from that run,
was left out, and the worst drop was the top's own at the spine's centre.
The rows were restored (commit 889a026), and R44 and R45 ran with them.

6. Sign-off runs
================

R42 and R43 came from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 86a7f71 (18:04 UTC). R42 ended ``SIGNOFF PASS`` with 28
checks. R43 failed ``ir`` on the removed tool rows, and was stopped in its
DRC check at 19:06, so that the second run's top could have the memory,
with every other check passed. R44 and R45 came from the same command in a
clean clone of commit 889a026, from 18:45 UTC, and their figures are in
``signoff.csv``. Their last lines::

    SIGNOFF PASS hrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hrs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Lines of R45's report::

    PASS  slack        48 of 48 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 1006 s
    OPEN  ir           0 of 2 items passed, 1285 s
      fail drop/VDD: 2.8227 % (at most 1.5), 19.8 mV at u_slice_1 (92.601, 62.125) [open: tool: ...]
      fail drop/VSS: 2.4923 % (at most 1.5), 17.4 mV at u_slice_0 (92.601, 309.915) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3532 s
      note: the deck ran on 555 of the die's 2775 windows; --seed draws others

=================================  ==================  ==================
Figure                             R44 (slice)         R45 (top)
=================================  ==================  ==================
setup slack, SS                    +1.1 ps             +10.1 ps
hold slack, FF                     +0.9 ps             +9.0 ps
mutants caught, all / control      28 of 30, 18 of 20  28 of 30, 19 of 20
synthesized cells                  18,752              29,056
power                              76.06 mW            649.0 mW
static drop, VDD / VSS             0.44% / 0.43%       2.82% / 2.49%
=================================  ==================  ==================

The project's scripts on the same layouts (the layouts of R44 and R45 are
byte for byte those of the project's build): the spread analysis reads
0.75% (VDD) and 0.82% (VSS) with R45's powers, the drop split 1.19% and
1.25% of 2%, hold buffers 2.99% of the slice's cell area, 7.85% of the
top's own and 4.00% of the whole, SLVT 10.96% of all cells, tap spread
1.27 and 1.20 ps, skew 23.2 and 38.2 ps and insertion 418.5 and 284.5 ps
at SS and FF. ``make signoff`` ran them in the clone after R45 and exited 0 at 20:07 UTC.

7. Not run
==========

- No ``--release`` run was made: the figures of ``signoff.csv`` were
  recorded by R44 and R45 themselves.
- The slice was not re-closed at a boundary model that covers R41's loads
  and still passes its own sign-off (section 3.3).
- No run builds D22 or the worst-case sums of the arbiter's bounds.
