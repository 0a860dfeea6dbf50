.. ----------------------------------------------------------------------
.. slice_route_cloned_tree.rst
.. Global route on the cloned tree, and the incremental reroute
.. ----------------------------------------------------------------------

=========================================
Slice routing: global route, cloned tree
=========================================

The route stage was run on the tree with cloned clock gates (30,936 cells,
6,198 hold buffers). Global routing took 6 min 46 s and ended with an
overflow of 63 over 1.47 million tracks, at 45.7% usage, and 458,402 um of
wire.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              361183        196308           54.35%             0 /  2 /  6
   M5              305116         95542           31.31%             0 /  2 / 37
   Total          1473054        672391           45.65%             3 /  6 / 63
   [INFO GRT-0303] Global routing runtime = 00:06:46

Before any repair on the global routes, the cloned tree gives the following
figures against the previous tree. Both runs are unrepaired at this point.

.. table:: Global route before repair

   =====================================  ==============  ==============
   Figure                                 One gate        Cloned gates
                                          an enable
   =====================================  ==============  ==============
   Worst setup slack, SS                  -320.1 ps       -196.4 ps
   Worst hold slack, SS                   -123.6 ps       -169.8 ps
   Worst setup slack, FF                  -186.7 ps       -47.7 ps
   Worst hold slack, FF                   -117.6 ps       -175.0 ps
   Failing setup endpoints, SS            2,809           2,796
   Total setup slack, SS                  -247,603 ps     -174,235 ps
   Limit violations (report_check_types)  236             168
   Clock pins above 250 ps                21              4
   Signal nets above 170 / 180 / 250 ps   --              146 / 118 / 38
   Overflow                               73              63
   =====================================  ==============  ==============

The worst setup paths now start at data word 1 (SRAM clock-to-output into
``rsp_queue``, -196.4 ps), which rests on the SRAM's typical-only view. The
worst hold paths are chain hops into ``next_key[158]``, ``[162]`` and
``[140]``, whose leaf clock net reaches 467 ps of transition on the global
routes and clocks them at 420 ps at FF, against about 190 ps at the tree
stage. The other clock pins stay below 255 ps.

::

   next_key[158]_reg/CLK                 250.00  467.61 -217.61 (VIOLATED)
   u_key_compare.key[158]_reg -> next_key[158]_reg/SI   -175.0 slack (VIOLATED)

The leaf net was traced on the tree database. The three flops hang on
``clknet_1_1__leaf_u_tag_compare.stage_clk_clone6``, one of the two leaf nets
that the tree builder made below the tag compare gate's sixth clone. Its
BUFx12 drives 12 flops along a strip 36 um long and 4 um high (x 27.4 to
63.2 um, y 40.0 to 43.8 um). Halving along the longer side stops at 32 flops,
whatever the cluster's span, so a sparse stage such as the tag compare gets
long clusters. A cluster should also be halved while its half-perimeter
exceeds about 25 um. This was not tried.

Transition repair on the global routes (flow limit 170 ps, 10% margin) then
found 493 slew violations and inserted 333 buffers in 489 nets and resized
89 cells, in about 4 minutes. The incremental global route that follows it
legalizes the moved cells and reroutes their nets. It printed nothing for
23 minutes on one thread, more than three times the full global route, and
the run was stopped there at the time limit, 2,090 s after its start. The
repaired global-route figures, detailed routing, the final stage, the GDS
and the views were therefore not reached in this run.

The cause is in the command itself. Each call of global_route sets its own
round limit, 50 when none is given, and clears ``-allow_congestion`` when
that is not given. The incremental calls named neither, so they ran up to
50 rounds of about 20 s each and would then have stopped the stage on the
remaining overflow. Both incremental calls in route.tcl now repeat
``-congestion_iterations 15 -allow_congestion``. That change has not been
run yet.

The GDS stream of the make file was tried on a DEF of the tree database in a
scratch folder, with the layer properties naming every LEF by its absolute
path. It ran in 7 s, merged the LVT and SLVT cell GDS, left the two SRAM
masters empty as allowed, and kept the power grid's vias (10 via cells and
shapes on every via layer). The DEF has no signal routes, so the vias of
routed nets were not seen.
