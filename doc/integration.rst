.. ----------------------------------------------------------------------
.. integration.rst
.. Placing and connecting fsc_top in a chip
.. ----------------------------------------------------------------------

========================
Crayfish-FSC integration
========================

Crayfish-FSC is delivered to chip integration as one hard block, ``fsc_top``,
in ASAP7. It holds eight instances of the hardened slice ``fsc_slice`` and
the top's own logic, routes signals on M1 to M7 and carries its power grid
up to M9. The core runs at 1.125 GHz and the APB port at 100 MHz.

Neither level is signed off. The databases of release 1.0 are those of
the third release run (*Runs*, record *Release 1.0, third run*: slice run
103, top run 105, A1 runs 104 and 106), which repeat runs 86, 88, 89 and
98 exactly, and the sections that name those runs give their figures.
Figures without a run named come from the second release run (record
*Release 1.0, second run*: the slice's run 71, the top's run 72, and for
A1 the slice's run 73 and the top's run 74). The SRAM views are typical only, so every figure that rests on
them is an estimate and is marked so. Section 9 lists every limit that is
not met.

1 Block
=======

The block's main figures are given in the following table.

.. table:: Block summary

   ==============================  ==============================================
   Item                            Value
   ==============================  ==============================================
   Cell                            ``fsc_top``, CLASS BLOCK
   Outline                         290.472 x 580.944 um (168,748 um^2), a 1:2
                                   rectangle with the long side west
   Orientation as built            R0, lookup pins on the west edge
   Signal routing                  M1 to M7
   Power grid                      M1, M2, M5 to M9, bumps on M9
   Obstructions in the abstract    M1 to M9 over the whole outline
   Hardened partitions             8 x ``fsc_slice`` (115.236 x 135.270 um)
   SRAM macros                     24 x ``fakeram_256x128``, 32 x
                                   ``fakeram7_64x28``
   Logic cells                     31,498 in the top and 28,574 in each slice
                                   (16,906 and 19,127 after synthesis), 260,090
                                   in all, without taps and fillers
   Supply                          One domain, VDD and VSS
   Slow corner                     SS, 0.63 V, 100 C, with 5% OCV
   ==============================  ==============================================

No chip route may cross the block, because the abstract obstructs every
layer from M1 to M9 over the outline.

2 Pins
======

2.1 Placement
-------------

The lookup and host pins stand at mid-height of the west and east edges on
M4, and every other pin is on the south edge on M5. The pins are placed as
the following table gives, with heights and offsets measured from the
block's lower left corner.

.. table:: Pin placement

   ======================  =====  =====  =====  ====================  ===========
   Ports                   Pins   Edge   Layer  Span (um)             Pitch (um)
   ======================  =====  =====  =====  ====================  ===========
   ``lk0_req_*``           355    West   M4     y 296.59 to 364.58    0.192
   ``lk0_rsp_*``           31     West   M4     y 290.64 to 296.42    0.192
   ``lk1_req_*``           355    West   M4     y 222.48 to 290.47    0.192
   ``lk1_rsp_*``           31     West   M4     y 216.53 to 222.31    0.192
   ``host_fetch_*``        74     East   M4     y 303.94 to 314.47    0.144
   ``host_fill_*``         259    East   M4     y 266.64 to 303.82    0.144
   ``clk``                 1      South  M5     x 151.21              --
   ``apb_*``               81     South  M5     x 2.02 to 149.50      --
   ``pclk``, ``presetn``,  4      South  M5     x 141.02 to 148.44    --
   ``rst_n``
   ``test_mode``,          2      South  M5     x 98.02 to 98.14      --
   ``scan_en``
   ``scan_in[55:0]``       56     South  M5     x 2.30 to 262.49      --
   ``scan_out[55:0]``      56     South  M5     x 39.94 to 263.45     --
   ======================  =====  =====  =====  ====================  ===========

The west, east and ``clk`` pins are placed by script and stay where they are
when the block is rebuilt. The other south pins are placed by the pin placer
next to their logic and can move, so their positions must be taken from the
abstract of each delivery. Side pins are 0.240 um deep and 0.024 um wide.

2.2 Budgets
-----------

Every port delay counts from the mean clock arrival at the block's
registers (section 3.2), so a chip path that ends at an input may take the
budget after the clock edge as the block's registers see it. The
constraints assume that every input is driven by ``BUFx2_ASAP7_75t_L`` and
that every output drives 5 fF. Signal nets may have at most 250 ps of
transition in A0 and 180 ps in A1. The budgets are given in the following
table.

.. table:: Port budgets outside the block

   ==================================  =========  ========  =========  =========
   Ports                               Clock      Modes     Input      Output
                                                            max / min  max / min
   ==================================  =========  ========  =========  =========
   ``lk0_*``, ``lk1_*``                core_clk   all       578 / 0    578 / 0
                                                            ps         ps
   ``host_*``                          core_clk   all       400 / 0    400 / 0
                                                            ps         ps
   ``apb_*``                           apb_clk    all       4 / 0 ns   4 / 0 ns
   ``scan_in[54:0]``,                  core_clk   shift     4 / 0 ns   4 / 0 ns
   ``scan_out[54:0]``
   ``scan_in[55]``, ``scan_out[55]``   apb_clk    shift     4 / 0 ns   4 / 0 ns
   ``scan_in``, ``scan_out``           as above   func,     0 ns       0 ns
                                                  capture   (hold)     (hold)
   ``rst_n``, ``presetn``              section 4  all       --         --
   ``test_mode``, ``scan_en``          static     all       --         --
   ==================================  =========  ========  =========  =========

Every data and valid input is registered at the block's edge, and every
output comes from a register. ``lkP_req_ready``, ``lkP_rsp_valid``,
``host_fetch_valid``, ``host_fill_ready``, ``apb_pslverr`` and ``apb_prdata``
then pass one gate of a reset synchronizer's output, which rises as ``rst_n``
falls. Each lookup input pin drives one flop
and nothing else. ``host_fetch_ready`` is the exception
and drives the load enable of the 73 fetch output flops directly. The
result ports have no ready, so the pipes must take every result. Outside
shift mode the scan ports carry no data, and only their hold check at 0 ns
applies.

3 Clocks
========

3.1 Clock ports
---------------

The block has two clocks, which are asynchronous to each other. They are
given in the following table, with the input capacitance that the SS timing
model gives their pins.

.. table:: Clocks

   ==========  ======  ===============  ========  ===========  ===========  =======
   Clock       Port    Period           Period    Setup        Hold         Pin
                       (func, capture)  (shift)   uncertainty  uncertainty  load
   ==========  ======  ===============  ========  ===========  ===========  =======
   core_clk    clk     889 ps           10 ns     27 ps        5 ps (A0),   2.52 fF
                                                               10 ps (A1)
   apb_clk     pclk    10 ns            10 ns     27 ps        5 ps (A0),   3.17 fF
                                                               10 ps (A1)
   ==========  ======  ===============  ========  ===========  ===========  =======

``clk`` enters at the foot of the column channel between the slice columns
and feeds a trunk to the eight slices, and separate register trees in the
strips. ``pclk`` has a small tree in the south strip.

3.2 Insertion delay and skew
----------------------------

The chip's clock tree must balance its own registers against the block's
mean register arrival, which is also the reference of every port budget.
The arrivals at the block's registers and at the slices' clock pins are
given in the following table for func mode. The mean arrivals and the port
skew are sign-off's figures. The slice's own latency comes from the
sessions that write its hand-off timing models, one corner a session, and
the other rows from the top's final stage, which reports SS and FF only.

.. table:: Clock arrival after the clock pin

   ===========================================  ==========  ==========  ==========
   Figure                                       SS          TT          FF
   ===========================================  ==========  ==========  ==========
   core_clk, mean at the top's registers        606.3 ps    468.7 ps    388.3 ps
   core_clk, top's registers, late arrival      585.0,      --          366.8,
   (minimum, mean, maximum)                     606.3,                  388.3,
                                                635.1 ps                406.3 ps
   core_clk, slice clock pins, late arrival     271.8 to    --          186.1 to
                                                275.0 ps                188.8 ps
   core_clk, slice's own register latency       290.6,      217.7,      176.6,
   (minimum, mean, maximum)                     338.6,      258.0,      211.7,
                                                390.4 ps    300.1 ps    247.9 ps
   core_clk, slices' registers, late mean       610.4 to    --          397.8 to
   (pin and own mean latency)                   613.6 ps                400.5 ps
   apb_clk, mean at its registers               73.1 ps     53.8 ps     42.5 ps
   Port registers, largest distance from the    18.1 ps     14.4 ps     12.9 ps
   mean (limit 44.5 ps)
   ===========================================  ==========  ==========  ==========

The mean is taken midway between the early and late arrival of each
register, and the late arrival carries the 5% derate. The slices' registers
are clocked 5.5 ps after the top's on the late mean at SS and 10.8 ps at
FF, and the slice clock pins lie within 3.2 ps of each other. No port
register of the top is over the port skew limit at any corner.

4 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its domain. The resets are
given in the following table.

.. table:: Resets

   ===========  ========  =============================================================
   Port         Domain    Effect of this reset alone
   ===========  ========  =============================================================
   ``rst_n``    core_clk  Clears the dispatch windows, slices, miss entries, credits,
                          registers, counters and RSS entries. After release each slice
                          writes its 64 sets invalid, and the lookup and fill ready
                          outputs and STATUS.READY rise once all eight have done so,
                          through one register per row of slices.
   ``presetn``  apb_clk   Returns the APB bridge to idle. Lookups and messages continue
                          undisturbed.
   ===========  ========  =============================================================

Either reset may be applied alone, and the two may be asserted and
released in any order. Each synchronizer releases its reset on the second
edge of its own clock after the port rises. The host's fetch engine and
fill source must be reset with ``rst_n``, because no fill may answer a
fetch issued before a core reset and the first beat after a core reset is
taken as a header. An APB transfer that either
reset overlaps, or that is made while the core domain is in reset or
sweeping, completes with ``apb_pslverr`` and has no effect (*Crayfish-FSC
interface*, section 6).

Both reset ports have an input delay of 0 and must reach the synchronizers
within 889 ps, measured without clock latency. They have no hold check. In
test mode the synchronizers hold both resets inactive.

5 Test
======

``test_mode`` and ``scan_en`` must be held at 0 in functional use. They are
static within a mode, and the three modes are set by them as the following
table shows.

.. table:: Modes

   =========  =========  =======  ========  ========
   Mode       test_mode  scan_en  core_clk  apb_clk
   =========  =========  =======  ========  ========
   func       0          0        889 ps    10 ns
   capture    1          0        889 ps    10 ns
   shift      1          1        10 ns     10 ns
   =========  =========  =======  ========  ========

Every flop is scanned except the reset and crossing synchronizers. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``, and every stage inverts, because
the ASAP7 scan flop has only an inverted output. A bit therefore leaves a
chain inverted when the chain holds an odd number of flops. The chains are
given in the following table, from the scan stage lists of both levels.

.. table:: Scan chains

   ========  ========  ===========  ==========================================
   Chains    Clock     Flops        Location
   ========  ========  ===========  ==========================================
   0 to 47   ``clk``   896 or 897   Chain c of slice s is chain 6s + c
   48 to 54  ``clk``   899 or 900   Top strips
   55        ``pclk``  78           South strip, APB domain
   ========  ========  ===========  ==========================================

Shift runs at 100 MHz on both clocks, so a chain of 900 flops takes 9 us
to load.

6 Power
=======

6.1 Supply pins and grid
------------------------

The block has one supply pair, VDD and VSS. The top's grid is given in the
following table, and the slices join it through their M6 straps.

.. table:: Top power grid

   =====  ==========  ========  ========  =============================================
   Layer  Direction   Width     Pitch     Use
   =====  ==========  ========  ========  =============================================
   M5     Vertical    0.120 um  10.8 um   Straps in the strips
   M6     Horizontal  0.288 um  10.8 um   Straps in the strips
   M7     Vertical    0.544 um  10.8 um   Straps over the die, joined to the slices' M6
   M8     Horizontal  1.600 um  4.32 um   Straps over the die
   M9     Vertical    1.600 um  4.32 um   Straps over the die, fed at the bumps
   =====  ==========  ========  ========  =============================================

Each pitch holds one VDD and one VSS strap. The chip must feed the block on
its M9 straps. The abstract marks only the straps' ends at the block's
edges (on M1, M2, M6 and M8) as supply pins, and it does not mark the M9
straps, so their positions must be taken from the GDS or from the bump
model below.

6.2 Bumps
---------

The grid was analysed with a modelled bump array on M9. Each bump is a
16 um square pad that feeds every M9 strap of its net under it, at a point
every 2 um along the pad. The array is given in the following table,
with positions of the bump centres from the block's lower left corner.

.. table:: Bump model

   =====  ===================  ===================  =====  ===========
   Net    Centre x (um)        Centre y (um)        Bumps  Feed points
   =====  ===================  ===================  =====  ===========
   VDD    25 to 275, step 50   25 to 525, step 50   66     2,178
   VSS    50 to 250, step 50   50 to 550, step 50   55     1,881
   =====  ===================  ===================  =====  ===========

The feed points are listed in signoff/fsc_top.power.toml. A chip bump map
that differs from this model needs a new analysis of the drop.

6.3 Static IR drop
------------------

The limit of 3% of the supply per rail is shared between the levels,
because the slice's drop adds to the top's. The shares are given in the
following table, at TT and 0.70 V.

.. table:: Static IR drop

   =====  ======  ========  ==================================  ===========
   Level  Share   Drop      Measured                            State
   =====  ======  ========  ==================================  ===========
   Top    2.5%    17.5 mV   VDD 1.55%, VSS 1.53% by sign-off    Not shown
                            from the bumps, without the         met
                            slices' power (run 72); VDD 2.24%,
                            VSS 2.14% with it on an earlier
                            top (run 49, estimate)
   Slice  0.5%    3.5 mV    VDD 0.421%, VSS 0.944% by the       Open
                            project's own check, fed at its M6
                            pins (run 71, estimate)
   =====  ======  ========  ==================================  ===========

Sign-off counts each slice with the power of the slice's own sign-off run.
That run's power check stops on the locked figure of the tag SRAM (section
9), so the top's run 72 counts no power in the slices: it puts the top's
own cells at 16.25 mW at TT, and its drop leaves out the slices' current.
Run 49, whose slices' power was still measured, put the block at 424.1 mW,
411.3 mW of them in the slices, and its drop at 2.24% and 2.14% on a grid
that the later tops keep. The project's own instance power, from the
bench's workload with each SRAM's stated power added to its typical view,
puts each slice of run 71 at 38.6 mW, so the block draws about 325 mW
(estimate). The slice's VSS drop comes from the rail of the row beneath
the first two data SRAMs, which the grid of run 71 leaves without its M2
and vias; the same routes regridded with the halo of commit e2c3da1 give
0.421% on both rails. A slice with that grid has not yet been signed off.

The latest routed top, run 88 on slice run 86 (the same grid and routes as
run 78, whose slice has that grid), is not yet a hand-off database: its
views have not been written. Its floorplan removes the rail via stacks of
the west strip's strap pair by the west slices' pin faces and feeds those
rails from an M3 strap beneath each strap instead, and its sign-off puts
the drop at 1.93% on VDD and 1.97% on VSS, again without the slices'
power, the worst in the east strip at (274.8, 289.7) um.

7 Views
=======

7.1 Files
---------

``make handoff`` writes the views of both levels from their final
databases. The files in build/handoff/fsc_top/ are given in the following
table, and build/handoff/fsc_slice/ holds the same for the slice.

.. table:: Hand-off views of one level

   ==============================  ==============================================
   File                            Content
   ==============================  ==============================================
   fsc_top.gds                     Layout, with the slices' layout merged in
   fsc_top.lef                     Abstract, written from the SS session
   fsc_top_ss.lib, _tt.lib,        Timing model at each corner, func mode, with
   _ff.lib                         the routed parasitics and a propagated clock
   fsc_top.v                       Final netlist without taps and fillers
   fsc_top_ss.spef, _tt.spef,      Routed parasitics for each corner
   _ff.spef
   fsc_top_func.sdc,               Constraints of each mode, written out with
   _capture.sdc, _shift.sdc        their values
   fsc_top_CORNER.latency          Clock arrival at the registers (minimum,
                                   mean, maximum), both clocks together
   ==============================  ==============================================

The views must be read with the following in mind.

* The SRAM macros have no layout in the kit, so they are empty cells in the
  GDS. Their LEF and Liberty come from the ASAP7 platform.
* Each timing model is written in a session with only its corner loaded,
  from the SDC without its driving cell, so no model carries the clock
  port's driver. The models carry the clock insertion in their arcs.
* The kit has one extraction rule set, so the three SPEF files hold one
  extraction.
* The SDC files are in ps and fF, as the ASAP7 Liberty is. They need neither
  the sign-off installation nor the project's Tcl. Their port delays name a
  register clock pin inside the block with ``-reference_pin``, the one
  nearest the mean arrival, so they read only against the block's own
  netlist.
* The timing figures of the models rest on the typical-only SRAM views and
  are estimates.

7.2 Building
------------

The views are written from the final stage of each level, which make builds
with ``make slice-gds slice-views`` and ``make top-gds`` (or ``make
signoff``). ``make handoff`` then writes both levels' views. It names no flow
product as a prerequisite, so a missing database fails it rather than
starting the flow. Each timing model is written in an OpenROAD session of
its own, and each mode's SDC is read as sign-off reads it and written with
write_sdc.

Every written SDC is then read back in a fresh OpenSTA session on the final
netlist and SPEF. The check fails on any message while the file is read, and
when the worst setup slack, worst hold slack or total negative setup slack
at SS differs from the writing session by more than 0.1 ps. Both sessions
read the sequential libraries without the condition on the clock gates'
clock arc, because OpenSTA otherwise passes no clock through a gate whose
scan enable is held at 1 and leaves the gated registers out of shift mode.
Three damaged files in tests/cases must fail this check (``make
handoff-sdc-case``, part of ``make handoff``). They call a procedure of the
sign-off installation, name a port that does not exist, and change the hold
uncertainty after the written SDC.

The run on the present databases (slice run 71, top run 72), with eight
threads beside other jobs, is given in the following table.

.. table:: Hand-off run

   ======================  ============  ============  ===============================
   Step                    Slice         Top           Result
   ======================  ============  ============  ===============================
   Timing models and LEF   113 s         239 s         Slice models and LEF equal
                                                       (cmp) to the views that the
                                                       top was built on
   SDC, three modes        163 s         355 s         Every file read back clean, with
                                                       sign-off's slack at SS
   ======================  ============  ============  ===============================

The three damaged files failed as they must.

The A1 revision is written by ``make handoff HANDOFF_REVISION=a1``, which
reads build/fsc_slice_a1/final and build/fsc_top_a1/final, adds each
level's files in constraints/a1/ after its SDC, and writes into
build/handoff/fsc_slice_a1/ and build/handoff/fsc_top_a1/. It fails when a
level has no such file.

8 A0 and A1
===========

Engineering samples (A0) ship at the base hold and transition figures, and
the production stepping (A1) at the tighter ones. A1 is an ECO on the routed
A0 databases of both levels, and the differences are given in the
following table.

.. table:: A0 and A1

   ==================================  =====================  =======================================
   Item                                A0                     A1
   ==================================  =====================  =======================================
   Hold uncertainty                    5 ps                   10 ps
   Signal-net transition               250 ps                 180 ps
   Implementation                      Full flow to GDS       ECO on the routed A0 slice and top
   Outline, pins, clock tree, macros,  As built               Unchanged
   power grid, flops
   Changes per level                   --                     At most 3% of the instances added,
                                                              resized or moved, no new flop, setup
                                                              still met
   Sign-off configurations             fsc_slice.toml,        fsc_slice_a1.toml, fsc_top_a1.toml
                                       fsc_top.toml
   Hand-off views                      ``make handoff``       ``make handoff HANDOFF_REVISION=a1``
   State                               Routed, not signed     Slice routed, not signed off (runs
                                       off (runs 71, 72)      73 and 89: 0.84% and 0.71%
                                                              changed). Top routed clean within
                                                              3% (run 98: 491 cells, 1.56%), not
                                                              signed off
   ==================================  =====================  =======================================

Because the ECO keeps the outline, the pins and the grid, an A1 block is
placed and connected exactly as an A0 block. Its timing models, netlist,
parasitics, constraints and GDS differ, and its SDC carries the A1
uncertainty and transition limit.

9 Limits not signed off
=======================

The following limits are not met on the present databases, with the figures
of the sign-off runs on slice run 71 and top run 72 (signoff/pending).
Slack and drop figures rest on the typical-only SRAM views and are
estimates.

.. table:: Open limits

   =====  ==========================  ===========================================================
   Level  Limit                       Figure
   =====  ==========================  ===========================================================
   Slice  Setup and hold slack        Setup -109.8 ps at SS, a data SRAM's read data through the
          (estimate)                  rule select; outputs -76.6 ps at SS (``fwd0_hash[17]``).
                                      Hold -5.1 ps at SS (``req0_hash[4]``) and -3.6 ps at FF
                                      (``fill_data[7]``). The rebuilt slice of run 78: setup
                                      -118.7 ps, hold -9.8 ps.
   Slice  Port skew, 44.5 ps          48.9 ps at SS, 2 of 3,566 port registers over
   Slice  Static IR drop, 0.5%        VDD 0.421%, VSS 0.944% by the own check; 0.421% on both
          (estimate)                  rails in run 78, with the grid of commit e2c3da1
   Slice  Power and IR at sign-off    Not measured: sign-off refuses the locked tag SRAM figure
   Top    Setup and hold slack        Setup -139.8 ps at SS, slice 6's through-response into the
          (estimate)                  collector; the APB crossing's maximum delay -7.3 ps. Hold
                                      -2.0 ps at FF at ``lk1_req_key[230]``.
   Top    Transition, 250 ps          57 pins over at SS, worst 345.1 ps at the collector's
                                      clock gate enables
   Top    Routing, DRC, LVS           53 router violations, 3 DRC markers and 7 LVS shorts in
                                      one column of the west strip (x = 22.2 to 24.7 um, y =
                                      245 to 286 um); 758 M4.W.3 markers inside the slices'
                                      SRAM outlines, where the deck judges the black box
   Top    Static IR drop, 2.5%        1.55% and 1.53% without the slices' power, so not shown
          (estimate)                  met with it; 2.24% and 2.14% with it in run 49
   Top    Levels                      The slice's own sign-off is not PASS
   Both   Flat timing (estimate)      Setup -126.9 ps at SS, hold -8.2 ps at FF in func and
                                      -15.7 ps at FF in shift
   Both   A1                          Slice: A1 hold -6.5 ps at SS and -8.6 ps at FF (run 73;
                                      runs 79 and 89: -14.1 and -13.3 ps), setup and port skew
                                      as A0. Top (run 98, on run 88): setup -62.0 ps at SS,
                                      24 pins over 180 ps at SS; hold met with 10 ps
   =====  ==========================  ===========================================================

Beyond these checks, the worst uncontended hit takes 12 cycles, which is
the limit itself. A slice that one pipe floods serves the other pipe in
turn, within the bounds of *Crayfish-FSC interface*, section 8 (bench run
pipe_fairness: 0.863 lookups a cycle, waits of 19 and 27 cycles). The GDS
of the present top is not fit for manufacture. The outline, the pin
placement of the side edges and ``clk``, the grid and the bump model are
fixed, and the chip floorplan can rely on them.
