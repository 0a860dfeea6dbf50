.. ----------------------------------------------------------------------
.. slice_clock_gate_span.rst
.. Gate clusters limited by span, and the new queue enables
.. ----------------------------------------------------------------------

==========================================
Slice clock tree: clusters limited by span
==========================================

The previous tree halved the flops of each clock gate by count alone, so a
sparse stage got long clusters. One leaf net below a tag compare clone ran
along a 36 um row and reached 467 ps on the global routes, which clocked
three chain hops 230 ps late and failed their hold by 175 ps at FF. The
same tree missed setup by 110 ps at the queue gates, whose enables still
carried the late S1 bypass.

Two changes were made together. The RTL now takes the bypass term out of
the queue gate enables and registers the miss request after S3. The tree
stage now also halves a cluster while its half-perimeter exceeds 25 um,
besides the limit of 32 flops. The tree stage ran in 425 s on 8 threads.

::

   u_key_compare.u_gate.u_icg                351 flops  51 clusters
   u_tag_compare.u_gate.u_icg                352 flops  53 clusters
   u_queue.g_entry\[0\].u_gate.u_icg         351 flops  44 clusters
   378 clock gate clones
   3 nets split, 6 branch buffers on wide level nets
   free-running flops 1381, mean arrival 312.2 ps, 12 delay buffers at the gates

Before repair the worst path is again a queue enable, now because one
AO21x1 drives the 44 clones of entry 0 with 1,115 ps of transition. Repair
buffers that net, and the queue gates then leave the worst paths.

::

   44   86.1 1114.6  380.9 1136.5 ^ _30298_/Y (AO21x1_ASAP7_75t_L)
   -339.0   slack (VIOLATED)       before repair, u_queue.g_entry[0].u_gate.u_icg_clone34/ENA
   -27.4    slack (VIOLATED)       after repair, req1_key[117] -> fwd1_key[117]_reg

.. table:: Tree stage after repair (placement parasitics)

   =====================================  ==============  ==============
   Figure                                 32 flops        32 flops
                                                          and 25 um
   =====================================  ==============  ==============
   Clock gates                            172             407
   Spread over all clock pins, SS / FF    85 / 53 ps      76 / 43 ps
   Flop arrival 5% to 95%, SS             302-359 ps      300-341 ps
   Delay buffers at the gates             62              12
   Worst setup, SS                        -110.4 ps       -27.4 ps
   Setup endpoints below zero, SS         1,984           666
   Total setup slack, SS                  -30,825 ps      -4,488 ps
   Worst hold, SS / FF                    +5.6 / +1.2 ps  +13.0 / +2.9 ps
   Hold buffers                           6,198           4,192
   Share of standard cell area            9.96%           6.7%
   Cells                                  30,936          29,991
   Signal nets above 150 / 170 ps         1 / 0           0 / 0
   =====================================  ==============  ==============

The worst setup paths are now the pipe 1 request inputs into their S0
registers. Those registers are clocked at 270 ps, 52 ps ahead of the mean
arrival from which the input budget of 700 ps counts, and the second hold
pass has put three or four BUFx2 on each of these input paths. The hold
buffers fell by a third, so the span limit and the RTL change are not
separated by this run.

The net histogram of the stage counts cell inputs only. The stage's limit
report shows 37 output ports above the flow limit of 170 ps, the worst
``fwd1_hash[20]`` at 219.5 ps, all below the sign-off limit of 250 ps.

Not checked here: the FF spread rests on the early arrival of a two-corner
session, and the SRAM clock buffers of data words 1 and 2 still hang on a
net 68 and 85 um away.
