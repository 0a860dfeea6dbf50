.. ----------------------------------------------------------------------
.. slice_route_repairs.rst
.. Port buffers, resistance-aware routes and kept clock guides
.. ----------------------------------------------------------------------

========================================================
Slice routing: port buffers, routes and the clock guides
========================================================

Runs 59 and 60 changed how the slice reaches its routes. Run 59 took run
45's netlist through the new placement and route stages in a build of its
own, so that the flow's effect could be judged on an unchanged netlist. Run
60 is the slice rebuilt from synthesis on the RTL that registers every
lookup input at the top and writes every request into a queue entry
(specification, section 13).

Causes
======

- The forwarded outputs missed their budget by 240.5 ps in run 45. Global
  placement had left each output's port buffer beside its register in the
  S0 region (``output1696`` at x = 37 um for ``fwd0_key[63]`` on the east
  edge), and the resizer never buffers a port net, so the 77 um port nets
  reached 640 ps of transition behind the ECO's port buffers.
- Global routing without regard to resistance put long nets on M2 and M3.
  On run 45's tree database it gave -253.2 ps of setup at SS before repair,
  and -194.8 ps with ``-resistance_aware``.
- After hold repair the route stage routes the design globally again from
  the start. In that route the clock net ``clknet_3_6__leaf_clk``, from a
  BUFx12 at x = 44 um to seven leaf buffers between the second and third
  data SRAMs, went round the SRAMs' south end instead of across them on M6.
  Its routed transition was 231 ps against 58 ps at the tree stage, and the
  230 flops below it were clocked about 100 ps late, which made most of the
  slice's port skew (77.4 ps) in run 45.

Fixes
=====

- After global placement every port buffer is moved beside its pin, or
  beside the SRAM that covers the pin (flow/common/port_buffers.tcl), and
  the register-to-buffer wire is repaired as an internal net.
- Every global route of the slice is resistance-aware.
- The clock nets' guides of the route stage's first global route are kept.
  The cells on clock nets are held in place while the hold buffers are
  legalised, and the guides are put back after the last global route, so
  the detailed router follows the clock routes on which the tree and the
  repairs were judged. Run 59's detailed route converged to no violation
  with the guides put back.
- Hold is repaired against A1's 10 ps of uncertainty at every endpoint, with
  1 ps for the drift to the extracted routes, and 10 ps more at the SRAM
  inputs and port registers.

A trial gave the flops between the data SRAMs a clock root of their own at
the channel's south end before the tree was built. The tree builder then
balanced that root against the rest with chains of delay buffers, and the
whole tree came out about 100 ps later at SS (375 to 457 ps against 263 to
349 ps). It was not kept.

A setup repair on the extracted routes inside the ECO stage stopped with
GRT-0703 ("No segment was found in the routing that connects to the pin
position") at its first pass, because the incremental global route was
already open. Setup is therefore repaired once more on the last global
route instead, which on run 59's routes took -126.6 to -109.0 ps in
5.5 minutes. That step is in the flow from commit 'Slice flow: setup
repaired once more on the last global route', after run 60.

Results
=======

The following table gives setup and hold at SS by step.

.. table:: Slice by step, func mode, SS

   ====================================  ====================  ====================  ====================
   Step                                  Run 45                Run 59                Run 60
   ====================================  ====================  ====================  ====================
   Global routes, before repair          -253.2 / -81.4 ps     -140.4 / -59.2 ps     -161.9 / -85.6 ps
   After transition and setup repair     -144.9 / -55.7 ps     -65.5 / -60.1 ps      -23.0 / -85.6 ps
   After hold repair, routed again       -254.4 / -63.4 ps     -126.6 / -30.6 ps     -168.3 / -29.7 ps
   Extracted routes                      -259.7 / -53.9 ps     n/r                   -184.7 / -50.7 ps
   Final stage                           -258.5 / -44.8 ps     n/r                   -136.1 / -48.2 ps
   ====================================  ====================  ====================  ====================

Run 60's final stage has +4.4 ps of setup and -42.5 ps of hold at FF, and
its detailed route converged to no violation in seven passes. Its worst
setup paths are the forwarded output ``fwd1_key[144]`` (-136.1 ps, a 50.6 fF
wire across the data SRAMs into an INVx1), the write address into the third
data SRAM (-127.2 ps) and that SRAM's read data into ``rsp_queue``
(-100.5 ps). Its worst hold paths are ``fill_data`` into
``fill_out_data`` (-48.2 ps), whose registers are clocked at 394 ps against
the mean of 334 ps. The register tree's root stands at (44, 68) um, so the
211 ``fill_out_data`` registers at the south edge, 2 um above the clock
pin, are reached after a climb of 67 um and back through
``clknet_0_clk_regs``, which has 123.5 ps of transition on the routes.

Not checked: run 59 was stopped after its route stage, so it has no
extracted or final figures.

Run 61
======

Run 61 is the slice of run 60's RTL built from its floorplan in a build of
its own with the grid of commit 9d783a6 (no halo in the SRAM grids, 0.216 um
M5 straps over the tag SRAMs, the core straps offset to the row ends), the
setup repair on the last global route, and the ECO's delay cells for hold
on paths from input ports. The following table gives it beside run 60, at
SS.

.. table:: Runs 60 and 61 by step, func mode, SS

   ====================================  ====================  ====================
   Step                                  Run 60                Run 61
   ====================================  ====================  ====================
   Global routes, before repair          -161.9 / -85.6 ps     -301.3 / -126.0 ps
   After transition and setup repair     -23.0 / -85.6 ps      -62.2 / -126.3 ps
   Last global route, repaired           -168.3 / -29.7 ps     -147.9 / -54.6 ps
   Extracted routes                      -184.7 / -50.7 ps     -155.4 / -73.9 ps
   After the ECO's repairs               -138.2 / -50.7 ps     -112.1 / -46.2 ps
   ====================================  ====================  ====================

The ECO added 250 delay cells on hold paths from input ports. Run 61's
detailed route ended its 64 passes with 18 violations, and the ECO's
detailed route stopped twice on pins without an access point
(``message_rule[90]_reg/SE``, then ``u_queue.entry_handle[38]_reg/D``). The
run was stopped during the third attempt, so it has no final stage, no
sign-off run and no measured static drop on its routes. Run 60 remains the
slice of record.
