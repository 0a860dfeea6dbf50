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

Neither level is signed off. The figures below come from the slice's run 45
and the top's run 49 (*Runs*, section 1) and from the sign-off runs on those
databases, unless a section names another source. They have not been
measured again on the release runs' databases (slice runs 63 and 71, top
run 66, *Runs*, records *Release 1.0 run* and *Release 1.0, second run*),
whose main figures differ. The slice's port registers lie within 48.9 ps
of the mean at SS (run 71), the top's within 22.0 ps (run 66). The slice's
static drop by the project's own check, which stands in for sign-off's, is
0.421% on VDD and 0.944% on VSS in run 71, and 0.421% on both rails with
the grid of commit e2c3da1, which has not been routed. The SRAM views are
typical only, so every figure that rests on them is an estimate and is
marked so. Section 9 lists every limit that is not met.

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
   Logic cells                     15,223 in the top and 18,094 in each slice,
                                   159,975 in all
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
output comes straight from a register. Each lookup input pin drives one flop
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
   core_clk    clk     889 ps           10 ns     27 ps        5 ps (A0),   1.45 fF
                                                               10 ps (A1)
   apb_clk     pclk    10 ns            10 ns     27 ps        5 ps (A0),   3.05 fF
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
sessions that write its timing models (run 45), and the other rows were
measured on the final database of run 49 with the extracted parasitics, one
corner a session.

.. table:: Clock arrival after the clock pin

   ===========================================  ==========  ==========  ==========
   Figure                                       SS          TT          FF
   ===========================================  ==========  ==========  ==========
   core_clk, mean at the top's registers        836.6 ps    656.2 ps    549.9 ps
   core_clk, top's registers, late arrival      811.7,      631.2,      523.5,
   (minimum, mean, maximum)                     890.6,      698.0,      584.7,
                                                980.6 ps    771.6 ps    649.0 ps
   core_clk, slice clock pins, late arrival     478.8 to    381.3 to    322.7 to
                                                531.9 ps    427.8 ps    365.0 ps
   core_clk, slice's own register latency       291.8,      223.1,      183.9,
   (minimum, mean, maximum)                     328.9,      252.6,      208.7,
                                                411.8 ps    329.4 ps    281.9 ps
   core_clk, slices' registers, late mean       807.7 to    633.9 to    531.4 to
   (pin and own mean latency)                   860.8 ps    680.4 ps    573.7 ps
   apb_clk, mean at its registers               72.9 ps     53.8 ps     42.6 ps
   Port registers, largest distance from the    85.1 ps     69.4 ps     60.6 ps
   mean (limit 44.5 ps)
   ===========================================  ==========  ==========  ==========

The mean is taken midway between the early and late arrival of each
register, and the late arrival carries the 5% derate, so the late figures
lie above it. The slices' registers are clocked 30 to 83 ps ahead of the
top's on the late mean at SS. The port skew exceeds its limit at every
corner (section 9).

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
following table, at TT and 0.70 V, with the drops measured by sign-off.

.. table:: Static IR drop

   =====  ======  ========  ===========================  ===========
   Level  Share   Drop      Measured                     State
   =====  ======  ========  ===========================  ===========
   Top    2.5%    17.5 mV   VDD 2.24%, VSS 2.14%, from   Met
                            the bumps (estimate)
   Slice  0.5%    3.5 mV    VDD 0.887%, VSS 1.069%, fed  Open
                            at its M6 pins (estimate)
   =====  ======  ========  ===========================  ===========

Both drops rest on the power of the bench's workload with each SRAM's
stated power added to its typical view, and are estimates. Sign-off puts
the block at 424.1 mW at TT, of which 411.3 mW are in the eight slices.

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

The run on the present databases (slice run 45, top run 49), from an empty
folder with two threads, is given in the following table.

.. table:: Hand-off run

   ======================  ============  ============  ===============================
   Step                    Slice         Top           Result
   ======================  ============  ============  ===============================
   Timing models and LEF   112 s         177 s         Slice models and LEF equal to
                                                       the views that the top was
                                                       built on
   SDC, three modes        143 s         218 s         Every file read back clean, with
                                                       sign-off's slack at SS
   make handoff, in all    11 min 25 s                 Every damaged file failed
   ======================  ============  ============  ===============================

A second run with nothing changed takes 31 s, for the stamps and the damaged
files.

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
   State                               Routed, not signed     Not built. Sized at about 600
                                       off                    changes against 922 in the slice, and
                                                              several thousand against 1,168 in the
                                                              top (estimates)
   ==================================  =====================  =======================================

Because the ECO keeps the outline, the pins and the grid, an A1 block is
placed and connected exactly as an A0 block. Its timing models, netlist,
parasitics, constraints and GDS differ, and its SDC carries the A1
uncertainty and transition limit.

9 Limits not signed off
=======================

The following limits are not met on the present databases, with the figures
of the sign-off runs on slice run 45 and top run 49 (signoff/pending).
Slack and drop figures rest on the typical-only SRAM views and are
estimates.

.. table:: Open limits

   =====  ==========================  ===========================================================
   Level  Limit                       Figure
   =====  ==========================  ===========================================================
   Slice  Setup and hold slack        Setup -258.5 ps at SS through the queue's write select,
          (estimate)                  outputs -240.5 ps at SS. Hold -55.6 ps at SS, -48.6 ps at
                                      TT and -42.1 ps at FF, at ``scan_in[2]``.
   Slice  Port skew, 44.5 ps          77.4 ps at SS, 177 of 3,567 port registers over
   Slice  Transition, 250 ps          98 pins over at SS, worst 640.5 ps behind the port buffers
   Slice  Static IR drop, 0.5%        VDD 0.887%, VSS 1.069%
          (estimate)
   Top    Setup and hold slack        Setup -179.5 ps at SS, lookup hash inputs into the
          (estimate)                  dispatcher. Hold -149.2 ps at SS, -117.9 ps at TT and
                                      -99.0 ps at FF at the same inputs. Outputs -57.5 ps at SS
                                      (``lk0_rsp_valid``), output hold -4.2 ps at FF
                                      (``host_fetch_data[62]``), recovery -1.3 ps at SS from
                                      ``rst_n``.
   Top    Port skew, 44.5 ps          85.1 ps at SS, 69.4 ps at TT and 60.6 ps at FF, 1,522 of
                                      3,541 port registers over at SS
   Top    Transition, 250 ps          1,688 pins over at SS, worst 568 ps. 23 input ports reach
                                      logic with no buffer between.
   Top    Routing, DRC, LVS           16,131 violations left by the bounded detailed route,
                                      2,831 shorts in sign-off's check, 402 shorts in the GDS
                                      and 9 rules beyond a stock block's in DRC
   Top    Levels                      The slice's own sign-off is not PASS
   Both   Flat timing (estimate)      Setup -258.5 ps inside the slices, hold -188.4 ps at SS
                                      and -124.1 ps at FF at the top's lookup inputs
   Both   A1                          Not built
   =====  ==========================  ===========================================================

Beyond these checks, the worst uncontended hit takes 12 cycles, which is
the limit itself. A slice that one pipe floods serves the other pipe in
turn, within the bounds of *Crayfish-FSC interface*, section 8, which rest
on a cycle model until a bench run checks them. The top's figures above
come from run 49, before the port registers at the lookup pins and the
sweep status per row (*Design review*, R21 and R22). The GDS of the present top is not fit for manufacture. The
outline, the pin placement of the side edges and ``clk``, the grid and the
bump model are fixed, and the chip floorplan can rely on them.
