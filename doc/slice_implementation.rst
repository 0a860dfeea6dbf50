.. ----------------------------------------------------------------------
.. slice_implementation.rst
.. Slice sizes, budgets, floorplan and power grid
.. ----------------------------------------------------------------------

====================
Slice implementation
====================

The slice is a hardened partition of about 19,000 cells, 5,360 scan flops and
seven SRAM macros. One netlist, one layout and one abstract serve all eight
placements in the top. It is synthesized flat in Yosys, placed in OpenROAD
from its own Tcl scripts (flow/slice/) and driven by make (flow/slice.mk),
with the stages synth, floorplan and place. All timing below is at SS (0.63 V,
100 C) with 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty. Every
figure that rests on the SRAM views is an estimate, because they have a
typical view only.

1 Synthesis
===========

Yosys reads the RTL with read_slang, flattens the slice and maps it to LVT
cells for the slow corner with a delay target of 889 ps. DFFHQx4 is kept out
of mapping, so every register becomes DFFHQNx1. Register arrays stay registers,
because the SRAMs are macros behind wrappers and the arrays on gated clocks
cannot be mapped as memories. The floorplan stage then replaces every flop
outside the synchronizers by the scan flop SDFH of the same size, with SE on
``scan_en``. Until the chains are stitched, each SI pin is joined to the flop's
own QN, so that QN carries the load of a chain without tie cells. The slice
holds no synchronizer, so all flops are scan flops.

QUEUE_DEPTH was chosen from the first synthesis. At depth 4 the slice had
18,064 cells and 5,007 flops, and at depth 5 it has 19,110 cells and 5,360
flops. Depth 5 comes nearest the estimate of 20,000 cells, so the request
queue holds five entries. The synthesized slice at depth 5 contains the
following.

.. table:: Synthesized slice

   =============================  ==========  ==============
   Item                           Count       Area (um^2)
   =============================  ==========  ==============
   Standard cells                 19,110      2,902
   Flops (DFFHQNx1)               5,360       1,560
   Clock gates (ICGx1)            29          8
   Data macros fakeram_256x128    3           4,213
   Tag macros fakeram7_64x28      4           351
   =============================  ==========  ==============

The cell areas are the Liberty areas and the macro areas the LEF outlines. The
standard-cell count includes the flops and clock gates and 1,400 buffers that
ABC inserts, which the floorplan stage removes before placement.

ABC maps every cone against the whole period and sees an SRAM's outputs
arrive at time zero, though the data SRAM's clock-to-output alone is 240 ps
at SS. Where a cone fits the period on that count, ABC recovers it for area:
the 300-bit key compare behind the data SRAMs came out as a chain of seven
OR4 and OR5 cells after the first read-data bit, which was the slice's worst
path up to run 86 (-118.7 ps). Since run 100, synthesis maps the cones of the
key compare, the tag compare and the writer (whose row parity ends at the
data SRAMs' write data) on their own first, with a delay target of 100 ps,
below each cone's shortest depth, and then the rest with the period. At
synthesis, on ideal clocks and without wires, this took the slack from the
SRAMs' outputs from 114.2 to 182.7 ps and into their inputs from 146.4 to
250.8 ps, for 1.4% more cell area and 2,204 more cells (21,338, smaller
gates). A cone that selects no gate stops synthesis.

2 Outline
=========

The outline follows from the slice at 52% starting utilization, counted as
standard cells, tap cells and macros over the core. The area entered into it
is that of the floorplan database, after the scan swap, the removal of the
synthesis buffers and the insertion of tap cells, as the following table
shows.

.. table:: Outline at 52% utilization

   ==================================================  ============
   Item                                                Area (um^2)
   ==================================================  ============
   Standard cells with scan flops, and tap cells       3,263
   Macros                                              4,565
   Total                                               7,828
   Core area for 52%, total / 0.52                     15,054
   Chosen core, 113.076 x 133.110 um                   15,052
   Utilization of the chosen core                      52.0%
   ==================================================  ============

The core keeps the specification's ratio of height to width for the die (134 / 114),
so that the die stays at 1:2 with h = w + 20 um. The core is a whole number of
sites (2,094 of 0.054 um) and rows (493 of 0.27 um). A margin of 1.08 um on
every side carries the pins and the ends of the straps, and gives a die of
115.236 x 135.270 um. The outline is fixed. The floorplan stage prints the
utilization, and scripts/check_floorplan.tcl fails a placed slice outside 50%
to 60%.

3 Macros
========

The macros' pins all lie on one edge, on M4, and each macro is placed upright
or mirrored so that the pins keep their M4 tracks. Macro origins step by 2.16
um in y, a multiple of both the row height and the M4 pitch. The placements
are listed in the following table (origins in um).

.. table:: Macro placement

   ================  =======  =======  ======  =================================
   Macro             x        y        Orient  Pin face
   ================  =======  =======  ======  =================================
   Data word 0       44.496   45.360   R0      West, toward S2 and the compare
   Data word 1       61.722   45.360   MY      East, into the bank channel
   Data word 2       95.742   45.360   R0      West, into the bank channel
   Tag ways 0 to 3   38.448   17.280,  R0      West, toward the arbiter
                              +6.48
   ================  =======  =======  ======  =================================

The data bank stands in the north-east. Word 0 faces the compare logic west of
the bank, and words 1 and 2 face each other across a channel of 17.28 um.
Words 0 and 1 stand back to back, 0.5 um apart, with no rows between them. The
four tag macros are stacked under word 0, near the middle of the slice's
width, with the arbiter and the S2 compare west of them. Every macro has a
halo of 1.08 um without rows. Rows shorter than 14 um are removed, so that
every row keeps its tap cells. The channel's rows are 15.1 um long.

4 Pins
======

The pins of the west and east edges lie on M4 and M6, and those of the south
edge on M5. Every pair that is wired straight across the vertical channel
(*Slice boundary*, section 2) stands at one height and on one layer on both
edges, which gives 1,028 pairs. Pins use every second track of M4 and M6 and
keep clear of the M6 supply straps. The bands from south to north are given in
the following table.

.. table:: Pin bands on the west and east edges

   ==============  ====================================  ======================================  =====
   Height (um)     West edge                             East edge                               Rows
   ==============  ====================================  ======================================  =====
   1.6 to 32.6     fill_out_*                            fill_*                                  261
   32.7 to 37.9    thru_fetch_*_in, thru_fetch_credit,   fetch_*, fetch_credit, fill_credit,     48
                   thru_fill_credit_in                   thru_fetch_*, thru_fetch_credit_in,
                                                         thru_fill_credit
   38.7 to 42.6    rsp_*, req_credit, init_done          thru_rsp_*_in, thru_rsp_credit,         35
                                                         thru_req_credit_in, thru_init_done_in
   42.6 to 46.9    thru_rsp_*, thru_req_credit,          none                                    35
                   thru_init_done, thru_rsp_credit_in
   47.0 to 131.6   req0_*, req1_*                        fwd0_*, fwd1_*                          708
   ==============  ====================================  ======================================  =====

The fill band lies beside the fill buffer in the south-east, and the request
band beside the S0 registers along the west edge. On the south edge the clock
pin is at the middle (x = 56.784 um), with reset, slice_id, test_mode and
scan_en within 3 um of it. Scan chain c has its input and output 1 um apart at
x = (c + 0.5) x 115.236 / 6 um.

5 Power grid
============

The grid's layers are given in the following table.

.. table:: Slice power grid

   =====  ===========  ========  =========  =======================================
   Layer  Direction    Width     Pitch      Use
   =====  ===========  ========  =========  =======================================
   M1     Horizontal   0.018 um  0.54 um    Rails along the rows
   M2     Horizontal   0.018 um  0.54 um    Rails along the rows
   M5     Vertical     0.120 um  2.70 um    Straps, also across the data SRAMs
   M5     Vertical     0.216 um  2.70 um    Straps over the tag SRAMs only
   M6     Horizontal   0.288 um  5.40 um    Straps and supply pins
   =====  ===========  ========  =========  =======================================

Each pitch holds one VSS and one VDD strap. The SRAM supplies are M4 bars
across each macro, and the M5 straps that cross a macro connect to them. The
core straps cross the data SRAMs. Over the tag stack they give way to the tag
SRAMs' own straps, five of each net per macro, whose width is that of the
kit's wide V4 and V5 rules. Each of them meets a bar with two long V4 cuts
and an M6 strap with four V5 cuts, and one pair straddles the macro's centre.
The core straps are offset so that a pair stands 0.11 um inside the west ends
of the rows beside the tag stack. Those rows end at the tag SRAMs' pin face,
where run 45 placed clock buffers for the SRAMs. The macro grids have no halo, so
the rails along the macro edges keep their stacks to M5. The M6 straps are
the slice's supply pins, which the top joins from M7.

The slice's share of the static IR drop is 0.5%, 3.5 mV at 0.70 V. The
following estimate assumes 60 mW per slice (19 mW of macros and about 40 mW of
logic), spread evenly at 5.9 uA/um^2, and ignores the vias. A strap fed at both
ends drops i r L^2 / 8, with i the current per um and r the resistance per um.

.. table:: IR drop estimate per rail

   ===============================  ===========  ==========  =======
   Segment                          Fed every    r (ohm/um)  Drop
   ===============================  ===========  ==========  =======
   M1 and M2 rails                  2.7 um       27.9        0.04 mV
   M5 straps                        5.4 um       3.86        0.22 mV
   M6 straps                        20 um (top)  1.32        2.1 mV
   Total                                                     2.4 mV
   ===============================  ===========  ==========  =======

The top's M7 straps must therefore cross each slice at most 20 um apart.

Sign-off's analysis, fed at the M6 pins, finds 0.887% on both rails, at tag
SRAM 1. Sign-off adds each SRAM's stated power to its Liberty power
(1.345 pJ an edge), so a tag SRAM draws about 4.2 mW in 88 um2 and a data
SRAM 8.2 mW, and each macro draws its current at the centres of its M4
bars. Along the worst bar's path, the M6-to-M5 via takes 25% of the drop,
the M5 strap 22% and the two small V4 cuts into the bar 53%.

Straps of 0.216 um everywhere, with the rail stacks from M2 to M5 held to
three cut columns, gave 0.462% on a copy of the routed slice with that grid
built in. They take 586 of the slice's 2,356 M5 tracks (421 before), and the
full flow with them ended its route stage at -339.8 ps of setup at SS against
-270.4 ps, with a global route overflow of 97 against 60. The wide straps are
therefore kept to the tag SRAMs.

The locked limits add 2 mW to each data SRAM and nothing to a tag SRAM,
whose Liberty power of 3.16 mW is already above its 1 mW. Sign-off's power
and ir checks do not accept an added power of zero and stop before they
finish, so the project's own check (``make check-ir-slice``) stands in for
the ir check. It computes the instance power with OpenSTA at the typical
corner, in the func mode, with the final SPEF and the toggle rate and duty
that sign-off's workload measured on every pin of the final netlist. The
activity file is read as data, and a line that does not parse, an entry
that names no pin or port, or activity on fewer than 95% of the cell pins
fails the check. The power is written to a table in the form of sign-off's
own and solved in a second session, because analyze_power_grid adds the
power that OpenSTA finds in its own session to any power set on an
instance. The check then adds the locked figures to the SRAMs, feeds each
rail over its 25 pin shapes on M6 and solves it at 0.70 V. Layer and cut
resistances are the database's, which the flow sets from the platform's
RC settings (0.463 ohm/sq on M5, 11.8 ohm per V4 cut), because the
technology LEF gives none. The activity and the SPEF must be newer than
the database.

Sign-off's power check still writes its instance table before it stops.
On the present final slice the check was compared with that table, from
the same workload run, as given in the following table. Of 215,498
instances, 212,164 have exactly the same power. The 280 instances that
the check finds at zero (mostly XNOR2x2) carry 0.010 mW in sign-off's
table. Sign-off's power session reads no case analysis, which is the
likely cause but has not been traced.

.. table:: Instance power before the added SRAM figures, present slice

   ==================  ==========  =========  ==========
   Component           Sign-off    Check      Difference
   ==================  ==========  =========  ==========
   Internal            27.509 mW   27.499 mW  -0.04%
   Switching           3.942 mW    3.918 mW   -0.61%
   Leakage             0.976 mW    0.975 mW   -0.11%
   Total               32.427 mW   32.392 mW  -0.11%
   ==================  ==========  =========  ==========

The present final slice still has the earlier grid. On its own power
(38.39 mW with the added figures) the check finds 4.715 mV (0.674%) on VDD
at tag SRAM 1 and 5.215 mV (0.745%) on VSS at ``clkbuf_2_1_0_clk``, and on
sign-off's table 4.716 mV and 5.217 mV. The power and the solve take
about 110 s on one thread. Run 45's
activity was not kept, so its figures below rest on sign-off's table of
that run. Given the figures of sign-off's earlier run (5 mW and 1 mW
added), the check on that table repeats that run's 0.887% and 1.069%. Its
case removes three of every four M5 strap columns of each width from each
rail. That gives 2.89% on VDD and 2.97% on VSS on run 45's grid, and 1.97%
on both rails on the grid of the table above. A second case gives it an
activity file with a broken line, which must fail before any solve.

Run 45 was built on the earlier grid, with core straps alone over every
macro, their offset at 0.3 um and a macro halo of 1.08 um. Its drop is given
in the following table, at 38.4 mW in total, of which the SRAMs draw
28.1 mW. The figures are estimates, because the SRAM power rests on their
typical-only views.

.. table:: Static IR drop of the routed slice, own check

   ====  =======  ======  =======================================
   Rail  Drop     Share   Worst instance
   ====  =======  ======  =======================================
   VDD   4.72 mV  0.674%  Tag SRAM 1
   VSS   7.45 mV  1.064%  ``clkbuf_2_0_0_clk_regs`` (BUFx12)
   ====  =======  ======  =======================================

On VDD only the four tag SRAMs are over the 3.5 mV limit, and their drop
has fallen with their power (from 4.16 to 3.16 mW). The VSS drop hardly
depends on the SRAMs. Of the 185 VSS instances over the limit, 181 sit on
the rail at y = 46.44 um along the south edge of the data SRAMs. That rail
lies at the edge of their 1.08 um halo, where pdngen places no stack from
M2 to the M5 straps between x = 44.6 and 82.3 um or east of x = 95.9 um, so
its cells draw their current along up to 19 um of M1 and M2 rail.

The present grid was found on copies of that database. In each copy the
supply nets' special wires and pins were removed and the grid was built
again by a trial script, with the signal routes left in place. The own check
then solved it with run 45's power table. That table was copied and touched
after the rebuild, because the check rejects a table older than its
database. Rebuilt with the unchanged script, a copy repeats run 45's figures
exactly. The trials are given in the following table. Tracks are the M5
tracks across one tag SRAM that lie within spacing of a strap, out of 304.
At the tag SRAMs' centres run 45's signal routes use 10 to 35 of them.

.. table:: Grid trials on run 45's final slice, regridded

   =====  ===========================================  ======  ======  ======
   Trial  Change against run 45's grid                 VDD     VSS     Tracks
   =====  ===========================================  ======  ======  ======
   1      None                                         0.674%  1.064%  49
   2      Macro halo 0                                 0.674%  0.674%  49
   3      2, tag grid of 0.120 um straps, pitch 2.7    1.021%  0.851%  60
          um, between the core straps' places
   4      2, as 3 with a pair at each tag centre       0.891%  0.737%  50
   5      2, as 4 at a pitch of 1.35 um                0.608%  0.514%  110
   6      2, as 3 at a pitch of 0.9 um                 0.528%  0.447%  160
   7      2, tag grid of 0.216 um straps, pitch 2.7    0.485%  0.464%  70
          um, one strap on each tag centre
   8      As 7 with a pair straddling the centre,      0.485%  0.421%  70
          VIA56 barred
   9      As 8 at a pitch of 2.16 um                   0.485%  0.386%  98
   10     As 7 at a pitch of 1.35 um                   0.485%  0.348%  154
   11     As 8 with offsets counted from a west halo   0.688%  0.710%  78
          of 1.5 um, and a 0.120 um pair in that halo
   12     8, core straps offset 2.5 um (present grid)  0.421%  0.421%  70
   13     8, core pitch 2.664 um                       0.421%  0.421%  70
   =====  ===========================================  ======  ======  ======

The halo alone clears the VSS rail at y = 46.44 um. A tag grid takes the
place of the core straps over the whole tag stack, and its straps reach M6
only where an M6 strap crosses that macro, so narrow tag straps do worse
than the core straps unless they are packed densely. The analysis draws
each bar's current at the bar's centre, which is why the pair nearest that
point decides the drop. With wide tag straps the VDD figure stays at 0.485%
at ``clkbuf_3_0__f_clk`` (BUFx12), which sits with ``clkbuf_sram_3`` at the
west end of the rail at y = 25.11 um, 1.8 um past its last stack. The offset
of trial 12 puts a pair 0.11 um inside that row end, and both rails then
reach 0.421% at tag SRAM 3, with no other instance above 1.5 mV. Trial 13
keeps the westmost pair and gives the same figures, but trial 12 changes the
offset alone. In trial 11 pdngen counted the offsets from the macro and not
from its halo, so the added pair landed on the macro's edge and the wide pair
left the centre.

The figures rest on run 45's placement and power, and the signal routes
were not redone. Trial 12 moves every stack, so its new shapes overlap
routed signal shapes 77,278 times and come within spacing of them 70,749
times, on 7,888 nets. Trial 8 gives 99 and 138 on 53 nets, and the halo alone
48 and 65 on 29 nets. The slice must therefore be run again from the
floorplan with this grid. The floorplan and placement stages have been
run with it. They build the same grid as the trial, place every pin as
before, and pass the floorplan check. check_power_grid finds both nets of
the regridded copy connected. The kit's DRC deck, run on the grid's shapes
from M1 to M6 and the SRAM bars without the signal routes and without the V1
cuts, finds the same three via classes (V2.M3.AUX.2, V4.M5.AUX.2 and
V5.M6.AUX.2) as on run 45's grid, 52,787 markers against 54,893. The
grid has not been checked by the DRC deck together with signal routes.
Across the whole slice, 410 of the 2,356 M5 tracks lie within spacing of a
strap (409 before), and 426 where a row crosses the tag stack.

6 Port budgets
==============

Every slice input is driven either from the top's strips or from a neighbour
slice's register 12 um away across the channel, and every output drives the
same. One set of budgets must suit both. Port delays count from the mean clock
arrival at the slice's registers, and the budgets are given in the following
table.

.. table:: Slice port budgets

   ===========================================  =========  ==========  ======  =========
   Ports                                        Modes      Outside     Min     Left in
                                                           (max)               the slice
   ===========================================  =========  ==========  ======  =========
   Request, results, passthrough and fill       all        700 ps      0 ps    162 ps
   inputs
   rsp_credit, fetch_credit                     all        600 ps      0 ps    262 ps
   Repeat, results, credits, sweep status,      all        578 ps      0 ps    284 ps
   passthrough and fetch outputs
   reset                                        all        450 ps      0 ps    412 ps
   slice_id                                     all        50 ps       0 ps    812 ps
   scan_in, scan_out, scan_en, test_mode        shift      4 ns        0 ns    5.97 ns
   scan_in, scan_out, scan_en, test_mode        func,      578 ps      0 ps    284 ps
                                                capture
   ===========================================  =========  ==========  ======  =========

Every input is driven by BUFx2_ASAP7_75t_L and every output carries 5 fF. The
time left is the period less the outside delay and the 27 ps of setup
uncertainty. Every switching port has its own buffer at the pin, so the load
and drive seen across the boundary are the same in every placement.

Every input goes straight to a register behind its port buffer, and the S0
registers are held in a region 14 um wide along the west edge, so an input
keeps only 162 ps of the cycle and the long paths from the top's strips get
700 ps. The two credit inputs pass a few gates first and keep 262 ps. Outputs
keep 284 ps, which the request repeat needs to cross the slice from the S0
registers to the east pins. A neighbour hop is the driving slice's output
path, at most 284 ps after its clock, plus the 12 um of channel and the
receiving slice's 162 ps, which leaves about 400 ps of the 862 ps cycle for
the channel and the skew between the slices.

For hold, every input is assumed to change as early as 0 ps after the clock,
so each slice meets hold at its inputs by itself. Every output changes no
earlier than its register's clock to output, which covers a hop as long as the
top keeps the skew between two neighbouring slices below it. The reset comes
from one register in the south strip and fans out to every control flop, so
its outside share is smaller. slice_id is tied at the top and never switches,
and it is given the arrival of a register output. Outside shift, the scan
ports take the core budget, which the last flop of each chain must meet.

These budgets stand in constraints/fsc_slice.sdc. Sign-off needs the same
figures as [[timing.port]] entries in signoff/fsc_slice.toml, with the reset,
slice_id and shift entries ahead of the general one.

7 Placement
===========

The settings of each stage are kept in flow/slice/settings.tcl. Placement is
timing-driven and routability-driven at a target density of 0.60, with one
site of padding on each side of every cell. Repair first uses LVT cells only,
and SLVT is let in for the last setup repair. Setup is repaired with 20 ps in
hand, because the clocks are still ideal. Transitions are repaired to 180 ps,
A1's limit, which is 28% under A0's 250 ps. The slice routes on M2 to M6,
the clock on M4 to M6. ``scan_en`` is held at 0 in func mode, so its buffer
tree is built with the case analysis lifted.

Spare room is kept along the SRAM pin faces and beside the port registers by
partial blockages of 60% density, 3 um wide, during global placement. They
are removed before legalization, because check_placement counts every fixed
cell inside them as outside the rows (DPL-0004).

8 Placed timing
===============

The placed slice gives the following figures, with ideal clocks.

.. table:: Placed slice

   ===============================  ===============  ===============
   Figure                           After global     After repair
                                    placement        and legalization
   ===============================  ===============  ===============
   Worst setup slack                -192.9 ps        -12.5 ps
   Total setup slack                -29,059 ps       -79.8 ps
   Failing setup endpoints          1,512            12
   Worst hold slack                 +13.9 ps         +14.3 ps
   Standard cells                   22,689           23,044
   Buffers                          --               5,275
   SLVT cells                       0                258 (1.1%)
   Tap cells                        2,297            2,297
   Cell and macro area              not printed      8,406 um^2
   Utilization                      --               56%
   ===============================  ===============  ===============

These figures are from the placement at QUEUE_DEPTH 5 with the input budgets
of section 6 and the S0 region. Setup misses by 12.5 ps at 12 endpoints, all
on data word 1's address and enable, inside the target of -45 ps for this
stage. With the earlier budget of 578 ps on every input and no S0 region the
same slice met setup by 20.4 ps (runs, slice_queue_depth). The paths closest
to the 20 ps margin in that earlier run, and the RTL structures behind them,
are listed in the following table.

.. table:: Near-critical paths after repair

   ==================================  ========  ==========================================
   Path                                Slack     RTL structure
   ==================================  ========  ==========================================
   Tag ways to data address            +20.4 ps  The S2 bucket and signature compare
                                                 selects the way of the data address.
   S0 register to repeat output        +20.5 ps  ``fwd0_*`` leaves the S0 register at the
                                                 west edge and crosses the slice to the
                                                 east pin within 284 ps.
   Writer to data word 2 write data    +21.1 ps  The row parity is computed from the
                                                 selected rule in the write cycle, an XOR
                                                 tree of about ten levels after the rule
                                                 select of ``u_writer``.
   S0 hash to queue entries (357)      +21.7 ps  The slice match of S0 (hash[2:0] against
                                                 slice_id) sets the write index of
                                                 ``u_queue``, which selects the pipe for
                                                 355 bits of each entry.
   Data word 1 to result register      +23.5 ps  The 304-bit key compare and the word
                                                 parity in S3 choose the status and queue,
                                                 and the result register stands at the
                                                 west pins.
   ==================================  ========  ==========================================

Before repair the S3 result path was the worst (-43.5 ps, data word 1 to
``rsp_queue``). These figures use ideal clocks, so the SRAMs' clock latency and
the skew of the tree will move them.

9 Open points at placement
==========================

The items left open by the placement stage are taken up by the later stages
in sections 10 to 15, which list what is still open at the end. The Liberty
views for the top are written from the placed slice by the views stage
(flow/common/views.tcl), one corner a session, with an ideal slice clock.

10 Scan chains
==============

The chains are stitched by location in the scan stage, after placement. The
5,360 scan flops are split into six vertical strips of equal count, in the
order of the scan pins along the south edge. Each chain climbs the west half of
its strip and returns down the east half, so both of its ends lie near its
pins. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and each SI pin
takes the QN of the flop before it, so the data is inverted at every stage.
The slice has no synchronizer, so no chain ends on one. The tie of
``scan_out`` in the RTL is removed, and each scan port gets a BUFx2 at its pin.
The chain lengths are given in the following table.

.. table:: Scan chains

   =====  =====  ==================================  ==================================
   Chain  Flops  First flop                          Last flop
   =====  =====  ==================================  ==================================
   0      893    fwd0_hash[4]_reg                    fwd1_hash[3]_reg
   1      893    u_arbiter.blocked[22]_reg           u_arbiter.tied[32]_reg
   2      894    u_arbiter.tied[33]_reg              u_arbiter.tied[26]_reg
   3      893    message_rule[1018]_reg              message_rule[587]_reg
   4      893    fill_out_data[0]_reg                fill_out_data[18]_reg
   5      894    fill_out_data[5]_reg                fill_out_data[2]_reg
   =====  =====  ==================================  ==================================

The scan stage fails if a flop is left off the chains, if an SI pin still
sees its own QN, or if a chain holds more than 1,000 flops.

11 Clock tree
=============

The tree is built at SS with clock wires estimated on M5 (19 ohm/um, against
the platform's default estimate of 51), from BUFx4, BUFx8 and BUFx12 with a
BUFx12 root and sink clustering. The SRAMs' clock pins are disconnected before
the tree is built, so that they are not put on a macro tree of their own.
Afterwards each SRAM gets its own BUFx12 beside its pin face, fed from the net
one level above the nearest free-running leaf buffer. A BUFx24 at the clock
pin drives the tree's two roots, which the tree builder places 35 and 70 um
away beyond the tag SRAMs. Driven by the port's BUFx2, that net grew from
12 to 28 fF on the global routes and its delay from 49 to 85 ps, which made
the whole tree 30 to 134 ps later on the routes than on its estimate.

Ahead of the tree, every clock gate that drives more than 32 flops is cloned
by location. Its flops are halved along the longer side of their region until
each cluster holds at most 32 flops within a half-perimeter of at most 25 um,
and each cluster gets its own ICGx2 on the gate's enable and scan enable
nets, placed at the cluster's centre. The span limit keeps every gated leaf
net short, because a cluster strung along a 36 um row gave a leaf net of
467 ps on the global routes. The original gate keeps the first cluster, and
each copy is named after it with the suffix ``_clone`` and a number. The
cloned gates are given in the following table.

.. table:: Clock gate clones

   ====================================  =====  ========  ===============
   Gate                                  Flops  Clusters  Mean flops
                                                          a cluster
   ====================================  =====  ========  ===============
   Queue entries (``u_queue``), each     351    38 to 44  8 to 9
   Key compare stage                     351    51        7
   Tag compare stage                     352    53        7
   Message beats (``u_message``), each   252    14 to 15  17 to 18
   Message header                        82     7         12
   RSS entries, each                     12     1         12
   ====================================  =====  ========  ===============

This gives 378 clones, so the slice holds 407 clock gates, each a leaf of
the register tree with a short net to its cluster. Equivalence and the clock
gate checks see every flop behind a gate with the same enable as before.
Once the tree is built, every clock net that drives six or more buffers and
nothing else, over a half-perimeter of 40 um or more, is cut in two along
its longer side, and each half gets its own BUFx12 at its centre. This
splits 3 nets. Delay buffers (BUFx4) are then added at a gate's clock pin
until its flops' mean arrival is within 13 ps of the free-running mean
(312 ps at SS), which took 12 buffers.

The spread of clock arrival over all flops and SRAM clock pins is given in
the following table, with placement parasitics after repair. The late
arrival is taken at SS and the early one at FF. The tree with clusters
limited by count alone is given for comparison.

.. table:: Clock arrival at the tree stage

   ====================================  ==============  ==============
   Figure                                32 flops        32 flops
                                                         and 25 um
   ====================================  ==============  ==============
   Clock gates                           172             407
   Arrival at SS, all clock pins         297-382 ps      279-355 ps
   Arrival at FF, all clock pins         151-204 ps      140-183 ps
   Spread at SS / FF                     85 / 53 ps      76 / 43 ps
   Flops, 5% to 95% at SS                302-359 ps      300-341 ps
   Hold buffers                          6,198           4,192
   Hold buffer share of cell area        9.96%           6.7%
   ====================================  ==============  ==============

The latest clock pins are a few key compare flops (355 ps at SS), and data
word 2's SRAM follows at 350 ps. The earliest are free-running flops at
279 ps. The earlier tree also had the old queue gate enables, so the run does
not separate the effect of the span limit on hold from that of the RTL
change.

12 Timing repair after the tree
===============================

Once the tree stands, the SDC is read again with ``clock_tree_built`` set, so
that the port budgets count from the measured mean arrival. Repair then runs
with SS and FF loaded, in three steps.

Transitions are repaired with ``scan_en`` free against a flow limit of 170 ps
on every signal net, set on the design after the SDC is read, with a margin
of 15%. The SDC and sign-off keep the limit of 250 ps. The lower limit leaves
margin for the A1 stepping, which allows 180 ps and may change at most 3% of
instances, while the slice repeats 708 request bits to its east edge on
similar nets. The same limit is set again before the repair on the global
routes.

Setup is repaired with 10 ps in hand, with SLVT allowed. Hold is not
repaired at this stage, but once, on the global routes (section 13),
because the tree moves on the routes and a repair here was repeated there
with as many buffers again. The tree stage of the earlier flow, which
repaired hold here in two passes, gave the following figures. The present
flow ends the stage at -14.2 ps of setup at SS with hold unrepaired
(-34.8 ps).

.. table:: Tree stage after repair (placement parasitics)

   ====================================  ==========  ==========
   Figure                                SS          FF
   ====================================  ==========  ==========
   Worst setup slack                     -27.4 ps    +57.9 ps
   Worst hold slack                      +13.0 ps    +2.9 ps
   Clock pin arrival                     279-355 ps  140-183 ps
   ====================================  ==========  ==========

Before repair each queue enable drives the 38 to 44 gates of its entry
through one AO21x1, with 1,115 ps of transition (-339.0 ps at a queue
clone), which repair_design buffers. After repair 666 endpoints miss setup
at SS, by 4,488 ps in total, and the queue gates are no longer among the
worst. The worst paths are now the pipe 1 request inputs into their S0
registers (``req1_key[117]`` to ``fwd1_key[117]_reg``, -27.4 ps). Those
registers are clocked 52 ps ahead of the mean arrival from which the 700 ps
input budget counts, and the second hold pass put three or four hold buffers
on each of their input paths.

Hold repair added 4,192 buffers with 305.6 um2, 6.7% of the standard cell
area of 4,576.5 um2, and the slice holds 29,991 cells. No cell input on a
signal net exceeds 150 ps (the worst is 147.6 ps). The output ports are not
in that count. With the flow limit of 170 ps set, 37 output ports exceed it,
the worst being ``fwd1_hash[20]`` at 219.5 ps, all of them below the
sign-off limit of 250 ps. The project's cell mix check on the tree database
passes the hold buffers (6.7%) and SLVT (0.9% of cells) and reports a
utilization of 61.2%, above its window of 50 to 60%, which is meant for the
starting utilization.

13 Routing and layout
=====================

Signals are routed on M2 to M6 and the clock on M4 to M6, with nothing above
M6. Global routing derates every layer by 25% and runs 15 rounds against
overflow. What is left then goes to the detailed router, which resolves small
amounts. The ASAP7 kit's LEF has no antenna rules and the platform has no
diode cell, so there is nothing to repair, and check_antennas is run to
record that. Filler cells (FILLER and FILLERxp5, LVT and SLVT) go in after detailed
routing, because they carry only the rails. The GDS is streamed by KLayout
with the platform's layer map and the LVT and SLVT cell GDS. The SRAMs have
no GDS and stay empty cells. KLayout reads the LEF paths of the layer
properties relative to the DEF, and a DEF that misses them loses its vias
with a warning only, so the copy in the stage folder names every LEF by its
absolute path.

Timing is repaired on the global routes' parasitics before detailed routing.
Transitions are repaired first, against the flow limit of 170 ps with a 10%
margin and with ``scan_en`` free. Setup is then repaired with both corners
loaded and 5 ps in hand, with SLVT allowed, for the worst endpoint only.
Every move on these parasitics reroutes its nets, and a repair of every
failing endpoint did not finish (section 15). Hold is repaired in two passes
with ``scan_en`` free, the first to a margin of 3 ps everywhere, the second
with 10 ps more hold uncertainty on the clock pins of the SRAMs and of every
register that an input port feeds, which covers A1's extra 5 ps there and
the drift to the final routes. On the global routes' parasitics the repair
routed the changed nets again after every buffer, so the global routes'
parasitics are written to SPEF and read back over the placement estimate,
and the repair estimates only the nets it changes. The HB delay cells are
let in for hold, because with BUFx2 alone the repair reached the resizer's
cap of 20% of the cells. A clock uncertainty set on pins replaces the
clock's own there for setup as well as for hold, so up to run 100 the
second pass saw those pins' setup checks without the SDC's 27 ps (269 of
the 323 endpoints that missed setup on run 86's routes read as passing).
Since run 101 the SDC's setup figure is set on the pins with the hold
figure, and the flow stops if a corner's total negative setup slack moves
(make check-pin-uncertainty runs this guard and its failing case). After the transition repair the moved cells are
legalized and their nets are routed again, with the full route's 15 rounds
and overflow allowed. After the hold repair the design is routed globally
again from the start, because an incremental route over the new hold
buffers stopped with signal 11 in the router's net callback. The resizer leaves clock nets
alone, so the clock transitions on the global routes depend on the tree
(section 11). The repaired global routes are kept in the stage folder as
``global.odb``, so that detailed routing can be restarted from them.

The ECO stage then works on the detailed routes. It extracts them in an
OpenROAD session of its own, because extraction drops the router's patches
from the database in memory, and a detailed route after it in the same
session reported 1.66 million violations. A second session reads the routed
database and the SPEF over the placement estimate, repairs transitions to
170 ps with ``scan_en`` free, and repairs hold with ``scan_en`` held low and
then high, with the same margins and cells as on the global routes. Ahead
of the hold repair with ``scan_en`` low, each HB delay cell on a path that
misses setup at the extracted routes steps down the HB ladder (HB4 to HB1)
while the worst hold slack through it keeps the repair's margin and its
setup slack improves (flow/common/hold_trim.tcl): hold was repaired on the
global routes, where those paths still met setup. In run 101 it trimmed 73
of 79 such cells. Left
free, ``scan_en`` adds hold checks at the scan enable pins that no mode has,
and the repair stopped at one of them. Before that, every port whose
transition exceeds 170 ps gets a BUFx4 at its pin. Only the new and resized
cells are legalized, every net on them loses its wires, and the incremental
global route connects them again. The stage writes that database, and
flow/common/eco_route.tcl routes it in detail in a session of its own. An
incremental detailed route can stop with DRT-1231 on a pin that the ECO did
not touch (a scan-enable pin on run 38's routes). make then starts the route
again with that pin's net unrouted as well, up to six attempts.

The final stage extracts the routed database with the kit's single rule set
and reads the SPEF for each corner with read_spef -corner, so that both
corners see the routed parasitics. It writes the database, the DEF, the
netlist without taps and fillers, the SPEF, the final reports and the GDS.
It also writes the histograms that size the A1 ECO: endpoints by setup and
hold slack at each corner (final.slack.rpt), and the output ports by
transition (final.port_transition.rpt), which the net histogram leaves out.
The views stage writes the hand-off views from the final database, one
OpenROAD session a corner, with the SDC read without set_driving_cell and the
clock propagated through the routed tree. It writes the abstract LEF (power
pins on M6), the Liberty models at SS, TT and FF, and copies of the final
netlist, the SPEF and the SDC. The kit has one extraction rule set, so one
SPEF serves every corner.

14 Timing by stage
==================

Every stage reports the worst slack at both corners in func mode, with
``scan_en`` held at 0. The placement and scan stages have ideal clocks, the
tree stage propagated clocks on placement parasitics, and the global-route
figures use the global routes' parasitics. A dash marks a figure that was
not measured. The results are given in the following table.

.. table:: Worst slack by stage

   ================================  ==========  ==========  ==========  ==========
   Stage                             SS setup    SS hold     FF setup    FF hold
   ================================  ==========  ==========  ==========  ==========
   Placement (ideal)                 -43.3 ps    +14.5 ps    --          --
   Scan stitched (ideal)             -0.2 ps     +13.1 ps    --          --
   Tree, before repair               -339.0 ps   --          --          --
   Tree, after repair                -27.4 ps    +13.0 ps    +57.9 ps    +2.9 ps
   Global route, before repair       -322.7 ps   -72.5 ps    -94.9 ps    -62.0 ps
   Global route, setup repaired      -255.1 ps   --          --          --
   Global route after all repairs    -271.5 ps   -111.4 ps   -142.2 ps   -99.3 ps
   Present flow, tree (no hold)      -14.2 ps    -34.8 ps    --          --
   Present flow, global routes       -291.0 ps   -135.4 ps   -132.5 ps   -110.3 ps
   Present flow, all GR repairs      -270.4 ps   -58.2 ps    -94.7 ps    -51.0 ps
   Run 38, extracted                 -249.8 ps   -47.6 ps    -95.2 ps    -42.7 ps
   Run 38, after the ECO             -166.9 ps   -43.9 ps    -20.5 ps    -36.9 ps
   Run 45, all GR repairs            -254.4 ps   -63.4 ps    -27.5 ps    -70.7 ps
   Run 45, extracted                 -259.7 ps   -53.9 ps    +4.1 ps     -61.1 ps
   Run 45, after the ECO             -258.5 ps   -44.8 ps    -74.5 ps    -33.4 ps
   ================================  ==========  ==========  ==========  ==========

The rows marked present flow and run 38 are run 38 at commit 12b225d (runs/
slice_tree_on_routes.rst), with the clock port buffer, hold repaired on the
global routes' parasitics and the ECO stage. Run 45 (commit 863579b,
runs/slice_eco_restart.rst) is the present flow with the port buffers in the
ECO, on the netlist synthesized after the queue checks left synthesis. Its
netlist has 19,310 cells against 19,023, and its worst setup path moved from
the data SRAMs' write data to ``fwd1_hash[2]_reg`` through 20 cells of the
queue's write select into ``u_queue.entry_key``. The row above them is the run at
commit 840b3bd, with the SRAMs' clock buffers fed
from the nearest leaf and hold repaired on placement parasitics. Setup
repair took the worst slack from -296.0 to -149.0 ps on the routes it
repaired, but the global route from the start after the hold repair gave
-271.5 ps, and the hold repaired on placement parasitics does not hold on
the routes. The clock reaches the flops and SRAMs from 322 to 512 ps at SS
on these routes, against 261 to 355 ps at the tree stage, so the tree's
placement estimate is about 150 ps optimistic.

Before repair at the tree stage the worst hold slack over both corners is
-36.6 ps. On the global routes before repair, the worst setup path is data
word 1's read into ``rsp_status[0]`` (-322.7 ps). It has two causes. Data
word 1 is clocked at 484.7 ps at SS, against 350 ps at the tree stage,
because its clock buffer hangs on a level net whose nearest free-running
leaf lies 68 um away, and that branch is long on the routes. The read data
bit ``rd_out[126]`` also drives 55 fF of wire, so the AO21x1 behind it takes
391 ps. The SRAM's clock-to-output rests on its typical view. The worst hold
paths are chain hops into ``miss_bucket[12]``, clocked at 513 ps at SS, and
the inputs ``thru_init_done_in`` and ``thru_req_credit_in`` into their
registers (-67.9 and -67.2 ps).

15 Routing results
==================

Global routing ends with an overflow of 56 over 1.47 million tracks, at
45.5% usage, and 457,720 um of wire, in 6 min 41 s to 7 min 34 s. Most of
the overflow is on M5 (41). Before repair the signal nets exceed the limits
as given in the following table, with the tree stage for comparison.

.. table:: Signal net transitions

   ================================  ==========  ==========
   Figure                            Tree        Global
                                     stage       route
   ================================  ==========  ==========
   Cell inputs above 150 ps          0           257
   Cell inputs above 170 ps          0           197
   Cell inputs above 180 ps          0           179
   Cell inputs above 250 ps          0           73
   Worst cell input                  147.6 ps    873.3 ps
   Output ports above 170 ps         37          --
   Output ports above 250 ps         0           72
   Clock pins above 250 ps           0           1
   ================================  ==========  ==========

The worst cell input is ``_22858_/B`` (873 ps), the worst output ports
carry the forwarded request (``fwd0_key[32]`` at 595 ps), and the one clock
pin is the root buffer's input (284 ps), fed from the clock port. The repair of transitions on the global
routes found 528 violations, inserted 426 buffers in 513 nets and resized
123 cells in about 5 minutes. The incremental global route after it now
ends in 40 s.

A repair of setup at every failing endpoint (2,455) then printed no second
row in 20 minutes on 8 threads, and was stopped. Limited to the worst
endpoint, the repair made 47 moves in 10 s (-313.4 to -271.2 ps) and then
ran for another 10 minutes without a row. A stack sample showed it in the
last-gasp pass, which restores and retimes the whole design after each
trial, so that pass is now skipped. The third attempt then took setup from
-313.4 to -255.1 ps in about 2 minutes, with 2,382 endpoints still failing,
mostly by swapping 386 cells to SLVT. The hold repair after it found 1,452
endpoints below the margin (-65.2 ps over both corners) and printed no
second row in 4 minutes. A stack sample showed it routing the changed nets
again after each hold buffer. The run was stopped there at the time limit,
so the repaired global routes, detailed routing, the antenna check, filler,
the final extraction, the GDS and the final netlist were not produced in
that pass.

The next run, at commit 840b3bd, repaired hold on placement parasitics and
routed globally again from the start (section 13). Global routing ended at
an overflow of 55, and detailed routing converged to no violation in eight
passes (15,448, 3,231, 3,257, 177, 9, 2, 2, 0) in 49 minutes on 8 threads.
check_antennas found nothing. The final stage placed fillers of both
flavours, extracted the routes and wrote the GDS (65 MB, with the SRAMs as
empty cells). Its figures are given in the following table, in func mode
on the extracted routes. They rest on the SRAMs' typical views and are
estimates.

.. table:: Final stage

   ==================================  ==========  ==========
   Figure                              SS          FF
   ==================================  ==========  ==========
   Worst setup slack                   -292.3 ps   -95.2 ps
   Endpoints below 0 ps of setup       2,716       15
   Worst hold slack                    -98.9 ps    -88.1 ps
   Endpoints below 0 ps of hold        1,410       1,582
   Endpoints below 5 ps of hold        1,425       1,715
   ==================================  ==========  ==========

Hold buffers are 5,316 cells, 8.2% of the standard-cell area of 4,739 um2.
Signal nets above 170 ps of transition number 80 and above 250 ps 20 (worst
722 ps), and 88 of the 1,091 output ports exceed 250 ps (worst
``fwd0_key[4]``, 642 ps). The A1 ECO can't be sized from this run: its
1,715 endpoints under 5 ps of hold at FF alone exceed the 3% of the slice's
instances. The causes, given in the record of the run, are the clock tree's
slowdown on the routes against the placement estimate it was balanced with,
long high-fanout select nets and SRAM read wires on the lower layers, and
the unrepaired forwarded outputs.

The present flow (run 38, commit 12b225d) ended its global route at an
overflow of 60. The hold repair on the global routes added 1,159 cells and
the detailed route converged to no violation in eight passes; the route
stage took 35 minutes. The ECO stage then buffered 54 nets and resized 43
cells for 368 slew violations, added 113 hold buffers and routed the 420
changed nets again in seven passes (9.5 minutes). The final stage gives the
following figures, in func mode on the extracted routes, as estimates on the
SRAMs' typical views.

.. table:: Final stage of the present flow

   ==================================  ==========  ==========
   Figure                              SS          FF
   ==================================  ==========  ==========
   Worst setup slack                   -166.9 ps   -20.5 ps
   Endpoints below 0 ps of setup       3,132       3
   Worst hold slack                    -43.9 ps    -36.9 ps
   Endpoints below 0 ps of hold        43          290
   Endpoints below 5 ps of hold        54          612
   Endpoints below 10 ps of hold       69          1,421
   ==================================  ==========  ==========

Hold buffers are 2,850 cells, 6.2% of the standard-cell area of 4,659 um2.
Signal nets above 170 ps number 37 and above 250 ps 9 (worst 573 ps at
``_23237_/B``), and 65 of the 1,091 output ports exceed 250 ps (worst
``fwd0_key[205]``, 637 ps). The output ports' nets cross the slice from
buffers that placement left in the S0 region (52 fF on ``fwd0_key[205]``),
and the resizer does not repair nets on ports. A buffer at each slow port's
pin brought 229 ports under 170 ps in a trial on this database.

Run 45 buffered 244 ports in its ECO and routed clean at the first attempt.
Its final figures are given in the following table, as estimates on the
SRAMs' typical views.

.. table:: Final stage of run 45

   ==================================  ==========  ==========
   Figure                              SS          FF
   ==================================  ==========  ==========
   Worst setup slack                   -258.5 ps   -74.5 ps
   Endpoints below 0 ps of setup       2,295       17
   Worst hold slack                    -44.8 ps    -33.4 ps
   Endpoints below 0 ps of hold        51          79
   Endpoints below 5 ps of hold        87          432
   Endpoints below 10 ps of hold       146         1,332
   ==================================  ==========  ==========

Hold buffers are 1,785 cells, 4.0% of the standard-cell area of 4,577 um2.
Output ports above 250 ps fell to 3 (worst ``fwd0_key[29]``, 511 ps). The
wires behind the port buffers, from the output buffers that placement left
in the S0 region, are not repaired, however: they keep their extracted
parasitics, repair_design did not buffer them, and 83 signal nets exceed
250 ps (worst 640.5 ps at ``port_buffer11979/A``, driven by a BUFx2 81 um
away). The outputs' setup at SS fell from -121.6 to -240.5 ps with them.

16 Hand-off views
=================

The views are written from the final database (section 13), one session a
corner, so that the fast model carries the fast clock-to-output (at
``fetch_valid``, 255.5 ps at FF against 436.0 ps at SS in run 78's views).
The following files are written into the views folder. The top is placed
and routed on the LEF and Liberty models of the slice of record (run 78 for
the top of run 80), and its sign-off reads them and the GDS.

.. table:: Hand-off views

   ==============================  ==========================================
   File                            Content
   ==============================  ==========================================
   fsc_slice.lef                   Abstract, power pins on M6
   fsc_slice_ss.lib                Timing model at SS, routed parasitics
   fsc_slice_tt.lib                Timing model at TT, routed parasitics
   fsc_slice_ff.lib                Timing model at FF, routed parasitics
   fsc_slice.v                     Final netlist without taps and fillers
   fsc_slice.spef                  Routed parasitics, one rule set
   fsc_slice.sdc                   Slice constraints
   fsc_slice_CORNER.latency        Clock arrival at the registers at SS, TT
                                   and FF (minimum, mean, maximum), whose
                                   mean the top's register tree aims at
   ==============================  ==========================================

17 Sign-off
===========

Sign-off reads the final database, the GDS and the synthesized netlist, and
checks the func, capture and shift modes at SS and FF. Its first whole run,
on the routed slice of commit 840b3bd, passed routing (no router violation,
no open or short), LVS (the GDS's metal traced to the cells' pins, since the
kit has no LVS deck), antennas (no rules in the kit), placement, the grid,
the macros, equivalence with the synthesized netlist, structure, crossings,
size, design and bench. Slack and electrical fail with the figures of section
15 (setup -292.3 ps at SS, hold -98.9 ps at SS and -88.1 ps at FF, 132 pins
over the 250 ps slew limit at SS), and they stand in the sign-off
configuration's pending list with those figures. Gate-level simulation, the
RTL match, power (51.7 mW, an estimate on the SRAMs' stated power), DRC (on
36 of 168 windows, outside the rules that stock blocks also break), sdc,
constrained and exceptions pass as well. Two more checks fail. Clocks: the
port registers' arrival is up to 90.9 ps from the mean at SS, against a
limit of 44.5 ps, with 617 of 3,565 over. IR: the static drop is 0.887% on
both rails at tag SRAM 1, fed over the 25 pin shapes on M6, against the
slice's 0.5%. The run took about 22 minutes with 10 jobs. The early run on
the placed database of this pass (ideal clocks, no parasitics) passed every
check that it makes, with the results given in the following table. Its
verdict is partial by design, because slack, clocks, layout and the logic
checks are left to the whole run.

.. table:: Early sign-off on the placed database

   ===========  ========  ==============================================
   Check        Result    Items
   ===========  ========  ==============================================
   lock         pass      --
   placement    pass      taps only, 23,168 cells on rows
   exceptions   pass      2 exceptions, no endpoint excepted
   constrained  pass      37,095 timed endpoints
   sdc          pass      --
   ===========  ========  ==============================================

The second whole run, on run 38 (commit 12b225d), took 14 minutes with 8
jobs and passed 23 checks, the earlier ones and parasitics, corners, bench,
coverage and mutants among them. It wrote the main figures to
runs/signoff.csv with ``--record``. Four checks stay open, with the figures
given in the following table.

.. table:: Open checks of the second whole run

   ==========  ==============================================================
   Check       Figure
   ==========  ==============================================================
   slack       Setup -166.9 ps at SS (2,855 of 11,658 endpoints, data SRAM
               write data), outputs -121.6 ps at SS and -7.3 ps at FF
               (``fwd1_key[146]``, ``fwd0_key[205]``), setup -26.4 ps at TT
               (``req0_key[158]`` into its S0 register); hold -27.0 ps at SS,
               -25.0 ps at TT and -26.0 ps at FF (``req1_hash[14]`` into
               ``fwd1_hash[14]_reg``, 82 endpoints at FF)
   clocks      Port skew 60.2 ps at SS (6 of 3,565 port registers over
               44.5 ps), 52.4 ps at TT and 48.4 ps at FF (one register each,
               ``u_key_compare.first_reg``), whose clock pin also has 95.8 ps
               of transition at TT against 60 ps
   electrical  85 pins over 250 ps at SS, nearly all forwarded outputs (worst
               ``fwd0_key[205]``, 637 ps)
   ir          0.887% on both rails at tag SRAM 1 (limit 0.5%)
   ==========  ==============================================================

The logic checks equiv and structure were run on the tree database of the
previous pass, in place of the final one. Equivalence with the synthesized
netlist passed all 6 items in 42 s, with the cloned clock gates proved as
enables. It compares with ``scan_en`` at 0 and leaves the scan outputs out.
Structure first failed on ``test_mode``, which the slice never reads,
because the top's reset synchronizers hold the core reset inactive in test
mode. With that input listed as allowed in the sign-off configuration,
structure passed all 7 items. Neither check was repeated on the tree of
this pass.

The third whole run, on run 45 (commit 863579b), took 18 minutes with 6
jobs and again passed 23 checks and left slack, clocks, electrical and IR
open. The clock transition now passes (46.2 ps at TT). Its record was
renewed with ``--record --only slack``. The open figures are given in the
following table.

.. table:: Open checks of the third whole run

   ==========  ==============================================================
   Check       Figure
   ==========  ==============================================================
   slack       Setup -258.5 ps at SS (2,102 of 11,660 endpoints, the queue's
               write select), outputs -240.5 ps at SS (``fwd0_key[63]``,
               behind the unrepaired port-buffer wires); hold -55.6 ps at SS,
               -48.6 ps at TT and -42.1 ps at FF, ``scan_in[2]`` into
               ``u_arbiter.tied[49]_reg/SI`` in every mode
   clocks      Port skew 77.4 ps at SS (177 of 3,567 port registers over
               44.5 ps), worst ``u_queue.entry_key[1418]_reg``
   electrical  98 pins over 250 ps at SS, worst ``port_buffer11979/A``
               (640.5 ps)
   ir          0.887% on VDD at tag SRAM 1 and 1.069% on VSS at a clock
               buffer (limit 0.5%)
   ==========  ==============================================================

Later whole runs are recorded in runs/ (runs 60 and 63 in *Release 1.0
run*, runs 71, 78 and 79 in *Release 1.0, second run*). Their open figures
are given in the following table, at SS unless noted. Run 78, at commit
6d50fbf, is the slice of record: the top of run 80 is built on its views.

.. table:: Open figures of the later whole runs

   ====================  ==========  ==========  ==========  ==========
   Figure                Run 60      Run 63      Run 71      Run 78
   ====================  ==========  ==========  ==========  ==========
   Setup                 -127.2 ps   -121.2 ps   -109.8 ps   -118.7 ps
   Outputs               -152.9 ps   -104.5 ps   -76.6 ps    -69.6 ps
   Hold, worst corner    -66.1 ps    -8.3 ps     -5.1 ps     -9.8 ps
   Port skew             60.4 ps     48.5 ps     48.9 ps     48.6 ps
   Pins over 250 ps      19          17          3           0
   Own static drop       0.745%      0.421%      0.944%      0.421%
   Checks passed         --          --          23          24
   ====================  ==========  ==========  ==========  ==========

Run 63's only further miss was one M2 spacing left by the ECO at a data
SRAM's pin face (the grid's halo was restored at commit 5044785). The own
static drop is make check-ir-slice (section 5), an estimate on the SRAMs'
typical views; run 71's 0.944% on VSS is the older grid's (the rail beneath
the first two data SRAMs lost its M2 and vias), and the grid of commit
e2c3da1 gives 0.421% on both rails in run 78. Sign-off's power and ir checks
stop on the locked tag SRAM figure in every run since the limits changed
(see the pending rows of the sign-off configuration).

18 Open points
==============

The following items are open after run 78 (A0) and run 79 (its A1 ECO).

.. table:: Open points after routing

   ==============================================  =========================================
   Item                                            State
   ==============================================  =========================================
   Setup at the data SRAMs' read data              -118.7 ps at SS (251 endpoints): a data
                                                   SRAM is clocked about 70 ps after its
                                                   capture registers, and its read data
                                                   passes 15 cells of the rule select into
                                                   ``rsp_queue``. Clocking the data SRAMs
                                                   earlier has not been tried.
   Outputs                                         -69.6 ps at SS (79 of 1,091 ports,
                                                   ``fwd1_handle[7]``).
   Hold at the inputs under the 700 ps budget      -9.8 ps at SS (``req0_hash[4]``) and
                                                   -8.2 ps at FF (``fill_data[5]``); with
                                                   A1's 10 ps, -14.1 ps at SS and -13.3 ps
                                                   at FF at 187 endpoints (run 79). The
                                                   input budget leaves no setup slack for
                                                   a delay cell at these registers.
   Port skew                                       48.6 ps from the mean at SS (limit
                                                   44.45 ps), 2 of 3,566 port registers
                                                   (``next_key[74]_reg``, behind a copy
                                                   of the tag compare's clock gate).
   Power and static IR drop in sign-off            Sign-off refuses the locked tag SRAM
                                                   figure (0.0 mW); the own check gives
                                                   0.421% on both rails (limit 0.5%) and
                                                   38.5 mW of instance power at TT.
   ==============================================  =========================================
