.. ----------------------------------------------------------------------
.. slice_clock_level_nets.rst
.. Wide clock level nets and repair on global routes
.. ----------------------------------------------------------------------

=========================================
Slice clock tree: wide level nets
=========================================

The global routes of the first tree gave transitions up to 592 ps at the leaf
buffers of queue entry 4. Tracing those leaves back in the tree database shows
that the clock gates are not the cause. Each ICGx1 drives a single BUFx12, the
root of its own subtree, and the failing leaves hang on one level net below
it.

::

   clkbuf_leaf_33_u_queue.g_entry\[4\].entry_clk (BUFx8)  <- clknet_2_3_0_u_queue.g_entry\[4\].entry_clk  fanout 14
   clkbuf_2_3_0_u_queue.g_entry\[4\].entry_clk (BUFx12)   <- clknet_0_u_queue.g_entry\[4\].entry_clk      fanout 5
   clkbuf_0_u_queue.g_entry\[4\].entry_clk (BUFx12)       <- u_queue.g_entry\[4\].entry_clk              fanout 2
   u_queue.g_entry\[4\].u_gate.u_icg (ICGx1)

The tree builder stops dividing a region at 15 sinks. Entry 4's subtree
stopped one level early, so three of its level nets drove 12 to 16 leaf
buffers over half-perimeters of 55 to 82 um, against 3 to 8 buffers in the
other entries. On placement estimates the worst of them had 80 ps of
transition. The option ``-sink_clustering_levels 2`` was tried on the same
placement and left the tree unchanged, so upsizing the gates was not pursued.

The tree stage now cuts every clock net that drives only buffers, six or more,
over 40 um of half-perimeter, in two along its longer side, with a BUFx12 at
the centre of each half. On the new placement this split 19 nets, most of them
in the queue entries and the two compare stages, and added 38 buffers.

::

   clknet_2_0_0_u_key_compare.stage_clk      16 leaves   40.0 x  50.6 um  split
   38 branch buffers on wide level nets
   free-running flops 1364, mean arrival 345.8 ps, 5 delay buffers at the gates

Route.tcl now repairs transitions, setup and hold on the global routes and
routes the changed nets again before detailed routing.

.. table:: Tree stage before repair (SS, placement parasitics)

   ===============================  ============  ============
   Figure                           First tree    Level nets
                                                  split
   ===============================  ============  ============
   Worst setup slack                -280.2 ps     -296.1 ps
   Total setup slack                -117,361 ps   -136,238 ps
   Failing setup endpoints          1,791         1,818
   Worst hold slack                 -51.8 ps      -58.4 ps
   Delay buffers at the gates       17            5
   Transition violations            0             0
   ===============================  ============  ============

The two columns come from different placements, because the SDC change
reran placement first. The worst path in both is the enable of a queue gate
(``u_queue.g_entry[0].u_gate.u_icg/ENA``), whose clock pin sits 138 ps
into the tree against a mean of 346 ps at the flops.

After setup and hold repair the tree gives the figures below. Hold repair
inserted 4,854 buffers. Setup is worse than in the first pass, mostly at the
queue gates' enables. Every queue entry had level nets split, which puts one
more buffer between each queue gate and its flops, so the gate is clocked
earlier against the S0 registers and the balance adds fewer delay buffers in
front of it (5 in all, against 17).

::

   u_queue.g_entry[0].u_gate.u_icg   -118.4 slack (VIOLATED)
   rsp_queue[6]_reg                   -59.3 slack (VIOLATED)
   -158.0 target latency u_key_compare.u_gate.u_icg/CLK ^

.. table:: Tree stage after repair (placement parasitics)

   ===============================  ============  ============
   Figure                           First tree    Level nets
                                                  split
   ===============================  ============  ============
   Worst setup slack, SS            -54.8 ps      -118.4 ps
   Worst hold slack, SS             -1.6 ps       +1.1 ps
   Worst setup slack, FF            +62.6 ps      +64.8 ps
   Worst hold slack, FF             -12.3 ps      -7.5 ps
   Failing setup endpoints, SS      130           1,247
   Total setup slack, SS            -989 ps       -11,017 ps
   Register skew, SS / FF           122 / 80 ps   122 / 80 ps
   Hold buffers                     7,609         4,854
   ===============================  ============  ============

The route stage was started once more and stopped after its first global
route, before the repair, at the end of the time allowed. The split halved
the clock transition violations but did not clear them. The worst is now in
the tag compare subtree, and the resizer cannot repair clock nets.

::

   clkbuf_leaf_42_u_tag_compare.stage_clk/A  250.00  450.09 -200.09 (VIOLATED)
   [INFO GRT-0303] Global routing runtime = 00:07:34

.. table:: Global route before repair

   ===============================  ============  ============
   Figure                           First tree    Level nets
                                                  split
   ===============================  ============  ============
   Worst setup slack, SS            -414.3 ps     -320.1 ps
   Worst hold slack, SS             -195.7 ps     -123.6 ps
   Worst setup slack, FF            -100.0 ps     -186.7 ps
   Worst hold slack, FF             -193.5 ps     -117.6 ps
   Failing setup endpoints, SS      2,284         2,809
   Transition violations            248           236
   Of which on clock pins           25            21
   Worst clock transition           592 ps        450 ps
   ===============================  ============  ============

Not checked: the repair on the global routes was written but not run to its
end, so its effect is unknown, and detailed routing was not started. Whether
the setup loss at the tree stage comes from the split or from the new
placement was not separated.
