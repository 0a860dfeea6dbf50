.. ----------------------------------------------------------------------
.. slice_partial_blockages.rst
.. Placement check rejected cells in partial blockages
.. ----------------------------------------------------------------------

=========================================
Slice placement: partial blockages
=========================================

The floorplan keeps spare room along the SRAM pin faces and beside the port
registers with partial placement blockages of 60% density. Global placement
honoured them, but check_placement after detailed placement reported every
end cap and tap cell inside a blockage as outside the rows, and the stage
stopped.

::

   [WARNING DPL-0004] Placed in rows check failed (1064).
    PHY_EDGE_ROW_0_Left_489
    PHY_EDGE_ROW_0_Right_0
   [ERROR DPL-0033] detailed placement checks failed.

A scratch session on the floorplan database with the blockages deleted
passed the same check, so the blockages alone caused it. They are now removed
after global placement, which is the only step that reads their density.

.. table:: Placement check before and after

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   Cells outside rows (DPL-0004)     1,064           0
   Stage result                      stopped         database written
   ================================  ==============  ==============

Hold and resize steps after placement do not see the spare room as reserved.
Whether the room is still free after clock tree synthesis and hold repair was
not checked.
