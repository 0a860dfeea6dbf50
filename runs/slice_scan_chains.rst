.. ----------------------------------------------------------------------
.. slice_scan_chains.rst
.. Chain order by strips and the scan ports
.. ----------------------------------------------------------------------

===========================
Slice scan: chain stitching
===========================

The chains are cut into six vertical strips of equal flop count, and each
chain climbs the west half of its strip and comes down the east half, so that
both ends stay near the south-edge pins. The first run stopped after stitching
on a Tcl command that the OpenROAD shell does not provide (tcl::mathop::max),
before anything was written. The second run stitched all 5,360 flops.

::

   chain       flops  first                                    last
   0             893  fwd0_hash\[4\]_reg                       fwd1_hash\[3\]_reg
   2             894  u_arbiter.tied\[33\]_reg                 u_arbiter.tied\[26\]_reg
   5             894  fill_out_data\[5\]_reg                   fill_out_data\[2\]_reg

Stitching adds a chain load to every QN and a BUFx2 at each of the 12 scan
ports, and removes the six tie cells of scan_out. Setup at SS moved as the
following table shows (ideal clocks, placement parasitics).

.. table:: Placement before and after stitching

   ===============================  ==============  ==============
   Figure                           Placed          Stitched
   ===============================  ==============  ==============
   Worst setup slack                -12.5 ps        -12.6 ps
   Total setup slack                -79.8 ps        -281.6 ps
   Failing setup endpoints          12              104
   Worst hold slack                 +14.3 ps        +10.3 ps
   Cells                            23,044          23,050
   ===============================  ==============  ==============

The chains were not simulated, and shift-mode timing was not run. The stitch
wire length was not measured.
