.. ----------------------------------------------------------------------
.. slice_queue_depth.rst
.. Request queue depth chosen from the first synthesis
.. ----------------------------------------------------------------------

======================================
Slice synthesis: request queue depth
======================================

The request queue may hold 2 to 5 entries, and the depth is the one that
brings the slice nearest the estimate of 20,000 cells. The slice was
synthesized at depth 4 first and at depth 5 second, with the same scripts
(make slice-synth).

::

   depth 4:    18064 cells     5007 DFFHQNx1
   depth 5:    19110 cells     5360 DFFHQNx1

Depth 5 is nearer 20,000, so QUEUE_DEPTH is 5. The dispatcher's cycle model in
the specification gives 1.99 lookups a cycle at depth 4 and 2.00 at depth 5,
and the bench's workload run measured 1.994 and 1.997.

The outline was fixed at depth 4, and depth 5 raised the starting utilization
to 53.5%. The outline was derived again at 52.0% with the same ratio of height
to width.

.. table:: Slice at depth 4 and depth 5

   ==============================  ====================  ====================
   Figure                          Depth 4               Depth 5
   ==============================  ====================  ====================
   Synthesized cells               18,064                19,110
   Flops                           5,007                 5,360
   Die (um)                        113.562 x 133.380     115.236 x 135.270
   Starting utilization            52.0%                 52.0%
   Placed cells                    21,676                22,513
   Worst setup slack (placed)      +20.4 ps              +20.4 ps
   ==============================  ====================  ====================

The top's die grows with the slice, since it is derived from the slice
outline. Placed timing at the top was not yet redone at depth 5 when this
record was written.
