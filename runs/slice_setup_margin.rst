.. ----------------------------------------------------------------------
.. slice_setup_margin.rst
.. Setup repair with margin for the clock tree
.. ----------------------------------------------------------------------

=================================
Slice placement: setup margin
=================================

With the fixed outline the placed slice met setup by 2.5 ps with ideal clocks.
The clock tree will add the SRAMs' and the flops' own latencies and skew, so a
slack that close to zero says little about the routed slice. A scratch run of
the same placement script repaired setup with a margin of 20 ps
(``repair_timing -setup_margin 20``) in both repair passes.

::

   [INFO RSZ-0094] Found 293 endpoints with setup violations.
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   worst setup slack            20.4 ps

The margin cost five cells and 2 um^2, and four more SLVT cells, so the
placement stage now repairs with 20 ps in hand.

.. table:: Placement without and with the margin

   ===============================  ==============  ==============
   Figure                           No margin       20 ps margin
   ===============================  ==============  ==============
   Worst setup slack                +2.5 ps         +20.4 ps
   Total setup slack                0 ps            0 ps
   Standard cells                   21,671          21,676
   Buffers                          4,692           4,697
   SLVT cells                       8               12
   Cell and macro area              8,059 um^2      8,061 um^2
   Worst hold slack                 +13.5 ps        +13.5 ps
   ===============================  ==============  ==============

Both runs use ideal clocks. How much of the margin the clock tree uses was not
measured, because the tree is not built at this stage.
