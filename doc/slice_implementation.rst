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
   M5     Vertical     0.120 um  2.70 um    Straps, also across every macro
   M6     Horizontal   0.288 um  5.40 um    Straps and supply pins
   =====  ===========  ========  =========  =======================================

Each pitch holds one VDD and one VSS strap. The SRAM supplies are M4 bars
across each macro, and the M5 straps that cross a macro connect to them. At
2.7 um every tag macro is crossed by five straps of each net. The M6 straps are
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

The top's M7 straps must therefore cross each slice at most 20 um apart. The
drop has not been analysed with the tools yet, and the logic's power is not
measured.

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
(flow/slice/views.tcl), one corner a session, with an ideal slice clock.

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
one level above the nearest free-running leaf buffer. The tree builder clocks
the flops behind the 29 clock gates up to 100 ps ahead of the free-running
flops. Delay buffers (BUFx4) are therefore added at each gate's clock pin until
its flops' mean arrival is within 13 ps of the free-running mean, which took
17 buffers.

Once the tree stands, the SDC is read again with ``clock_tree_built`` set, so
that the port budgets count from the measured mean arrival. Setup and hold are
then repaired with both SS and FF loaded. Setup is repaired with 10 ps in hand
and hold with a margin of 10 ps, which covers A1's extra 5 ps of hold
uncertainty at the SRAM inputs and port registers and leaves 5 ps for the
change from placement to routed parasitics. Hold is repaired with
``scan_en`` free, so the chain hops get their hold buffers too. The repairs
use the spare room kept along the SRAM pin faces. The tree gives the following
figures, with placement parasitics.

.. table:: Clock tree after repair

   ====================================  ==========  ==========
   Figure                                SS          FF
   ====================================  ==========  ==========
   Insertion delay, flops and SRAMs      281-403 ps  162-241 ps
   Skew at the registers                 122 ps      80 ps
   ====================================  ==========  ==========

The tree holds 984 buffers, 14 delay buffers at the root of the register
tree, 7 SRAM buffers, 17 delay buffers at the clock gates and 653 dummy loads
that the tree builder adds for balance. Hold repair added 7,609 BUFx2 cells,
most of them on the chain hops. The mean arrival of the free-running flops at
SS is 365 ps.

The latest clock pin is data word 2's, 37 ps after the free-running mean.

Each clock gate drives only the root buffer of its own subtree, so the gates
stay ICGx1. The tree builder stops dividing a region once it holds 15 sinks or
fewer, and a sparse subtree can then end in a level net that drives up to 16
leaf buffers across 80 um. Such a net stays under 100 ps of transition on
placement estimates but reached 590 ps on the global routes. Every clock net
that drives six or more buffers and nothing else, over a half-perimeter of
40 um or more, is therefore cut in two along its longer side, and each half
gets its own BUFx12 at its centre. The cut is made before the SRAM buffers and
the gate balance are added, so both see the final tree. With the present
placement it splits 19 nets with 38 buffers, and the gate balance then needs
only 5 delay buffers. The extra level below each queue gate clocks the gate
earlier against the S0 registers, which costs its enable path. The split tree
gives the following figures after repair, with placement parasitics.

.. table:: Clock tree with split level nets, after repair

   ====================================  ==========  ==========
   Figure                                SS          FF
   ====================================  ==========  ==========
   Insertion delay, flops and SRAMs      281-403 ps  162-241 ps
   Skew at the registers                 122 ps      80 ps
   Worst setup slack                     -118.4 ps   +64.8 ps
   Worst hold slack                      +1.1 ps     -7.5 ps
   ====================================  ==========  ==========

At SS 1,247 endpoints miss setup, by 11,017 ps in total. The worst are the
five queue gates' enables (-77 to -118 ps) and ``rsp_queue`` (-59 ps). Hold
repair added 4,854 buffers.

12 Routing and layout
=====================

Signals are routed on M2 to M6 and the clock on M4 to M6, with nothing above
M6. Global routing derates every layer by 25% and runs 15 rounds against
overflow. What is left then goes to the detailed router, which resolves small
amounts. The ASAP7 kit has no antenna rules, so check_antennas is run but
cannot find anything. Filler cells (FILLER and FILLERxp5, LVT) go in after
detailed routing, because they carry only the rails. The GDS is streamed by
KLayout with the platform's layer map and the LVT and SLVT cell GDS. The SRAMs
have no GDS and stay empty cells, and the layer properties are copied into the
stage folder with absolute LEF paths so that the DEF keeps its vias.

Timing is repaired on the global routes' parasitics before detailed routing.
Transitions are repaired first, against the 250 ps limit with a 10% margin
and with ``scan_en`` free. Setup is then repaired with both corners loaded and
5 ps in hand, with SLVT allowed, and hold with a margin of 10 ps, LVT only and
``scan_en`` free, as at the tree stage. After each repair the moved cells are
legalized and only their nets are routed again. The resizer leaves clock nets
alone, so the clock transitions on the global routes depend on the tree
(section 11). The repaired global routes are kept in the stage folder as
``global.odb``, so that detailed routing can be restarted from them.

13 Timing by stage
==================

Every stage reports the worst slack at both corners in func mode, with
``scan_en`` held at 0. The scan stage has ideal clocks, the tree stage
propagated clocks on placement parasitics, and the global-route figures use
the global routes' parasitics. The FF figures of the scan stage come from a
separate timing session on its database, and a dash marks a figure that was
not measured. The results are given in the following table.

.. table:: Worst slack by stage

   ===========================  ==========  ==========  ==========  ==========
   Stage                        SS setup    SS hold     FF setup    FF hold
   ===========================  ==========  ==========  ==========  ==========
   Placement (ideal)            -12.5 ps    +14.3 ps    --          --
   Scan stitched (ideal)        -12.6 ps    +10.3 ps    +84.5 ps    +3.1 ps
   Tree, before repair          -280.2 ps   -51.8 ps    --          --
   Tree, after repair           -54.8 ps    -1.6 ps     +62.6 ps    -12.3 ps
   Global route                 -414.3 ps   -195.7 ps   -100.0 ps   -193.5 ps
   Tree, level nets split       -118.4 ps   +1.1 ps     +64.8 ps    -7.5 ps
   Global route, split tree     -320.1 ps   -123.6 ps   -186.7 ps   -117.6 ps
   ===========================  ==========  ==========  ==========  ==========

After the tree, 130 endpoints miss setup at SS, by 988.7 ps in total. The
worst are the queue gates' enables from the S0 hash and data word 1 into
``rsp_queue``. The enable path has 6 ps of slack with ideal clocks, and a
clock gate is always clocked ahead of its own flops, so this path needs an RTL
change (an enable computed one cycle earlier) to close. The hold misses left
at FF are on ``fill_data`` inputs into the ``fill_out_data`` registers.

The global routes break the tree. The level nets of queue entry 4, which
drive 12 to 16 leaf buffers each, reach a transition of 590 ps against the
limit of 250 ps, and the entry's flops then arrive up to 250 ps later than at
the tree stage. The same routes give transitions up to 760 ps on the request
inputs in the S0 region. The global-route row of the table predates the split
of the wide level nets (section 11) and the repair on the global routes
(section 12).

14 Routing results
==================

Global routing ends with an overflow of 49 over 1.47 million tracks, at 45%
usage, and 456,597 um of wire. Detailed routing was not finished in this run.
Its first pass left 13,766 violations and its second 2,798, most of them
end-of-line keep-out, shorts and spacing on M2 to M4. The run was stopped in
the third pass, after 37 minutes, so the routed and final databases, the GDS
and the final netlist were not written. The figures of the first pass are
given in the following table.

.. table:: Detailed routing, first pass

   ======================  ==========  ==========  ==========  ==========
   Violation               M2          M3          M4          Other
   ======================  ==========  ==========  ==========  ==========
   End-of-line keep-out    3,051       812         849         60
   Short                   1,196       518         395         259
   Metal spacing           333         1,308       258         97
   Recheck                 1,365       1,203       540         178
   End of line             557         250         176         9
   Cut spacing             0           0           0           351
   ======================  ==========  ==========  ==========  ==========

15 Open points
==============

The following items are open after the back-end stages.

.. table:: Open points after routing

   ==============================================  =========================================
   Item                                            State
   ==============================================  =========================================
   Wide clock level nets                           Split at the tree stage (section 11). On
                                                   the global routes 21 clock pins still
                                                   exceed 250 ps, up to 450 ps in the tag
                                                   compare subtree.
   Transitions after global routing                Repair added before detailed routing
                                                   (section 12). Not yet run.
   Queue gate enables                              Miss setup by up to 118 ps after the tree
                                                   with split level nets. They need an RTL
                                                   change.
   Hold at FF                                      -7.5 ps after repair at the tree stage.
   Detailed routing                                Not finished. No DRC count, antenna
                                                   check, filler, GDS or final netlist yet.
   Shift-mode timing and chain simulation          Not run.
   Hold buffer count                               4,854 at the tree stage, mostly on chain
                                                   hops. HB delay cells were not tried.
   ==============================================  =========================================
