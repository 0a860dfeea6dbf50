.. ----------------------------------------------------------------------
.. top_routed_clean.rst
.. The top routed to no violation on the track-aligned rows
.. ----------------------------------------------------------------------

=========================================
Top routing: no violation left (run 62)
=========================================

Run 62 is the top built from synthesis on the RTL with a port register at
every lookup pin, a registered sweep status per slice row and turn-taking at
a flooded slice (specification, section 13). It combines the floorplan whose
slice rows step by 8.64 um (runs/top_slice_pin_tracks.rst), the west strip's
arrangement (runs/top_west_strip.rst), the clock trunk balanced on global
routes (runs/top_clock_trunk.rst) and a buffer at every switching input. It
was built on the hand-off views of slice run 60.

Two earlier starts of the same run were stopped. In the first the window
entries were seeded with the dispatcher instead of packed at the pins, and
the placed top overflowed by 16,557 (7,973 of it in the west strip between
y = 240 and 280 um), against 169 with the entries packed behind the port
registers. In the second the global stage inserted delay cells for hold on
paths from input ports while its incremental route was open, and stopped:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  [WARNING EST-0165] Exception during parasitic update: GRT-0232.
  [ERROR EST-0104] inconsistent parasitics state

The delay cells were taken out of the global stage again.

Results
=======

The following table gives the run by stage, in func mode.

.. table:: Run 62 by stage

   ==================================  ==========  ==========  ==========  ==========
   Stage                               SS setup    SS hold     FF setup    FF hold
   ==================================  ==========  ==========  ==========  ==========
   Placement                           +6.1 ps     --          --          --
   Tree, after repair (estimate)       -22.4 ps    -11.3 ps    +119.7 ps   -20.4 ps
   Global routes, before repair        -200.6 ps   -39.6 ps    +106.5 ps   -43.1 ps
   Global routes, after repair         -163.2 ps   -20.0 ps    +116.6 ps   -36.2 ps
   Final stage, extracted              -133.2 ps   -33.6 ps    +121.1 ps   -41.2 ps
   ==================================  ==========  ==========  ==========  ==========

The placed top's first global route overflowed by 169 and the global stage's
by 648. The detailed route, bounded to nine passes, converged to no
violation in its eighth: 20,086, 5,221, 5,070, 395, 72, 6, 6 and 0. Run 49's
left 16,131. The stages took 6, 8, 8, 38 and 3 minutes (placement, tree,
global, route, final) on 8 to 10 threads beside other jobs.

The worst setup paths in the final stage run from ``rss_valid_reg`` into
the response clock gate (-133.2 ps), from slice 6 into the result
registers of pipe 0 (-126.8 ps) and from the core reset synchronizer into
``lk0_req_ready_reg`` (-117.8 ps). No path from the event counters is among
them. The worst hold paths run from the lookup key pins into their port
registers (-41.2 ps at FF), where the port registers are clocked up to
41 ps after the top flops' mean and no hold repair acts on the routes.

The clock arrival report of the final stage gives the slice pins at 255.9
to 260.3 ps at SS and the port registers within 37.0 ps of the top flops'
mean (none over 44.45 ps). Sign-off's own figures are in the pending list.

Not run: the top's ECO stage, which stays outside the chain.
