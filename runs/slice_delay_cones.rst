.. ----------------------------------------------------------------------
.. slice_delay_cones.rst
.. Runs 100 to 102: the SRAM-side cones mapped for delay, the hold
.. repairs' setup uncertainty and the ECO's delay-cell trim
.. ----------------------------------------------------------------------

==========================================================
Slice delay cones and delay-cell trim (runs 100 to 102)
==========================================================

Runs 100 and 101 are slice builds in build folders of their own (``make
slice-gds slice-views``, FLOW_THREADS=6, beside the release run), from the
flow of commit fbeac7b (run 100) and commit 28bcfae (run 101, with run
100's synthesis, floorplan, placement and tree stage held by ``make -o``).
Run 102 is the A1 ECO on run 101. The figures are at SS unless marked, and
the data SRAMs' timing rests on their typical-only views, so every figure
here that crosses an SRAM pin is an estimate.

1 What run 86 showed
====================

Run 86's worst path (-118.7 ps) starts at the second data SRAM's read-data
bit 0 and passes an XNOR2 and seven OR4 and OR5 cells, each with a fanout
of one, before the key-match NOR: the 300-bit key compare was mapped as a
chain, with the SRAM's first bit at its far end. The same chain stands in
the synthesized netlist, with the same cell names, at every ABC delay
target tried from 889 down to 200 ps (cell area 7,298.8 to 7,301.8 um^2):
ABC sees the SRAM's outputs arrive at time zero, where they arrive 240 ps
after the clock at SS, and recovers the cone for area against the worst
path of the whole design.

The same path's first net (the read data to the XNOR) is routed over 222
um for pins about 60 um apart: 9.5 kOhm, 42 fF and 238 ps of wire. The
detour is already in the global route's guides (65 um beyond the pins). A
full global route of run 86's repaired database, in place of the stage's
last incremental one, left 196 nets with guides more than 20 um beyond
their pins against 183, and a timing-driven one (-critical_nets_percentage
10) 178, each with a different set of nets; the detours follow the
congestion at the data SRAMs' pin edges and were not pursued further here.

The classes of the 323 endpoints that miss setup at SS on run 86's final
database are: 155 from ``fill_data`` into ``fill_out_data`` (-25.4 ps), 68
from the forwarded key registers to their output ports (-36.4 ps), 25 from
the data SRAMs' read data (-118.7 ps), 17 from ``thru_fetch_bucket_in``
(-40.2 ps), and a tail of input and output paths and SRAM inputs. On the
worst input and output paths, HB delay cells put in for hold stand in
series (``fwd1_handle[7]``: a BUFx4 and an HB4xp67 of 102.8 ps, with 44.0
ps of hold slack behind them).

2 The hold repairs' setup uncertainty
=====================================

The route stage and the ECO give the SRAMs' and the port registers' clock
pins 10 ps more hold uncertainty while they repair hold. A clock
uncertainty set on pins replaces the clock's own there, for setup as for
hold: with the hold figure alone on the pins, 54 of the 323 failing
endpoints of run 86's final database read as failing, the other 269 as
passing. Commit 28bcfae sets the SDC's 27 ps of setup uncertainty on the
pins with the hold figure and stops when a corner's total negative setup
slack moves (``make check-pin-uncertainty`` runs the guard on the final
slice and its case in tests/cases, where the total moves from -3,705.3 to
-1,918.9 ps and the guard stops). In run 101 the route stage's hold repair
put in the same 1,484 and 54 buffers as in run 100, so the route stage's
repair did not act on the missing figure.

3 Delay-cell trim
=================

The ECO then steps each HB delay cell on a path that misses setup down the
HB ladder (HB4 to HB1), keeping a step only if the worst hold slack through
the cell, at either corner, stays at the ECO's margin and its setup slack
improves (flow/common/hold_trim.tcl). On run 86's final database, with the
ECO's hold uncertainty on the port and SRAM clock pins, it trimmed 56 of 223
such cells in 147 steps (5 s): total negative setup slack from -6,796.9 to
-5,833.2 ps, worst hold unchanged at both corners. Worst paths after the
trim, on the same parasitics: ``fwd1_handle[7]`` -72.2 to -13.4 ps,
``fwd0_key[13]`` -36.4 to +29.0 ps, ``fill_out_data[203]`` -25.4 to -4.1
ps; ``thru_fetch_bucket[0]`` (-40.2 ps) has no delay cell, and misses by
its register's clock, 59 ps ahead of the reference register.

4 Synthesis with delay cones
============================

Commit fbeac7b maps the cones of the key compare, the tag compare and the
writer (whose row parity ends at the data SRAMs' write data) on their own
before the rest, with a delay target of 100 ps (flow/common/synth.tcl,
SYNTH_DELAY_CONES in flow/slice.mk). On the synthesized netlist, with ideal
clocks and no wires, the worst slack from the SRAMs' outputs rose from
114.2 to 182.7 ps and into their inputs from 146.4 to 250.8 ps; cell area
rose from 7,298.8 to 7,399.5 um^2 (1.4%) and the cell count from 19,134 to
21,338. Mapping the request queue and the message cones the same way as
well took 3.8% of area and made the queue's count the worst path (58.4
ps), so those stay with the rest.

.. table:: Runs 86, 100 and 101 by step, func mode (setup / hold, ps)

   ============================  =================  =================  =================
   Step                          Run 86             Run 100            Run 101
   ============================  =================  =================  =================
   Tree stage                    -7.9 / -42.9       -4.4 / -71.0       (run 100's)
   Last global route, repaired   -143.6 / -33.6     -157.3 / -53.3     -157.3 / -53.3
   Extracted routes              -125.5 / -36.5     -142.0 / -64.2     -142.0 / -64.2
   After the ECO's repairs       -125.5 / -10.3     -79.7 / -12.5      -79.7 / -12.5
   Final stage, SS               -118.7 / -10.4     -79.5 / -12.0      -80.8 / -11.8
   Final stage, FF               +27.2 / -13.4      -1.2 / -15.6       -0.8 / -15.6
   Final total setup slack       -6,797             -4,882             -3,705
   Final endpoints under zero    323                333                259
   ============================  =================  =================  =================

Run 100's extracted routes start worse than run 86's, and its ECO's net
split (120 nets) takes the worst path from -142.0 to -79.7 ps. Run 101's
ECO trimmed 73 of the 79 delay cells on failing paths in 151 steps; its
worst path is the writer's row parity into the third data SRAM's write
data (``wd_in[127]``), whose capture clock at the SRAM arrives 110 ps ahead
of the launch register's.

5 Sign-off of run 101
=====================

Run 101's sign-off (``signoff run signoff/fsc_slice.toml -j 6`` in its
build folder) is FAIL with 23 checks passed, LVS, DRC, routing, grid,
electrical, bench, coverage, mutants and equivalence among them. It fails
on record alone, because the main figures moved (setup, cell area 4,741
against 4,613 um^2, synthesis cells 21,331 against 19,127, wire length
394,942 against 383,397 um); a run of those checks with ``--record``
renews them in runs/signoff.csv. Open are power and ir (the locked tag
SRAM figure, refused in the same words), slack and clocks:

.. table:: Open items of run 101 beside the release run's slice (run 86 again)

   =========================  ===================================  ===================================
   Item                       Run 101                              Release slice (run 103 = run 86)
   =========================  ===================================  ===================================
   Setup, SS                  -80.8 ps, 188 of 11,697, 2.693 ns    -118.7 ps, 251 of 11,677, 6.014 ns
   Output setup, SS           -49.2 ps, 66 of 1,091                -69.6 ps, 79 of 1,091
   Setup, TT                  -26.4 ps, 6 endpoints                -4.9 ps, 2 endpoints
   Hold, SS                   -14.7 ps, 134 endpoints              -9.8 ps, 6 endpoints
   Hold, FF                   -19.3 ps, 196 endpoints              -8.2 ps, 31 endpoints
   Port skew, SS              65.5 ps, 351 of 3,568 over           48.6 ps, 2 of 3,566 over
   =========================  ===================================  ===================================

Setup improves at SS by 37.9 ps and in total by more than half, but hold
and port skew are worse. Their cause is the tree built on run 100's
placement: every clock-gated group arrives 10 to 20 ps later than in run
86 (the request queue's entries from 353 ps against 335 ps, the message
bodies' p95 at 416 to 421 ps against 402 to 407 ps), so the mean moves
up and the queue's entry registers stand up to 65.5 ps from it
(``u_queue.entry_key[1091]_reg`` at 409.1 ps against a mean of 343.6 ps).
The worst hold path is ``scan_in[5]`` into the first register of a chain
in a message body, clocked 55 ps after the reference register at FF; the
ECO's port-hold repair left 206 endpoints for want of setup slack. The
tree of the gated groups is the next item at this level.

6 A1 on run 101 (run 102)
=========================

Run 102 is ``make slice-a1-gds slice-a1-views`` on run 101, with run
101's final files held, from the flow of commit 34b61ce. It added 163 cells
(0.53% of run 101's 30,833 standard cells; ``make slice-a1-changes``
passes, and its damaged case fails), 157 of them hold buffers in its
first round and 3 more in its second. Both rounds left about 190 endpoints
for want of setup slack (195 and 184).

.. table:: Run 102 against run 89, final stage, func mode, with A1's 10 ps of hold uncertainty

   ==========  ==================  ==================
   Corner      Run 89 (on run 86)  Run 102 (on 101)
   ==========  ==================  ==================
   SS setup    -119.2 ps           -80.8 ps
   SS hold     -14.7 ps            -16.9 ps
   FF setup    +27.2 ps            -0.9 ps
   FF hold     -18.4 ps            -20.6 ps
   ==========  ==================  ==================

Run 102 was not signed off. The own checks on run 101 (scan shift, cell mix,
the slice's drop, the pin-uncertainty guard) pass: 6 chains of 897 and 898
flops flush, hold buffers 3.6% of cell area, SLVT 3.9% of cells,
utilization 52.5%, drop 0.421% on both rails.
