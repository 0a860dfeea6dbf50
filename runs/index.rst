.. ----------------------------------------------------------------------
.. index.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

====
Runs
====

Every implementation run that decided something is listed in the following
table, with a record beside it. Timing is at SS (0.63 V, 100 C) with 5% OCV
and 27 ps of setup uncertainty, on ideal clocks until the clock tree is
built. Hold on ideal clocks is not a sign-off figure. Figures that rest on the
typical-only SRAM views are estimates. Overflow and DRC counts are given once
a run reaches global or detailed routing, "n/r" marks a stage not reached, and "--" a figure that the run did not
record.

1 Run table
===========

The runs are listed in the order they were made.

.. table:: Runs

   ===  =====  =======================  =========  ===========  =========  ========  =====  =============  =======================
   No.  Level  Stage reached            WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC    Area (um^2)    Record
   ===  =====  =======================  =========  ===========  =========  ========  =====  =============  =======================
   1    slice  synthesis                n/r        n/r          n/r        n/r       n/r    n/r            slice_synth_memories
   2    slice  global placement         -389.3     --           --         n/r       n/r    --             slice_tie_budget
   3    slice  floorplan                n/r        n/r          n/r        n/r       n/r    n/r            slice_pin_pairs
   4    slice  placement                +0.6       0            --         n/r       n/r    --             slice_channel_rows
   5    slice  legalization             n/r        n/r          n/r        n/r       n/r    n/r            slice_partial_blockages
   6    slice  placement                -1.9       --           --         n/r       n/r    --             slice_scan_enable_tree
   7    slice  placement                -11.9      -11.9        +13.6      n/r       n/r    --             slice_port_buffers
   8    slice  placement                +2.5       0            +13.5      n/r       n/r    8,059          slice_setup_margin
   9    slice  placement                +20.4      0            +13.5      n/r       n/r    8,061          slice_outline
   10   slice  placement, depth 5       +20.4      0            +14.0      n/r       n/r    8,304          slice_queue_depth
   11   slice  placement, inputs        -12.5      -79.8        +14.3      n/r       n/r    8,406          slice_input_budget
   12   top    placement                -838.3     -1,046,041   -3.8       --        n/r    --             top_port_registers
   13   top    floorplan                n/r        n/r          n/r        n/r       n/r    n/r            top_fixed_pins
   14   top    placement                -84.5      -1,333.7     -2.6       n/r       n/r    --             top_port_registers
   15   top    placement                -4.2       -4.2         -2.6       26,881    n/r    --             top_event_counters
   16   top    global route             -7.5       -11.4        -2.7       27,095    n/r    --             top_slice_clock_view
   17   top    early sign-off           n/r        n/r          n/r        n/r       n/r    n/r            top_early_scan_ports
   18   slice  scan chains              -12.6      --           +10.3      n/r       n/r    --             slice_scan_chains
   19   slice  clock tree               -54.8      -988.7       -12.3 FF   n/r       n/r    --             slice_clock_tree
   20   slice  detailed route, pass 2   -414.3 GR  --           -195.7 GR  49        2798   --             slice_global_route
   21   slice  placement, CI            -15.2      -148.3       +14.4      n/r       n/r    8,399          slice_input_budget
   22   slice  global route, pass 2     -320.1 GR  --           -123.6 GR  73        n/r    --             slice_clock_level_nets
   23   slice  clock tree, clones       -110.4     -30,825.2    +1.2 FF    n/r       n/r    --             slice_clock_gate_clones
   24   slice  global route, clones     -196.4 GR  -174,234.9   -175.0 GR  63        n/r    --             slice_route_cloned_tree
   25   slice  sign-off on the tree     n/r        n/r          n/r        n/r       n/r    n/r            slice_signoff_tree
   26   top    global route, pins       -32.2      -282         -3.0       0         n/r    --             top_congestion
   27   top    clock tree               -343.8     --           -111.4 FF  n/r       n/r    --             top_clock_tree
   28   top    global route, stopped    -343.8     --           -111.4 FF  --        n/r    --             top_route_attempt
   29   slice  clock tree, span limit   -27.4      -4,488.3     +2.9 FF    n/r       n/r    9,208          slice_clock_gate_span
   30   slice  global route, repair     -322.7 GR  -133,602     -72.5 GR   56        n/r    9,208          slice_route_repair
   31   top    clock tree, pass 2       -83.4      -19,989      -0.3 FF    n/r       n/r    --             top_tree_route
   32   top    detailed route, stopped  -691.6 GR  -49,679 GR   -88.0 GR   12,007    9233   --             top_tree_route
   33   top    clock tree, HB hold      -151.4     -10,902      -35.3      n/r       n/r    --             top_route_overflow
   34   top    detailed route, stopped  -648.8 GR  -52,822 GR   -104.9 GR  2,425     --     --             top_route_overflow
   35   slice  final, first route       -292.3     -186,251     -98.9      55        0      4,739 (cells)  slice_first_route
   36   slice  clock tree, port buffer  -14.2      -30.5        -34.8      n/r       n/r    --             slice_tree_on_routes
   37   slice  route, stopped           -291.0 GR  -200,385 GR  -135.4 GR  60        n/r    --             slice_tree_on_routes
   38   slice  final, ECO               -166.9     -128,219     -43.9      60        0      4,659 (cells)  slice_tree_on_routes
   39   top    clock tree, host pins    -153.7     -8,590       -94.5      1,202     n/r    --             top_host_pins
   40   top    detailed route, stopped  -481.8 GR  -34,250 GR   -145.0 GR  1,225     18479  --             top_host_pins
   41   slice  ECO, stopped             -335.3     --           -62.8      97        10594  --             slice_wide_straps
   42   top    final, bounded route     -640.7     -71,835      -147.7     1,225     16874  --             top_host_pins
   43   top    grid trials, IR          n/r        n/r          n/r        n/r       n/r    n/r            top_bump_grid
   44   slice  ECO on run 38            -175.3     --           -44.9      --        0      --             slice_eco_restart
   45   slice  final, port buffers      -258.5     -215,118     -44.8      36        0      4,577 (cells)  slice_eco_restart
   46   top    global route, trial      -835.3 GR  -170,729 GR  -210.6 GR  2,350     n/r    --             top_routed_slice_views
   47   top    detailed route, stopped  -254.8 GR  --           -289.2 GR  1,478     --     --             top_routed_slice_views
   48   top    detailed route, stopped  -234.2 GR  --           -274.2 GR  1,531     --     --             top_routed_slice_views
   49   top    final, bounded route     -162.3     -22,878      -181.5     1,539     16131  --             top_routed_slice_views
   50   top    global route, rows       -149.0 GR  -8,196 GR    -137.3 GR  1,734     n/r    --             top_west_strip
   51   top    placement, packed        +6.0       0            -1.9       3,166     n/r    --             top_west_strip
   52   top    placement, bit rows      --         --           --         1,607     n/r    --             top_west_strip
   53   top    global route, seeded     -137.7 GR  -11,790 GR   -132.0 GR  1,558     n/r    --             top_west_strip
   54   top    global route, cleared    -732.3 GR  -203,512 GR  -470.7 GR  763       n/r    --             top_west_strip
   55   top    global route, column     -116.7 GR  -12,273 GR   -122.0 GR  753       n/r    --             top_west_strip
   56   top    global route, by net     -148.2 GR  -9,958 GR    -139.5 GR  550       n/r    --             top_west_strip
   57   top    global route, tree       -119.1 GR  -8,225 GR    -39.5 GR   1,562     n/r    --             top_clock_trunk
   58   top    global route, tree       -185.1 GR  -12,789 GR   -63.5 GR   1,739     n/r    --             top_clock_trunk
   59   slice  route, run 45 netlist    -126.6 GR  --           -30.6 GR   --        0      --             slice_route_repairs
   60   slice  final, new RTL           -136.1     -4,279       -48.2      --        0      4,598 (cells)  slice_route_repairs
   61   slice  ECO, stopped             -112.1     --           -46.2      --        18     --             slice_route_repairs
   62   top    final, clean route       -133.2     -26,324      -41.2      648       0      --             top_routed_clean
   63   slice  final, release           -121.2     -7,413       -12.3      --        1      4,618 (cells)  release_1_0
   64   top    A1 ECO on 62, stopped    -133.2     --           -46.2      --        n/r    --             top_global_repair
   65   top    global route, repair     -74.7 GR   -5,677 GR    -0.5 GR    736       n/r    --             top_global_repair
   66   top    final, release           -163.6     -29,085      -11.6      833       355    --             release_1_0
   67   slice  A1 ECO, release          -119.5     --           -18.0      --        0      --             release_1_0
   68   top    A1 ECO, release          -1,956.0   --           -7.3       --        3,338  --             release_1_0
   69   slice  final, data SRAM halo    -141.2     -10,626      -11.9      --        0      --             release_1_0
   70   top    global route, stopped    -142.8 GR  --           -0.3 GR    820       n/r    --             top_global_repair
   71   slice  final, second release    -109.8     -12,612      -11.7      --        0      4,636 (cells)  release_1_0_second
   72   top    final, second release    -139.8     -20,419      +1.3       840       53     --             release_1_0_second
   73   slice  A1 ECO, second release   -109.9     -12,666      -16.7      --        0      --             release_1_0_second
   74   top    A1 ECO, stopped          -126.8     --           +0.9       --        1,890  --             release_1_0_second
   75   slice  ECO, split first         -104.7     -10,123      -11.8      --        0      4,617 (cells)  release_1_0_second
   76   slice  A1 ECO on 75             -105.1     -12,344      -16.8      --        0      --             release_1_0_second
   77   slice  grid trial, IR           n/r        n/r          n/r        n/r       n/r    n/r            release_1_0_second
   78   slice  final, grid and sizes    -118.7     -6,797       -13.4      --        0      4,613 (cells)  release_1_0_second
   79   slice  A1 ECO on 78             -119.2     -6,824       -18.4      --        0      --             release_1_0_second
   80   top    final, strip vias        -124.2     -5,897       -4.4       965       39     --             top_strip_vias
   81   top    final, scan by region    -97.1      -11,078      -8.4       739       0      --             top_scan_regions
   82   top    placement, routability   -943.7     --           --         n/r       n/r    --             top_scan_regions
   83   top    placement, inverters     +13.3      --           --         527       n/r    --             top_scan_regions
   84   top    route, lost              n/r        n/r          n/r        n/r       n/r    --             --
   85   slice  final, rebuild of 78     -118.7     -6,797       -13.4      --        0      4,613 (cells)  --
   86   slice  final, rebuild of 78     -118.7     -6,797       -13.4      --        0      4,613 (cells)  --
   87   top    final, rail feed         -57.8      -4,937       -1.1       914       4      --             top_rail_feed
   88   top    route fix on 87          -57.8      -4,937       -1.1       --        0      --             top_rail_feed
   89   slice  A1 ECO on 86             -119.2     -6,824       -18.4      --        0      --             top_route_eco
   90   top    A1 ECO on 88             -1,831.2   -187,186     -2.0       --        16     --             top_route_eco
   91   top    ECO on 87, stopped       -6.7 E     -303 E       -11.3 E    --        28546  --             top_route_eco
   92   top    ECO, hold guard, stop    -6.7 E     -303 E       -11.3 E    --        --     --             top_route_eco
   93   top    ECO, hold cells, stop    -9.2 E     -502 E       -1.1 E     --        997    --             top_route_eco
   94   top    route, hold cells, stop  -52.7 GR   --           +6.2 GR    793       859    --             top_route_eco
   95   top    ECO, padding, stopped    -9.2 E     -502 E       -1.1 E     --        --     --             top_route_eco
   96   top    ECO, full bins, stopped  -9.2 E     -502 E       -1.1 E     --        468    --             top_route_eco
   97   top    A1 ECO, full bins        -1,771.1   -180,743     -2.6       --        0      --             top_route_eco
   98   top    A1 ECO, plain route      -62.0      -3,110       -2.0       --        0      --             top_route_eco
   99   top    ECO, plain route, stop   -9.2 E     -502 E       -1.1 E     --        527    --             top_route_eco
   100  slice  final, delay cones       -79.5      -4,882       -15.6      --        0      --             slice_delay_cones
   101  slice  final, cell trim         -80.8      -3,705       -15.6      --        0      4,741 (cells)  slice_delay_cones
   102  slice  A1 ECO on 101            -80.8      -3,692       -20.6      --        0      --             slice_delay_cones
   103  slice  release, rebuild of 86   -118.7     -6,797       -13.4      --        0      4,613 (cells)  release_1_0_third
   104  slice  release, A1 on 103       -119.2     -6,824       -18.4      --        0      --             release_1_0_third
   105  top    release, from synthesis  -57.8      -4,937       -1.1       914       0      --             release_1_0_third
   106  top    release, A1 on 105       -62.0      -3,110       -2.0       --        0      --             release_1_0_third
   107  slice  release, reset mends     -80.8      -3,705       -15.6      --        0      4,741 (cells)  release_1_0_fourth
   108  slice  release, A1 on 107       -80.8      -3,692       -20.6      --        0      --             release_1_0_fourth
   109  top    release, reset mends     -214.4     -72,337      +2.2       1,524     0      --             release_1_0_fourth
   110  top    global, RTL of 15e71a5   -80.3 GR   --           --         --        n/r    --             release_1_0_fourth
   111  top    global, seeded, stopped  -138.8 GR  --           --         --        n/r    --             release_1_0_fourth
   112  top    A1 ECO on 109, stopped   -214.4 E   -71,307 E    +1.6 E     --        n/r    --             release_1_0_fourth
   113  top    final, reset placement   -99.6      -10,160      -0.8       785       0      --             top_reset_placement
   114  top    global, hold-cell trim   -88.0 GR   -2,554 GR    -0.7 GR    898       n/r    --             top_reset_placement
   115  top    final, rst_n west        -92.3      -10,964      -23.2      906       0      --             top_reset_placement
   116  top    A1 ECO on 113            -96.8      -9,624       -1.1       --        145    --             top_reset_placement
   117  top    A1 ECO, drivers sized    -96.5      -10,324      -0.6       --        0      --             top_a1_sizing
   118  top    A1 ECO, second round     -97.7      -10,394      -0.5       --        0      --             top_a1_sizing
   119  top    global, SDC of 1ea8e5b   -50.8 GR   -2,720 GR    -1.3 GR    n/r       n/r    --             top_a1_sizing
   120  top    global, request skew     -60.2 GR   -4,740 GR    +0.3 GR    n/r       n/r    --             top_a1_sizing
   121  top    final, SDC of 1ea8e5b    -96.6      -11,075      -3.0       803       0      --             top_sdc_rebuild
   122  top    A1 ECO, master swaps     -99.5      -11,243      +2.6       --        0      --             top_sdc_rebuild
   123  top    A1 ECO on 121, stopped   --         --           --         --        678    --             top_a1_run121
   124  top    A1 ECO, 30 swaps, stop   --         --           --         --        251    --             top_a1_run121
   ===  =====  =======================  =========  ===========  =========  ========  =====  =============  =======================

Area is the cell and macro area of the slice. Runs 1 to 9 are at QUEUE_DEPTH
4 and the later runs at depth 5, the chosen depth. Top runs 12 to 14 timed the
slices through a provisional view built from their port budgets, run 15
through views of the placed slice that still carried its clock insertion, and
run 16 through views of the placed slice with an ideal clock, so every top
figure that crosses a slice pin is an estimate. Run 16's timing is from the
same placement as its global route. Run 19's hold is the worst of SS and FF
after the tree's repair, and run 20's slack is on global-route parasitics
(GR); its detailed route was stopped in the third pass with 2,798
violations left after the second, so it wrote no database. Run 21 is the placement that continuous integration
made on a clean clone after the scan inputs took the 700 ps input budget
outside shift. Run 22 is the second pass of the clock tree (-118.4 ps of
setup at SS and -7.5 ps of hold at FF after its repair) taken to global
route, where it was stopped before the new repair step had run; its record
corrects the diagnosis of runs 19 and 20, which blamed the clock gates'
drive.

Runs 23 to 25 are the third pass on the same netlist, with every large
clock gate cloned by location. Run 23's setup is limited by the queue gates'
enables, which the RTL then computed without the S1 bypass. Run 24 was
stopped in its incremental global route after the repair, and run 25 ran
parts of sign-off on the tree database. Runs 26 to 28 are the top's second
pass on views of the placed slice, so all their figures are estimates. Run
27's figures are after its hold repair, which stopped at its buffer cap, and
run 28 was stopped in global routing with overflow left after the tree.

Runs 29 and 30 are the fourth slice pass, on the RTL whose queue gate
enables no longer carry the S1 bypass, with gate clusters limited to 25 um
of half-perimeter as well as 32 flops. Run 30's figures are on the global
routes before repair. Its setup repair on the global routes was stopped, so
it wrote no routed database.

Runs 31 to 34 are the top's third and fourth passes, on slice views written
from the slice's tree stage, so all their figures are estimates. Run 32's DRC
count is the detailed router's at 10% of its first pass, where it was
stopped. Run 34 moved the cells that repair had left over the slices and
repaired hold with delay cells, which took the overflow after the tree from
12,007 to 2,425; its detailed route was stopped in the first pass.

Run 35 is the slice's first complete route, through detailed routing,
extraction, GDS and views; its slack is on the extracted routes at SS, with
hold the worst of SS (-98.9 ps) and FF (-88.1 ps), and its area is the
standard-cell area without the SRAMs.

Runs 36 to 38 are the slice's fifth pass. A buffer at the clock pin now
drives the tree's roots, hold is repaired on the global routes' parasitics
rather than at the tree stage, and a new ECO stage repairs transitions and
hold on the extracted routes. Run 36's hold is before any hold repair, run 37
stopped at the resizer's buffer cap in its hold repair (its figures are on
the global routes before repair), and run 38 is the route, ECO and final
stage of the same tree with the HB cells let in. Runs 39 and 40 are the top's
fifth pass, on views of the slice's tree stage of run 35's flow, so all their
figures are estimates. Run 40's slack is on the global routes after repair,
and its DRC count is the detailed router's after its sixth pass, where it was
stopped.

Run 41 is the slice built from its floorplan with 0.216 um M5 straps; its
slack is on the extracted routes before the ECO, whose detailed route stopped
at DRT-1231 with the count given. Run 42 is the top's detailed route bounded
to nine passes from run 40's global routes, through the final stage and the
GDS, on views of the slice's tree stage; its slack is on the extracted routes
at SS, and its DRC count is the router's at its last pass.

Run 43 is the top's grid trials on run 42's and run 40's databases, measured
with sign-off's ir check and its drop script. Run 44 is the slice's ECO
stage with port buffers on a copy of run 38's routes; its slack is after the
ECO's repairs on the extracted routes, and its router count is the second
attempt's. Run 45 is the slice built from synthesis with the queue checks
out of synthesis and the port buffers; its slack is the final stage's at SS
with hold the worst of SS and FF. Runs 46 to 48 are the top on the routed
slice's views: run 46 on run 38's views, with figures on the global routes
after repair; runs 47 and 48 on run 45's views, with setup after repair and
hold on the global routes, both stopped in detailed routing.
Run 49 is the top on run 45's views through its final stage and GDS, with
registers in the column channel on roots of their own; its slack is on the
extracted routes at SS, its DRC count the router's at its ninth pass, and
its ECO stage was stopped in its incremental global route.

Runs 50 to 56 are the top on run 45's views through global routing, on the
floorplan whose slice rows step by 8.64 um so that the slices' M6 pins lie
on the top's tracks (runs/top_slice_pin_tracks.rst, which also records the
route trials on run 49's database that found the cause). Their slack is on
the global routes after repair and their overflow is the router's after the
tree, except runs 51 and 52, which were stopped after placement and whose
overflow is the placed top's first global route. Run 50 moved the result
pins under the requests and seeded the collector there, runs 51 and 52
packed the collector, run 53 seeded it again and packed the configuration
read's value register in the south strip, run 54 moved every cell out of
the slice rows after the tree, and runs 55 and 56 moved only the column
channel's gates and buffers whose nets run along x.
Runs 57 and 58 rebuild the top's clock tree from run 49's scan stage
database through the global stage: run 57 balanced on the clock nets routed
alone, run 58 on a global route of the whole design. Their slack is on the
global routes after repair, with hold the worst of SS and FF.

Runs 59 and 60 are the slice with port buffers beside their pins,
resistance-aware global routes and the clock guides kept through the hold
repair: run 59 on run 45's netlist, stopped after its route stage, with
figures on the global routes after hold repair; run 60 on the RTL of the
late review cases through its final stage. Run 61 is run 60's RTL on the
grid for the static drop, stopped in its ECO's detailed route; its slack is
after the ECO's repairs on the extracted routes. Run 62 is the top on run 60's
views through its final stage and GDS, on the track-aligned slice rows;
its slack is on the extracted routes at SS with hold the worst of SS and
FF, and its overflow is the global stage's.

Runs 63 to 68 are the release run, ``make signoff`` in a clean clone
(runs/release_1_0.rst): run 63 the slice, run 66 the top on run 63's views,
and runs 67 and 68 their A1 ECOs, whose hold is with A1's 10 ps. Run 64 is
the A1 ECO on run 62's routes, stopped by its time bound in the incremental
global route, with run 62's figures before the ECO; run 65 is the top's
tree and global stages with the repair on global routes, on slice run 60's
views, with figures on its last global route (runs/top_global_repair.rst).
Run 68's slack is on routes that its bounded detailed route left with
violations. Run 69 is the slice with the core grid kept 1.08 um from the
data SRAMs again, built to its views outside the release run. Run 70 is the
top on run 63's views with its lookup port registers clocked 30 ps early,
stopped after its global stage, with figures on its last global route.

Runs 71 to 74 are the second release run, ``make signoff`` in a clean clone
at commit 9a6d76f (runs/release_1_0_second.rst): run 71 the slice, run 72
the top on run 71's views, run 73 the slice's A1 ECO, whose hold is with
A1's 10 ps, and run 74 the top's A1 ECO. Run 72's slack is its final
stage's on the extracted routes at SS, with hold at FF (its sign-off gives
-139.8 ps and -2.0 ps), and its DRC count is the router's at the end of its
twenty passes. Run 74's slack is its ECO's after repair, before its route,
and its DRC count the router's after the fifteenth of twenty passes, where
it was stopped for want of time. Run 75 is the slice's ECO of
commit 0524a08 on a copy of run 71's routes, through its final stage, and
run 76 the A1 ECO on run 75. Run 77 rebuilds the grid of run 71's final
database with pdngen, as drawn and with the halo of commit e2c3da1, and
measures each with the own static drop check. Runs 78 and 79 are the slice
and its A1 ECO rebuilt from synthesis at commit 6d50fbf in the main
checkout, with the grid of commit e2c3da1 and the ECO's split sized to the
net's load; their hold figures are the final stage's, with A1's 10 ps.
Run 80 is the top rebuilt from synthesis at commit af4cd65 in the main
checkout on run 78's views, with the rail vias of the west strip's strap
pair by the west slices' pin faces removed and a third repair round on the
global routes; its overflow is the last global route's, its DRC count the
router's after its twentieth pass, and its hold the worst of SS and FF in
the final stage.

Run 81 is the top on run 78's views with the chains ordered by region
(commit 76e27cd) and the floating M3 pads of the removed via stacks gone
(commit c2ad5d0), made with 7 threads in a checkout of that flow; its
overflow is the last global route's, its DRC count the router's after its
twentieth pass, and its slack the final stage's. Runs 82 and 83 are place
stages on copies of run 81's build folder: run 82 with routability-driven
global placement (its slack is after global placement, before repair), run
83 with the request registers' inverters set beside them; run 83's
overflow is the place stage's global route.

Run 84 is ``make top-gds FLOW_THREADS=12`` at commit d468c5f (the rail
feed under the west strip's pin-face strap pair) on run 78's views. Its
placement gave +8.7 ps, as run 81's; the machine it ran on was replaced
during its detailed route, and its databases and logs were lost with it,
so it decided nothing.

Run 85 is ``make slice-gds FLOW_THREADS=12`` at commit 331d41f on a new
machine with an empty build folder; no slice input differs from run 78's.
Its final stage gave run 78's figures exactly, so the slice's flow repeats.
Its sign-off (``signoff run signoff/fsc_slice.toml -j 3``) is OPEN with 25
checks passed and the same open items as run 78: slack (setup -118.7 ps),
clocks (port skew 48.6 ps) and the tool-refused power and ir.

Run 86 is ``make slice-gds slice-views FLOW_THREADS=12`` at commit
ff18021, again on a new machine with an empty build folder; no slice
input differs from runs 78 and 85. Its final stage gave their figures
exactly (setup -118.7 ps, hold -13.4 ps), in 37 minutes to GDS (detailed
route 23 minutes, against 43 in run 85), and its views feed the top of
run 87. A run of the power check alone on it
(``signoff run signoff/fsc_slice.toml --only power``) stops on the locked
tag SRAM figure in the same words as before.

Run 87 is ``make top-gds FLOW_THREADS=12`` at commit 21c59bc on run 86's
views, the first top routed with the rail feed of commit d468c5f; its
overflow is the last global route's, its DRC count the router's after the
last of its passes (bounded to thirty), and its slack the final stage's
(hold the worst of SS and FF). Run 88 routes again the two nets of run
87's last 4 markers in the route-fix stage of commit 91b2892 and repeats
the final stage and the GDS on run 87's routes.

Runs 89 to 99 are given in runs/top_route_eco.rst with their make
commands. Figures marked E are the ECO's own after its repairs, on the
routes' extraction with the changed nets estimated from placement, for
runs stopped before their final stage; hold is the worst of SS and FF,
with A1's 10 ps for the A1 runs. The DRC count of a stopped run is the
router's after its last finished pass. Run 94's slack is its last global
route's and its overflow that route's.

Runs 100 to 102 are given in runs/slice_delay_cones.rst: run 100 is the
slice with the delay cones of commit fbeac7b, run 101 adds the hold
repairs' setup uncertainty and the ECO's delay-cell trim of commit 28bcfae
on run 100's tree stage, and run 102 is the A1 ECO on run 101. Their hold
is the final stage's worst of SS and FF, with A1's 10 ps for run 102.

Runs 103 to 106 are the third release run (runs/release_1_0_third.rst),
``make signoff`` in a clean clone at commit a4a1156 with the A1 slice fix
of commit 7c0b442: each gives the figures of run 86, 89, 88 and 98 in turn
exactly. Run 105's overflow is its last global route's and its DRC count
the route-fix stage's.

Runs 107 to 112 are the fourth release run (runs/release_1_0_fourth.rst),
``make signoff`` at commit 53b6348 after the reset mends of commit 3c0167f:
runs 107 and 108 give run 101's and run 102's figures exactly. Runs 110 and
111 are the top's global stage alone in worktrees beside it, run 110 with
the RTL and flow of commit 15e71a5 and run 111 with the status copy seeded
in the south strip; GR marks the slack of the stage's last global route
(run 111: its first round). Run 112, the A1 ECO on run 109, was stopped
in its detailed route, and its figures, marked E, are the ECO's own after
its repairs.

Runs 113 to 116 are given in runs/top_reset_placement.rst: run 113 is the
top with the status copy, the port reset synchronizer and the gated
outputs' buffers of commit 8d75912, run 114 its global stage again with
the hold-cell trim (not committed), run 115 the top with ``rst_n`` at the
west end of the south edge (commit 76c80cd, taken back by commit 1f843d2),
and run 116 the A1 ECO on run 113. Run 113's hold is the final stage's
worst of SS and FF, run 116's with A1's 10 ps; the overflow is that of
the global stage's last route.

Runs 117 and 118 are given in runs/top_a1_sizing.rst: run 117 is the A1
ECO on run 113 with the drivers of slow nets sized before any split and
bins over 70% blocked, and run 118 adds the second round on run 117's
extracted routes (both commit 33c50d7); hold is the final stage's with
A1's 10 ps. Runs 119 and 120 are the top's global stage alone at the SDC of commit
1ea8e5b, without and with delay ahead of the request stage's clock gates
(GR: the stage's last global route).

Runs 121 and 122 are given in runs/top_sdc_rebuild.rst: run 121 is the
top laid out again from synthesis with the flow and SDC of commit 1ea8e5b,
and run 122 the A1 ECO on run 113 with the hold swaps of commit 83c4179;
hold is the final stage's worst of SS and FF (run 122 with A1's 10 ps),
and run 121's overflow that of its global stage's last route.

Runs 123 and 124 are given in runs/top_a1_run121.rst: the A1 ECO on run
121 with the A1 scripts of run 118, and with at most 30 slower masters
for hold in its second round (commit 3b68f36). Neither reached its final
stage, so they have no final figures; DRC is the router's marker count
after the second round's last finished pass of its detailed route.
