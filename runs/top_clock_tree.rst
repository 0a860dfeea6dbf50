.. ----------------------------------------------------------------------
.. top_clock_tree.rst
.. First trunk, register trees and hold repair of the top
.. ----------------------------------------------------------------------

====================================
Top clock tree: first three passes
====================================

The trunk and its eight leaves were built by script, and the tree builder was
given the register root net, the ``pclk`` net and the 56 gated nets.

First pass
==========

The chains were ordered by place alone. The register root needed 14 delay
buffers to meet the slices' registers at SS.

::

   before balance: slice registers 1044.2 ps, top registers 679.4 ps
   after balance: slice registers 1044.2 ps, top registers 1051.6 ps, 14 delay buffers of 26.6 ps
   [INFO RSZ-0046] Found 7859 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -217.120 | -522618.062 | u_dispatch.u_window_1.entry_key[726]_reg/SI

The worst hold miss was a shift hop into a window entry's scan input. The
hold repair had not ended after ten minutes and was stopped.

Second and third pass
=====================

The chains were then ordered by clock gate, and a group balance was added that
delays each gated subtree and the free-running flops towards the latest
group's mean arrival.

::

   616 delay buffers at 58 group roots, groups within 10.0 ps of 902.9 ps
   after balance: slice registers 1044.2 ps, top registers 1032.3 ps, 5 delay buffers of 26.5 ps
   [INFO RSZ-0046] Found 5664 endpoints with hold violations.
   final | 2 | 1905 | 0 | +0.1% | -111.494 | -225457.609 | fill_slice[2]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

The second pass's uncapped hold repair was again stopped after ten minutes.
The third capped hold buffers at 5% of the cells and took RSZ-0060 as the end
of the repair. It was finished from the stage's checkpoint after setup repair
(setup.odb) by the same commands, and the flow now catches RSZ-0060.

The worst hold path shows why the group balance did not work. The latest
group lay 200 ps above most groups, each round added up to eight buffers of
an assumed 20 ps where a BUFx4 gives 23 to 26 ps, and the loop ended after
six rounds unbalanced. The free flops of ``u_distribute`` arrived at 739 ps
and the gated flops they feed at 988 ps.

::

   738.7 ^ clkbuf_leaf_56_clk_register_root_out_regs/Y (BUFx8_ASAP7_75t_L)
   ...
   986.6 ^ clkbuf_leaf_23_u_distribute.bus_clk/Y (BUFx8_ASAP7_75t_L)
   -140.2   slack (VIOLATED)

.. table:: Tree stage, func mode, estimates

   ===============================  ==========  ==========  ==========
   Figure                           First       Third,      Third,
                                    pass, tree  tree        after repair
   ===============================  ==========  ==========  ==========
   Worst setup slack, SS            -455.8 ps   -714.2 ps   -343.8 ps
   Worst hold slack, SS             -227.6 ps   -166.5 ps   -87.8 ps
   Worst setup slack, FF            -283.4 ps   -418.9 ps   -262.9 ps
   Worst hold slack, FF             -188.1 ps   -149.2 ps   -111.4 ps
   Hold buffers                     --          --          1,905
   ===============================  ==========  ==========  ==========

The worst setup paths after repair are the scan ports in func mode, which
carry the lookup ports' 578 ps budget (``scan_in[54]`` to ``fill_data[206]``,
-343.8 ps, and the chain ends to ``scan_out[48:54]``, -236 to -165 ps), the
slice bits of ``lk1_req_hash`` into ``u_dispatch`` (-183 ps), and ``rst_n`` to
the reset synchronizers against their 889 ps bound (-100 ps). The group
balance must be measured per step and per corner, or dropped, before the tree
is taken further. The slice's 867 fF clock pin in the placed view inflates
every figure here.
