.. ----------------------------------------------------------------------
.. top_clock_trunk.rst
.. Top clock trunk on M7, bands and balance on global routes
.. ----------------------------------------------------------------------

============================
Top clock tree on the routes
============================

Run 49's tree, read on its own global routes after repair, gave the
following at SS. Sign-off found 85.1 ps of port skew on the extracted
routes of the same run.

::

   core clock at ss, slice register latency 328.9 ps
     sinks                          count      min     mean      max   spread
     slice pins                         8    505.6    510.7    516.7     11.1
     top flops                       6304    792.4    863.8    926.4    134.0
       root west1_gate               2933    857.7    884.6    926.4     68.6
     port registers                  3541    829.5    864.6    926.4     96.8
     port registers from the top flops' mean      62.6 ps, 217 of 3541 over 44.45 ps

Cause
=====

The trunk had seven stages of BUFx12 and BUFx24, and its nets were routed
like signals, mostly below M6, so the slice pins came at 511 ps. The
register roots hung on the slice taps, whose loads then differed by row.
One band a slice row put the window's 2,933 flops under one root with 69
ps of spread, and the cut of wide clock nets also cut nets into buffers,
which deepened single branches by two levels. The balance then matched
each root's mean to the slices on the placement estimate, which left the
gated branches where the routes put them.

Fix
===

The trunk is now BUFx24 throughout (root, one repeater, centre, split,
tap, leaf), and clock nets into buffers and gates are routed on M6 and M7.
The register trees have a trunk, splits and taps of their own beside the
slice side's, bands of half a row fed from the nearest register tap, and
the wide-net cut only on leaf nets. In a trial with one band a row, the
window's root held 210 gate copies under up to six buffer levels, and its
latest leaf net came 45 ps after the slices' registers before any delay,
so the slices would have had to wait for it. With half rows fed from the
nearest tap, the latest leaf net of run 58 came 16 ps before them. Delay
cells go in from the register trunk down to every leaf driver, measured on
global routes. Run 57
balanced on the clock nets routed alone. Run 58 balances on a global route
of the whole design, because in run 57 the window's roots came 26 to 33
ps later once the global stage routed the signals around them.

::

   pass 0, ^clk_register_tap_       target 626.8 ps, leaf nets 403.6 to 610.5 ps, 3 points take delay
   pass 0, ^clk_band_[a-z]+[0-9]$   target 626.8 ps, leaf nets 428.9 to 630.0 ps, 8 points take delay
   pass 0, ^clk_root_               target 626.8 ps, leaf nets 428.9 to 632.0 ps, 11 points take delay
   pass 0, leaf                     target 626.8 ps, leaf nets 546.6 to 631.8 ps, 320 points take delay
   pass 1, leaf                     target 626.8 ps, leaf nets 600.2 to 640.1 ps, 100 points take delay
   638 delay cells in the clock tree, 24.64696186043578 ps each at SS

The trunk nets were to get twice the width and spacing. A trial of three
BUFx24 joined by 145 um nets on M6 and M7, routed in detail and checked
with the kit's rule deck, gave the following, so the trunk keeps the
minimum width with twice the spacing.

.. table:: Non-default rule trial on M6 and M7

   ==============================  ================  ==========================
   Rule                            Router findings   Rule classes beyond the
                                                     trial without a rule
   ==============================  ================  ==========================
   Twice the spacing               0                 none
   Twice the width and spacing     0                 M6.W.3 (4), V6.M7.AUX.2 (2)
   Width 0.16 um, spacing 0.072    0                 V6.M7.AUX.2 (2)
   ==============================  ================  ==========================

The extraction gave the 0.16 um wire the same delay as the minimum one
(36.4 ps to the second buffer in both), so its rules would not have shown
a gain either.

Runs 57 and 58
==============

Both start from run 49's scan stage database (same netlist and placement)
and end after the global stage's repair. Figures are on the global routes
after repair, read by the tree report with both corners loaded.

.. table:: Clock and timing on the global routes

   ====================================  ===============  ===============  ===============
   Figure                                Run 49           Run 57           Run 58
   ====================================  ===============  ===============  ===============
   Slice pins, SS                        505.6 to 516.7   296.6 to 297.7   297.3 to 298.5
   Top flops, SS, min / mean / max       792.4 / 863.8    615.0 / 640.9    617.1 / 631.9
                                         / 926.4          / 679.0          / 662.0
   Port registers from the mean, SS      62.6 (217 over)  29.0 (0 over)    21.6 (0 over)
   Slice pins, FF                        343.0 to 351.1   204.0 to 205.0   204.6 to 205.6
   Top flops, FF, min / mean / max       503.2 / 568.0    390.2 / 418.3    389.8 / 412.1
                                         / 609.9          / 444.6          / 430.6
   Port registers from the mean, FF      41.9 (0 over)    21.0 (0 over)    15.4 (0 over)
   Setup, SS, before / after repair      -237.9 / -238.2  -220.7 / -119.1  -323.1 / -185.1
   Hold, SS                              -164.5           -37.1            -63.5
   Setup, FF, before / after repair      +46.6 / -3.1     +56.2 / +56.2    -20.6 / +39.8
   Hold, FF                              -106.9           -39.5            -45.3
   Overflow, first global route          1,539            1,562            1,739
   Delay cells in the clock tree         116              329              638
   Tree stage                            425 s            319 s            779 s
   Global stage                          310 s            837 s            761 s
   ====================================  ===============  ===============  ===============

All times are in ps unless marked. The insertion at the top flops fell by
about 230 ps at SS, which takes about 23 ps of derate off every path from
or to a port, since a port's reference register shares no clock path with
the register it meets. Runs 57 and 58 ran beside other jobs (load 15 to
18 on 15 cores), and their global routes alone took 10 to 11 minutes
against about 5 in run 49, so the stage times do not compare. Run 58's
tree stage includes its own global route.

The worst setup path of run 58 after repair is the AND of the slices'
``init_done`` into ``sweep_done_q`` (-185.1 ps, -119.1 ps in run 57), whose
data path varied by 64 ps between the two runs' repairs. Next come the
lookup hashes into the dispatcher (-88.5 ps). The worst hold paths are
``lk1_req_hash[0]`` into the dispatcher's ``slice1`` registers (-63.5 ps at
SS), whose nets sit on the port, which the resizer does not buffer. Run
51's own tree report had the port registers within 14.4 ps at SS before
the repairs and the global stage's route.

Not run
=======

Neither run was routed in detail, extracted or signed off, so the final
stage's report (final.arrival) and sign-off's port skew on these trees do
not exist yet. The non-default rule was checked on the trial only, not on
the top's detailed route. The next netlist, with a register at every
lookup input and a registered ``init_done``, was not tried.
