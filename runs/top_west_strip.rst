.. ----------------------------------------------------------------------
.. top_west_strip.rst
.. West strip overflow and crossings of the slice rows
.. ----------------------------------------------------------------------

===========================================
Top routing: west strip and slice crossings
===========================================

After the tree, run 49's global route overflowed by 1,539. Counted by
make top-global-congestion, 1,231 overflowed gcells lay in the west strip
(1,137 vertical), nearly all between y = 220 and 260 um, where the bottom of
the lookup window and pipe 1's request register met the result collector.

Cause
=====

The nets whose global routes run along the west strip were counted at
every 10 um. At y = 240 um, 1,517 nets used the vertical layers against
1,785 tracks that no strap covers, 85% where the router allows 80%. The
largest groups are given by the units that they join in the following
table.

.. table:: Nets along the west strip at y = 240 um, run 49

   ===================================  ======
   Source to sink                       Nets
   ===================================  ======
   Request registers to the slices      707
   Collector to the result registers    257
   Slices to the collector              89
   Slices to the result registers       78
   Window to the request registers      107
   Lookup pins to the window            32
   Collector and window, own nets       36
   ===================================  ======

Only the request bus has to run along the strip there. The result pins of
each pipe stood under its own request pins, pipe 1's at y = 216 to 222 um
and pipe 0's at 290 to 296 um, and the collector, seeded above and below
the window, settled between them: 73% of its register area stood between
y = 220 and 300 um, over the window's lower half, and its output logic ran
along the strip to both groups of result registers.

Runs
====

Run 50 took the floorplan of runs/top_slice_pin_tracks.rst, placed the
result pins of both pipes under the requests (y = 216 to 228 um) and seeded
the collector in a box 45 um tall under them. The west strip's overflow
fell to 18, but 1,407 gcells overflowed over row 0: the value register of
the configuration read, which takes its inputs from both strips, had
settled in the column channel beside row 0 (y = 65 to 147 um), and seven
nets ran from there across the slices.

::

   == net13957
      load     _21919_/B         AND3x1_ASAP7_75t_L       (146.4, 88.8)
      drv      place13957/Y      BUFx3_ASAP7_75t_L        (23.9, 97.2)

Hard placement blockages over the channels, kept through the place stage,
did not keep the global placer out, and legalization then failed on 95
cells between the slices of row 0 (DPL-0036). The value register is now
packed in the south strip under the column channel.

Runs 51 and 52 packed the collector's registers under the result pins at
half density, ordered by slice and then by result bit. The placed top's
first global route overflowed by 3,166 and 1,607, of which 2,577 and 1,216
lay in the west strip between y = 190 and 220 um, where the collector's
unpacked logic crowded the rows between the block and the result
registers. Both were stopped after placement, and run 53 seeded the
collector as run 50 did. The placed top then routed without overflow.

After run 53's tree, five nets between repair buffers in the column channel
and the east strip took 995 of the 1,005 gcells that overflowed over slice
1. The tree
stage had moved cells that stood over slice 1 beside it into the column
channel, which has no horizontal exit within a row. Run 54 moved every cell
inside a slice row, the column channel's included, above or below the row
or into a side strip. That took the reset tree's buffers and the slice
reset registers out of the channel after the tree was built, and setup on
the global routes fell to -732.3 ps and hold to -470.7 ps. Runs 55 and 56
move only the gates and buffers in the column channel, and only those
whose pins spread more in x than in y, in run 55 over all their nets
together and in run 56 over any one net. Run 55 left one net across slice
1, a buffer whose input came from the south strip and whose output went to
the east strip. Run 56 is kept.

.. table:: Global route after the tree and repair

   ===============================  ========  ========  ========  ========  ========
   Figure                           Run 49    Run 50    Run 53    Run 55    Run 56
   ===============================  ========  ========  ========  ========  ========
   West strip, gcells               1,231     18        7         10        9
   Over the slices, gcells          150       1,407     1,242     438       237
   Router's total                   1,539     1,734     1,558     753       550
   Fullest west strip cut           85.0%     76.8%     76.1%     75.7%     76.2%
   Setup at SS                      -238.2    -149.0    -137.7    -116.7    -148.2
   Hold at SS                       -164.5    -137.3    -132.0    -122.0    -139.5
   Setup at FF                      -3.1      +5.9      +6.4      +25.5     +16.6
   Hold at FF                       -106.9    -95.5     -95.9     -97.3     -131.2
   ===============================  ========  ========  ========  ========  ========

Slack is in ps, on the global routes after repair, and an estimate. The
fullest cut is the share of the free vertical tracks that the nets along
the strip use at its fullest 10 um cut. In run 56, 57% of the collector's
register area stands below y = 220 um, against 27% in run 49, and the rest
between 220 and 280 um. At its fullest cut (y = 230 um) 686 nets are the
request bus, 226 the collector's outputs, 120 the slices' results and 151
the window's inputs, picks and own nets.

The 237 gcells left over the slices are one net, a chain of repair buffers
from a south pin to slice 2's pin at y = 164 um, which runs straight up
over slice 0 with no vertical layer for it. Run 56's worst setup path is
the AND of the slices' init_done into ``sweep_done_q`` (-148.2 ps) and its
worst hold paths the lookup hash inputs into the dispatcher's slice
registers (-139.5 ps), both open points of the top's implementation
document, section 13. Against run 55, on the same placement, worst setup
is 31.5 ps and hold 17.5 ps worse at SS and FF hold 33.9 ps worse, with 133
cells moved out of the column channel against 93.

Port registers
==============

When each lookup input gets a register at its pin, those registers take the
column next to the pins at the heights of their pins, and the window's
entries and the request registers move east by its width, about 3.5 um for
708 scan flops at half density. The result pins, the collector under them
and the request bus keep their places, so the cuts along the window's span
gain no net along the strip. The packing rules in flow/top/units.tcl name
the window's registers, and they must follow the new names.

Not run or not checked
======================

No detailed route, final stage or sign-off was run on these databases. The
tree report (make top-tree-report) on run 56 fails its 44 ps limit as
before: the spread over all sinks is 116.5 ps at SS and 74.9 ps at FF,
while the skew over the slice pins fell to 7.5 and 5.5 ps. The east strip
was not changed, and its fullest cut uses 59.6% of its tracks. Where the
router's M6 overflow (306 in run 56) lies was not traced.
