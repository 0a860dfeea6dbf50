.. ----------------------------------------------------------------------
.. top_routed_slice_views.rst
.. The top on the routed slice's views: reads, resets and clock roots
.. ----------------------------------------------------------------------

===================================================
Top on the routed slice: reads, resets, clock roots
===================================================

Run 42 had routed the top on views of the slice's tree stage. Its worst
setup path was the event counters' read into ``apb_read_data`` across the
die in one cycle (-640.7 ps), its hold missed by 122 ps, and its router
left 16,874 violations around the west strip. These runs build the top on
the routed slice's hand-off views, with the read split into two cycles
(commit 73d2138) and the grid of runs/top_bump_grid.rst.

Run 46
======

A trial through global routing on run 38's views. Placement ended at -6.4
ps with no overflow. After the tree the worst path was the single slice
reset register into slice 6 (-150.8 ps). On the global routes setup was
-905.3 ps before repair, from the counters into ``east_value_q``: synthesis
had shared one indexed select between the west and east groups, so the
select still crossed the die. The overflow was 2,350, of which 1,714 lay over
the slices, where nets of that select and of the reset crossed
horizontally with no layer for them (capacity 0), and 454 in the west strip
between y = 220 and 300 um, just above the counters.

Fixes: each group's select names its counters (the value registers' input
cones hold only their own group, checked on the netlist), each slice gets
its own reset register, and the west counters move 150 um below the middle.

Runs 47 and 48
==============

Both on run 45's views. Run 47 placed at +9.3 ps and ended the tree stage at
-76.1 ps of setup and -93.3 ps of hold at SS (estimates). On the global
routes hold then missed by 289.2 ps at FF. Run 48 fed the far register
roots through repeaters every 40 um, which left the global-route figures
nearly as they were. Both were stopped in detailed routing.

.. table:: Global routes of runs 47 and 48

   ================================  ===========  ===========
   Figure                            Run 47       Run 48
   ================================  ===========  ===========
   Setup at SS, before repair        -322.8 ps    -278.7 ps
   Setup at SS, after repair         -254.8 ps    -234.2 ps
   Hold at SS                        -237.7 ps    -241.6 ps
   Hold at FF                        -289.2 ps    -274.2 ps
   Overflow, first global route      1,478        1,531
   ================================  ===========  ===========

The worst hold path of run 48 ends at a ``u_collect`` register in the west
strip at (26.4, 203.9) um, clocked at 1,427 ps at SS on the global routes
against 734 ps on the placement estimate. Its leaf net shared a cluster
with ``g_slice_reset[5]`` and ``[7]``, which the placer had put in the column
channel at x = 146 um. The split buffer of that cluster went to the channel,
so the west half hung on 120 um of wire across slice 2: the two split
buffers took 249 and 211 ps. The tree's regions had counted every register
left of the die's middle as west. Fourteen registers and gate copies stood
in the column channel: the two slice resets, eight bits of
``register_value_q`` and four copies of the value gate.

Run 49
======

Registers in the column channel now get roots of their own, one a slice
row, fed from the row's tap, which stands in the channel. Run 49 reused run
47's floorplan, placement and scan stages, whose commands the later commits
did not change.

.. table:: Run 49 by stage

   ==============================  ==========  ==========  ==========  ==========
   Stage                           SS setup    SS hold     FF setup    FF hold
   ==============================  ==========  ==========  ==========  ==========
   Tree, after repair (estimate)   -68.2 ps    -95.5 ps    +76.3 ps    -58.2 ps
   Global routes, after repair     -238.2 ps   -164.5 ps   -3.1 ps     -106.9 ps
   Final stage, extracted          -162.3 ps   -181.5 ps   +12.2 ps    -118.3 ps
   ==============================  ==========  ==========  ==========  ==========

Hold on the global routes improved by 77 ps at SS and 167 ps at FF against
run 48. The global route overflowed by 1,539, of which 1,136 lay in the
west strip between y = 220 and 260 um and 245 over the slices. The detailed
route, bounded to nine passes, went from 44,372 violations to 16,131 in 54
minutes on eight threads.

The worst hold paths are now the lookup hash inputs into the dispatcher's
registers, clocked about 110 ps after the mean arrival of the port
registers. The tree stage's hold repair found 3,885 endpoints and inserted
2 buffers, and the ECO's found 3,452 and inserted 8 (RSZ-0064), because the
resizer leaves nets on ports alone. A trial on the tree stage's database put
an HB1xp67 on each of 780 input port nets, before the loads that missed
hold, which took hold from -102.5 to -66.7 ps on the placement estimate;
repair_timing then added 17 buffers and stopped at -40.0 ps. The effect on
setup was not measured, so the step is not in the flow.

The ECO stage repaired 3,170 transition violations with 3,196 buffers and
364 resized cells, and then routed the 8,147 changed nets again globally.
That incremental route ran for over 30 minutes without an end and was
stopped, so run 49's final stage reads the route stage's database.

On the global routes the worst setup path runs from the core reset
synchronizer through the AND of the eight slices' ``init_done`` into
``sweep_done_q``, across the die in one cycle (-238.2 ps). In the final
stage it is -155.6 ps, and the worst path runs from a result buffer entry's
``pipe_q`` into the buffer's ``credit`` register (-162.3 ps), whose clocks
arrive at 912.6 and 739.3 ps: the gated branches of the register trees are
not balanced against the free-running ones on the routes.
