.. ----------------------------------------------------------------------
.. top_early_scan_ports.rst
.. Early sign-off of the top and the scan port budget
.. ----------------------------------------------------------------------

======================================
Top early sign-off: scan port budget
======================================

The early sign-off of the top was run on the floorplan, with the views of the
placed slice entered for fsc_slice. It failed the sdc check in func and
capture mode on the 48 scan ports that reach the slices:

::

   FAIL  sdc          29 of 33 items passed, 91 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 45 more:
             no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

A [[timing.port]] entry with a budget of [0, 0] ns was then refused as well
("max above 0"), since a port budget must leave the outside a share of the
cycle. Outside shift the scan ports now take the lookup ports' 578 ps in the
top SDC, as the slice's scan ports do, and signoff/fsc_top.toml gives them
[0, 0.578] ns in func and capture mode. The scan ports have no timed path yet,
because the slice ties ``scan_out`` low until its chains are stitched, so the
placement is not changed by it.

.. table:: Early sign-off before and after

   ===============================  ==================  ==================
   Check                            Zero scan budget    578 ps, port entry
   ===============================  ==================  ==================
   lock                             PASS                PASS
   placement (taps)                 PASS                PASS
   exceptions                       PASS                PASS
   constrained                      PASS                PASS
   sdc                              FAIL (4 items)      PASS (33 of 33)
   Verdict                          SIGNOFF FAIL        SIGNOFF PARTIAL
   ===============================  ==================  ==================

The constrained check notes that the 48 slice scan outputs have no driver
yet, which only an early run allows.
