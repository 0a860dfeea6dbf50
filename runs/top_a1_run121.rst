.. ----------------------------------------------------------------------
.. top_a1_run121.rst
.. The A1 ECO on top run 121, without and with a bounded set of slower
.. masters for hold
.. ----------------------------------------------------------------------

==================================================================
A1 top on run 121, and hold by at most 30 swaps (runs 123 and 124)
==================================================================

Top run 121 (runs/top_sdc_rebuild.rst) is the A0 top of record, laid out
at the reset ports' bound of commit 1ea8e5b; the A1 top of record until
these runs was run 118, made on top run 113. Run 123 is the A1 ECO on run
121 with the A1 scripts of commit ea66176 (those that made run 118); run
124 repeats its second round with at most 30 slower masters for hold
(commit 3b68f36). The slice and the A1 slice are runs 107 and 108, whose
databases are unchanged.

1 First round (both runs)
=========================

Run 123 is ``make top-a1-gds FLOW_THREADS=8`` in a worktree of commit
ea66176 whose build folder holds runs 107, 108 and 121; the A0 stages'
stamps held, so it made the A1 stages alone.

The first round started from run 121's final stage (setup -96.6 ps at SS,
hold with A1's 10 ps -8.0 ps at FF, 279 nets over 180 ps and 5 over 250
ps). ``size_slow_drivers`` resized 274 drivers (run 118: 272) and 120 nets
were split (run 118: 99); the resizer's hold repair added 118 cells (run
118: 81) and ``mend_hold`` left 40 endpoints for want of setup slack (run
118: 3), all of them lookup inputs into the windows' port registers, with
18.7 to 28.7 ps of setup at SS. 512 cells were new or resized and 1,019
nets routed again (run 118: 452 and 899), with 151 bins over 70% blocked.
Its global route reported 737 congested edges, 732 of them in the west
strip's crowded box at x below 40 um and y 200 to 290 um (run 118: 243,
all there).

The detailed route used its twenty passes (2 h 15 min; run 118: 37
minutes) and left 152 markers, all in the west strip's crowded box (x 0
to 40 um, y 200 to 300 um), where run 121's own route had held one worker
for most of its passes. From its tenth pass on, a pass took 5 to 15
minutes, most of it a single worker in that box. The route-fix stage routed the 77 nets
that the markers name again from their guides; its first pass left 3,399
markers, and its tenth and last pass left 464 (120 shorts, 210
end-of-line keep-outs), all in the box, more than it started from. The second round starts
from that database.

2 Second round (runs 123 and 124)
=================================

Run 124 is the same command in a worktree of commit 3b68f36 (the A1
scripts of commit ea66176 with the second round's swaps) whose build
folder holds runs 107, 108 and 121 and copies of run 123's first round;
the first round's stamps held, so it made the second round on.

Both second rounds read the first round's routes with the flow's own
extraction (setup -65.5 ps at SS, hold with A1's 10 ps -3.6 ps at FF, 49
nets over 180 ps and 3 over 250 ps, worst 268.2 ps at ``wire18128/A``)
and split 88 nets; 164 bins over 70% were blocked. The resizer's hold
repair added no cell, and ``mend_hold`` left 27 endpoints for want of
setup slack, so that run 123's repairs end at -3.6 ps at FF with 13
endpoints under A1's margin. In run 124, ``swap_hold_master`` then made
its 30 swaps with scan_en low, worst endpoint first: 20 port buffers
(BUFx2) to HB1xp67, 8 of the port-hold delay cells one size up and 2
SLVT hold buffers to LVT, all on lookup inputs into the windows' port
registers, each keeping at least 5.2 ps of setup at SS. The worst FF hold
came to -0.1 ps at one endpoint (``u_dispatch.u_window_1.port_key_q[183]``),
and 36 endpoints stayed under the 3 ps margin. 88 cells were new or
resized and 176 nets routed again in run 123, 118 and 236 in run 124.

The detailed routes of both second rounds converged as slowly as the
first round's. Run 124's used its twenty passes (2 h 5 min) and went from
7,255 markers after its first pass to 251 after its last, all in the box
(150 end-of-line keep-outs, 33 shorts); its route-fix stage left 4,620
markers after its first pass and was stopped in its second. Run 123's
went from 6,816 markers after its first pass to 368 after its
seventeenth, 1,498 after its eighteenth and 678 after its nineteenth, and
was stopped in its twentieth. Neither run reached its final stage, so neither has
final figures, change counts or a sign-off.

Cause, as far as read: the first round of run 123 made more new cells
than run 118's (120 nets split against 99, 118 hold cells against 81), on
a top whose own route had held one worker in the same box for most of its
passes, and its global route reported three times run 118's congested
edges in the box. The route-fix stage, which routes the
marked nets again from their guides, made the box worse (152 to 464
markers), and the second round started from those markers. Where the new
cells of the first round stand in the box, and whether fewer splits there
(a larger driver instead) would route, was not read.

3 Sign-off
==========

No sign-off was run on runs 123 and 124, since neither reached its final
stage. The A1 top of record stays run 118 (runs/top_a1_sizing.rst), the
A1 ECO on top run 113, with its sign-off at commit 1ea8e5b: OPEN with 26
checks passed (setup -97.7 ps at SS, A1 hold -2.1 ps at FF at ten lookup
inputs, 14 pins over 180 ps at SS). Commit fcdb687 takes the swaps out of
the second round again, so that the A1 scripts are those that made run
118; flow/common/hold_swap.tcl keeps the bound and the worst-first order.

A run of power and ir alone on slice run 107 at commit ea66176
(``signoff run signoff/fsc_slice.toml --only power,ir``) stops on the
locked tag SRAM figure in the same words as before.

4 Flat timing of A1
===================

scripts/flat_sta.py was run by hand on the final netlists and SPEF of
runs 108 and 118 (the A1 slice and the A1 top of record), with constraints/a1/fsc_top_a1.sdc given as its ``--case`` file,
which it reads after the top's SDC; the make target has no A1 variant. It
fails: setup -97.7 ps at SS in func and capture (A0's pick path), hold
with A1's 10 ps -10.5 ps at SS and -18.1 ps at FF in func and capture,
-21.3 ps at SS and -26.6 ps at FF in shift.
