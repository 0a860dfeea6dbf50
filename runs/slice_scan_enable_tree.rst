.. ----------------------------------------------------------------------
.. slice_scan_enable_tree.rst
.. scan_en had no buffer tree after placement
.. ----------------------------------------------------------------------

====================================
Slice placement: scan enable tree
====================================

The first complete placement met setup but left scan_en unbuffered. It drives
the SE pin of all 5,007 scan flops and the 28 clock gates. The SDC holds it at
0 in func mode, and repair_design skips a net under case analysis, so the net
kept a transition of about 48 ns.

::

   fwd1_prefetch_reg/SE                  250.00 47900.37 -47650.37 (VIOLATED)
   scan_en                               250.00 39623.04 -39373.04 (VIOLATED)

The placement script now lifts the case analysis on scan_en for repair_design
and sets it again before timing repair. The same run showed one output port
over the limit, which the next record treats.

.. table:: Placement before and after

   ===============================  ==============  ==============
   Figure                           Before          After
   ===============================  ==============  ==============
   Transition violations            5,037           1
   Worst setup slack                -0.4 ps         -1.9 ps
   Buffers                          2,647           3,168
   ===============================  ==============  ==============

Shift-mode timing of the tree, and its hold, were not checked at this stage.
