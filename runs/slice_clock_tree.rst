.. ----------------------------------------------------------------------
.. slice_clock_tree.rst
.. SRAM clock buffers and gated branch balance
.. ----------------------------------------------------------------------

===================================
Slice clock tree: SRAMs and gates
===================================

The first tree hung each SRAM on the nearest free-running leaf net after
clock_tree_synthesis. The data bank is ringed by gated flops, so the nearest
such leaf lay 33 to 84 um from the data words' clock pins, and data word 2 was
clocked late. Hold at its inputs then failed by 148 ps before repair.

::

   g_data_ram\[1\].u_data_ram.u_macro  on clknet_leaf_79_clk_regs   66.8 um away
   g_data_ram\[2\].u_data_ram.u_macro  on clknet_leaf_79_clk_regs   84.2 um away
   message_rule[1253]_reg -> g_data_ram[2].u_data_ram.u_macro   -148.0 slack (VIOLATED)

Each SRAM now gets its own BUFx12 beside its pin face, fed from the net one
level above the nearest free-running leaf. The same run showed that the tree
builder clocks the flops behind the 29 clock gates up to 100 ps ahead of the
free-running flops, which cost every path into the queue entries. Delay
buffers (BUFx4) are now added at each gate's clock pin until its flops' mean
arrival is within 13 ps of the free-running mean of 365 ps. This took 17
buffers.

.. table:: Tree before repair (SS, placement parasitics)

   ===============================  ============  ============  ============
   Figure                           First tree    SRAM buffers  Gates
                                                                balanced
   ===============================  ============  ============  ============
   Worst setup slack                -375.5 ps     -330.6 ps     -280.2 ps
   Total setup slack                -218,124 ps   -190,710 ps   -117,361 ps
   Failing setup endpoints          1,843         1,849         1,791
   Worst hold slack                 -148.0 ps     -72.5 ps      -51.8 ps
   ===============================  ============  ============  ============

After setup and hold repair the balanced tree gave -54.8 ps of setup at SS
(130 endpoints) and -12.3 ps of hold at FF. The worst setup paths are the
queue gates' enables from the S0 hash (fwd1_hash[5]_reg to
u_queue.g_entry[0].u_gate.u_icg) and data word 1 to rsp_queue. The enable path
had 6 ps of slack with ideal clocks, and a gate is clocked ahead of its own
flops in any tree, so this path cannot close in the back end alone.

Hold repair ran with scan_en free and a margin of 10 ps, and inserted 7,609
BUFx2 cells, most of them on the chain hops. The HB delay cells stay barred by
the platform's dont-use list, and freeing them was not tried. The hold misses
that are left (-12.3 ps at FF) are on fill_data inputs into fill_out_data
registers, which also carry the 162 ps input budget at SS.
