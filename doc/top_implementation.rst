.. ----------------------------------------------------------------------
.. top_implementation.rst
.. Top-level die, strips, pins, grid and placement
.. ----------------------------------------------------------------------

==================
Top implementation
==================

The top holds the eight slices as fixed macros and about 16,100 cells of its
own logic in the strips around them. It is synthesized in Yosys with the
slice as a black box, placed in OpenROAD from its own Tcl scripts (flow/top/)
and driven by make (flow/top.mk), with the stages synth, floorplan and place.
All timing below is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, on ideal clocks. The slices are timed through views written from
the placed slice, whose clock is ideal and whose SRAMs have a typical view
only, so every figure that crosses a slice pin is an estimate.

1 Synthesis
===========

Yosys reads the RTL with read_slang, with the slice replaced by a stub that
has its ports only, flattens the top and maps it to LVT cells for the slow
corner with a delay target of 889 ps. The floorplan stage replaces every
plain flop outside the synchronizers by the scan flop SDFH of the same size,
with SE on ``scan_en`` and SI on the flop's own QN until the chains are
stitched. The flops of the reset synchronizers are DFFASRHQN and are never
swapped. The synthesized top contains the following.

.. table:: Synthesized top, slices excluded

   ===============================  =======  ============
   Item                             Count    Area (um^2)
   ===============================  =======  ============
   Standard cells                   16,084   2,836
   Flops (DFFHQNx1)                 6,277    1,830
   Reset synchronizer flops         8        3
   Clock gates (ICGx1)              56       15
   ===============================  =======  ============

The cell count includes the flops, the clock gates and 1,012 buffers that ABC
inserts. Of the flops, 4 belong to the two-flop synchronizers of the APB
handshake and stay plain flops, and the other 6,273 become scan flops. The
708 flops of the request register (``u_request_stage``) account for most of
the growth over the first synthesis.

2 Die and strips
================

The die follows from the slice outline. Two columns of four slices stand in
orientation R0, slice s in column s mod 2 (0 west) and row s / 2 (0 south).
The width adds the west strip, two slices, the column channel and the east
strip, and the height is twice the width. The rows take what is left after
the south strip, as the following table shows for the slice outline of
115.236 x 135.270 um.

.. table:: Die and strips

   ======================  ==========  =====================================================
   Item                    Size (um)   Derivation
   ======================  ==========  =====================================================
   West strip              30.000      708 request bits, result buses and credits on the
                                       vertical tracks of M3, M5 and M7
   Column channel          11.964      12 um, less the rounding of the east column
   East strip              18.036      Fill bus and fetch buses on M3, M5 and M7
   Die width               290.472     30 + 2 x 115.236 + 12 + 18
   Die height              580.944     Twice the width
   Row pitch               140.400     Slice height and 4 um, rounded up to 2.16 um
   Row channel             5.130       Row pitch less the slice height
   South strip             23.760      Height left under four rows, rounded down to 2.16 um
   North margin            0.714       Remainder above the top row
   ======================  ==========  =====================================================

Slice origins lie on multiples of 0.048 um in x and 2.16 um in y, so that the
slice pins stay on the top's M4 and M5 tracks and the slice edges on row
boundaries. The slice width is no multiple of 0.048 um, so the east column is
rounded down onto the grid, which narrows the column channel to 11.964 um. Rows stop 1.08 um short of a slice in x and 0.54 um in y. Tap
cells are placed every 25 um and at both ends of every row.

The west strip must carry, at the cut between slice rows 1 and 2, the 708
request bits, the 64 result bits of both pipes and the credits, about 850
wires. Its 30 um give 833 tracks on M3, 625 on M5 and 468 on M7 before the
grid, and the straps of section 4 take about 90 of them. The east strip
carries the 261 bits of the fill bus and up to 88 fetch bits at a cut,
against 500, 375 and 281 tracks.

The row channels carry only the clock, the grid and the slices' south pins,
and the column channel only the straight hops and the clock trunk. Both are
covered by soft placement blockages, so that the placer keeps logic out of
them and clock buffers can still go in.

3 Pins
======

Pins are placed by edge as the following table gives.

.. table:: Top pins

   ==========  =====  =======  ====================================================
   Edge        Layer  Pins     Placement
   ==========  =====  =======  ====================================================
   West        M4     772      Lookup pipes, centred on mid-height, pipe 0 above
                               pipe 1, every second track (0.096 um), fixed
   East        M4     333      Host fetch, then the fill stream, centred on
                               mid-height, every second track, fixed
   South       M5     1        ``clk`` at the foot of the column channel, fixed
   South       M5     198      APB, ``pclk``, resets, test and scan, placed by the
                               pin placer next to their logic after global placement
   ==========  =====  =======  ====================================================

The side pins and ``clk`` must be placed fixed. The pin placer that places the
south pins moves every pin that is only placed, and it had scattered the
lookup and host pins over both side edges in the first top placement.

4 Power grid
============

The top's grid is built by pdngen in one core grid and one grid for the
slices. Its layers are given in the following table.

.. table:: Top power grid

   =====  ==========  ========  ========  ============================================
   Layer  Direction   Width     Pitch     Use
   =====  ==========  ========  ========  ============================================
   M1     Horizontal  0.018 um  0.54 um   Rails along the rows of the strips
   M2     Horizontal  0.018 um  0.54 um   Rails along the rows of the strips
   M5     Vertical    0.120 um  10.8 um   Straps in the strips, cut at the slices
   M6     Horizontal  0.288 um  10.8 um   Straps in the strips, cut at the slices
   M7     Vertical    0.544 um  10.8 um   Straps over the whole die, joined to the
                                          slices' M6 supply pins
   M8     Horizontal  1.600 um  8.64 um   Straps over the whole die
   M9     Vertical    1.600 um  8.64 um   Straps over the whole die, fed at the bumps
   =====  ==========  ========  ========  ============================================

Each pitch holds one VDD and one VSS strap. M5 and M7 are kept at 10.8 um,
because every strap takes vertical tracks that the strips need for the buses.
Over a slice the M7 straps of one net cross its M6 supply pins every 10.8 um,
inside the 20 um that the slice's own drop budget assumes. The vias between
M6 and M7 use a cut pitch of 0.34 x 0.08 um and those between M8 and M9 a cut
pitch of 0.114 um, because the default via arrays break the rule deck's V6
spacing and the layout check on M8 and M9.

The supply is modelled as a bump array on M9. VDD bumps stand at
x = 25 + 50 i and y = 25 + 50 j um, and VSS bumps at x = 50 + 50 i and
y = 50 + 50 j um, each 16 um square, so that the bumps of each rail are 50 um
apart. A bump feeds every M9 strap of its net under its pad, at the pad's
centre line. The floorplan stage writes the feed points as power sources for
sign-off to build/fsc_top/floorplan/power_sources.toml.

The static IR limit of 3% per rail is shared as 0.5% in the slice and 2.5%
(15.8 mV at 0.63 V) in the top, from the bumps down to the slices' M6 pins
and to the cell rails of the strips. The drop has not been analysed yet,
because the slices' power is not known.

5 Placement
===========

Only registers keep their RTL names after flattening. The registers that face
a pin are packed by script into rows beside it, in the order of their pins,
and held fixed while the timing-driven global placement runs. They are freed
again for legalization, which moves them by a few sites. The packed groups are
given in the following table.

.. table:: Packed registers

   ===========================  =====  ==============================  =========
   Registers                    Count  Place                           Density
   ===========================  =====  ==============================  =========
   Window entries, ready and    2,894  West strip, x 0.6 to 14.5 um,   0.5
   result (``lk?_rsp_*``)              beside the lookup pins
   Request register             708    West strip, x 15.1 to 28.3 um,  0.5
   (``req0_*``, ``req1_*``)            at the mean height of the west
                                       slices' request pins
   Fill edge and fetch output   579    East strip, beside the host     0.7
                                       pins
   Event counters 0 to 4        165    West strip, below the request   0.6
                                       register
   Event counters 5 to 7        99     East strip, below the host      0.6
                                       registers
   ===========================  =====  ==============================  =========

The request register takes the pick of the dispatch windows and drives the
four west slices, whose request pins lie between 110 and 530 um, so it stands
at their mean height. Each event counter adds its event in the cycle in which
the event's register is loaded, so it stands beside that register, and only
the APB read and clear cross the die. The register file itself keeps the
relaxed bound of the APB crossing. The remaining registers of each unit are
seeded into their strip, as the following table gives, and the timing-driven
placement starts from there.

.. table:: Unit seeds

   ========================  ==============================  ===============================
   Unit                      Registers                       Place
   ========================  ==============================  ===============================
   Dispatch pick logic       ``u_dispatch.*``, not packed    West strip, 15 um at the pins,
                                                             centred on mid-height
   Result collector          ``u_collect.*``                 West strip, above and below
                                                             the packed registers
   Fetch arbiter and fill    ``u_fetch.*``,                  East strip
   distributor               ``u_distribute.*``, not packed
   APB bridge and registers  ``apb_*``, ``u_registers.*``,   South strip
                             not packed
   ========================  ==============================  ===============================

Wires are estimated on M4 and M5 by direction (about 20 ohm/um), because the
strips' long nets run there, where the platform's average assumes 32 ohm/um.

Fences (exclusive regions) were tried first. The global placer diverged on
them (GPL-0305), and when they were set after global placement, legalization
could not move the unnamed logic out of them (DPL-0017, 1,050 cells).

Placement is timing-driven at a target density of 0.55. Repair first uses LVT
cells only, and SLVT is let in for the last setup repair. Each repair works on
the worst tenth of the failing endpoints, in at most four passes. ``scan_en``
is held at 0 in func mode, so its buffer tree is built with the case analysis
lifted. The stage stops on a constraint that matches nothing, an unconstrained
endpoint other than the slices' scan outputs, a macro that is loose, turned,
off the grid or overlapping, and a supply pin off VDD and VSS.

The script scripts/check_top_floorplan.tcl checks the placed top against the
limits in the following table, and make top-check-floorplan runs it on the
placed top, which must pass, and on a damaged copy
(tests/cases/check_top_floorplan_bad.tcl), which must fail.

.. table:: Floorplan checks

   ===============================  =============================================
   Item                             Limit
   ===============================  =============================================
   Column channel, row channels     Above 0 and at most 12 um
   West strip, east strip           At least 30 um and 18 um
   Slices                           R0, fixed, origins on 0.048 um in x and
                                    2.16 um in y, in their column and row
   Pins                             Lookup pins west, host pins east, others south
   Signal layers                    M1 to M7, for the router and the slice pins
   SLVT share                       At most 25% of the standard cells
   ===============================  =============================================

6 Placed timing
===============

The slices are timed through Liberty models written from the placed slice at
SS, TT and FF, each in an OpenROAD session of its own, from the slice SDC read
without its driving cell. The slice's clock tree is not built, so its clock
gates are given no delay while the models are written, and the models carry
no clock insertion. Wires are estimated on M4 and M5 by direction. The placed
top gives the following figures in func mode at SS, all of them estimates.

.. table:: Placed top, func mode at SS

   ===============================  ===============  ===============
   Figure                           After global     After repair
                                    placement        and legalization
   ===============================  ===============  ===============
   Worst setup slack                -91.0 ps         -7.5 ps
   Total setup slack                -2,324 ps        -11.4 ps
   Failing setup endpoints          76               2
   Worst hold slack (ideal)         -2.6 ps          -2.7 ps
   Standard cells                                    20,604
   Buffers                                           5,532
   SLVT cells                                        226 (1.1%)
   Flops, of them scan flops                         6,285, 6,273
   ===============================  ===============  ===============

The worst setup slack is within the -45 ps that this stage allows. The worst
slack of each group of paths is given in the following table.

.. table:: Worst setup slack by path group after repair

   ==================================  ========  ===============================================
   Paths                               Slack     Logic
   ==================================  ========  ===============================================
   Lookup inputs to ``u_dispatch``     -7.5 ps   ``lk0_req_hash`` slice bits to ``same_q`` and
   (``same_q``, ``base1_q``)                     ``base1_q``, 7 cells after the 578 ps outside
   Window to request register          +1.9 ps   Age matrix, oldest-eligible pick, two-credit
   (``req1_key``)                                check and 4:1 entry select in one cycle
   Slice results to the collector      +34.8 ps  ``thru_rsp_pipe`` of slice 0 through the
   (``lk0_rsp_handle``)                          round robin and result select, 13 cells
   Collector to lookup outputs         +70.8 ps  Register to pin, 284 ps left after 578 ps
   Slice reset pins                    +204.5 ps ``slice_reset_q`` to all eight slices
   Request register to slice pins      +450.6 ps One register and the strip wire, whole cycle
   ==================================  ========  ===============================================

The two failing endpoints take the slice bits of the incoming hash, which
select a slice and compare it with the other pipe's pick in the cycle of
arrival. They are left to the repair after the clock tree. The APB clear and
read paths of the event counters, which now cross the die, meet their bounds.

7 Congestion
============

A first global route on M2 to M7, with 20% of every layer held back, gives
the following overflow by layer.

.. table:: Global route overflow by layer

   =====  ==========  ===========  ==========
   Layer  Resource    Usage        Overflow
   =====  ==========  ===========  ==========
   M1              0        0.00%           0
   M2      1,274,756       11.31%       1,160
   M3      1,608,579       37.07%      16,741
   M4      1,206,849       21.27%         454
   M5      1,179,671       32.52%       6,134
   M6        884,665       13.88%         335
   Total   6,970,296       23.69%      27,095
   =====  ==========  ===========  ==========

The overflowed gcells lie where the following table gives.

.. table:: Overflowed gcells by place

   ==========================  ==========  ===========  ==========
   Place                       Direction   Gcells       Overflow
   ==========================  ==========  ===========  ==========
   Over the slices             Horizontal        1,395       1,599
   Over the slices             Vertical          4,527       6,384
   West strip                  Horizontal          105         147
   West strip                  Vertical          5,473      13,980
   ==========================  ==========  ===========  ==========

Most of the overflow is vertical, on M3 and M5 in the west strip between
y = 240 and 360 um, where the window, result, request and counter registers
are packed, and at the slices' west edges next to it. Packing these
registers at half density instead of 0.7 did not reduce it (26,881 before),
so the strip's vertical capacity around the lookup pins, not the cell
density, is short. This is the risk of design review R9, and it must be
resolved before detailed routing, by a wider west strip or by moving part
of the window's entry registers away from the request bus's trunk.

The congestion stage writes three pictures to build/fsc_top/pictures/: the
placed cells (fsc_top_cells.png), the placer's routing estimate (RUDY,
fsc_top_rudy.png) and the global route's map from the place stage
(fsc_top_congestion.png). The router's heat map is not filled in a session
without the GUI, so the last one shows the outline only, and the RUDY map
stands in for it.

8 Open points
=============

The two failing endpoints (``u_dispatch.same_q``, -7.5 ps) take the slice bits
of the lookup hash in the cycle in which they arrive, through 9 cells after
the 578 ps outside delay. They are within the target of this stage, and the
repair after the clock tree should close them. The window's pick into the
request register has 1.9 ps to spare, so the clock tree must not add skew
against it.

The slice views have an ideal clock and rest on typical-only SRAM views.
They must be written again once the slice's clock tree is built, and the
[[macro]] entry of fsc_slice in the sign-off configuration still needs the
slice's GDS for a whole run. The slice ties ``scan_out`` low until its chains
are stitched, so the 48 top ports fed from it are unconstrained, and the top's
constraint check lets only those through. The clock tree, the scan chains,
hold repair and the IR analysis belong to later stages.
