.. ----------------------------------------------------------------------
.. top_a1_sizing.rst
.. The A1 top with drivers sized before splits and a second round, and
.. the reset bound counted from its pin
.. ----------------------------------------------------------------------

==========================================================================
A1 top: drivers sized first and a second round (runs 117 and 118)
==========================================================================

Run 116 (runs/top_reset_placement.rst, section 4), the A1 ECO on top run
113, left 145 router markers in the west strip's crowded box after its
route-fix stage, and its sign-off failed routing, LVS and DRC there. These
runs change the A1 top's ECO only. The slice, the A1 slice and the A0 top
are those of runs 107, 108 and 113, whose databases the build folder holds
unchanged, and each run below is ``make top-a1-gds FLOW_THREADS=8`` in the
main build folder, which made the A1 stages alone.

1 Cause
=======

The first round splits every net whose extracted transition on A0's
routes exceeds A1's 180 ps less 5% (171 ps): on run 113 those are 371
nets, each with a new buffer halfway between driver and loads. 53 of the
371 buffers (BUFx6f and BUFx8) went into request register 1's block in the
west strip (x 19 to 25 um, y 233 to 287 um), on the nets from the request
register's inverters to slices 0 and 2 and on the result collector's entry
nets. 30 of the 4.32 um bins there are over 70% full of standing cells,
and the ECO blocked only the 8 over 85% while it legalized. The ECO's
global route overflowed there (164 of its vertical congestion reports at
x 20 to 30 um, y 220 to 240 um), and its detailed route did not converge.

Of the 371 nets, read on run 113's sign-off extraction at SS, many had a
weak driver whose own output made most of the load's transition: 14 of the
box's nets were driven by a BUFx2 with about 150 to 190 ps at its output and 171
to 216 ps at its loads, and the others by BUFx4 and BUFx5 cells, by
INVx4 cells of the request register, or by BUFx12 repeaters of long wires.

2 Drivers sized first, bins over 70% blocked (run 117)
======================================================

Commit 33c50d7 adds ``size_slow_drivers`` (eco/a1_sizing.tcl) ahead of the
splits: each slow net whose driver is an LVT or RVT buffer or inverter
tries up to six larger sizes of the same kind, timed on A0's extraction
(the net keeps its wire), and a size is kept when the net's loads and the
loads of the net in front of the driver stay within 171 ps. The parasitics
are estimated and A0's extraction read again before any buffer goes in,
since a resized cell left them stale (EST-0104 at the next insert_buffer
on a first start, which stopped in its first minute). The bins blocked
during legalization are those over 70% (``::eco_full_bin_limit``,
eco/a1_top.tcl).

Run 117 resized 272 drivers (among them 23 BUFx2 to BUFx4, 19 INVx4 to
INVx5, 17 BUFx5 to BUFx6f and 11 INVx4 to INVx6) and split the 99 nets left
(run 116: 371); its hold repairs added 81 cells (79 HB cells and 2
buffers), and 150 bins were blocked. 452 cells were new or resized and 899
nets routed again. The detailed route (twenty passes bounded, 37 minutes)
went from 18,971 markers after its first pass to 3 after its last, all at
(24.0, 237.2) um in the box, and the route-fix stage (18 minutes) ended
with none. The final stage gives setup -96.5 ps at SS (run 116: -96.8 ps)
and A1 hold -0.6 ps at FF with A1's 10 ps, but transitions came out worse
than run 116's: 145 pins over 170 ps at SS, 14 over 250 ps, worst 273.9 ps,
against run 116's 66, 6 and 287.1 ps. On the final extraction 42 nets
stood over 180 ps, most of them nets whose driver had been resized and
whose wire the route had laid again at a new length (a BUFx12 repeater
resized to BUFx16f, judged at 171 ps on A0's wire, at 273.9 ps), and the
east strip's fill data nets into slice 7.

3 Second round on the first round's routes (run 118)
====================================================

The same commit adds a second round (eco/a1_top_round2.tcl, stages
``eco2`` and ``route_fix2`` of flow/a1.mk, ahead of the final stage): the
first round's clean routes are extracted again in a session of their own,
the nets still over 171 ps are split with no resizing, since a split
halves the wire that a route may lengthen, and hold is repaired as in the
first round.

Run 118 split 70 nets (14 BUFx4, 40 BUFx6f, 16 BUFx8). Its hold repairs
found no violation within their 1 ps margin, and ``mend_hold`` left three
lookup inputs into ``u_dispatch.u_window_0.port_key_q`` alone, whose
setup slack (19.8 to 23.0 ps) is below the 30 ps that a delay cell costs.
70 cells and 140 nets were routed again: the detailed route (17 passes,
35 minutes) went from 5,051 markers to none, and the route-fix stage had
nothing to do. The final stage gives setup -97.7 ps at SS (348
endpoints), A1 hold -0.5 ps at FF, 40 pins over 170 ps at SS, none over
250 ps, worst 243.1 ps at ``place13925/A``, a repeater of
``req1_key[1]`` between request register 1's block and slice 0. ``make
top-a1-changes`` counts 250 cells added and 272 resized, 1.66% of the A0
standard cells (run 116: 1.40%), no kept cell changed. ``make
check-cell-mix-a1`` gives hold and delay cells of 6.0% (2,439 resizer
hold, 545 port hold and 338 clock-tree delay cells) and SLVT 4.6% for the
A1 top, and 4.4% and 3.9% for the A1 slice (run 108).

.. table:: A1 top runs on run 113, final stage at SS (hold at FF with A1's 10 ps)

   ==========================  ============  ============  ============
   Figure                      Run 116       Run 117       Run 118
   ==========================  ============  ============  ============
   Cells added / resized       440 / 0       180 / 272     250 / 272
   Router markers, last pass   38            3             0
   After the route fix         145           0             0
   Setup                       -96.8 ps      -96.5 ps      -97.7 ps
   A1 hold at FF               -1.1 ps       -0.6 ps       -0.5 ps
   Pins over 170 ps            66            145           40
   Pins over 250 ps            6             14            0
   Worst transition            287.1 ps      273.9 ps      243.1 ps
   ==========================  ============  ============  ============

4 The reset bound from its pin
==============================

The SDC bounds the spread of ``rst_n`` and ``presetn`` to the reset
synchronizers by one core period with the clock latency ignored, as the
integration notes state (section 4). Their input delays counted from the
registers' mean clock arrival (``at_mean_arrival``), so the path started
at that arrival (653.6 ps at SS on run 113) and the bound left about
229 ps from the pin: run 113 missed it by 53.0 ps at SS, 410 um from the
pin through seven repeaters (281 ps at sign-off). Commit 1ea8e5b gives both ports
their delay from the clock's source instead, so the bound is the reset's
own spread from its pin. On run 113, a run of the sdc, constrained,
exceptions and slack checks alone at that SDC passes sdc (33 items),
constrained (26) and exceptions (3), and recovery meets by 606.7 ps at SS
from ``rst_n`` into ``u_port_reset_sync.second_stage_n_reg``; the slack
check stays open on setup and hold only.

The databases of runs 113, 117 and 118 were made with the SDC before this
change; the flow's stages stamp the SDC, so ``make`` at a later commit
lays the top out again from synthesis.

5 Sign-off
==========

``signoff run signoff/fsc_top.toml -j 6`` on run 113 at the new SDC
(before it was committed, in a worktree of commit f05c344 with that SDC
and the renewed fsc_top:slack row) is OPEN with 25 checks passed, record
among them: slack (setup -99.6 ps at SS, hold -0.6 ps at FF), electrical
(8 pins over 250 ps at SS), levels and the DRC 'tool:' row are open, each
under its row. Run 113's sign-off at the old SDC had failed on record
alone and had recovery open.

``signoff run signoff/fsc_top_a1.toml -j 8 --record`` on run 118 at
commit 1ea8e5b is OPEN with 26 checks passed: routing (6 items), LVS, the
clocks, frozen, the grid, power, ir and the goals (change share 1.66%)
among them, and record not applicable, since the run wrote its 23 figures
to runs/signoff.csv, the first full record of the A1 top's figures. Open,
each under its row of signoff/pending: slack (setup -97.7 ps at SS, A0's
pick path; hold with A1's 10 ps -2.1 ps at FF at 10 lookup inputs into
``u_dispatch.u_window_0.port_key_q``), electrical (14 pins over 180 ps at
SS, 13 at TT and 10 at FF, worst 243.1 ps at ``place13925/A``), levels
(the A1 slice's own run is OPEN) and the DRC 'tool:' row (758 M4.W.3
markers, all inside the SRAMs' outlines by ``make check-top-drc-a1``,
whose damaged case fails). The rows of routing, LVS, the two DRC spacing
rules and record that run 116 needed were removed before the run.

``make own-checks`` on runs 107 and 113 at commit 1ea8e5b repeats the
figures of runs/top_reset_placement.rst (section 5): the scan chains
flush, four-state passes, the hold and delay cells are 4.2% of the slice
and 5.9% of the top, and flat timing fails with setup -99.6 ps at SS and
hold -21.9 ps at FF in shift; the reset paths are not among its misses.
``make check-cell-mix-a1`` gives 4.4% for the A1 slice and 6.0% for the A1
top (run 118). ``make handoff HANDOFF_REVISION=a1`` and ``make handoff``
wrote the views of run 118 and run 113 again; each SDC read back in a
fresh session gives the final stage's slack at SS in func (A1 top -97.71
and +20.03 ps, top -99.58 and +19.93 ps), and the damaged SDC cases fail.


6 The top's global stage at the new SDC, and a later request clock (runs 119 and 120)
=====================================================================================

Run 119 is ``make top-global FLOW_THREADS=4`` in a worktree of commit
1ea8e5b from run 113's synthesis, whose cts.tcl also held the trial code
below, inactive without ``TOP_REQUEST_SKEW``. Its tree stage ends at
-24.5 ps (run 113: -24.5 ps) and its global stage at -50.8 ps of setup at
SS and -2,720 ps in all, hold -1.3 ps at FF (run 113: -87.0 ps, -2,598 ps
and -1.2 ps): the reset paths left the worst list, whose head is now the
core reset synchronizer into slice 6's reset register (-50.8 ps) and the
pick into the request registers (-32.3 ps). Run 120 is the same with two
BUFx4 delay cells ahead of each of the request stage's 32 clock gates
(``TOP_REQUEST_SKEW=2``, not committed): its tree stage ends at -13.2 ps
(-91.2 ps in all), but its global stage at -60.2 ps (-4,740 ps in all,
the register block's response gate enable at worst) with the pick at
-25.7 ps, so the later request clock is not taken. Neither run was routed.
