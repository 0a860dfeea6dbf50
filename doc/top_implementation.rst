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
views written from the slice after its clock tree, whose SRAMs have a
typical view only and which is not routed, so every figure that crosses a
slice pin is an estimate.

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
   Row pitch               138.240     Slice height and 2 um, rounded up to 8.64 um
   Row channel             2.970       Row pitch less the slice height
   South strip             25.920      Height left under four rows, rounded down to 8.64 um
   North margin            5.034       Remainder above the top row
   ======================  ==========  =====================================================

Slice origins lie on multiples of 0.048 um in x and 8.64 um in y. The step
in y is the least common multiple of the row height (0.27 um) and the M4
and M6 pitches (0.048 and 0.064 um), so that every side pin of a slice lies
on a track of the top and the slice edges lie on row boundaries. M6 accepts
wires on its tracks only. On a 2.16 um step the M6 pins of rows 0, 2 and 3
stood 16, 48 and 32 nm off the top's tracks, and the router could reach
them only through bent M6 and crowded V6 cuts (run 49). No row pitch
between 138.24 and 146.88 um exists on this step, and 146.88 um leaves no
south strip, so the row channels are 2.97 um. The slice width is no multiple
of 0.048 um, so the east column is rounded down onto the grid, which narrows
the column channel to 11.964 um. Rows stop 1.08 um short of a slice in x and
0.54 um in y. Tap cells are placed every 25 um and at both ends of every row.

The west strip must carry, at every cut between slice rows 0 and 3, the 708
request bits, the results of the four west slices and the credits, about 850
wires. Its 30 um give 833 tracks on M3, 625 on M5 and 468 on M7 before the
grid, and the straps of section 4 take about 90 of them. Other traffic along
the strip must be kept small, as section 7 shows. The east strip
carries the 261 bits of the fill bus and up to 88 fetch bits at a cut,
against 500, 375 and 281 tracks.

The row channels carry only the clock, the grid and the slices' south pins,
and the column channel only the straight hops and the clock trunk. Both are
covered by soft placement blockages, so that clock buffers can still go in.
The global placer does not honour them, so the value register of the
configuration read is packed in the south strip (section 5), and the tree
stage moves gates and buffers out of the column channel when a net of
theirs runs along x (section 10).

3 Pins
======

Pins are placed by edge as the following table gives.

.. table:: Top pins

   ==========  =====  =======  ====================================================
   Edge        Layer  Pins     Placement
   ==========  =====  =======  ====================================================
   West        M4     772      Lookup requests, pipe 0 above pipe 1, then the
                               results of both pipes, centred on mid-height,
                               every fourth track (0.192 um), fixed
   East        M4     333      Host fetch, then the fill stream, centred on
                               mid-height, every second track, fixed
   South       M5     1        ``clk`` at the foot of the column channel, fixed
   South       M5     198      APB, ``pclk``, resets, test and scan, placed by the
                               pin placer next to their logic after global placement
   ==========  =====  =======  ====================================================

The lookup pins span 148 um, which is the height of the window registers
behind them, so that their nets enter the strip across it. The requests
take y = 228 to 364 um and the results y = 216 to 228 um, so that the
result collector can stand under them, off the span of the window. The side pins and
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
   M8     Horizontal  1.600 um  4.32 um   Straps over the whole die
   M9     Vertical    1.600 um  4.32 um   Straps over the whole die, fed at the bumps
   =====  ==========  ========  ========  ============================================

Each pitch holds one VDD and one VSS strap. M5 and M7 are kept at 10.8 um,
because every strap takes vertical tracks that the strips need for the buses.
M8 and M9 carry no signals, so they take a pair every 4.32 um, which brought
the drop at the slices from 3.2% to 2.2% in the trials of
runs/top_bump_grid.rst. Neither can be wider than 2.0 um.
Over a slice the M7 straps of one net cross its M6 supply pins every 10.8 um,
inside the 20 um that the slice's own drop budget assumes. The vias between
M6 and M7 use a cut pitch of 0.34 x 0.08 um and those between M8 and M9 a cut
pitch of 0.114 um, because the default via arrays break the rule deck's V6
spacing and the layout check on M8 and M9.

The supply is modelled as a bump array on M9. VDD bumps stand at
x = 25 + 50 i and y = 25 + 50 j um, and VSS bumps at x = 50 + 50 i and
y = 50 + 50 j um, each 16 um square, so that the bumps of each rail are 50 um
apart. A bump feeds every M9 strap of its net under its pad, along the
pad's 16 um, so each such strap gets a feed point every 2 um there. The
floorplan stage writes the feed points as power sources for sign-off to
build/fsc_top/floorplan/power_sources.toml, and make top-power-sources
copies them to signoff/fsc_top.power.toml.

The rows start 0.54 um above the die's lower edge. With the rows on the
edge, the first row's VSS rail lay half outside the die, pdngen left it
without vias (PDN-0195), and 1,002 cell pins along it were cut off from the
grid.

The west strip's third M5 strap pair (x = 24.24 and 24.43 um) stands 5.7 um
west of the west slices' pin faces, over the strip's densest logic.
pdngen joins every rail to every M5 strap by an M2 to M5 via stack, whose
M3 and M4 pads stand on every rail. Under this pair they lay under all of
run 72's router violations, LVS shorts and DRC markers, so the floorplan
stage removes them, and their M3 pads, from this pair only (runs 80 and
81). The rails east of it were then fed only from the pair 10.8 um further
west, and run 81's static drop reached 2.78% (VDD) and 2.89% (VSS) at
x = 28.3 um, where the rails end at the slices' halo. Since commit d468c5f
(flow/top/rail_feed.tcl) each strap of the pair has an M3 strap under it,
0.09 um wide, joined to every rail of its net by an M2 to M3 via and to
the M5 strap by an M3 to M5 stack at every eighth rail of the net
(4.32 um); the two nets' stacks alternate 2.16 um apart. The M3 strap
takes the M3 tracks under the pair that the pads took before, and the M4
pads are eight times fewer. Applied to run 81's routed grid (an estimate:
the signal routes there were not moved aside, and sign-off's IR script
was run on that database by hand), the drop fell to 1.93% (VDD) and 1.97%
(VSS), both in the east strip at (274.8, 289.7) um, and to 1.22% and
1.35% in the west strip. The first top routed with the feed (run 87,
signed off before and after its route fix as run 88) drops 1.93% on VDD
and 1.97% on VSS in sign-off, at the same point in the east strip, which
meets the 2.5% limit; like every top run since run 49 it counts no power
in the slices (section 12).

The static IR limit of 3% per rail is shared as 0.5% in the slice and 2.5%
in the top, from the bumps down to the slices' M6 pins and to the cell
rails of the strips. Sign-off analyses it at 0.7 V with the workload's
power.

5 Placement
===========

Only registers keep their RTL names after flattening. The registers that face
a pin are packed by script into rows beside it, in the order of their pins,
and held fixed while the timing-driven global placement runs. They are freed
again for legalization, which moves them by a few sites. The packed groups are
given in the following table.

.. table:: Packed registers

   =============================  =====  ==============================  =========
   Registers                      Count  Place                           Density
   =============================  =====  ==============================  =========
   Window entries, ready,         2,864  West strip, x 0.6 to 14.5 um,   0.5
   result (``lk?_rsp_*``) and            beside the lookup pins, the
   the port reset synchronizer           synchronizer at the mean
                                         height of the four lookup
                                         handshake pins
   Request register of each       354    West strip, x 15.1 to 20.5 um,  0.5
   pipe (``req0_*``, ``req1_*``)         beside its own window, at the
                                         height of its lookup pins
   Fill edge and fetch output     579    East strip, beside the host     0.7
                                         pins
   Event counters 0 to 4 and      197    West strip, 150 um below the    0.6
   their read value register             middle of the die
   Event counters 5 to 7 and      131    East strip, below the host      0.6
   their read value register             registers
   Value register of the          32     South strip, under the column   0.5
   configuration read                    channel
   Status copy of the register    1      South strip, beside the value   0.5
   block (``sweep_done_``                register
   ``registers_q``)
   =============================  =====  ==============================  =========

The request register of each pipe takes the pick of that pipe's window, so
it stands beside the window, and only its bus to the four west slices runs
along the strip. Each event counter adds its event in the cycle in which
the event's register is loaded, so it stands beside that register. A read
takes the selected counter of each group into a value register beside the
group, and the response register in the south strip joins them in the next
cycle, so only the value registers' outputs and the clear cross the die. In
one cycle, the counters' read crossed the die over the slices and missed
setup by 640.7 ps (run 42). The west counters stand 150 um below the
middle, because at 85 um the strip overflowed just above them. The value
register of the configuration read takes its inputs from both strips, and
only seeded, it settled in the column channel beside row 0 (run 50), from
where its nets crossed slice 1, so it is packed in the south strip. The
register block's copy of the sweep status feeds the access check, whose
write strobe clears the counters in both strips; only seeded with the
block, it settled in the west strip beside the row registers that feed it,
340 um from the block, and missed setup by 214.4 ps (run 109), so it is
packed beside the value register. The port reset synchronizer gates the
four lookup handshake outputs, whose budget is the tighter, and the two on
the host edge; left to the placer, it settled in the column channel on
that channel's own clock root, 65.6 ps from the port registers' mean
arrival (run 109), so it is packed with the lookup registers and hangs on
their band's root. The remaining registers of each unit are seeded into their strip, as the
following table gives, and the timing-driven placement starts from there.

.. table:: Unit seeds

   ========================  ==============================  ===============================
   Unit                      Registers                       Place
   ========================  ==============================  ===============================
   Dispatch pick logic       ``u_dispatch.*``, not packed    West strip, 15 um at the pins,
                                                             centred on the request pins
   Result collector          ``u_collect.*``                 West strip, 45 um under the
                                                             result pins
   Fetch arbiter and fill    ``u_fetch.*``,                  East strip
   distributor               ``u_distribute.*``, not packed
   APB bridge and registers  ``apb_*``, ``u_registers.*``,   South strip
                             not packed
   ========================  ==============================  ===============================

Wires are estimated on M4 and M5 by direction (about 20 ohm/um), because the
strips' long nets run there, where the platform's average assumes 32 ohm/um.

Before placement every switching input gets a buffer, and so does each of
the 39 outputs that leave a gate rather than a register or a register's
inverter: the APB read data and error behind the APB side's reset gate and
the six handshake outputs behind the port reset gate
(flow/top/output_buffers.tcl). After global placement each port buffer is
moved beside its pin, so that every port meets a buffer or a register and
the long wire behind it becomes an internal net that the repairs buffer.

Fences (exclusive regions) were tried first. The global placer diverged on
them (GPL-0305), and when they were set after global placement, legalization
could not move the unnamed logic out of them (DPL-0017, 1,050 cells). Hard
placement blockages over the channels during placement were not honoured by
the global placer either, and legalization then failed on 95 cells that it
had left between the slices of row 0 (DPL-0036). The collector's registers
were also packed under the result pins, ordered by slice and then by result
bit, and both times its unpacked logic crowded the rows between the block
and the result registers (runs 51 and 52, runs/top_west_strip.rst). Seeded
there, 57% of the collector's register area stands below y = 220 um
(27% in run 49), and the rest between 220 and 280 um, in the lower part of
the window's span.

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
                                    8.64 um in y, in their column and row
   Slice pins                       Every signal pin on a track of the top's
                                    layer across its preferred direction
   Pins                             Lookup pins west, host pins east, others south
   Signal layers                    M1 to M7, for the router and the slice pins
   SLVT share                       At most 25% of the standard cells
   ===============================  =============================================

6 Placed timing
===============

The slices are timed through Liberty models written from the slice's clock
tree database at SS, TT and FF, each in an OpenROAD session of its own, from
the slice SDC read without its driving cell and with the clock propagated
(flow/top/slice_views.tcl, make top-slice-views, into build/slice_views_cts/).
The models therefore carry the slice's clock insertion in their arcs, and
the ``clk`` pin has 16.5 fF. The mean clock arrival at the slice's registers
is written beside each model, because the top's register tree is balanced
to it (section 9). Wires are estimated on M4 and M5 by direction. The placed
top gives the following figures in func mode at SS, all of them estimates.

.. table:: Placed top, func mode at SS

   ===============================  ===============  ===============
   Figure                           After global     After repair
                                    placement        and legalization
   ===============================  ===============  ===============
   Worst setup slack                -93.1 ps         -3.1 ps
   Total setup slack                -6,616 ps        -5.4 ps
   Failing setup endpoints          173              4
   Worst hold slack (ideal)         -2.7 ps          -2.7 ps
   Standard cells                   19,626           20,606
   Buffers                          4,525            5,216
   SLVT cells                       0                257 (1.2%)
   Tie cells                        2                291
   Flops, of them scan flops                         6,284, 6,272
   ===============================  ===============  ===============

The worst setup slack is within the -45 ps that this stage allows. On ideal
clocks the slice's insertion in its models counts against the top as a late
clock-to-output and an early setup time, which the balanced tree takes back.
Synthesis leaves one tie cell of each kind, and the place stage gives every
tie load a cell of its own (repair_tie_fanout) ahead of the first repair, so
that no tie net crosses the die to the slices' ``slice_id`` and unused
inputs.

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

The strips fill up after the tree and the repairs, whose buffers and hold
cells stand beside the port registers. make top-global-congestion therefore
counts, on the global stage's database, the overflowed gcells of its first
global route by place, and at every 10 um of height the nets whose global
routes run along each strip on M3, M5 and M7 against the tracks that no
strap covers. The router holds back a fifth of those tracks. For the
fullest cut of each strip, the nets are listed by the units that they join,
traced through buffers and logic to registers, slices and ports. The west
strip's cuts are given in the following table for run 49 and run 56, whose
floorplan and placement are described above.

.. table:: Nets along the west strip after the tree and repair

   ========  ====================  ====================
   y (um)    Run 49                Run 56
   ========  ====================  ====================
   180       828 (46.4%)           1,036 (58.0%)
   200       969 (54.3%)           1,185 (66.4%)
   220       1,365 (76.5%)         1,317 (73.8%)
   230       1,471 (82.4%)         1,360 (76.2%)
   240       1,517 (85.0%)         1,304 (73.1%)
   260       1,371 (77.2%)         1,142 (64.3%)
   280       1,326 (74.7%)         1,058 (59.6%)
   320       1,178 (66.0%)         1,018 (57.0%)
   ========  ====================  ====================

At the fullest cut of run 56 (y = 230 um), 686 nets are the request bus,
134 the collector's outputs to the result registers, 120 the slices'
results into the collector and 151 the window's inputs, picks and own nets.

8 Scan chains
=============

The scan stage stitches the top's own scan flops by an odb script, per clock
domain. The flops of a domain are grouped by the clock gate that drives them
and by region (west strip, the middle between the slice columns, east strip).
Each group climbs its west half and comes down its east half, or the
reverse. The regions follow each other from west to east, and within a
region the next group is the one whose nearer end lies nearest to the last
flop so far. The core order is cut into seven chains of equal count.
Until run 80 the groups were not split by region and followed each other by
mean x, so a free-running group that spans both strips crossed the die at
its top in one hop. Run 80's worst setup path was such a hop, through 13
wire buffers (-124.2 ps in shift). On run 80's placement the new order
leaves 1 hop over 200 um where there were 30, and the longest is 206 um
where it was 387 um. The stage writes the hop lengths to
``build/fsc_top/scan/hops.txt``. Grouping keeps shift hops inside one gated subtree, because a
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
``apb_clk``, with 4 ns in shift mode. Outside shift a scan input is never
selected, because ``scan_en`` is low, and ``scan_out`` carries no chain
data, so in func and capture mode the ports keep the lookup ports' 578 ps
budget for their hold checks and their setup paths are false.

9 Clock tree
============

The core clock is built in two parts. The trunk, its taps and the roots of
the register trees are placed by script, and the tree builder is given only
the register roots (``-clk_nets``), so that it does not buffer the trunk
again. Every trunk stage is a BUFx24, whose input takes 2.3 fF. The stages
are given in the following table.

.. table:: Trunk stages

   ======================  =====================================  ==========================================
   Stage                   Place                                  Drives
   ======================  =====================================  ==========================================
   Root                    ``clk`` pin, foot of the column        Repeater
                           channel
   Repeater                Column channel, y = 115.9 um           Centre
   Centre                  Column channel, y = 231.9 um           Both slice splits, the register trunk
   Slice split             y = 91.5 and 372.3 um                  Two slice taps
   Slice tap               Row channel, 2.5 um under each row     Two slice leaves
   Slice leaf              Under each slice's ``clk`` pin         The slice's ``clk`` pin
   Register trunk          Beside the centre                      Both register splits
   Register split          Beside each slice split                Two register taps
   Register tap            Beside each slice tap                  Band feeds, column and south roots
   ======================  =====================================  ==========================================

The eight slice paths have the same cells, wire and load, and the slice
taps drive nothing but the leaves, so the register trees and their delay
cells never load the slice pins. In run 49 the register roots hung on the
slice taps, which put 62 ps between the slice pins on the placement
estimate. The climb to the centre has a repeater every 120 um.

Clock nets that drive buffers and gates are routed on M6 and M7
(``set_routing_layers -clock M6-M7`` in the tree and global stages), whose
resistance is about a third of that of M2 and M3. The router keeps nets
into flops, gates and slice pins on the signal layers, which is why each
slice pin has a leaf buffer beside it: driven from the tap, the 64 um into
each pin went on M2 and M4. The trunk, splits, taps and feeds carry a
non-default rule of twice the spacing on M6 and M7. Wider wires are not
legal there. On a small routed trial, the detailed router passed wires of
twice and five times the width, but the kit's rule deck flagged M6.W.3 (no
even multiple of the minimum width) and V6.M7.AUX.2 (a via as wide as the
wire above it), which the same trial without the rule did not have. The
spacing rule alone added no rule class.

The top's registers stand in three strips around the slice array. The west
and east strips are cut into bands of half a slice row, and each band, the
south strip and the column channel of each row get one root for the
free-running flops and one for the clock gates, at the centroid of their
sinks. A band is fed from the nearest register tap along the row channel
and up or down the strip, through a repeater every 120 um, to a band buffer
that drives its two roots. The column and south roots hang on the register
taps. With a band a row, the window's root held 210 gate copies under up
to six buffer levels and was the latest of all, 45 ps after the slices'
registers before any balance. The tree builder makes leaf clusters of at
most 16 sinks within 25 um, and a leaf net that still spans 40 um or more
is cut in two with a BUFx8 at each half's centroid.

Before the tree, every clock gate is split by location. Its flops are cut
into clusters of at most 24 flops and 20 um of half-perimeter, each cluster
gets its own ICGx4 on the same enable and scan enable at its centre, and the
gates become leaves of their root's tree with a short net that needs no
buffers. With ICGx2 copies of up to 32 flops over 25 um, as in the slice,
the strips' sparse register rows gave up to 118 ps of clock transition at
TT (run 42, limit 60 ps), the worst on a copy driving 31 flops over 24 um.

The register trees are balanced on global routes. The stage routes the
whole design globally as the global stage does, reads the clock arrival at
SS on those routes, and brings every flop to the slices' register arrival,
which is the mean arrival at the slice pins plus the slice's own mean
register latency (make variables ``TOP_SLICE_LATENCY_SS`` and ``_FF``, read
from the ``.latency`` files of the slice's hand-off views: 328.9 and 208.7
ps for slice run 45). BUFx4 delay cells go in from the top down, ahead of
the register trunk, the register taps, the bands, the roots and last every
leaf driver (gate copy or buffer), each time as many as bring the latest
leaf net below that point to the target. Delay high in the tree is shared
by more flops, so less of the clock path is unshared between them. Only
the changed nets are routed again after each batch, which takes seconds,
and each batch measures the delay that a cell gave. Should the registers
be late without any delay, the slice taps are delayed first. Balanced on
the clock nets routed alone, the window's roots came 26 to 33 ps later on
the global stage's routes, where the west strip's signals pushed their
nets into detours (run 50).

The slice models carry the slice's insertion, so the flow annotates none at
the slice pins (``TOP_SLICE_INSERTION_SS`` and ``_FF`` are 0). A slice
output starts at the ``clk`` pin's arrival with the clock-to-output arc of
the model, and a slice input's setup and hold times are the register's own
less the insertion (tree.slice_ports.rpt shows one path each way). Views
with an ideal clock would need the insertion back as an assigned delay on
the leaf wire, because the tree builder ignores ``set_clock_latency`` on
pins and OpenSTA replaces a propagated arrival by a pin's latency instead
of adding to it. The flow still does that for a non-zero value.

The procedure ``report_clock_arrival`` (flow/top/clocks.tcl) reports the
core clock's arrival at the slice pins, the slices' registers (pins plus
latency), the top's flops by register root, gated and free, and the port
registers, for each corner. A port register is a top flop with a timed
path from a lookup or host input or to a lookup or host output (3,541 in
run 49, the count that sign-off gives), and its distance is taken from
the mean of all top flops, from which the port budgets count. Arrivals are
taken midway between early and late, as sign-off takes them. The tree,
global and final stages write the report (tree.arrival, global.arrival,
repaired.arrival and final.arrival). The script
scripts/clock_tree_report.tcl gives the same report for one corner a
session, and fails when a top flop is unclocked or a port register lies
more than 44.45 ps (5% of the period) from the mean. make top-tree-report
runs it on the scan stage's database, which must fail, on the tree
stage's database with one port register delayed by four buffers
(tests/cases/clock_tree_report_bad.tcl), which must fail too, and on the
tree and global stages at SS and FF. Run 51 gives the following figures
on its global routes after repair.

.. table:: Core clock arrival on the global routes, run 51

   ===================================  =============  =============
   Figure                               SS             FF
   ===================================  =============  =============
   Slice pins                           297.3 to       204.6 to
                                        298.5 ps       205.6 ps
   Slice registers (pins + latency),    626.8 ps       413.8 ps
   mean
   Top flops, min / mean / max          617.1 / 631.9  389.8 / 412.1
                                        / 662.0 ps     / 430.6 ps
   Port registers, furthest from the    21.6 ps        15.4 ps
   top flops' mean
   Slice mean less top mean             -5.1 ps        +1.7 ps
   ===================================  =============  =============

The tree stage's own routes had the port registers within 14.4 ps at SS,
so the repairs and the global stage's route moved them by about 7 ps. Run
49's tree had its slice pins at 505.6 to 516.7 ps and its top flops at
792.4 to 926.4 ps on the same kind of routes, with port registers up to
62.6 ps from the mean (run record Top clock tree on the routes).

10 Timing repair
================

The SDC is read again once the tree is built, so that the port budgets count
from the mean register arrival. Every signal net is repaired to 170 ps of
transition, against the SDC's 250 ps, for the A1 stepping's slower cells.
``scan_en`` and ``test_mode`` are free during this repair, because both are
held by case analysis otherwise and their nets stay unbuffered
(``test_mode`` had 2.4 ns of slew at the slices). Setup is repaired with SLVT
allowed and a margin of 10 ps. Hold is repaired at both corners with
``scan_en`` free and a margin of 10 ps. The margin covers the 5 ps of hold
uncertainty that the A1 stepping adds to the SDC's 5 ps at the port
registers, and the drift to routed parasitics. Hold is repaired with the HB
delay cells, which are kept out of every other step, under a cap of 20% of
the cells. With BUFx2 alone the repair added 8,307 cells beside the port
registers, which overflowed the strips at global route.

Repair buffers of long nets are placed on the straight line between their
pins, which often lies over a slice, and the legalizer then puts them on the
slice's nearest side. No layer is free across a slice (M1 to M6 are
blocked and M8 carries the grid), so a net between buffers on either side
cannot be routed. Before the stage legalizes, every cell over a slice is
therefore moved out across the edge that its net runs along: above or below
the slice when its pins spread more in x, and beside it otherwise. Beside a
slice can be the column channel, which has no horizontal exit within a
slice row, so every gate and buffer left in the column channel with a net
that spreads more in x than in y is then moved above or below its row.
Registers stay under their column roots, and gates whose nets run along
the channel stay too. Moving every cell out of the rows, the column
channel's included, into the side strips took the reset tree out of the
channel and cost 600 ps of setup (run 54). Both corners are loaded, with
the slice views of each. The tree stage of run 33, before the counters'
value registers, gave the following figures in func mode, all estimates on
placement parasitics.

.. table:: Tree stage timing, func mode, run 33

   ===============================  ===============  ===============
   Figure                           Tree built       After repair
   ===============================  ===============  ===============
   Worst setup slack, SS            -394.8 ps        -151.4 ps
   Total setup slack, SS            -254,552 ps      -10,902 ps
   Worst hold slack, SS             -121.9 ps        -35.3 ps
   Worst setup slack, FF            -26.5 ps         +54.7 ps
   Worst hold slack, FF             -77.1 ps         -32.2 ps
   Standard cells                   21,224           24,746
   Buffers, of them hold cells      5,536            9,058, 1,796
   SLVT cells                       257              632 (2.6%)
   ===============================  ===============  ===============

Before repair the worst setup path starts at a window's age flop whose
``QN`` drives 75 fF with 943 ps of slew. After repair the worst paths were
the event counters of the east strip read into ``apb_read_data`` in the
south strip (-151.4 ps), whose buffers ran around the slices. The value
registers beside each counter group have since given that read a cycle of
its own (specification, section 13). On run 62's extracted routes at SS the
read from the value registers into ``apb_read_data`` meets setup by
181.9 ps, and the counters' own increment by 2.5 ps. The hold
repair stops short of its margin (RSZ-0064) on the lookup inputs into the
window entries (-35.3 ps at ``lk1_req_hash[17]``). Its log counts 39 hold
buffers (RSZ-0032), which is only its last pass. Before the HB cells were
let in, the worst setup paths were the slice bits of ``lk1_req_hash`` into
``u_dispatch.same_q`` (-83.4 ps). The hash leaves 258 ps after its 578 ps
budget and the uncertainty, of which the port takes 74 ps into ten loads,
seven gates 186 ps, and the 5% derates on the unshared clock path about
75 ps. ``rst_n`` and ``presetn`` take their input delays from the
clocks' source, not from the registers' mean arrival, so that their 889 ps
bound with the clock latency ignored counts from the pin (integration
notes, section 4): on run 113 at SS, ``rst_n`` reaches the port reset
synchronizer, 410 um from the pin, in 281 ps, and meets the bound by
606.7 ps.

11 Routing
==========

Routing runs in three stages. The global stage routes on M2 to M7 with 20%
of every layer held back and at most eight extra rounds against overflow,
with the clock nets into buffers and gates on M6 and M7 (section 9). It then
repairs on the global routes in three rounds (two until commit af4cd65).
Each round writes the global routes' parasitics and reads them back over
the placement estimate, repairs transitions to 170 ps with a margin of
10 ps and ``scan_en`` and ``test_mode`` free, repairs setup by sizing, Vt
and pin swaps in two passes, repairs hold at every endpoint with a margin of
8 ps and delay cells at the input port registers' pins where setup allows
(flow/common/port_hold.tcl), moves new cells off the slices and out of the
column channel, legalizes and routes globally again. The route stage routes
in detail on the same layers, with M1 for pin access, in at most thirty
passes; M8 and M9 carry only the grid. The kit's LEFs carry no antenna
rules, so check_antennas can only count what the router reports, and no
diodes are inserted. The ECO stage (make top-eco) extracts the routes in a
session of its own and repairs on those figures: it splits the nets whose
extracted transition exceeds 161.5 ps halfway between driver and loads
(flow/common/split_nets.tcl), since repair_design estimates the nets that
it visits from the placement, repairs transitions to 170 ps, repairs setup
by sizing, Vt and pin swaps with 5 ps of margin while the delay cells, the
hold buffers and the cells on paths within 10 ps of hold stay as they are
(the Vt swap takes a delay cell for a buffer), and repairs hold mode by
mode with 5 ps of margin without taking setup below zero. It moves new
cells off the slices, blocks the 4.32 um bins that the standing cells fill
beyond 85% (flow/top/legal_procs.tcl), legalizes only the new and resized
cells, routes those nets globally around the wires that stay (a plain
global route, since the incremental one sent some of them hundreds of um
around), and routes in detail through flow/common/eco_route.tcl in at
most twenty passes, and its own route fix (make top-eco-fix) routes
again the nets that the ECO's report names. The ECO stage is not in the
A0 chain: on run 87's routes (run 99, runs/top_route_eco.rst) its 765
changed cells and 1,621 nets routed again left 199 markers after twenty
passes, all in the west strip's crowded box beside request register 1,
which its route fix did not clear, where the route stage's own routes
are clean after the route-fix stage (run 88). The route-fix stage routes
again, in at most ten passes, the nets that the route stage's report
names (flow/top/route_fix.tcl), and the final stage reads its routes.
The A1 ECO (make top-a1-gds, eco/a1_top.tcl) works on the routed A0
database and its extraction in two rounds. The first mends each net over
A1's 180 ps less 5% by a larger buffer or inverter in the driver's place
where that suffices on the extracted wire (eco/a1_sizing.tcl), splits the
rest halfway between driver and loads, and repairs hold mode by mode with
1 ps of margin and no setup below 5 ps; it blocks the 4.32 um bins that
standing cells fill beyond 70% while it legalizes the changed cells, routes
their nets globally and in detail in at most twenty passes, and a route fix
follows. The second round (eco/a1_top_round2.tcl) extracts the first
round's routes, splits the nets that those routes left over the limit,
with no resizing, repairs hold again as the first and routes as the first. The
final stage places fillers of both flavours, writes the
database, DEF and netlist, extracts the parasitics once and writes them as
the SPEF of each corner, and reports timing, clocks and the transition
histogram. make top-gds streams the DEF with the cell GDS and the slice's
GDS.

The earlier figures of this section, from runs 42 to 56, are kept in the
following tables; the routed runs since are given in section 12.

The global route's overflow by place is given in the following table for
run 42 (views of the slice's tree stage) and run 49 (the present flow, on
the routed slice of run 45), from the congestion report of the first global
route.

.. table:: Global route overflow by place

   ==================  ==========  ==========
   Place               Run 42      Run 49
   ==================  ==========  ==========
   East strip          0           0
   West strip          691         1,136
   Over the slices     356         245
   Total               1,202       1,539
   ==================  ==========  ==========

Over the slices, the read of the event counters and the single slice reset
net no longer cross. The west strip's overflow lay between y = 220 and
260 um (1,111 of 1,136), where the bottom of the lookup window and pipe 1's
request register met the result collector. Run 56 puts the slices on the
8.64 um step, the result pins under the requests with the collector below
them, the configuration read's value register in the south strip, and
clears the column channel of gates whose nets run along x
(runs/top_west_strip.rst). The following table gives the overflowed
gcells of both runs by place as make top-global-congestion counts them,
and the router's totals.

.. table:: Global route overflow by place, runs 49 and 56

   ==================  ==========  ==========
   Place               Run 49      Run 56
   ==================  ==========  ==========
   West strip          1,231       9
   Over the slices     150         237
   Column channel      0           0
   East strip          0           0
   Router's total      1,539       550
   ==================  ==========  ==========

The 237 in run 56 are one net, a chain of repair buffers from a south pin
to slice 2's pin that runs straight up over slice 0. The router's total
adds up its layers (M2 7, M3 237 and M6 306 in run 56), and where its M6
overflow lies was not traced. Run 49's figures by stage are given in the
following table, at SS unless noted.

.. table:: Run 49 by stage

   ==============================  ==========  ==========  ==========  ==========
   Stage                           SS setup    SS hold     FF setup    FF hold
   ==============================  ==========  ==========  ==========  ==========
   Tree, after repair (estimate)   -68.2 ps    -95.5 ps    +76.3 ps    -58.2 ps
   Global routes, before repair    -237.9 ps   -164.5 ps   +46.6 ps    -106.9 ps
   Global routes, after repair     -238.2 ps   -164.5 ps   -3.1 ps     -106.9 ps
   Detailed routes, extracted      -162.3 ps   -181.5 ps   +12.2 ps    -118.3 ps
   ECO's repairs, not routed       -148.2 ps   -143.8 ps   +18.3 ps    -100.1 ps
   Final stage                     -162.3 ps   -181.5 ps   +12.2 ps    -118.3 ps
   ==============================  ==========  ==========  ==========  ==========

The worst setup path on the global routes runs from the core reset
synchronizer through the AND of the eight slices' ``init_done`` into
``sweep_done_q`` across the die, and the next ones from ``lk0_req_hash``
into the dispatcher's ``same_q`` compare (-97.7 ps). The worst hold paths
are lookup hash inputs into the dispatcher's registers, whose clocks arrive
about 110 ps after the mean arrival of the port registers from which the
input budgets count. The resizer leaves nets on ports alone, so hold repair
found 3,452 failing endpoints in the stopped ECO and could add only 8
buffers (RSZ-0064). A trial on the tree stage's database put a delay cell on every
input port net whose loads missed hold, which took hold from -102.5 to -66.7
ps on the placement estimate, after which repair_timing again stopped early;
it is not in the flow. The stopped ECO had repaired 3,170 transition
violations with 3,196 buffers and 364 resized cells before its global
route.

The detailed route, bounded to nine passes, went from 44,372 violations to
16,131 (44,372, 29,137, 29,326, 20,394, 18,671, 17,567, 16,872, 16,572 and
16,131) in 54 minutes on eight threads. The routed top is therefore not
clean. All but 227 of the router's last markers lie at the slice pins of
rows 0, 2 and 3, whose M6 pins stood off the top's tracks
(runs/top_slice_pin_tracks.rst), and the rest in the west strip's
overflow. check_antennas found nothing.

12 Sign-off
===========

The first whole sign-off run of the top (run 42's database, commit 132284b's
configuration) read the routed slice's hand-off views and GDS (slice run 38)
and took 53 minutes with 12 jobs. The function checks, size, equivalence, the
RTL match, placement, power (423.6 mW, eight slices at 51.44 mW each from
their own run), parasitics, corners, sdc, constrained, exceptions and
mutants pass, and antennas have no rules to check. Crossings (4,898 with no
entry) and structure (11 constant outputs and 3 unread inputs) were open in
that run; with the entries of the next commit each passes in a run of its
own. The open checks and their figures are given in the following table.

.. table:: Open checks of the first whole run

   ==========  ==============================================================
   Check       Figure
   ==========  ==============================================================
   slack       Setup -640.7 ps at SS (1,479 of 20,853 endpoints), the event
               counters' read into ``apb_read_data``; hold -122.2 ps at SS and
               -117.2 ps at FF (1,814 endpoints), lookup inputs into the
               dispatch window; output hold -16.1 ps at FF on
               ``host_fetch_data``
   clocks      Port skew 99.8 ps at SS (2,293 of 3,541 port registers over
               44.5 ps), 117.8 ps of clock transition at TT on 4,248 of 6,284
               clock pins against 60 ps
   electrical  2,071 pins over 250 ps at SS, worst the reset input of slice 6
               (874 ps)
   routing     16,874 violations left by the bounded detailed route; the
               checker finds 17,044 rule markers and 3,002 shorts
   drc         12 rules beyond a stock block's on 354 of 1,770 windows,
               mostly 'M6 may not bend' (1,915) where the router left
               violations, and 230 V6 spacings in the grid's M6 to M7 via
               arrays, which need a wider cut pitch
   lvs         457 shorts in the GDS, where the detailed route left its
               violations
   grid        1,002 VSS pins and shapes cut off from the grid along the
               bottom row (``PHY_EDGE_ROW_0_Left_1515`` and its fillers)
   ir          VDD drops 4.2% at slice 6 (limit 2.5%) from the 121 bump feed
               points; VSS can't be analysed while it is not in one piece
   gatesim     The final netlist passes every run. The synthesized netlist
               stops at time 0 in every run from a random start, on the
               slice queue's overflow assertion, because the slice's reset
               input powers up low and the assertion acts before any reset
   macros      The top was made with the LEF of the slice's tree stage,
               whose obstructions differ from the routed slice's LEF
   levels      The slice's own run is not PASS
   ==========  ==============================================================

The second whole run (run 49's database on run 45's slice views, commit
6582c75's configuration) took 53 minutes with 12 jobs. Beside the
checks that passed before, crossings and structure pass in the same run.
The gate-level simulation of both netlists, the grid (the bottom row is
joined), the macros (the routed slice's LEF) and the static drop (VDD 2.24%
and VSS 2.14% from the 4,059 bump feed points, against 2.5%) passed every
item of their own and failed only on their pending rows, which the run
found stale. With the rows removed, the four pass in a run of their own.
Its open checks are given in the following table.

.. table:: Open checks of the second whole run

   ==========  ==============================================================
   Check       Figure
   ==========  ==============================================================
   slack       Setup -179.5 ps at SS (1,596 of 21,148 endpoints),
               ``lk0_req_hash`` into the dispatcher's ``same_q`` compare;
               hold -149.2 ps at SS and -99.0 ps at FF (up to 1,776
               endpoints), lookup hash inputs into the dispatcher's slice
               registers; outputs -57.5 ps at SS; recovery -1.3 ps at SS
               from ``rst_n``
   clocks      Port skew 85.1 ps at SS (1,522 of 3,541 port registers over
               44.5 ps), 69.4 ps at TT and 60.6 ps at FF; the clock
               transition passes
   electrical  1,688 pins over 250 ps at SS, worst 568 ps, with no repair on
               the routes; 23 input ports reach logic with no buffer between
   routing     16,131 violations left by the bounded detailed route; the
               checker finds 16,158 rule markers and 2,831 shorts, most at
               the east slices' west-edge pins (x = 157.6 um: 6,215 M6
               shorts, 1,066 V6 cut shorts) and in the west strip
   drc         9 rules beyond a stock block's on 354 of 1,770 windows:
               1,907 'M6 may not bend' and 224 V6 spacings along the east
               slices' east edge and in the west strip, 153 'M7 may not
               bend' along their west edge, and spacing on M4 to M7 where
               the router left violations
   lvs         402 shorts in the GDS, where the detailed route left its
               violations
   levels      The slice's own run is not PASS
   ==========  ==============================================================

Later whole runs are recorded in runs/ (run 62 in *Top routing: no
violation left*, run 66 in *Release 1.0 run*, run 72 in *Release 1.0,
second run*). Their figures are given in the following table, at SS unless
noted; the figures are sign-off's.

.. table:: Later whole runs of the top

   ====================  =============  =============  =============  =============  =============  =============
   Figure                Run 62         Run 66         Run 72         Run 80         Run 81         Run 87 / 88
   ====================  =============  =============  =============  =============  =============  =============
   Slice views           Run 60         Run 63         Run 71         Run 78         Run 78         Run 86
   Router violations     0 (8 passes)   355 (9)        53 (20)        39 (20)        0 (20)         4 (27) / 0
   LVS shorts            0              49             7              6              0              0
   Setup                 -133.2 ps      -163.6 ps      -139.8 ps      -124.2 ps      -97.1 ps       -57.8 ps
   Hold, worst corner    -40.4 ps (FF)  -5.9 ps (FF)   -2.0 ps (FF)   -1.4 ps (FF)   -3.0 ps (FF)   +0.9 ps (FF)
   Port skew             37.0 ps        --             18.1 ps        22.5 ps        26.3 ps        22.6 ps
   Pins over 250 ps      1,914          29             57             7              17             19
   Static drop           1.63% / 1.45%  --             1.55% / 1.53%  --             2.78% / 2.89%  1.93% / 1.97%
   ====================  =============  =============  =============  =============  =============  =============

Run 62 has no repair on the global routes; runs 66 and 72 repair
transitions and hold there (section 11). Run 66's netlist had a loop at
each of the 48 ``scan_out`` buffers, so structure, equivalence, the RTL
match, gate-level simulation, power and IR did not run on it (fixed at
commit 5044785). In run 72 those checks pass, the clocks pass (port skew
18.1 ps, clock transition 47.3 ps at TT), and every router violation, LVS
short and DRC marker beyond the slices' SRAM outlines lies in one column
of the west strip, x = 22.2 to 24.7 um, over and beside its third M5 strap
pair, whose M2 to M5 via stacks put M3 and M4 pads at every rail. The
static drop of runs 62 and 72 counts no power in the slices: sign-off
counts each slice with its own run's power, and the slice's power check
has stopped on the locked tag SRAM figure since before run 60. Run 49, with
the slices' power, dropped 2.24% and 2.14%.

Run 80 (*Top: rail vias by the west slices' pin faces, third repair round*
in runs/) is the top on slice run 78's views with the rail via stacks of
the west strip's strap pair by the west slices' pin faces removed and a
third repair round on the global routes. Its route ended with 39
violations, its sign-off passes 21 checks, the clocks among them (port
skew 22.5 ps at SS, clock transition 48.9 ps at TT), and it has 7 pins
over 250 ps.

Run 81 (*Top: chains by region, strap pads removed, and three trials* in
runs/) is the top on the same views with the M3 pads of the removed via
stacks gone as well and the chains ordered by region (section 8). Its
route converged to no violation in its twentieth pass. Its sign-off passes
routing, LVS and the grid in every item (they fail only on run 80's rows,
which are removed), the clocks (port skew 26.3 ps at SS, clock transition
49.6 ps at TT) and DRC but for the 'tool:' row. The static drop, 2.78% on
VDD and 2.89% on VSS, breaks the 2.5% limit by the west slices' pin faces,
where the floorplan removes the strap pair's via stacks (run 72, with
them: 1.55% and 1.53%).

Runs 87 and 88 (*Top: the rail feed routed, and the route's last
violations* in runs/) are the top on slice run 86's views (a rebuild of
run 78) with the rail feed of section 4 and a route bounded to thirty
passes. Run 87's route kept 4 M2 line-end markers between two nets in the
west strip's crowded box through its last eleven passes; run 88 routes
those two nets again in a stage of its own and ends with none. Run 87's
sign-off passes 23 checks: the static drop meets the limit (1.93% on VDD,
1.97% on VSS, counting no power in the slices), hold meets at every
corner (+0.9 ps at FF), and the clocks pass (port skew 22.6 ps at SS,
clock transition 43.8 ps at TT). Setup is -57.8 ps at SS, now in the
result collector, and 19 pins stand over 250 ps at SS.

Run 98 (*Top: repair on the detailed routes, and the A1 ECOs* in runs/)
is the A1 ECO on run 88, on the A1 slice views of run 89: 491 cells
added (1.56%), routed clean after its route-fix stage. Its sign-off
passes 17 checks and fails otherwise only on run 68's rows, which nothing
fails under any more: hold meets with A1's 10 ps at every corner, and
routing, LVS, the grid, the clocks, the frozen items, power and the drop
(1.91% and 1.95% without the slices' power) pass. Setup is A0's
(-62.0 ps at SS), and 24 pins stand over 180 ps at SS.

Run 113 (*Top: placement after the reset mends* in runs/) is the top
after the reset mends on slice run 107's views, and runs 117 and 118 (*A1
top: drivers sized first and a second round* in runs/) are its A1 ECO in
one and in two rounds. Run 113 routes clean in 55 minutes. Its sign-off
at the SDC whose reset delays count from the clocks' source is OPEN with
25 checks passed, clocks, routing, LVS, the grid, power and the drop
(1.49% on VDD and 1.39% on VSS without the slices' power) among them:
setup is -99.6 ps at SS, hold -0.6 ps at FF at one lookup input, 8 pins
stand over 250 ps at SS, and levels and the DRC 'tool:' row are open. Run
118 adds 250 cells and resizes 272 (1.66% of the A0 standard cells) and
routes clean. Its sign-off is OPEN with 26 checks passed, routing, LVS,
the clocks, the frozen items, power and the drop among them: setup is
A0's (-97.7 ps at SS), A1 hold -2.1 ps at FF at ten lookup inputs, 14
pins stand over 180 ps at SS, and levels and the DRC 'tool:' row are
open.

Run 121 (*Top at the reset ports' bound, and A1 hold by slower masters*
in runs/) is the top laid out again from synthesis with the SDC whose
reset delays count from the clocks' source; its global stage ends at
-50.8 ps (run 113: -87.0 ps, the reset paths), but its route needed all
thirty passes and the route-fix stage, and its final stage gives setup
-96.6 ps at SS on the same pick path, hold -3.0 ps at FF at lookup inputs
and 5 pins over 250 ps at SS (380.0 ps). Run 122 is the A1 ECO on run 113
with slower masters swapped in for hold (flow/common/hold_swap.tcl, not in
the flow since): A1 hold meets with A1's 10 ps at every corner at sign-off,
but the change share that sign-off counts is 3.08%, over the 3% limit, and
15 pins stand over 180 ps at SS (307.6 ps). Runs 123 and 124 (*A1 top
on run 121, and hold by at most 30 swaps* in runs/) are the A1 ECO on run
121, without and with at most 30 such swaps in the second round: the first
round's route left 152 markers in the west strip's crowded box and its
route fix 464, neither second round routed clean (678 and 251 markers
when they were stopped), and run 118 stays the A1 top.

13 Open points
==============

The following points are open after runs 121 and 118 (the A1 top); run
113's figures are given where a class was read there.

* Setup: -96.6 ps at SS in run 121 (-99.6 ps at 394 endpoints in func in
  run 113). The failing endpoints
  fall in three classes: the dispatcher's pick from the window's port
  registers into the request registers (to -99.6 ps; 875 ps of data
  through a buffer tree to 304 loads, launched 55 ps after the capture
  clock net of reconvergence pessimism), the slices' through-responses
  into the result port registers (to -78.3 ps), and the lookup inputs
  into the window's port registers (to -20.5 ps). The request registers
  have 153.7 ps of setup to spare towards the slices at SS, which a later
  clock at their gates could take; the port registers must stay within
  44.45 ps of the mean arrival and cannot.
* Transitions: 5 pins over 250 ps at SS in run 121 (380.0 ps at a
  repeater), and in A1 14 pins over 180 ps at SS in run 118 (243.1 ps),
  among them request register 1's nets into slices 0 and 2, where the
  ECO's routes come out longer than the wires it judged.
* The A1 ECO on run 121 does not route in the west strip's crowded box
  (runs 123 and 124): its first round splits 120 nets and adds 118 hold
  cells (run 118: 99 and 81), and its global route reports 737
  congested edges, 732 of them in the box (run 118: 243).
* Hold: -1.4 ps at FF at 5 lookup inputs at sign-off in run 121 (run 113:
  -0.6 ps at one), since the A0 chain has no repair after its route; in A1
  -2.1 ps at FF at 10 lookup inputs (run 118), whose setup slack is below
  a delay cell's cost. Master swaps met it in run 122 but took the change
  share over 3%.
* Power and drop with the slices' current: sign-off counts each slice with
  its own run's power, which stops on the locked tag SRAM figure.
* Flat timing across the hierarchy (runs 107 and 121): setup -96.6 ps at
  SS in func and capture (the top's pick path), hold -12.5 ps at FF in
  func and capture and -21.1 ps at FF in shift (runs 107 and 113: -13.7
  and -21.9 ps, inside the slice).
* The A0 ECO on the extracted routes (make top-eco) is not in the chain:
  on run 87's routes it did not route clean in the west strip's crowded
  box (run 99: 199 markers after twenty passes). Unlike the A1 ECO, it
  sizes no driver before it splits a slow net.
