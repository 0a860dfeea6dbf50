.. ----------------------------------------------------------------------
.. top_fixed_pins.rst
.. Top edge pins fixed and east column on the track grid
.. ----------------------------------------------------------------------

===========================================
Top floorplan: fixed edge pins, east column
===========================================

The new floorplan check was first run on the floorplan of the present RTL,
before placement. It failed on the slice array and on the pins:

::

   FAIL u_slice_1 origin x = 157.236 um is off its 0.048 um grid
   FAIL u_slice_3 origin x = 157.236 um is off its 0.048 um grid
   FAIL 582 pins off their edge: {host_fetch_data[35] (not on the east edge)} ...

The lookup and host pins were placed with ``place_pin -placed_status``, which
leaves them movable, and the pin placer that then puts the south pins in
place moved them again over both side edges. ``host_fetch_data[35]`` ended on
the west edge at x = 0 and ``lk0_req_key[3]`` on the east edge, so the first
top placement was also timed with its lookup and host pins scattered. The
east column stood at 30 + 115.236 + 12 um, which is off the 0.048 um track
grid, since the slice width is no multiple of it.

The edge pins and ``clk`` are now placed fixed, and the east column is rounded
down to the grid. The following table gives the floorplan before and after.

.. table:: Floorplan before and after

   ===============================  ================  ================
   Figure                           Before            After
   ===============================  ================  ================
   Pins off their edge              582               0
   East column origin x             157.236 um        157.200 um
   Column channel                   12.000 um         11.964 um
   East strip                       18.000 um         18.036 um
   ===============================  ================  ================

A placement run on the floorplan before the fix was stopped during global
placement, so no timing was taken from it.
