.. ----------------------------------------------------------------------
.. top_route_attempt.rst
.. Global route after the tree, stopped before detailed routing
.. ----------------------------------------------------------------------

=====================================
Top routing: global route after tree
=====================================

The route stage was started on the tree stage's database (25,831 cells,
10,514 buffers of which 1,905 hold buffers, 1,487 clock nets). Global routing
on M2 to M7 with 20% held back still had overflow after its first round.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 11/30

Each extra round took 1.1 to 1.3 minutes, against under 0.7 on the placed
top, whose overflow had gone after ten rounds. The run was stopped in the
eleventh round, because the worst setup slack of -343.8 ps at SS on placement
parasitics would have stopped the stage before detailed routing anyway (the
stage now stops below -45 ps). The router prints the overflow only at the
end, so its size after the tree is not known.

Nothing below global routing has been run: repair on global routes, detailed
routing, antenna check, filler, extraction, GDS and sign-off. The new
placement of clock and hold buffers (616 group delay buffers and 1,905 hold
buffers) is the likely cause of the new
overflow, and it was not examined.
