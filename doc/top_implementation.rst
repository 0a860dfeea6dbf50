.. ----------------------------------------------------------------------
.. top_implementation.rst
.. Top-level die, placement, scan, clock and routing
.. ----------------------------------------------------------------------

==================
Top implementation
==================

The top holds the eight slices as fixed macros and about 16,100 cells of its
own logic in the strips around them. It is synthesized in Yosys with the
slice as a black box, placed and routed in OpenROAD from its own Tcl scripts
(flow/top/) and driven by make (flow/top.mk), with the stages synth,
floorplan, place, scan, cts, route and final.
All timing below is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, on ideal clocks up to placement. The slices are timed through
views written from the placed slice, whose clock is ideal and whose SRAMs
have a typical view only, so every figure that crosses a slice pin is an
estimate.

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

The west strip must carry, at every cut between slice rows 0 and 3, the 708
request bits, the results of the four west slices and the credits, about 850
wires. Its 30 um give 833 tracks on M3, 625 on M5 and 468 on M7 before the
grid, and the straps of section 4 take about 90 of them. Other traffic along
the strip must be kept small, as section 7 shows. The east strip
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
                               pipe 1, every fourth track (0.192 um), fixed
   East        M4     333      Host fetch, then the fill stream, centred on
                               mid-height, every second track, fixed
   South       M5     1        ``clk`` at the foot of the column channel, fixed
   South       M5     198      APB, ``pclk``, resets, test and scan, placed by the
                               pin placer next to their logic after global placement
   ==========  =====  =======  ====================================================

The lookup pins span 148 um, which is the height of the window registers
behind them, so that their nets enter the strip across it. The side pins and
``clk`` must be placed fixed. The pin placer that places the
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
   Request register of each     354    West strip, x 15.1 to 20.5 um,  0.5
   pipe (``req0_*``, ``req1_*``)       beside its own window, at the
                                       height of its lookup pins
   Fill edge and fetch output   579    East strip, beside the host     0.7
                                       pins
   Event counters 0 to 4        165    West strip, below the window    0.6
   Event counters 5 to 7        99     East strip, below the host      0.6
                                       registers
   ===========================  =====  ==============================  =========

The request register of each pipe takes the pick of that pipe's window, so
it stands beside the window, and only its bus to the four west slices runs
along the strip. Each event counter adds its event in the cycle in which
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
   Worst setup slack                -122.9 ps        -32.2 ps
   Total setup slack                -2,854 ps        -282.2 ps
   Failing setup endpoints          58               19
   Worst hold slack (ideal)         -3.0 ps          -3.0 ps
   Standard cells                   19,616           20,313
   Buffers                          4,544            5,241
   SLVT cells                       0                175 (0.9%)
   Flops, of them scan flops                         6,285, 6,273
   ===============================  ===============  ===============

The worst setup slack is within the -45 ps that this stage allows. The
failing endpoints take the slice bits of the incoming hash (``lk1_req_hash``),
which select a slice and compare it with the other pipe's pick in the cycle of
arrival (``u_dispatch.same_q``, ``base1_q``). With the lookup pins spread over
148 um, the pins of pipe 1 lie up to 70 um further from the dispatcher than
before. These paths are left to the repair after the clock tree.

7 Congestion
============

A global route on M2 to M7, with 20% of every layer held back, is run on the
placed top. In the first floorplan it overflowed by 27,095, nearly all
vertically on M3 and M5 in the west strip between y = 240 and 360 um and at
the slices' west edges beside it. The nets that crossed y = 330 um in the
strip are given in the following table, with buffers traced back to their
source register.

.. table:: Nets along the west strip at y = 330 um, first floorplan

   ===================================  ======
   Source to sink                       Nets
   ===================================  ======
   Request registers to west slices     708
   Window pick to request registers     457
   Lookup pins to window 0              180
   Slice results to the collector       124
   Other                                96
   Total                                1,565
   ===================================  ======

About 1,470 vertical tracks remain in the strip on M3, M5 and M7 after the
held-back share and the straps, so the strip was short although its cells
were packed at half density. Only the request bus must run along the strip.
The picks had been carried 60 to 100 um from each window into one request
block of both pipes, and the lookup pins spanned 74 um against the window's
150 um. The lookup pins were therefore spread to four tracks a pin, and the
request register was split by pipe into columns beside each window (sections
3 and 5). The following table compares the two global routes.

.. table:: Global route overflow by layer

   =====  ==========  ===============  ===============
   Layer  Resource    First floorplan  Present
   =====  ==========  ===============  ===============
   M2      1,274,594            1,160                0
   M3      1,608,579           16,741                0
   M4      1,206,849              454                0
   M5      1,179,671            6,134                0
   M6        884,665              335                0
   M7        815,776            2,271                0
   Total   6,970,134           27,095                0
   =====  ==========  ===============  ===============

The wire length fell from 1,030,418 to 953,290 um. The strip width, the pin
layers and the routing layers are unchanged.

The place stage writes two pictures to build/fsc_top/pictures/: the placed
cells (fsc_top_place.png) and the router's map (fsc_top_congestion.png). The
router's heat map is not filled in a session without the GUI, so make
top-congestion adds the placer's routing estimate (RUDY, fsc_top_rudy.png)
and a count of overflowed gcells by place.

8 Scan chains
=============

The scan stage stitches the top's own scan flops by an odb script, per clock
domain. The flops of a domain are grouped by the clock gate that drives them,
the groups follow each other by mean x, and each group climbs its west half
and comes down its east half. The core order is cut into seven chains of
equal count. Grouping keeps shift hops inside one gated subtree, because a
hop between subtrees sees their difference in insertion as hold skew. With
chains ordered by place alone, the worst of the 7,859 hold misses after the
first tree was such a hop (-217 ps at a window entry's scan input). The
synchronizer flops stay plain flops, so no chain starts or ends on one. Each
chain has a BUFx2 at its scan input and output pin. The chains are given in the following table.

.. table:: Top scan chains

   ======  =========  ======  ==============================================
   Chain   Clock      Flops   Ports
   ======  =========  ======  ==============================================
   0-47    Slices     --      ``scan_in[47:0]``, ``scan_out[47:0]``, six per
                              slice on its south edge, wired in the RTL
   48-54   ``clk``    885     ``scan_in[54:48]``, ``scan_out[54:48]``
   55      ``pclk``   78      ``scan_in[55]``, ``scan_out[55]``
   ======  =========  ======  ==============================================

The SDC times the scan ports against ``core_clk``, and chain 55's against
``apb_clk``, with 4 ns in shift mode and the lookup ports' 578 ps outside it.

9 Clock tree
============

The core clock is built in two parts. The trunk to the slices is placed by
script from buffers, and the tree builder is given only the top's own
register nets (``-clk_nets``), so that it does not buffer the trunk again.

The trunk starts at a BUFx12 at the ``clk`` pin, climbs the column channel
through two repeaters to a centre buffer at y = 231.9 um, and splits there
into two binary levels: to the middle of each pair of rows (y = 91.5 and
372.3 um), and then to a tap in the channel under each row (2.5 um below the
row's slices). Each tap drives two BUFx24 leaves, one under each slice's
``clk`` pin at the middle of its south edge. Every path below the centre has
the same buffers, wire length and load. The trunk buffers are placed fixed.

The top's registers hang on a root buffer that is fed from the trunk's first
buffer. The tree builder builds the register tree, the ``pclk`` tree and one
tree below each clock gate. A group balance then adds BUFx4 cells at the clock
pin of each gate and at the root of the free-running flops, so that the mean
arrival of every group approaches that of the latest group. Last, delay
buffers go in ahead of the register root until the top's mean register
arrival at SS is within half a buffer of the slices' (leaf arrival plus the
slice's insertion).

The slice's insertion is not in its views, and the tree builder ignores
``set_clock_latency`` on pins. OpenSTA also replaces a propagated arrival by
a pin's clock latency instead of adding to it. The flow therefore enters the
slice's insertion as an assigned delay on the leaf wire into each slice's
``clk`` pin, at each corner (make variables ``TOP_SLICE_INSERTION_SS`` and
``_FF``). The figures are the mean register latency of the slice's clock tree
stage on placement estimates, 335 ps at SS and 197 ps at FF. They must be
replaced by the routed slice's figures, and dropped once its views carry the
insertion.

.. table:: Clock balance at SS after the tree, estimates

   ===================================  ===============
   Figure                               Value
   ===================================  ===============
   Slice leaf arrival (mean)            709 ps
   Slice registers (leaf + insertion)   1,044.2 ps
   Top registers before balance         899.2 ps
   Top registers after balance          1,032.3 ps
   Delay buffers ahead of the root      5 (26.5 ps each)
   Group balance buffers                616 at 58 roots
   ===================================  ===============

The slice's ``clk`` pin has 867 fF in the placed view, because the slice's
own tree is not built, so each BUFx24 leaf drives it slowly and the leaf
arrival is far longer than it will be with the routed view. The register
tree follows it through the balance, which makes the insertion about 1 ns.

The script scripts/clock_tree_report.tcl reads one corner at a time and
reports the core clock's arrival at the top's flops and at the slice pins,
with the slice's insertion added. It fails when a sink is unclocked or the
spread over all sinks exceeds 44 ps (5% of the period). make top-tree-report
runs it on the scan stage's database, where no tree is built and which must
fail, and then on the tree stage's database at SS and FF. The present tree
gives the following figures, all estimates, and fails the limit.

.. table:: Core clock arrival after the tree stage

   ===================================  ============  ============
   Figure                               SS            FF
   ===================================  ============  ============
   Slice pins (leaf arrival)            703.2 to      497.4 to
                                        703.5 ps      497.7 ps
   Skew over the slice pins             0.3 ps        0.3 ps
   Slice registers (pins + insertion)   1,038.3 ps    694.5 ps
   Top flops, min / mean / max          819.0 / 954.6 532.3 / 666.8
                                        / 1,024.7 ps  / 702.4 ps
   Spread over all sinks                219.5 ps      170.2 ps
   Slice mean less top mean             83.7 ps       27.8 ps
   Unbuilt tree (scan stage), spread    30,029 ps     --
   ===================================  ============  ============

The trunk itself is balanced to 0.3 ps. The spread comes from the top's
register trees, where the group balance left gated and free flops apart, and
from the slice offset, which grew from 12 ps at the balance to 84 ps after
hold repair and legalization.

10 Timing repair
================

The SDC is read again once the tree is built, so that the port budgets count
from the mean register arrival. Every signal net is repaired to 170 ps of
transition, against the SDC's 250 ps, for the A1 stepping's slower cells.
Setup is repaired with SLVT allowed and a margin of 10 ps. Hold is repaired
with ``scan_en`` free and a margin of 10 ps, which covers the 5 ps of extra
hold uncertainty that the A1 stepping adds at the port registers and the drift
to routed parasitics. Hold buffers are capped at 5% of the cells. Both
corners are loaded, with the slice views of each. The tree stage gives the
following figures in func mode, all estimates on placement parasitics.

.. table:: Tree stage timing, func mode

   ===============================  ===============  ===============
   Figure                           Tree built       After repair
   ===============================  ===============  ===============
   Worst setup slack, SS            -714.2 ps        -343.8 ps
   Total setup slack, SS            -46,166 ps       -21,830 ps
   Worst hold slack, SS             -166.5 ps        -87.8 ps
   Worst setup slack, FF            -418.9 ps        -262.9 ps
   Worst hold slack, FF             -149.2 ps        -111.4 ps
   Standard cells                                    25,831
   Buffers, of them hold buffers                     10,514, 1,905
   SLVT cells                                        994 (3.8%)
   ===============================  ===============  ===============

The worst setup paths are the scan ports outside shift (section 12), the
slice bits of ``lk1_req_hash`` into ``u_dispatch`` (-183 ps) and ``rst_n`` to
the reset synchronizers (-100 ps against the 889 ps bound).

After repair at the tree stage the transition at every signal load at SS has
the following distribution.

.. table:: Transition at signal loads, SS, tree stage

   ==============  ========
   Transition      Loads
   ==============  ========
   0 to 50 ps        36,645
   50 to 100 ps      14,537
   100 to 150 ps     10,675
   150 to 170 ps      1,045
   170 to 200 ps          9
   200 to 250 ps          0
   Over 250 ps          307
   ==============  ========

The loads over 250 ps include the two tie nets that hold the slices'
``slice_id`` and unused ``thru_`` inputs, each driven by one tie cell across
the die, which repair_design leaves alone, and a few logic nets (``_11566_``,
``_13402_``) that have not been examined. Each slice input should get a tie
cell of its own (repair_tie_fanout).

11 Routing
==========

The route stage runs a global route on M2 to M7 with 20% held back, repairs
slew, setup and hold on the global routes at both corners, and enters
detailed routing on M1 to M7 only when the worst setup slack is above
-45 ps. M8 and M9 carry only the grid. The kit's LEFs carry no antenna rules,
so check_antennas can only count what the router reports, and no diodes are
inserted. The final stage places the fillers, writes the database, DEF and
netlist, extracts the parasitics once (the kit has one rule set) and writes
them as the SPEF of each corner, and reports timing, clocks and the
transition histogram. make top-gds streams the DEF with the cell GDS and the
slice's GDS from the slice's final stage, or leaves the slice an empty cell
while that does not exist.

The top has not been routed. On the tree stage's database, global routing
still had overflow after the first round and was stopped in its eleventh
extra round of 30, after 11 minutes, because the setup slack of -343.8 ps
would have stopped the stage before detailed routing in any case. The final
stage, the GDS and a sign-off run have therefore not been run.

12 Open points
==============

The figures after placement are estimates on views of the placed slice, and
they are far from closure. The following points are open.

* The group balance of the clock tree assumes 20 ps a buffer where a BUFx4
  gives 23 to 26 ps, aims at an outlying latest group and stops after six
  rounds. It left gated and free flops up to 250 ps apart, and the worst of
  the 5,664 hold misses after the tree (-140 ps) is such a pair. It must
  measure its step and converge, or be dropped for a gate-aware tree.
* Hold is not closed (-87.8 ps at SS, -111.4 ps at FF after the tree), because
  hold buffers are capped at 5% of the cells.
* The spread of the core clock over all sinks is 219.5 ps at SS and 170.2 ps
  at FF, against 44 ps, and the transition is over 250 ps at 307 loads on
  placement parasitics.
* The top is not routed. The route and final stages and the GDS stream are
  written but have not been run to their end.
* The scan ports carry the lookup ports' 578 ps budget outside shift. The
  chain ends lie in the middle of the strips, and ``scan_in[54]`` and
  ``scan_out[48:54]`` miss by up to 344 ps. The chains should start and end
  near the south edge, with their pins placed beside the ends.
* The slice bits of ``lk1_req_hash`` into ``u_dispatch`` miss by 183 ps after
  the tree, and ``rst_n`` misses its 889 ps bound to the reset synchronizers
  by 100 ps.
* The slice views have an ideal clock, an 867 fF clock pin and typical-only
  SRAMs. They must be written again from the routed slice, and the make
  variables of the slice's insertion set from it, or to 0 once the views
  carry it.
* The [[macro]] entry of fsc_slice in the sign-off configuration still needs
  the slice's GDS for a whole run, and the static IR drop of the top has not
  been analysed.
