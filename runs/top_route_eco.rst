.. ----------------------------------------------------------------------
.. top_route_eco.rst
.. Repair on the top's detailed routes, and the A1 ECOs on runs 86 and 88
.. ----------------------------------------------------------------------

==========================================================================
Top: repair on the detailed routes, and the A1 ECOs (runs 89 to 97)
==========================================================================

These runs were made in the main checkout, on slice run 86 and top runs 87
and 88 (runs/top_rail_feed.rst), at 12 threads unless noted, several of
them side by side. Each run names the make command that made it; where a
stage's inputs had changed since the database it starts from was made,
``make -o`` holds that database, as for run 88.

A1 slice (run 89)
=================

Run 89 is ``make slice-a1-gds slice-a1-views FLOW_THREADS=8`` on run 86
(the rebuild of run 78). It repeats run 79, the A1 ECO on run 78, in every
figure: 203 cells added (0.71% of A0's standard cells, no kept cell
changed, by ``make slice-a1-changes``, whose damaged case fails as it
must), setup -119.2 ps at SS, and A1 hold -14.7 ps at SS and -18.4 ps at
FF on the final stage's figures. Its sign-off
(``signoff run signoff/fsc_slice_a1.toml -j 3``) is OPEN with 26 checks
passed; open are slack (setup -119.2 ps at SS, the data SRAM's read data
into ``rsp_queue``; outputs -69.7 ps; hold with A1's 10 ps -14.1 ps at SS,
-10.7 ps at TT and -13.3 ps at FF at ``fill_data[5]``), clocks (port
registers up to 48.5 ps from the mean at SS at ``next_key[74]_reg``) and
the 'tool:' rows power and ir, which stop on the locked tag SRAM figure in
the same words as before. Electrical, routing, LVS and DRC pass.

The ECO leaves 610 hold endpoints for want of setup slack (``mend_hold``):
398 at ``fwd1_key``, 354 at ``fwd0_key``, 268 at ``fill_out_data`` and the
rest at the other forwarded fields, all registers behind input ports whose
700 ps budget leaves no setup at SS for a delay cell. These are counted
over the modes and corners, so one register can be named more than once.

A1 top on run 88 (run 90)
=========================

Run 90 is ``make -o build/fsc_top/final/fsc_top.odb -o
build/fsc_top/final/fsc_top.def top-a1-gds FLOW_THREADS=12`` on run 88
with run 89's views, the first A1 top ECO since run 74. Run 88's
histograms under the A1 SDC (``make top-a1-histograms``) sized it at 355
changes against the 943 that 3% of the top's 31,452 standard cells allows:
90 hold endpoints below 0 at FF with A1's 10 ps (worst -6.1 ps) and 265
nets over 180 ps (19 of them over 250 ps), with no output port over 150 ps.

The repairs split 378 nets over 171 ps (126 BUFx4, 204 BUFx6f, 39 BUFx8,
8 BUFx12f and 1 BUFx16f), buffered no port, added 113 hold buffers, and
left 9 endpoints at the lookup window registers (``port_key_q``) for want
of setup slack (21.5 to 32.9 ps against the 30 ps that a delay cell
costs): 491 new or resized cells and 982 nets routed again. The
incremental global route ended within minutes, where on run 49's routes it
had not ended in 38 minutes.

The ECO's detailed route went 18,087, 1,829, 1,408, 853, 598, 456, 369,
260, 232, 190, 116, 107, 96, 86, 83, 62, 62, 62, 25 and 25 violations in
its twenty passes (53 minutes beside two other runs). All 25 lie in one
box of the west strip, x = 21.3 to 24.1 um and y = 248.7 to 253.3 um,
beside request register 1's block, where run 87's route kept its last 4
markers. By a bin count on run 88 the standing cells fill 95 to 97% of
the 4.32 um bins at x = 21.6 um from y = 237.6 to 250.6 um, and the ECO
placed nine of its split buffers in that box (x = 20 to 25 um, y = 247 to
255 um), on request register 1's key nets.

The new route-fix stage of the A1 top (flow/a1.mk, the A0 top's
flow/top/route_fix.tcl on the ECO's report) first stopped: it read the
report's net names as a Tcl list, which takes the escapes out of a name
such as ``req0_key\[206\]``, so the database did not know it. With the
names split on blanks it routed the 19 nets of the 25 markers again:
984, 166, 127, 106, 70, 68, 68, 25, 25 and 16 violations in ten passes
(30 minutes), all 16 again in the box. The final stage gave -1,831 ps
of setup at SS into the slices' ``req1_key[188]`` pins behind the split
buffer ``a1_split27054`` (a net of 162.3 fF), 73 pins over 250 ps (up to
5.0 ns) and A1 hold +19.1 ps at SS and -2.0 ps at FF; run 97 found the
cause in the incremental global route (below). Run 90 was not signed off.

Make's stamps
-------------

The A1 top's ECO stage stamps ``flow/top.mk`` among its inputs, as every
top stage does. An edit of that file during run 90's route-fix stage
therefore started the whole ECO again when the stage was retried; it was
stopped and run with ``-o`` on the ECO's database. Its ECO log was
overwritten by the stopped attempt, and the repair figures above were
read from it before.

Repair on the A0 top's detailed routes (runs 91 to 96)
======================================================

The A0 top had no repair after its global routes (run 88: 19 pins over
250 ps at SS, setup -57.8 ps). The ECO stage (flow/top/eco.tcl) was
reworked, put into the A0 chain between the route and route-fix stages
by commit 36201d0, and taken out again by commit b997e9e after run 99:
it extracts the routes in a session of its own, splits the nets whose
extracted transition exceeds 161.5 ps (flow/common/split_nets.tcl) and
runs repair_design to 170 ps with ``scan_en`` and ``test_mode`` free,
repairs setup by sizing, Vt and pin swaps with 5 ps of margin, repairs
hold mode by mode with 5 ps of margin and no loss of setup below zero,
legalizes the new and resized cells among cells that stay where they are,
and routes their nets again. These runs take run 87's route database in a
copy of the build folder: ``make TOP_BUILD=build/fsc_top_x -o
build/fsc_top_x/route/fsc_top.odb build/fsc_top_x/final/fsc_top.gds``.

* Run 91 (stopped in its detailed route): the setup repair took the
  worst slack from -57.5 to -6.7 ps with 389 resized cells, 385 of them
  Vt swaps, but hold at SS fell from +18.5 to -48.3 ps, and the hold
  repair took it back only to -11.3 ps at FF for want of setup slack. The
  Vt swap takes the HB delay cells for buffers: 121 HB4xp67, 43 HB3xp67
  and 7 HB2xp67 had become SLVT buffers, most on the lookup ports' paths
  into the window registers, whose hold then failed by up to 48 ps.
* Run 92 (stopped): the cells on paths within 10 ps of hold were kept out
  of the setup repair. The repair was the same, since the swapped delay
  cells lay on paths with 55 ps of hold slack before the swap.
* Run 93 (stopped): the delay cells, the hold buffers and the cells on
  paths within 10 ps of hold (5,912 cells) kept out of the setup repair.
  Setup went from -57.5 to -9.2 ps with 219 resized cells (214 Vt swaps)
  and hold stayed at +18.5 ps at SS and -1.1 ps at FF; 547 split nets and
  the resized cells made 765 changed cells and 1,621 nets routed again.
  Its detailed route, beside runs 90 and 94, went 27,954, 3,389, 2,893,
  1,831, 1,217 and 997 violations in six passes; it was stopped for the
  change below.
* Run 95 (stopped): new cells legalized with two sites of padding on each
  side. Twelve split buffers still landed in the box of run 90's markers.
* Run 96 (stopped): bins over 85% full blocked while the ECO legalizes
  (``block_full_bins``, flow/top/legal_procs.tcl), 78 bins of 4.32 um.
  Its incremental global route sent 74 of its 1,621 nets more than 40 um
  beyond their pins (below); its detailed route was stopped at 468
  violations after eleven passes.

A1 top with the full bins blocked (run 97)
==========================================

Run 97 is run 90's make command with the full bins blocked in the A1
ECO's legalization as well (eco/a1_top.tcl). Its repairs were run 90's
(491 changed cells, 982 nets routed again), and its detailed route went
17,790, 1,789, 1,410, 982, 535, 348, 307, 288, 257, 273, 129, 49, 18, 17,
17, 17 and 0 violations: clean after seventeen passes, so the route-fix
stage passed the routes through. Ten split buffers still stood within
x = 20 to 25 um and y = 247 to 255 um, most just west of the blocked bins.
``make top-a1-changes`` counts 491 cells added (1.56% of A0's 31,452
standard cells, limit 943) and no kept cell changed.

The final stage gave -1,771.1 ps of setup at SS and 74 pins over 250 ps
(up to 4.9 ns). The extraction holds 37 nets of 50 to 165 fF, all routed
by the ECO (run 88 has none over 50 fF), such as ``req1_key[269]`` behind
the split buffer ``a1_split27065``: 169.7 fF on pins that span 6 by
115 um, and 2,167 ps of wire delay. Their route guides, written by the
incremental global route (``global_route -start_incremental`` before the
repairs and ``-end_incremental`` after them), reach up to 335 um beyond
their pins, across the column channel and along the east strip: 36 of the
982 nets lie more than 40 um beyond, and 35 did in run 90, whose
-1,831 ps had the same cause and not its route-fix stage. A plain
``global_route`` on run 97's legalized database (the same eight extra
rounds against overflow) routes only the 982 nets without wires, around
the wires that stay, in 11 s, and leaves none more than 32 um beyond its
pins, with an overflow of 256 (M2 110, M3 37, M4 25, M5 21, M6 43, M7
20). Both ECO scripts use it since; run 97 was not signed off.

A1 top routed around the standing wires (run 98)
================================================

Run 98 is run 97's make command at eight threads with the ECO's nets
routed globally by a plain ``global_route`` (commit 36201d0), beside run
99. Its repairs were run 90's (491 changed cells, 982 nets), none of its
nets' guides lies more than 40 um beyond its pins, and its detailed route
went 16,133, 2,123, 1,515, 1,082, 811, 643, 588, 493, 461, 427, 246, 154,
133, 122, 73, 53, 53, 53, 7 and 4 violations in twenty passes (51 minutes
for the stage). The 4 markers were one M4 short and its line-end
keep-outs between two nets at (21.15, 252.49) um, in the same box; the
route-fix stage routed those 2 nets again in 49, 31, 9, 1, 1 and 0
violations (13 minutes). ``make top-a1-changes``: 491 cells added, 1.56%
of A0's standard cells, no kept cell changed.

.. table:: A1 top, run 98's final stage against A0 run 88's, func mode

   ==============================  ==============  ==============
   Figure                          Run 88 (A0)     Run 98 (A1)
   ==============================  ==============  ==============
   Worst setup slack, SS           -57.8 ps        -62.0 ps
   Worst hold slack, SS            +18.5 ps        +18.7 ps
   Worst hold slack, FF            -1.1 ps         -2.0 ps
   Hold uncertainty                5 ps            10 ps
   Load pins 170 to 200 ps at SS   608             35
   Load pins 200 to 250 ps at SS   152             9
   Load pins over 250 ps at SS     26 (345.5 ps)   1 (300.0 ps)
   Largest net                     under 50 fF     48.8 fF
   ==============================  ==============  ==============

The pin counts are the final stage's histogram over every signal load,
which counts more than sign-off's electrical check (19 pins over 250 ps
at SS in run 88). The worst setup path is A0's (the result collector),
4.2 ps worse on the changed loads.

Its sign-off (``signoff run signoff/fsc_top_a1.toml -j 8``), the first of
an A1 top since run 68, ends FAIL with 17 checks passed. Nine checks fail
only on run 68's pending rows, which nothing fails under any more
(structure, equivalence, RTL match, gate-level simulation, power, ir,
routing, LVS and clocks; the rows are removed). Open are:

* slack: setup -62.0 ps at SS (355 of 21,096 endpoints), A0's collector
  path; hold with A1's 10 ps meets at every corner;
* electrical: 24 pins over 180 ps at SS, 16 at TT and 10 at FF, worst
  300.0 ps at ``wire24539/A`` and 225.1 ps at ``u_slice_0/req1_key[302]``;
* drc: the 758 M4.W.3 markers inside the slices' SRAM outlines ('tool:'
  row; ``make check-top-drc-a1`` passes: all 758 inside);
* levels: the A1 slice's sign-off (run 89) is OPEN;
* record: runs/signoff.csv held no A1 top figures; a run of slack and
  record with ``--record`` wrote them.

The static drop without the slices' power is 1.91% on VDD and 1.95% on
VSS (13.4 and 13.7 mV, limit 2.5%), the power 16.36 mW at TT, the frozen
items (logic, clock tree, pins, pin order, outline) hold, and the goals
pass, among them the change share (1.56%, at most 3%) and the outline.

A0 ECO with the plain global route (run 99)
===========================================

Run 99 is the A0 ECO of run 96 with the plain global route of commit
36201d0, at eight threads beside run 98. Its repairs were run 93's (765
changed cells, 1,621 nets routed again, setup -9.2 ps at SS and hold
-1.1 ps at FF on its own estimate), and no net's guides lay more than
40 um beyond its pins. The detailed route went 25,400, 4,038, 3,213,
2,090, 1,543, 1,209, 1,045, 953, 625, 510, 408, 336, 328, 226, 166, 149,
149, 701, 251 and 199 violations in twenty passes (75 minutes for the
stage), all 199 in the west strip at x = 10 to 30 um and y = 240 to
280 um, around request register 1's block. The route-fix stage stopped
first on the supply net VDD, which one marker names beside a signal net
(the stage now keeps supply nets and routes the signal nets again), and
then, with 97 nets routed again, went 3,148, 993, 818, 697, 642, 603 and
527 violations before it stopped on a pin without an access point
(DRT-1231, ``u_collect.g_buffer[5].u_buffer.entry_result[111]_reg/SE``).
Run 99 has no final stage. The ECO stage went back out of the A0 chain
(``make top-eco`` and ``make top-eco-fix``), since its routes do not
converge in that box, where the route stage's own routes do.

Global repair keeping the hold cells (run 94)
=============================================

In run 88, 589 of the top's hold cells are SLVT buffers (BUFx4): the
setup repair of each global-route round had swapped the delay cells of
the rounds before. Run 94 keeps the delay cells and hold buffers out of
that repair (``TOP_KEEP_HOLD_CELLS=1``, then the script's only behaviour),
from run 87's tree database in a copy of the build folder
(``make TOP_BUILD=build/fsc_top_y -o build/fsc_top_y/cts/fsc_top.odb``).
Its three rounds ended at -129.7, -51.7 and -52.7 ps of setup and -1.9,
+3.1 and +6.2 ps of hold at FF, against run 87's -56.4, -52.1 and -37.0 ps
and -0.8, +0.3 and -0.2 ps; overflow 793 against 914. It was stopped in
its detailed route (859 violations after five passes, at a low priority
beside runs 93 and 96) to give the machine to them. The option stays off
by default.

Hand-off views
==============

``make handoff FLOW_THREADS=4`` and then ``make handoff HANDOFF_REVISION=a1
FLOW_THREADS=8`` wrote both levels' views of slice runs 86 and 89 and top
runs 88 and 98: timing models at SS, TT and FF (one session a corner),
abstract, GDS, netlist, SPEF and the SDC of each mode. Each SDC, read back
in a fresh session, gives the final stage's slack at SS: slice setup
-118.70 ps and hold -9.81 ps (A1 -119.19 and -14.05 ps), top setup
-57.80 ps and hold +22.25 ps (A1 -61.96 and +18.74 ps) in func and
capture. The damaged SDC cases failed as they must.

Flat timing of the A1 levels
============================

scripts/flat_sta.py was run by hand on the final netlists and SPEF of
runs 89 and 98, with constraints/a1/fsc_top_a1.sdc (A1's 10 ps of hold
uncertainty and 180 ps of transition) given as its ``--case`` file, which
it reads after the top's SDC; the make target has no A1 variant. Setup is
-119.2 ps at SS in func and capture (the slice's own path), hold -6.1 ps
at FF in func and capture, -6.0 ps at SS and -18.9 ps at FF in shift,
against A0's -1.2, -0.9 and -14.0 ps with 5 ps (runs 86 and 88). The
check fails, as it must with any miss.

Findings
========

* Both top ECOs now reach the routed database in bounded time, and the A1
  ECO on run 88 routes clean (run 98). The incremental global route was
  the cause of the long nets of runs 90 and 97 and of the ECOs' slack of
  nearly -2 ns; a plain global route of the nets without wires replaces
  it.
* Every marker that the ECO routes kept (runs 90, 97, 98 and 99) lies in
  the west strip around request register 1's block (x = 10 to 30 um,
  y = 240 to 280 um), the box where run 87 kept its last 4. The A1 ECO's
  982 nets converge there; the A0 ECO's 1,621 do not. Of those, the nets
  of the 214 Vt-swapped cells need no new route, since an SLVT cell has
  the LVT cell's pins: keeping their wires would leave about a thousand
  nets to route again. That, and emptying the box in the A0 placement
  (run 83 set the request registers' inverters in their block, and was
  not routed), are the next attempts.
* The Vt swap of repair_timing takes the HB delay cells for buffers, at
  the global route stage as well (589 of run 88's hold cells are SLVT
  buffers). Keeping them there (run 94) cost 15.7 ps of setup on the
  global routes, so it is an option and not the default.

