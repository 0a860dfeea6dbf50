.. ----------------------------------------------------------------------
.. top_bump_grid.rst
.. Bump pads and M8 and M9 straps for the top's drop
.. ----------------------------------------------------------------------

=====================================
Top grid: bump pads and M8, M9 straps
=====================================

The first routed top (run 42) dropped 4.2% on VDD at slice 6, against the
top's 2.5%. VSS could not be analysed, because the bottom row's VSS rail lay
half outside the die and pdngen left it without vias (PDN-0195 at y = 0.001
um in the grid log).

Cause
=====

Each bump fed its M9 straps at one point, at the pad's centre, so the
current of a 50 um cell crowded into 1.6 um of M9 there. Sign-off's sheet
resistance is 0.401 ohm/sq on M7 to M9, so a 1.6 um strap has 0.25 ohm/um.
The largest currents were 4.9 mA in M9 next to the bumps and 4.5 mA in M8
between straps. A slice draws 74.5 mA through 250 V6 arrays (largest 1.48
mA).

Trials
======

The first trial ran sign-off's ir check alone on run 42's final database
with feed points every 2 um along each strap under the 16 um pad. The others
rebuilt the grid with pdngen on a copy of run 40's tree-stage database, which
has no signal routes, and ran sign-off's own drop script on it with the same
pads. The rebuilt run 42 grid gave the same figure as sign-off on the final
database, so the copies stand in for the routed top.

.. table:: Grid trials, VDD

   ===================================================  ===========  ===========
   Grid and feed                                        Worst drop   Strip cells
   ===================================================  ===========  ===========
   Run 42, one point a strap at the pad's centre        4.20%        2.19%
   Run 42, points every 2 um under the pad              3.16%        1.54%
   M8 and M9 pairs every 4.32 um (8.64 before)          2.24%        1.60%
   The same, M7 straps 1.088 um wide (0.544 before)     2.01%        1.58%
   ===================================================  ===========  ===========

M8 and M9 carry no signals, so the doubled straps cost no tracks. Wider M7
straps would take vertical tracks in the side strips for 0.23% more margin,
and were left out. M8 and M9 cannot be wider than 2.0 um (PDN-0107).

Result
======

The grid script now places M8 and M9 pairs every 4.32 um and writes feed
points every 2 um along each strap under a pad, and the rows start 0.54 um
above the die's edge so that the bottom VSS rail gets its vias. The figures
above are estimates on the SRAMs' typical views and on run 42's placement;
VSS was not analysed in the trials.
