.. ----------------------------------------------------------------------
.. slice_global_route.rst
.. Overflow rounds and the slew of the gated clock nets
.. ----------------------------------------------------------------------

=================================
Slice routing: global route
=================================

The first global route was given 50 rounds against overflow. Each round took
about 20 s, so it was stopped after a few and run again with 15 rounds and
overflow allowed, leaving the rest to the detailed router. The second run
ended with an overflow of 49 over 1.47 million tracks, at 45% usage.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              305116         97068           31.81%             0 /  2 / 21
   M6              252794        124198           49.13%             1 /  0 / 13
   Total          1473362        669908           45.47%             3 /  4 / 49
   [INFO GRT-0303] Global routing runtime = 00:06:31

The same run stopped at detailed routing on an option that this OpenROAD
refuses (DRT-0509, -bottom_routing_layer), so the layers are now set by
set_routing_layers alone.

Timing on the global routes' parasitics is far worse than at the tree stage.
The clock gates (ICGx1) drive their gated nets straight into 40 to 58 leaf
buffers, and on the routes those nets reach 590 ps of transition. The queue
entries' flops are then clocked up to 250 ps late, and both setup and hold
fail inside the entries.

::

   clkbuf_leaf_33_u_queue.g_entry[4].entry_clk/A  250.00  592.40 -342.40 (VIOLATED)
   fwd0_key[2]                                    250.00  757.86 -507.86 (VIOLATED)

.. table:: Tree stage against global route

   ===============================  ==============  ==============
   Figure                           Tree, repaired  Global route
   ===============================  ==============  ==============
   Worst setup slack, SS            -54.8 ps        -414.3 ps
   Worst hold slack, SS             -1.6 ps         -195.7 ps
   Worst setup slack, FF            +62.6 ps        -100.0 ps
   Worst hold slack, FF             -12.3 ps        -193.5 ps
   Failing setup endpoints          130             2,284
   Transition violations            0               248
   ===============================  ==============  ==============

No repair was run after global routing. The clock gates must be sized up, or
given a buffer of their own, before the tree is built, and the transitions
must be repaired on the global routes before detailed routing.

Detailed routing on these routes took 4 minutes for pin access and about 12
minutes a pass. The first pass left 13,766 violations and the second 2,798
(647 metal spacing on M3, 594 end-of-line keep-out on M2). The run was
stopped in the third pass at the time limit, so no routed database was
written.
