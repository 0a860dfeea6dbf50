.. ----------------------------------------------------------------------
.. slice_eco_restart.rst
.. Port buffers in the slice ECO and a restartable ECO route
.. ----------------------------------------------------------------------

===============================================
Slice ECO: port buffers and a restartable route
===============================================

Run 38 left 65 output ports above 250 ps, up to 637 ps at ``fwd0_key[205]``,
because their nets cross the slice from buffers in the S0 region and the
resizer leaves port nets alone. A buffer at each slow port's pin was tried
in the ECO of run 41, whose detailed route then stopped with DRT-1231 on a
pin that the ECO had not touched.

Change
======

The ECO stage now ends with the incremental global route and writes its
database. flow/common/eco_route.tcl routes it in detail in a session of its
own. When the router stops with DRT-1231, make reads the pin from the log,
and the next attempt destroys that pin's net as well before routing, up to
six attempts. The ECO also buffers every port whose transition exceeds the
flow's 170 ps, at the port's pin.

Runs
====

Run 44 applied the ECO to a copy of run 38's routed database. It buffered
233 ports. The first routing attempt stopped on
``message_rule[397]_reg/SE``, a scan-enable pin, and the second, with that
net routed again, ended with no violations after 7 min 51 s.

Run 45 is the slice built from synthesis after the queue checks were moved
out of synthesis (commit dd28beb), whose netlist differs from run 38's
(19,310 cells against 19,023). It routed clean at the first ECO attempt.

.. table:: Run 45 by stage, SS unless noted

   ===========================  ==========  ==========  ==========  ==========
   Stage                        Setup       Hold SS     Setup FF    Hold FF
   ===========================  ==========  ==========  ==========  ==========
   Global route, after repair   -254.4 ps   -63.4 ps    -27.5 ps    -70.7 ps
   Detailed route, extracted    -259.7 ps   -53.9 ps    +4.1 ps     -61.1 ps
   After the ECO's repairs      -259.7 ps   -45.4 ps    +16.6 ps    -32.8 ps
   Final stage                  -258.5 ps   -44.8 ps    -74.5 ps    -33.4 ps
   ===========================  ==========  ==========  ==========  ==========

The ECO buffered 244 ports, inserted 72 buffers in 128 nets for transitions
and 487 hold buffers, and routed 1,969 nets again. Global routing at the
route stage overflowed by 36.

The worst setup path is now from ``fwd1_hash[2]_reg`` into the queue's
entries (2,295 endpoints below 0 at SS), through 20 cells of the queue's
write select and a 214 ps wire. Run 38's worst was the write data into the
data SRAMs (-166.9 ps). Nothing in the flow changed between the two for
this path, so the difference comes from the new netlist.

Output ports above 250 ps fell from 65 (run 38) to 3 (worst 511 ps at
``fwd0_key[29]``). The wires behind the port buffers are not repaired,
however. The driver side of a buffered port keeps its extracted parasitics,
and repair_design did not buffer it, so 83 signal nets exceed 250 ps, the
worst 640.5 ps at ``port_buffer11979/A``, driven by a BUFx2 81 um away.

Hold buffers are 1,785 cells, 4.0% of the standard-cell area (4,576.5 um2).
