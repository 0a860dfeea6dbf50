.. ----------------------------------------------------------------------
.. top_slice_clock_view.rst
.. Slice views without clock insertion, west registers spread
.. ----------------------------------------------------------------------

==================================================
Top placement: ideal slice clock, spread registers
==================================================

A path report of the previous run showed a slice output arriving before its
clock edge:

::

      0.0    0.0 ^ u_slice_0/clk (fsc_slice)
   -629.8 -629.8 ^ u_slice_0/thru_rsp_pipe (fsc_slice)
     38.5        ^ lk0_rsp_queue[7]_reg/D                 784.3   slack (MET)

The model's arc is 193 ps, but the slice's clock pin carried a
``max_clock_tree_path`` of 832.7 ps, which the top, on an ideal clock, took
off every output arc. The slice's clock tree is not built, so its clock gates
drive their registers unbuffered, and write_timing_model counted the delay
through them as insertion. The gates are now given no delay while the views
are written, so the views carry no insertion (0.0 ps at SS, TT and FF) and
stay ideal like the rest of this stage. Every path from a slice output in the
two previous runs was about 830 ps optimistic.

In the same run the window, result and request registers in the west strip
were packed at a density of 0.5 instead of 0.7, because the global route of
the previous run overflowed the strip's vertical layers around them.

.. table:: Placed top before and after, func mode at SS

   ===============================  ==================  ==================
   Figure                           Views with 833 ps   Ideal views,
                                    insertion, 0.7      density 0.5
   ===============================  ==================  ==================
   Worst setup slack                -4.2 ps             -7.5 ps
   Total setup slack                -4.2 ps             -11.4 ps
   Failing setup endpoints          1                   2
   Worst slack from slice outputs   +784.3 ps           +34.8 ps
   Worst hold slack (ideal)         -2.6 ps             -2.7 ps
   Standard cells                   20,522              20,604
   Buffers                          5,450               5,532
   SLVT cells                       232 (1.1%)          226 (1.1%)
   Global route overflow            26,881              27,095
   Overflow in the west strip       17,949              14,127
   ===============================  ==================  ==================

The worst path from a slice now runs from ``thru_rsp_pipe`` of slice 0
through the collector's round robin and result select, 13 cells, with 34.8 ps
to spare. The two failing endpoints are ``u_dispatch.same_q``, reached from
the slice bits of ``lk0_req_hash`` through 9 cells after the 578 ps outside
delay.
