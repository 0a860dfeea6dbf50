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
47's floorplan, placement and scan stages.
