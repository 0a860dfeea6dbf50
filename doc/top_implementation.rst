.. ----------------------------------------------------------------------
.. top_implementation.rst
.. Top-level die, strips, pins, grid and placement
.. ----------------------------------------------------------------------

==================
Top implementation
==================

The top holds the eight slices as fixed macros and about 14,700 cells of its
own logic in the strips around them. It is synthesized in Yosys with the
slice as a black box, placed in OpenROAD from its own Tcl scripts (flow/top/)
and driven by make (flow/top.mk), with the stages synth, floorplan and place.
All timing below is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, on ideal clocks. The slices are timed through a provisional
view built from their port budgets, so every figure that crosses a slice pin
is an estimate.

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
   Standard cells                   14,697   2,601
   Flops (DFFHQNx1)                 5,561    1,622
   Reset synchronizer flops         8        3
   Clock gates (ICGx1)              54       14
   ===============================  =======  ============

The cell count includes the flops, the clock gates and 1,004 buffers that ABC
inserts. Of the flops, 4 belong to the two-flop synchronizers of the APB
handshake and stay plain flops, and the other 5,557 become scan flops. The estimate for the top was 16,000 cells.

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
   Column channel          12.000      Straight hops between facing slice pins
   East strip              18.000      Fill bus and fetch buses on M3, M5 and M7
   Die width               290.472     30 + 2 x 115.236 + 12 + 18
   Die height              580.944     Twice the width
   Row pitch               140.400     Slice height and 4 um, rounded up to 2.16 um
   Row channel             5.130       Row pitch less the slice height
   South strip             23.760      Height left under four rows, rounded down to 2.16 um
   North margin            0.714       Remainder above the top row
   ======================  ==========  =====================================================

Slice origins lie on multiples of 0.048 um in x and 2.16 um in y, so that the
slice pins stay on the top's M4 and M5 tracks and the slice edges on row
boundaries. Rows stop 1.08 um short of a slice in x and 0.54 um in y. Tap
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
                               pipe 1, every second track (0.096 um)
   East        M4     333      Host fetch, then the fill stream, centred on
                               mid-height, every second track
   South       M5     1        ``clk`` at the foot of the column channel
   South       M5     198      APB, ``pclk``, resets, test and scan, placed by the
                               pin placer next to their logic after global placement
   ==========  =====  =======  ====================================================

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

Only registers keep their RTL names after flattening. Before the timing-driven
placement, the registers of each unit are spread over their place in the
strips, in the order that a first wirelength placement gave them, and the
timing-driven placement starts from there. The places are given in the
following table.

.. table:: Unit places

   ========================  ==========================  ===============================
   Unit                      Registers                   Place
   ========================  ==========================  ===============================
   Dispatch windows          ``u_dispatch.*``            West strip, 15 um at the pins,
                                                         centred on mid-height
   Result collector          ``u_collect.*``             West strip, 15 um at the pins,
                                                         above and below the windows
   Fetch arbiter and fill    ``u_fetch.*``,              East strip, 15 um at the pins
   distributor               ``u_distribute.*``
   APB bridge and registers  ``u_apb_bridge.*``,         South strip
                             ``u_registers.*``
   ========================  ==========================  ===============================

Fences (exclusive regions) were tried first. The global placer diverged on
them (GPL-0305), and when they were set after global placement, legalization
could not move the unnamed logic out of them (DPL-0017, 1,050 cells).

Placement is timing-driven at a target density of 0.55. Repair first uses LVT
cells only, and SLVT is let in for the last setup repair. Each repair works on
the worst tenth of the failing endpoints, in at most four passes. ``scan_en``
is held at 0 in func mode, so its buffer tree is built with the case analysis
lifted. The stage stops on a constraint that matches nothing, an unconstrained
endpoint, a macro that is loose, turned, off the grid or overlapping, and a
supply pin off VDD and VSS.

6 Placed timing
===============

The slices are timed through a provisional view in which every input needs
284 ps before the clock (reset 412 ps) and every output arrives 284 ps after
it, the share that the slice's port budgets keep inside the slice. Clocks are
ideal and wires are estimated with the platform's average RC. The placed top
gives the following figures.

.. table:: Placed top, func mode at SS

   ===============================  ===============  ===============
   Figure                           After global     After repair
                                    placement        and legalization
   ===============================  ===============  ===============
   Worst setup slack                -1,429.6 ps      -838.3 ps
   Total setup slack                -1,451 ns        -1,046 ns
   Failing setup endpoints          4,523            4,434
   Worst hold slack                 -3.8 ps          -3.8 ps
   Standard cells                                    23,901
   Buffers                                           10,216
   SLVT cells                                        1,331 (5.6%)
   Flops, of them scan flops                         5,569, 5,557
   ===============================  ===============  ===============

The target of -45 ps is missed by far. The failing endpoints fall into the
groups of the following table, each with its RTL cause.

.. table:: Failing endpoints after repair

   ==============================  =====  ========  ===============================================
   Endpoints                       Count  Worst     Cause
   ==============================  =====  ========  ===============================================
   Slice request pins              2,813  -838 ps   The request bus is combinational from the
   (req0_*, req1_*)                                 window registers through the oldest-eligible
                                                    pick, pipe 1's two-credit check against pipe
                                                    0's pick and the 4:1 entry select, then runs
                                                    up to 290 um along the west strip to the top
                                                    row. Pick and select take about 800 ps and the
                                                    wire about 530 ps, against 578 ps.
   Dispatch registers              1,289  -634 ps   Lookup valid and hash feed the window's
                                                    acceptance and same-slice registers after
                                                    578 ps outside. Part of these registers
                                                    (``accepted_reg``, ``same_q``) were placed in
                                                    the south strip beside the event counters that
                                                    they feed, up to 300 um from the pins.
   Lookup ports (lk0_*, lk1_*)     71     -648 ps   The ready and result registers drive the
                                                    counters' events too, and the placer moved
                                                    them towards the south strip (lk0_rsp_valid_reg
                                                    at y = 20 um), so register to pin exceeds the
                                                    284 ps left.
   Fill distributor                126    -338 ps   The skid entry and the header decode select
                                                    256 bits of the head register.
   Result collector                69     -268 ps   A slice's result valid and pipe drive the
                                                    buffer's occupancy and credit arithmetic (an
                                                    adder chain) in the same cycle, after the
                                                    slice's 284 ps.
   Host ports                      1      -517 ps   host_fill_valid reaches host_fill_ready_reg,
                                                    which stands away from the east pins, through
                                                    the distributor's accept logic.
   Slice reset pins                3      -244 ps   One register drives ``reset`` of all eight
                                                    slices across the die.
   Others                          62     -212 ps   Registers of the top level and the fill data
                                                    register.
   ==============================  =====  ========  ===============================================

The request bus is the main miss and cannot be closed by the flow. It needs a
register stage between the pick and the slices, or a share of the cycle moved
from the slice's budget to the top's (the slice's S0 register stands at its
pins and needs far less than 284 ps), or both.

The unit registers do not all stay in their strips, as the following table
shows. The timing-driven placement pulls the registers that feed the event
counters of ``u_registers`` towards the south strip, and the long wires of the
paths above follow from that. Port registers fixed at their pins, and the
events registered once more before they travel to the counters, would keep
them apart.

.. table:: Unit registers after placement

   ==================  =========  ===============
   Unit                Registers  In its strip
   ==================  =========  ===============
   Dispatch windows    2,922      87.6%
   Result collector    1,150      100.0%
   Fetch and fill      720        74.7%
   APB and registers   271        100.0%
   ==================  =========  ===============

7 Congestion
============

A first global route on M2 to M7, with 20% of every layer held back, gives
the following overflow by layer.

.. table:: Global route overflow by layer

   =====  ==========  ===========  ==========
   Layer  Resource    Usage        Overflow
   =====  ==========  ===========  ==========
   M2     1,268,246   21.3%        8,768
   M3     1,608,573   44.5%        308
   M4     1,200,280   25.4%        8,331
   M5     1,179,667   34.9%        119
   M6     883,218     15.7%        1,508
   M7     814,831     19.1%        84
   Total  6,954,815   28.7%        19,118
   =====  ==========  ===========  ==========

No gcell is more than 3 tracks over. The overflow lies where the following
table gives.

.. table:: Overflowed gcells by place

   ==========================  =========  ===========  ==========
   Place                       Direction  Gcells       Overflow
   ==========================  =========  ===========  ==========
   Over the slices             H          9,730        9,734
   Over the slices             V          67           72
   West strip                  V          424          440
   Row channels                H          243          261
   Column channel              H          27           27
   ==========================  =========  ===========  ==========

Almost all of it is east-west wiring pushed across the slices, whose outline
leaves no horizontal layer. It follows from the registers that the placer
pulled out of their strips (section 6): the distributor's head register and
part of the dispatch registers stand in the south strip and the row channels,
so their nets cross the slice columns. The west strip itself overflows by 440
on its vertical layers, which is the request and result traffic of design
review R9 at about 5% over its capacity at the worst cuts. The place stage writes a picture of the slice array and one of the
congestion map to build/fsc_top/pictures/. At that scale the standard cells
do not show, and the congestion map shows the slices as full, since they
leave no capacity below M7.

8 Open points
=============

The figures of sections 6 and 7 were taken before the dispatcher, the
collector and the fetch arbiter were restructured for timing, and the stages
must be run again on the present RTL. The provisional slice timing view must
be replaced by the slice's own views, and sign-off needs them in a [[macro]]
entry for fsc_slice, which signoff/fsc_top.toml does not have yet. The same
configuration needs a [[timing.port]] entry for the scan ports in func and
capture, where the SDC gives them a zero outside delay. The port registers
should be fixed at their pins before placement. The clock tree, the scan
chains, hold repair and the IR analysis belong to later stages.
