.. ----------------------------------------------------------------------
.. top_sdc_rebuild.rst
.. The top laid out again at the reset ports' bound, and the A1 top's hold
.. mended by slower masters
.. ----------------------------------------------------------------------

===============================================================================
Top at the reset ports' bound, and A1 hold by slower masters (runs 121 and 122)
===============================================================================

The databases of top run 113 and of its A1 ECO, run 118, were made before
commit 1ea8e5b, whose SDC counts the reset ports' input delays from the
clocks' source; every top stage stamps the SDC, so ``make`` at that commit
or later lays the top out again from synthesis. Run 118's sign-off left A1
hold 2.1 ps short at FF at ten lookup inputs whose setup slack could not
take a delay cell. Run 121 is the top laid out again; run 122 is the A1 ECO
with a new hold step, which the flow does not keep. The slice and the A1
slice are runs 107 and 108,
whose databases are unchanged.

1 The top from synthesis (run 121)
==================================

Run 121 is ``make top-gds FLOW_THREADS=8`` in a worktree of commit 8036234
(the flow and constraints of commit 1ea8e5b) with a build folder of its own
that holds copies of slice runs 107 and 108. Every stage up to the global
stage gives run 119's figures exactly (run 119 ran at 4 threads): the tree
stage ends at -24.5 ps of setup at SS and the global stage at -50.8 ps
(-2,720 ps in all), hold -1.3 ps at FF, and its last global route leaves
an overflow of 803 (run 113: 785).

The detailed route was slower than run 113's (55 minutes to no marker):
26,509 markers after its first pass against 22,792, and from its
fifteenth pass on a single worker held it on about 150 markers for some
seven minutes a pass. It used all thirty passes (150 minutes) and left 17
markers; the route-fix stage routed their 12 nets again in ten passes
(45 minutes) and ended with none. ``make check-top-drc`` finds all 758
M4.W.3 markers of the sign-off below inside the SRAMs' outlines. The final stage gives setup -96.6 ps at
SS at 396 endpoints (-11,075 ps in all; run 113: -99.6 ps, 321 and
-10,160 ps), again the dispatcher's pick, here from
``u_dispatch.port0_slice[1]_reg`` into ``req1_key[286]_reg``; hold -3.0 ps
at FF at lookup inputs into the windows' port registers
(``lk1_req_key[188]``; run 113: -0.8 ps); 5 pins over 250 ps at SS,
worst 380.0 ps at the repeater ``wire26549/A`` (run 113: 8 and 339.4 ps),
and three at slice 7's ``fill_data`` and repeaters before them. The port
registers stand within 18.4 ps of the top flops' mean at SS.

2 Hold by slower masters (run 122)
==================================

Of the ten lookup inputs that run 118's sign-off left under A1's hold
margin (to -2.1 ps at FF), the flow saw -0.5 ps at worst, and each had
15.5 to 29.5 ps of setup at SS, below the 30 ps that ``mend_hold``
allows a delay cell and keeps 5 ps above. The worst, ``lk0_req_key[91]``
into ``u_dispatch.u_window_0.port_key_q[91]_reg``, passes an HB4xp67, the
port buffer (BUFx2) and an HB3xp67; its launch reference comes 66 ps before
the capture clock at FF.

Commit 83c4179 adds ``swap_hold_master`` (flow/common/hold_swap.tcl),
which both A1 top rounds then called after ``mend_hold``, mode by mode
(commit eeb0ef2 takes the calls out again, section 3): for each
endpoint within 3 ps of hold (the 1 ps margin and 2 ps for the gap between
the flow and sign-off seen above) it tries a slower master for each
buffer, inverter and delay cell on the worst min path (BUFx2 to HB1xp67,
HBn to HB(n+1), SLVT to LVT), undoes each trial, and keeps the one that
reaches the margin with the most setup slack through the cell, never less
than 5 ps. Tried on run 118's final database in the flow's own session, it
made 51 swaps in 5 s, brought the ten inputs to +3.4 ps or more with at
least 6.2 ps of setup left, and left the worst slacks as they were (setup
-97.7 ps at SS, hold +2.4 ps at FF).

Run 122 is ``make top-a1-gds FLOW_THREADS=8`` on run 113 in a worktree of
commit 33c50d7 with commit 83c4179's changes to the A1 scripts applied, so
that run 113's stamps hold (that commit's SDC is the one run 113 was made
with); its build folder holds copies of runs 107, 108 and 113. The A1 ECO
on run 121 has not been made.

The first round resized the same 272 drivers and split the same 99 nets
as run 118; its hold repairs added the same 81 cells, and
``swap_hold_master`` then made 148 swaps in three rounds with scan_en low
(none with it high) and left 7 endpoints under 3 ps. 584 cells were new or
resized (run 117: 452) and 1,108 nets routed again; the route ended with
none after fifteen passes (the stage took 39 minutes), and the route fix
had nothing to do.
The second round split 68 nets and made 2 swaps; its route ended with
none after twelve passes (44 minutes for the stage). The final stage gives setup -99.5 ps at SS
(400 endpoints; run 118: -97.7 ps), A1 hold +2.6 ps at FF with A1's
10 ps (run 118: -0.5 ps), but 32 pins over 170 ps at SS, 3 over 250 ps,
worst 307.6 ps at ``place14760/A`` (run 118: 40, none and 243.1 ps),
among them request register 1's nets into slices 0 and 2
(``u_slice_0/req1_key[242]`` at 251.3 ps): the first round routed 209
more nets than run 117's, and the second round's extraction judged routes
that had moved again; where the slow nets lie was not read further. ``make top-a1-changes`` counts 248 cells added and
406 resized, 2.08% of the A0 standard cells (limit 3%), no kept cell
changed; ``make check-cell-mix-a1`` gives hold and delay cells of 6.0% and
SLVT 4.2% (run 118: 4.6%), since most swaps took an SLVT buffer to LVT.

.. table:: Top and A1 top, final stage at SS (hold at FF; A1 with its 10 ps)

   ==========================  ============  ============  ============  ============
   Figure                      Run 113 (A0)  Run 121 (A0)  Run 118 (A1)  Run 122 (A1)
   ==========================  ============  ============  ============  ============
   SDC of the layout           before        1ea8e5b       before        before
                               1ea8e5b                     1ea8e5b       1ea8e5b
   Route passes (rounds)       22            30            20 + 17       15 + 12
   Markers after route fix     0             0             0             0
   Setup                       -99.6 ps      -96.6 ps      -97.7 ps      -99.5 ps
   Hold                        -0.8 ps       -3.0 ps       -0.5 ps       +2.6 ps
   Pins over 250 ps            8             5             0             3
   Worst transition            339.4 ps      380.0 ps      243.1 ps      307.6 ps
   Cells changed from A0       --            --            1.66%         2.08%
   ==========================  ============  ============  ============  ============

3 Sign-off
==========

``signoff run signoff/fsc_top.toml -j 7 --record`` on run 121, in its
worktree moved to commit 6f79e2e (whose flow and constraints are commit
1ea8e5b's), is OPEN with 24 checks passed: routing (6 items), LVS, the
clocks (port registers within 44.45 ps of the mean), the grid, power (15.9
mW without the slices' power), ir (1.49% on VDD, 1.42% on VSS, without
it), crossings, sdc, constrained and exceptions among them, and record not
applicable, since the run wrote the top's figures to runs/signoff.csv
(setup, hold, power, cell area, wire length and the counts moved). Open,
each under its row of signoff/pending: slack (setup -96.6 ps at SS, 489
endpoints in func, ``u_dispatch.port0_slice[1]_reg`` into
``req1_key[286]_reg``; hold -1.4 ps at FF at 5 lookup inputs into
``u_dispatch.u_window_1.port_key_q``, in func, capture and shift),
electrical (5 pins over 250 ps at SS, 1 at TT and 1 at FF, worst 380.0 ps
at ``wire26549/A``), levels (the slice's own run is OPEN) and the DRC
'tool:' row (758 M4.W.3 markers). Lock is not applicable in the worktree,
which has no lock folder beside it.

``signoff run signoff/fsc_top_a1.toml -j 7 --record`` on run 122, in a
worktree of commit 6f79e2e with run 122's build folder, is FAIL with 24
checks passed, routing, LVS, the clocks, frozen, the grid, power and ir
(1.50% on VDD and 1.41% on VSS without the slices' power) among them.
Slack passes hold with A1's 10 ps at every corner and mode (run 118: -2.1
ps at FF), and fails only on setup (-99.5 ps at SS, 463 endpoints in
func). It fails goals: the change share that sign-off counts is 3.08%,
over A1's 3% (run 118: 2.24%; the own count gives 2.08% and 1.66%), so
the 150 swaps, most of which gained a fraction of a ps at endpoints that
sign-off did not fail, cost the limit. Electrical (15 pins over 180 ps at
SS, 12 at TT, 11 at FF, worst 307.6 ps), levels and the DRC 'tool:' row
are open; the worktree has no lock folder beside it, so lock is not
applicable there. The figures that run wrote to its worktree's
runs/signoff.csv are not taken. Commit eeb0ef2 takes the swaps out of the
A1 scripts again, which are then those that made run 118; run 118 stays
the A1 top, and a use of the swaps again needs a bound on their number
(for instance, only endpoints that sign-off's margin fails, or a budget
under 3% in all).

``make own-checks`` on runs 107 and 121 (the same worktree): the scan
chains flush (6 slice chains, 56 top chains), four-state passes, the hold
and delay cells are 4.2% of the slice and 5.9% of the top (2,387 resizer
hold, 493 port hold and 338 clock-tree delay cells), SLVT 3.9% and 4.8%,
the channels and the slice's drop (0.421%) pass, and flat timing fails:
setup -96.6 ps at SS in func and capture, hold -5.5 ps at SS and -12.5 ps
at FF in func and capture, -21.1 ps at FF in shift. On run 122, ``make
top-a1-changes`` and ``make check-cell-mix-a1`` (in run 122's worktree)
give 2.08%, hold and delay cells of 6.0% and SLVT 4.2%. ``make handoff`` on runs 107 and 121 wrote the
hand-off views of both levels; each SDC read back in a fresh session gives
the final stage's slack at SS in func (slice -80.80 and -14.72 ps, top
-96.64 and +6.45 ps), and the damaged SDC cases fail.
