.. ----------------------------------------------------------------------
.. top_reset_placement.rst
.. The top after the reset mends: status copy, port reset synchronizer,
.. output buffers and the rst_n pin
.. ----------------------------------------------------------------------

==========================================================================
Top: placement after the reset mends (runs 113 to 115)
==========================================================================

Run 109 (runs/release_1_0_fourth.rst) laid the top out on the reset mends
of commit 3c0167f and ended at -214.4 ps of setup at SS, with the port
reset synchronizer 65.6 ps from the port registers' mean clock arrival and
34 outputs behind the new reset gates without a buffer. These runs take
the three causes in turn. All of them are on slice run 107's views (the
fourth release run's slice, run 101's figures), in build folders of their
own under /var/cache, started from copies of the fourth release run's
slice, A1 slice and top synthesis stages, whose content stamps are
unchanged, so that only the top's stages from the floorplan (run 115) or
the placement (run 113) on were made again. Synthesis gave the same
netlist (md5 49e3f16d...) each time.

1 Status copy, port reset synchronizer and output buffers (run 113)
===================================================================

Run 113 is ``make top-gds FLOW_THREADS=8`` at commit 8d75912, which makes
three changes to the top's placement:

* The register block's status copy ``sweep_done_registers_q`` is packed
  beside the value register in the south strip at (160.9, 13.0) um and
  held there through global placement, as the port registers are, and
  released for legalization (flow/top/units.tcl). Run 109 put it in the
  west strip at (22.0, 233.6) um.
* The two flops of ``u_port_reset_sync`` are packed among the lookup
  registers at the mean height of the four lookup handshake pins, at
  (6.0, 275.9) and (8.9, 275.9) um (run 109: in the column channel at
  (150.8, 253.8) um on the channel's own clock root).
* Each output port whose driver is neither a register, a block, a buffer
  nor an inverter gets a BUFx2 before placement
  (flow/top/output_buffers.tcl), which ``move_port_buffers`` then puts
  beside its pin: the 32 ``apb_prdata`` bits and ``apb_pslverr`` behind
  the APB reset gate and the six handshake outputs behind the port reset
  gate, 39 in all. A first attempt also buffered the 122 outputs that
  leave a register's QN through an inverter, which the electrical check
  passes; it was stopped after its placement and is not counted as a run.

.. table:: Run 113 against run 109, func mode at SS

   ========================  ==============  ==============
   Stage                     Run 109         Run 113
   ========================  ==============  ==============
   global placement          -81.6 ps        -34.2 ps
   legal placement           -3.9 ps         +4.2 ps
   tree stage, end           -123.9 ps       -24.5 ps
   global stage, round 1     -138.8 ps       -142.5 ps
   global stage, round 2     -221.6 ps       -121.9 ps
   global stage, round 3     -215.1 ps       -87.0 ps
   global stage TNS          -73,072 ps      -2,598 ps
   last global overflow      1,524           785
   ========================  ==============  ==============

The status copy's paths left the worst list: the worst path of the global
stage was now ``rst_n`` into ``u_port_reset_sync.second_stage_n_reg``
(-87.0 ps, then -76.2 ps into the first stage and -47.2 ps into the core
reset synchronizer), and the worst register path -56.9 ps. The SDC bounds
the spread of ``rst_n`` by one period from the mean register arrival
(constraints/fsc_top.sdc, Asynchronous resets), which leaves about 190 ps
at SS, and the pin placer had put ``rst_n`` at the middle of the south
edge, 410 um from the synchronizer: its path took 289 ps through seven
repeaters.

The route (55 minutes) ended with no marker, so the route-fix stage had
nothing to do. The final stage gives setup -99.6 ps at SS (321 endpoints,
-10,160 ps in all), hold -0.8 ps at FF, 8 pins over 250 ps (worst 339.4 ps
at ``wire26498/A``), and the port registers within 18.4 ps of the top
flops' mean at SS (0 of 1,376 over 44.45 ps). Its worst path is the
dispatcher's pick from pipe 0's slice bits into pipe 1's request register
(``u_dispatch.port0_slice[0]_reg`` into ``req1_key[280]_reg``): 875 ps of
data through a buffer tree to 304 loads, launched 97 ps after the capture
clock (55 ps after reconvergence pessimism); the same class was at
-35.1 ps at the end of the global stage.

2 Hold-cell trim on the global routes (run 114)
===============================================

Run 109's global stage lost 38 ns of total slack to the hold repairs of
its first round, which put up to four HB4 cells (80 to 112 ps each at SS)
on a host fill input. Run 114 repeats run 113's global stage from run
113's tree stage with the slice ECO's delay-cell trim
(flow/common/hold_trim.tcl) called before the hold repair of each round,
at 6 threads in a folder of its own (not committed). The trim stepped down
104 cells in the first round, 32 in the second and none in the third.

.. table:: Global stage with and without the trim, func mode at SS

   ========  ===================  ===================  ===================
   Run       Round 1              Round 2              Round 3
   ========  ===================  ===================  ===================
   113       -142.5 / -6,130 ps   -121.9 / -5,243 ps   -87.0 / -2,598 ps
   114       -166.5 / -4,442 ps   -93.9 / -2,297 ps    -88.0 / -2,554 ps
   ========  ===================  ===================  ===================

The third round ends within a picosecond and 44 ps of total slack of run
113 (hold -0.7 ps at FF against -1.2 ps, overflow 898 against 785), so the
trim gains nothing at the end of the stage and is not in the flow.

3 rst_n at the west end of the south edge (run 115)
===================================================

Run 115 is ``make top-gds FLOW_THREADS=6`` in a worktree with the flow of
commit 76c80cd, which places ``rst_n`` fixed on M5 12 um from the south
edge's west corner (flow/top/floorplan.tcl), below both core-domain
synchronizers in the west strip.

It gives -33.2 ps after global placement, +4.6 ps after legalization and
-22.3 ps at the end of the tree stage. Its global stage (924 s) ends at
-45.4 ps of setup at SS (-3,396 ps in all) with hold -3.6 ps at FF, the
port registers within 20.6 ps of the top flops' mean, and an overflow of
906 on its last global route (run 113: 785). The reset paths left the
worst list: its worst paths are the result collector's
(``u_collect.g_buffer[3].u_buffer.g_entry[2].pipe_q_reg`` into
``u_collect.g_pipe[1].u_arbiter.upper_q[7]_reg``, -45.4 ps) and the
dispatcher's pick (-44.8 ps).

Its detailed route ran at 6 threads beside run 113's and then beside the
A1 ECO and the sign-off, at the lowest priority from 04:10 on. After 77
minutes it still held 198 markers in its seventeenth pass, whose passes
then took nearly six minutes each, where run 113's route had ended clean
after 55 minutes at 8 threads. The A1 ECO, the sign-offs and the hand-off
views were therefore started on run 113, and commit 1f843d2 takes the pin
back out of the flow, so that the flow in the tree is the one that built
them.

The route then took all thirty passes (122 minutes) and ended with 15
markers, which the route-fix stage (33 minutes, at the lowest priority)
cleared. The final stage gives setup -92.3 ps at SS (349 endpoints,
-10,964 ps in all) on the same pick path as run 113
(``u_dispatch.port0_slice[0]_reg`` into ``req1_key[301]_reg``), hold
-23.2 ps at FF and -10.1 ps at SS, 7 pins over 250 ps, and the port
registers within 17.0 ps of the mean at SS. The pin takes the reset path
off the worst list, and the flow's final report does not list it; but
hold is 22 ps worse at FF than run 113's, so run 115 is not taken further.
Both runs lose some 55 ps on the pick path between the global stage and
the routed database, where its launch register's clock arrives later and
its capture register's earlier than on the global routes.

4 A1 top on run 113 (run 116)
=============================

Run 116 is ``make top-a1-gds FLOW_THREADS=8`` at commit 1f843d2 on run
113 and the A1 slice of run 108, started at 04:10. Its repairs added 440
cells and routed 880 nets again (``make top-a1-changes``: 1.40% of the A0
standard cells, no kept cell changed; run 98 on run 88: 491 and 1.56%).
Its own estimate after the repairs: setup -99.4 ps at SS, A1 hold -1.3 ps
at FF. The ECO stage took 68 minutes, most of them in its detailed route,
which is bounded to twenty passes and left 38 markers, all in the west strip's crowded box between request
register 1's block and the window's inverters (x 20 to 24 um, y 237 to 287
um), where runs 90 and 97 to 99 left theirs. The route-fix stage routed
their 27 nets again in its ten passes (25 minutes) and ended with 145
markers in the same box (66 end-of-line keep-outs, 47 shorts, 12
end-of-line spacings, 11 metal spacings, 7 cut spacings, 2 cut shorts). The
final stage gives setup -96.8 ps at SS (289 endpoints, -9,624 ps), A1 hold
-1.1 ps at FF with A1's 10 ps, and 6 pins over 250 ps (287.1 ps), 66 over
170 ps. Hold and delay cells are 5.9% of the standard-cell area (2,427
resizer hold, 545 port hold and 338 clock-tree delay cells; the ECO's own
``mend_hold`` added none) and SLVT 4.5% (``make check-cell-mix-a1``).

A second pass of the route-fix script on the route-fix stage's output (its
145 markers on 73 nets, at most twenty passes, in a scratch folder outside
the build) went from 2,738 markers in its first pass to 309 in its eighth
and was stopped there, so routing the box's nets again does not converge.

5 Sign-off, own checks and hand-off
===================================

The slice and the A1 slice are those of runs 107 and 108, whose databases
the build folder holds unchanged, so their sign-offs (OPEN with 25 and 26
checks passed, runs/release_1_0_fourth.rst) stand; a run of power and ir
alone on run 107 at commit 8d75912 was refused on the locked tag SRAM
figure in the same words as before.

``signoff run signoff/fsc_top.toml -j 6`` on run 113 (04:11 to 05:24)
FAILS with 25 checks passed, on record alone: setup (-99.6 ps against
-57.8 ps), power (15.8 mW against 16.4 mW) and the excepted endpoints
(3,188 against 5,054) moved. ``signoff run signoff/fsc_top.toml --only
exceptions,power,slack --record`` wrote them to runs/signoff.csv. Passed
are among others clocks (port registers within 18.4 ps of the mean at
SS, clock transition 55.7 ps at TT), routing, LVS, the grid, crossings,
power and ir (1.49% on VDD and 1.39% on VSS, without the slices' power).
Open, each under a row of signoff/pending: slack (setup -99.6 ps at SS in
func and capture, recovery -53.0 ps at SS from ``rst_n`` into
``u_port_reset_sync.second_stage_n_reg``, hold -0.6 ps at FF at
``lk0_req_key[85]``; TT setup +71.8 ps), electrical (8 pins over 250 ps at
SS, 3 at TT and FF; the port buffer item passes), levels (the slice's own
run is OPEN) and the DRC 'tool:' row (758 M4.W.3 markers). A run of the
layout and timing checks alone on run 113 before it had shown the clocks
row of run 109 to be obsolete, and the row was removed.

``signoff run signoff/fsc_top_a1.toml -j 6`` on run 116 (05:55 to 07:05)
FAILS with 24 checks passed, clocks, the grid, frozen, power and ir (1.49%
on VDD and 1.39% on VSS without the slices' power) among them. Routing
fails on the 145 markers of the crowded box, LVS on the 13 shorts among
them, and DRC on 6 M4.S.2 markers and one V4 spacing marker there, beside
the 758 M4.W.3 markers of the 'tool:' row; the rows for these were written
while the run went on, after it had read the list. Open are slack (setup
-96.8 ps at SS, recovery -53.6 ps, A1 hold -2.0 ps at FF at five lookup
inputs), electrical (36 pins over 180 ps at SS, 287.1 ps at
``u_slice_2/req1_key[260]``), levels (the A1 slice's run is OPEN) and
record (20 figures never recorded, and setup -96.8 ps against run 98's
-62.0 ps).

``make own-checks`` on runs 107 and 113: the slice's 6 and the top's 56
scan chains flush, four-state passes (8 control outputs known at 400 core
and 36 APB edges after reset), the hold and delay cells are 4.2% of the
slice and 5.9% of the top, SLVT 3.9% and 4.6%, the channels and the
slice's drop (0.421% on both rails) pass, and each damaged case fails.
Flat timing fails: setup -99.6 ps at SS in func and capture (the top's
pick path), hold -6.1 ps at SS and -13.7 ps at FF in func and capture, and
-16.2 ps at SS and -21.9 ps at FF in shift (``scan_in[6]`` into
``u_slice_1/fwd1_hash[3]_reg``, inside the slice). ``make
check-cell-mix-a1`` gives 4.4% for the A1 slice (run 108) and 5.9% for the
A1 top (run 116).

``make handoff`` and ``make handoff HANDOFF_REVISION=a1`` wrote the
hand-off views of runs 107 and 113 and of runs 108 and 116; each SDC, read
back in a fresh session, gives the final stage's slack at SS in func
(slice setup -80.80 ps and hold -14.72 ps, top -99.58 and +19.93 ps; A1
slice -80.81 and -19.74 ps, A1 top -96.82 and +17.37 ps), and the damaged
SDC cases fail as they must.
