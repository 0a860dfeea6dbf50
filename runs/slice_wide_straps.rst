.. ----------------------------------------------------------------------
.. slice_wide_straps.rst
.. Wider M5 straps for IR drop, and what they cost
.. ----------------------------------------------------------------------

================================
Slice grid: wider M5 straps
================================

The slice's static drop was 0.887% on both rails at tag SRAM 1, against its
0.5%. Sign-off feeds each net at the M6 pins and draws each SRAM's current at
the centres of its M4 bars. It adds the SRAM's stated power to its Liberty
power (1.345 pJ an edge), so a tag SRAM draws about 4.2 mW in 88 um2.

Cause
=====

The current file of the worst bar gave the following path, with resistances
fitted from sign-off's cut values.

.. table:: Drop along the worst tag SRAM bar, VDD

   ==========================================  ========  ==========  =======
   Step                                        Current   Resistance  Drop
   ==========================================  ========  ==========  =======
   V5, M6 pin to M5 strap                      2.07 mA   0.74 ohm    25%
   M5 strap to the bar                         1.09 mA   1.24 ohm    22%
   Two small V4 cuts into the bar's centre     0.57 mA   5.9 ohm     53%
   ==========================================  ========  ==========  =======

Trials
======

Each trial rebuilt the grid on a copy of a routed slice and ran sign-off's ir
check alone.

.. table:: Grid trials

   =================================================  ========
   Grid                                               Drop
   =================================================  ========
   As built, 0.120 um M5 straps                       0.887%
   Six more straps over the tag column                0.627%
   Every M5 strap 0.216 um, extras at 0.216 um        0.462%
   Every M5 strap 0.216 um                            0.462%
   The same, rail stacks held to three cut columns    0.462%
   =================================================  ========

At 0.216 um, the kit's wide power via width, each strap meets a bar with two
long V4 cuts and M6 with four V5 cuts. The wider straps take 586 of the
slice's 2,356 M5 tracks (421 before). Without the three-column limit the rail
stacks took M3 pads that cut global routing's M3 capacity by 17% (11% with
it), and the placed slice's global route overflowed by 202.

Full run
========

The slice was then built from its floorplan with the last grid (run 41).
Global routing after placement overflowed by 64 (25 with the first grid), and
the route stage's global route by 97 (60). The route stage ended at -339.8 ps
of setup at SS and -215.4 ps at FF, against -270.4 and -94.7 ps in run 38,
with the worst paths on the forwarded outputs over detoured wires of 57 fF.
The ECO stage buffered 222 slow ports, added 1,059 hold buffers and stopped
in detailed routing at DRT-1231 (a pin without access point) after its
first pass, which reported 10,594 violations over 2,737 rerouted nets. The
grid was set back to 0.120 um straps and the build to run 38's databases.

Not run or not checked
======================

The full run's final stage, GDS and sign-off were not reached, so its IR
drop was not measured on its own routes. Each grid was routed once, so the
setup cost is one run against another. Straps widened only over the tag
SRAMs were not tried.
