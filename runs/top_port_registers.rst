.. ----------------------------------------------------------------------
.. top_port_registers.rst
.. Top placement on slice views with port registers fixed
.. ----------------------------------------------------------------------

================================================
Top placement: slice views and port registers
================================================

The top was placed again on the present RTL, with the request register
(``u_request_stage``), the restructured dispatcher and collector, and the
views written from the placed slice instead of the provisional ones. The port
registers were packed by script beside their pins and held fixed during
global placement: the window entries, ready and result registers at the
lookup pins, the request register at the mean height of the west slices'
request pins, and the fill edge and fetch output registers at the host pins.
Long wires were estimated on M4 and M5 by direction.

Setup was missed by 84.5 ps, and all but five of the 36 failing endpoints
were event counters of ``u_registers`` in the south strip:

::

   Startpoint: lk0_rsp_status[0]_reg
   Endpoint: u_registers.counter[63]_reg
        1    4.5   27.8  211.2  514.1 v place11758/Y (BUFx6f_ASAP7_75t_L)
        5    4.4   55.2   79.0  665.8 v _22014_/Y (OR5x1_ASAP7_75t_L)
     ...
                            -338.1   slack (VIOLATED)      after global placement
   -84.5  lk0_rsp_valid_reg  u_registers.counter[159]_reg  after repair

Each counter adds its event in the cycle in which the result or window
register is loaded. The result registers now stand at the lookup pins at
mid-height, about 270 um from the south strip, and the 32-bit increment
behind the wire is a chain of eight OR5 gates. The other five failing
endpoints (``u_dispatch.base1_q``, ``same_q``, worst -13.2 ps) take the
slice bits of ``lk1_req_hash`` after the 578 ps outside delay.

The event counters were therefore moved next to their events in the next
run. The following table compares this run with the first top placement,
which had the old RTL, the provisional slice view and scattered edge pins.

.. table:: Placed top before and after, func mode at SS

   ===============================  ==================  ==================
   Figure                           First placement     This run
   ===============================  ==================  ==================
   Worst setup slack                -838.3 ps           -84.5 ps
   Total setup slack                -1,046 ns           -1.33 ns
   Failing setup endpoints          4,434               36
   Worst hold slack (ideal)         -3.8 ps             -2.6 ps
   Standard cells                   23,901              20,254
   Buffers                          10,216              5,182
   SLVT cells                       1,331 (5.6%)        515 (2.5%)
   ===============================  ==================  ==================

The global route of this run was stopped, so it has no congestion figures.
