.. ----------------------------------------------------------------------
.. slice_a1_eco.rst
.. A1 hold and transition ECO on the routed slice
.. ----------------------------------------------------------------------

============
Slice A1 ECO
============

These runs apply the A1 limits (10 ps of hold uncertainty, 180 ps of
transition) to run 45's routed slice as an ECO, with the scripts in eco/ and
the targets in flow/a1.mk. Run 45's histograms under the A1 SDC sized the ECO
at 597 changes against the 853 that 3% of its 28,438 standard cells allows
(*Crayfish-FSC specification*, section 11.1). Four runs were made, and the
last is the A1 slice.

Single round
============

The first run repaired once, with 3 ps of hold margin, and routed the
changes. It changed 864 cells, and after extraction 267 endpoints still
missed hold at FF and 83 nets exceeded 180 ps, against 81 and 50 on the
estimates it had repaired with. Sign-off counted 3.07% of the standard cells
changed.

Two causes showed. repair_design judges a net by its own Steiner estimate, so
a net whose route detours far beyond it keeps its extracted transition::

    port_buffer12005/A    180.00  507.80 -327.80 (VIOLATED)

Its driver, a BUFx6f, stands 25 um from the load, but the extraction gives
the net 41 fF. The clock arrivals also moved once the changed nets were
routed. At FF ``fwd1_key[269]_reg`` was clocked 4.8 ps later and the input
delays' reference 1.5 ps later, which took its hold from -4.5 ps to
-8.1 ps although its path was not touched.

Two rounds
==========

Each round now buffers the nets whose extracted transition still exceeds
171 ps after repair_design halfway between driver and loads, and both halves
are routed again. Hold is repaired with 1 ps of margin, first with the HB
delay cells and then with buffers. A second round starts from the first
round's routes, extracted again, and repairs what the routes moved.

In this second run a delay cell was also tried in front of each load that
the resizer left, and taken out again with remove_buffers where the load's
setup slack fell below 5 ps. It changed 941 cells (3.35% in sign-off), and
sign-off found three nets open where a cell had been taken out again::

    net13259 (fill_out_data[178]_reg/D on V1 at 104.625 22.797 um does not reach hold13258/Y)

The router had reported no violation on them. The delay cell is now placed
only where the load's setup slack at SS can take the 26 ps that a BUFx2 cost
there, with 30 ps allowed and 5 ps kept, and never taken out. Every net whose
pins changed is also routed again.

Input registers
===============

Sign-off finds far more hold misses at FF than the flow. The input delays
count from the mean clock arrival through a reference pin, and with both
corners loaded the flow's reference stands right at SS only. At FF it
arrived at 198.7 ps in the flow and sign-off's at 190.6 ps, so the registers
behind input ports looked 8 ps better for hold in the flow::

    flow      0.0  198.7 v input external delay   (u_queue.entry_key[837]_reg/CLK)
    sign-off  0.0  190.6 v input external delay   (message_rule[616]_reg/CLK)

A third run gave the 1,037 registers behind data inputs 8 ps more hold
uncertainty. Its first round alone inserted 1,125 hold buffers, changed
1,515 cells and raised the setup endpoints below 0 from 2,237 to 2,664 on
its estimates, so it was stopped before routing and the margin was taken
out again. Most of the registers that miss keep only 20 to 40 ps of setup
slack at SS, and a buffer that adds the few picoseconds of hold they need at
FF costs about twice as much at SS.

Result
======

The fourth run, with the scripts as they now stand, changed 597 cells in its
first round and 77 in its second. Its rounds took 15 and 14 minutes, and
both routes ended with no violations. The figures on the flow's extraction
in func mode are given in the following table.

.. table:: Slice before and after the A1 ECO, func mode, flow extraction

   =====================================  ============  ============
   Figure                                 Run 45        A1
   =====================================  ============  ============
   Worst setup slack, SS                  -258.5 ps     -198.3 ps
   Setup endpoints below 0, SS            2,295         2,348
   Worst hold slack, SS                   -49.8 ps      -10.4 ps
   Hold endpoints below 0, SS             87            10
   Worst hold slack, FF                   -38.4 ps      -13.0 ps
   Hold endpoints below 0, FF             432           114
   Signal nets above 180 ps               158           1
   Output ports above 180 ps              7             0
   Cells added, resized or moved          0             672
   =====================================  ============  ============

The whole sign-off run (``signoff run signoff/fsc_slice_a1.toml -j 4 --out
build/signoff/fsc_slice_a1 --record``) passed 24 checks, among them frozen,
goals, equiv, routing, LVS and DRC, and failed those in the following table.

.. table:: Sign-off of the A1 slice, checks that fail

   ============  ==============================================================
   Check         Figure
   ============  ==============================================================
   slack         setup -198.3 ps at SS (2,158 endpoints, run 45 had 2,102),
                 outputs -136.1 ps (173); hold -21.3 ps at SS (240),
                 -17.9 ps at TT (395), -22.0 ps at FF (693), worst
                 ``req1_hash[5]`` into ``fwd1_hash[5]_reg``
   electrical    at SS one signal net over 180 ps (``hold13438/Y``, an HB
                 delay cell, to ``_20760_/B2``, 233.6 ps) and seven clock
                 tree leaf inputs (220 to 230 ps at SS, worst
                 ``clkbuf_leaf_53_clk/A``)
   clocks        port skew 78.5 ps at SS (180 of 3,567 registers over
                 44.5 ps), as in run 45
   power, ir     not run: the limits give the tag SRAM 0 mW, which the check
                 refuses
   ============  ==============================================================

Sign-off counted 643 cells added, 29 resized and 11 moved, 2.40% of the
standard cells. With the failing checks listed in signoff/pending, a second
whole run passed 25 checks, the record of its figures too, and ended
SIGNOFF OPEN. The sdc check passed, but it holds the SDC only to A0's
5 ps and 250 ps, because an including configuration cannot tighten the
locked clock entries or max_slew_ns. Slack and electrical read the A1 SDC.

Open
====

- Hold misses at the input-port registers, whose setup and hold windows are
  too narrow for a buffer at A0's input budgets and which the flow sees 8 ps
  better than sign-off. The second run fixed more of them (592 at FF) for
  3.35% of the cells.
- The clock tree's leaf inputs over 180 ps, which A1 may not rebuild, and
  one HB delay cell driving a long wire.
- Setup and port skew, open since run 45; 56 more endpoints miss setup.
- The views were written but not used at the top, whose A1 run did not
  complete (*Top A1 ECO*).
