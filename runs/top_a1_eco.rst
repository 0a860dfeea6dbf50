.. ----------------------------------------------------------------------
.. top_a1_eco.rst
.. A1 hold and transition ECO tried on the routed top
.. ----------------------------------------------------------------------

=============
Top A1 ECO
=============

This run applied the A1 ECO (eco/a1_top.tcl, ``make top-a1``) to run 49's
routed top, timed on the views of the slice's second A1 run (*Slice A1
ECO*, section Two rounds). Run 49's histograms under the A1 SDC had sized it at
6,046 changes against the 743 that 3% of the top's 24,797 standard cells
allows (*Crayfish-FSC specification*, section 11.1), so it could not fit.
It was run to see what the repairs reach and whether the flow completes.

Repairs
=======

The repairs ran in 11 minutes. Transitions took 13 port buffers, 2,758
buffers and 243 resizes from repair_design, and 1,468 split nets, which left
no net above 171 ps on the estimates. Hold repair found 3,505 endpoints and
stopped at the lookup inputs::

    final |  11 |  22 |  0 | +0.1% | -185.528 | -90592.977 | u_dispatch.slice1[9]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The delay cells in front of the loads that the resizer leaves added 728,
and 2,396 endpoints were left because their setup slack at SS could not
take a buffer. 6,661 cells were new or resized, 26.9% of the standard cells.
The figures on the repair's estimates are given in the following table.

.. table:: Top before and after the repairs, func mode

   =====================================  ============  ============
   Figure                                 Run 49        Repaired
   =====================================  ============  ============
   Worst setup slack, SS                  -162.3 ps     -137.0 ps
   Setup endpoints below 0                461           551
   Worst hold slack, SS                   -186.5 ps     -82.6 ps
   Worst hold slack, FF                   -123.3 ps     -75.7 ps
   Hold endpoints below 0                 3,421         2,318
   Signal nets above 180 ps               2,558         0
   =====================================  ============  ============

Route
=====

The incremental global route of the 10,821 changed nets ran for 38 minutes
on one thread without ending and was stopped, as the A0 ECO stage's had been
on run 49. The run wrote no routed database, so no final stage, GDS or
sign-off followed.

Open
====

- The top's A1 needs its A0 hold at the lookup inputs and its A0
  transitions closed first. Most of its hold misses sit between setup at SS
  and hold at FF with no room for a buffer.
- The incremental global route does not end on the top's congested routes.
- This run used the earlier delay-cell step, which tried cells and took
  them out again; the slice's runs showed that this can leave open nets.
