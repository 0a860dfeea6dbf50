.. ----------------------------------------------------------------------
.. slice_tree_on_routes.rst
.. Clock drift on the routes traced, hold repaired on routes
.. ----------------------------------------------------------------------

=====================================
Slice routing: the tree on the routes
=====================================

Run 35 found the slice's clock tree about 150 ps slower on the global routes
than on the placement estimate it was balanced with, and its hold, repaired
on the placement estimate, failed by 98.9 ps after extraction. This run
traced the drift net by net and moved the hold repair onto the routes.

Cause
=====

The tree stage's database of run 35's flow was routed globally with the
route stage's settings, and every clock net's driver arrival and wire delay
at SS were read on the placement estimate and on the global routes. The
drivers arrived 30 to 134 ps later on the routes (54 ps on average), while
the wire delay of nearly every net changed by a few picoseconds. The drift
came from the top of the tree.

.. table:: Top of the tree, placement estimate and global routes, SS

   ==============================  ==========  ==========
   Figure                          Estimate    Routes
   ==============================  ==========  ==========
   Clock port net, wire load       11.9 fF     28.2 fF
   Arrival at the port's loads     49.3 ps     85.0 ps
   Transition there                122 ps      192 ps
   Register tree's first net       10.2 ps     40.1 ps
   Register root's output          135.7 ps    220.6 ps
   ==============================  ==========  ==========

The tree builder puts the clock gates' copies on one tree and the flops on a
second (``clk_regs``), with their roots 35 and 70 um from the clock pin at
the middle of the south edge, and the port's BUFx2 drives both. Between the
pin and the roots stand the tag SRAMs, and the global router took both nets
around them on M4 and M5 (the port net west to x = 35 um and up to
y = 62 um, the register tree's first net down to y = 9 um, west to
x = 25 um and back up). The flops thus drifted 40 ps more than the gates,
and the SRAMs' branches more again.

The hold repair of run 35 ran on the placement estimate after the routes
had moved the tree, and the tree stage had already repaired hold on the
estimate (5,300 buffers).

Fix
===

- A BUFx24 now stands at the clock pin and drives the tree's roots, so that
  a detour of the port net costs wire delay only.
- Hold is no longer repaired at the tree stage. The route stage writes the
  global routes' parasitics to SPEF and reads them back over the placement
  estimate, so that the repair sees the routed tree and estimates only the
  nets it changes. Read back, the parasitics gave the global route's slack
  within 1 ps (hold -67.3 against -66.5 ps at SS). The repair took 50 s,
  where on the global routes directly it had made no progress in four
  minutes.
- With BUFx2 alone that repair reached the resizer's cap of 20% of the cells
  (RSZ-0060) at 5,709 buffers and stopped the stage, so the HB delay cells
  are let in for hold.
- A new ECO stage between routing and the final stage extracts the routes,
  repairs transitions and hold on them, and routes the changed nets again.

Results
=======

The tree stage now ends at -14.2 ps of setup at SS (-27.4 ps in run 35) with
hold unrepaired. The route stage took 35 minutes (89 in run 35), and its
detailed route converged to no violation in eight passes.

.. table:: Slice slack by step, func mode, SS and FF

   ==================================  ==========  ==========  ==========  ==========
   Step                                SS setup    SS hold     FF setup    FF hold
   ==================================  ==========  ==========  ==========  ==========
   Global routes, before repair        -291.0 ps   -135.4 ps   -132.5 ps   -110.3 ps
   Global routes, after setup repair   -173.0 ps   -135.5 ps   -60.4 ps    -110.3 ps
   Global routes, after hold repair    -180.5 ps   -74.9 ps    --          --
   Routed again, global routes         -270.4 ps   -58.2 ps    -94.7 ps    -51.0 ps
   Extracted routes                    -249.8 ps   -47.6 ps    -95.2 ps    -42.7 ps
   ECO, after its repairs              -175.3 ps   -44.9 ps    -27.0 ps    -37.3 ps
   Final, extracted                    -166.9 ps   -43.9 ps    -20.5 ps    -36.9 ps
   ==================================  ==========  ==========  ==========  ==========

The hold repair on the global routes added 1,159 cells, mostly HB delay
cells, and stopped (RSZ-0064) at a scan enable pin. The global route after it
cost 90 ps of setup, because the repaired cells moved in legalization and
their nets were routed from the start.

The worst setup path before repair ran from a writer address register into
the write data of a data SRAM, with a net of 50.5 fF (324 ps) in it and the
SRAM clocked 156 ps before the launching flop. The ECO's transition repair
buffered such nets (54 buffers, 43 cells resized for 368 slew violations),
which took 75 ps of setup at SS.

The ECO's first run extracted the routes in the same session as its edits.
Extraction drops the router's patches from the database in memory, and the
detailed route afterwards reported 1,662,170 violations at the end of its
first pass, so it was stopped. With the extraction in a session of its own
the detailed route over the 420 changed nets converged in seven passes
(2,687 violations after the first), and the stage took 9.5 minutes. Its hold
repair, run with scan_en held low and then high, stopped (RSZ-0064) at
``fwd1_hash[12]_reg/D``.

.. table:: Final stage, against run 35

   =====================================  ============  ==================
   Figure                                 Run 35        This run
   =====================================  ============  ==================
   Setup endpoints below 0 at SS          2,716         3,132
   Hold endpoints below 0 at SS and FF    1,410, 1,582  43, 290
   Hold endpoints below 5 ps at FF        1,715         612
   Hold buffers, share of cell area       8.2%          6.2% (2,850 cells)
   Standard-cell area                     4,739 um2     4,659 um2
   Signal nets over 250 ps                20            9
   Output ports over 250 ps               88            65
   =====================================  ============  ==================

Not run or not checked
======================

The figures are for func mode. The clock tree's skew on the routes was not
measured again net by net, and the tree was not rebuilt or balanced on the
global routes. The data SRAM pin faces' congestion, which detours the SRAM
write data nets, was not worked on.
