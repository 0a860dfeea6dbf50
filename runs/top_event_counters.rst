.. ----------------------------------------------------------------------
.. top_event_counters.rst
.. Event counters moved beside their events
.. ----------------------------------------------------------------------

=======================================
Top placement: event counters
=======================================

In the previous run 31 of the 36 failing endpoints were event counters of
``u_registers``, seeded in the south strip 270 um from the registers whose
events they count. The 256 counter registers and their eight clock gates were
packed beside their events instead: counters 0 to 4 (lookups and the four
result states) in the west strip below the request register, counters 5 to 7
(fetches, messages and frame errors) in the east strip below the host
registers. The APB bridge registers (``apb_*``) were seeded in the south strip
with the rest of ``u_registers``.

After global placement the worst paths moved to the APB clear, which now
crosses the die inside its 1,600 ps bound, and repair closed them:

::

   Startpoint: apb_address[4]_reg (rising edge-triggered flip-flop clocked by apb_clk)
   Endpoint: u_registers.counter[119]_reg
                            -350.0   slack (VIOLATED)      after global placement

   -4.2  u_registers.counter[155]_reg  apb_read_data[27]_reg   after repair

The one failing endpoint is the core-domain read register of the APB read
data, fed from a counter through the 8:1 read select of ``fsc_registers``.

.. table:: Placed top before and after, func mode at SS

   ===============================  ==================  ==================
   Figure                           Counters in the     Counters beside
                                    south strip         their events
   ===============================  ==================  ==================
   Worst setup slack                -84.5 ps            -4.2 ps
   Total setup slack                -1,333.7 ps         -4.2 ps
   Failing setup endpoints          36                  1
   Worst hold slack (ideal)         -2.6 ps             -2.6 ps
   Standard cells                   20,254              20,522
   Buffers                          5,182               5,450
   SLVT cells                       515 (2.5%)          232 (1.1%)
   ===============================  ==================  ==================

Both runs were timed with the first views of the placed slice, whose output
arcs later proved to be 833 ps early (see the record of the slice clock in the
views). Their paths from slice outputs are therefore optimistic, and the
figures above hold only for the paths that do not start in a slice.

The global route of this run overflowed by 26,881, of which 17,949 in the
west strip around the packed registers (14,876 on its vertical layers between
y = 240 and 360 um), against 19,118 in total before. The next run packs the
west strip's registers at half density.
