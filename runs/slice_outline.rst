.. ----------------------------------------------------------------------
.. slice_outline.rst
.. Slice outline derived from the synthesized area
.. ----------------------------------------------------------------------

==========================
Slice floorplan: outline
==========================

The first floorplan used a trial outline of 114.048 x 134.190 um, close to
the specification's 114 x 134 um. With the full RTL the floorplan stage reported less
than the 52% starting utilization.

::

   die            114.048 x 134.190 um
   core area      14772.6 um2
   cells and taps 2972.3 um2
   macros         4564.6 um2 (7)
   utilization    51.0 %

The outline was derived again from the cells, taps and macros at 52%, keeping
the specification's ratio of height to width. The RTL grew by about 2% afterwards, and
the bank channel gained rows and tap cells, so the outline was derived a
second time from the floorplan database and then fixed.

.. table:: Outlines tried

   ==========================  =============  ==============  ===========
   Die (um)                    Core (um^2)    Cells and taps  Utilization
                                              (um^2)
   ==========================  =============  ==============  ===========
   114.048 x 134.190 (trial)   14,772.6       2,972.3         51.0%
   113.022 x 132.840           14,487.4       3,042.3         52.5%
   113.562 x 133.380 (fixed)   14,618.2       3,042.5         52.0%
   ==========================  =============  ==============  ===========

The last two outlines both met setup after placement (+2.2 and +2.5 ps),
so the outline decided utilization and not timing. The fixed outline is 0.4
um narrower and 0.6 um shorter than the specification's, and the top is built
on it through the abstract. Routing congestion was not checked.
