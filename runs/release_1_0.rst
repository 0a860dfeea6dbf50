.. ----------------------------------------------------------------------
.. release_1_0.rst
.. The release run: both levels, A0 and A1, from a clean clone
.. ----------------------------------------------------------------------

==============================================
Release 1.0 run (runs 63, 66, 67 and 68)
==============================================

The release run is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=6`` in a
clean clone of main, with its build folder empty at the start. It builds
the slice (run 63) and the top on the slice's views (run 66) from the RTL
to GDS, runs ``signoff`` on both, the project's own checks, the A1 ECO of
the slice (run 67) and of the top (run 68) with their sign-off, and the
hand-off views of both revisions.

Starts and commits
==================

The run was started twice in the same clone and build folder.

- At commit d5e7eb6 the slice was built through its final stage and views.
  Its ECO had put 989 delay cells for hold on paths from input ports, each
  beside the port's input buffer instead of at its register, so that the
  delay cell drove the whole port net: setup at SS fell to -541.0 ps on
  ``req1_key[62]`` into ``fwd1_key[62]_reg`` (290 ps in an HB1xp67 and
  190 ps of wire behind it). The run was stopped in the top's placement.
- At commit e025b62, the second start, the delay cells are placed at their registers and
  chosen with gains and costs from the kit's Liberty
  (flow/common/port_hold.tcl). The make rules found every slice stage up
  to the route unchanged in its inputs and ran the ECO, final stage and
  views again.
- Commit dca3731, which gives the top's global stage its second round of
  repair, was pulled into the clone while the second start's slice ECO ran,
  before make reached the top, whose stages read their scripts when they
  start. The top and everything after it come from that commit.

Slice (run 63)
==============

Run 63 is the first slice on the grid of commit 9d783a6 with the M5 pairs
kept out of the channel between the first two data SRAMs (commit d5e7eb6).
Its route stage converged to no violation; its ECO's detailed route
stopped once on a pin without an access point
(``message_rule[773]_reg/SE``), and its second attempt ended with one M2
spacing violation at the second data SRAM's pin face, which a further
detailed route on the result did not remove either (three more passes,
in a trial outside the release).

.. table:: Run 63 by step, func mode

   ====================================  ====================  ====================
   Step                                  SS setup / hold       FF setup / hold
   ====================================  ====================  ====================
   Global routes, before repair          -215.3 / -49.2 ps     -45.9 / -45.8 ps
   Last global route, repaired           -143.6 / -33.6 ps     -46.7 / -59.3 ps
   Extracted routes                      -125.5 / -36.5 ps     -14.0 / -32.6 ps
   After the ECO's repairs               -125.5 / -10.3 ps     -14.0 / -12.7 ps
   Final stage                           -121.2 / -10.3 ps     -11.2 / -12.3 ps
   ====================================  ====================  ====================

The ECO put 182 delay cells on hold paths from input ports and left 791
endpoints for want of setup slack: the ``fill_data`` registers, whose
700 ps input budget leaves too little setup for a delay cell. The stages
took 37 minutes (route), 17 minutes (ECO) and under 2 minutes (final) on
8 threads beside the other jobs of the run.

Sign-off of run 63: 22 checks pass. Routing fails on the one M2 spacing
violation. Slack is open with setup -121.2 ps at SS (256 of 11,677
endpoints, the third data SRAM's read data into ``rsp_queue``), outputs
-104.5 ps (``fwd0_key[128]``, 89 of 1,091) and hold -8.3 ps at SS and
-6.2 ps at FF (6 and 26 endpoints, ``req0_hash[4]`` and ``fill_data[6]``
into their registers), against -66.1 ps in run 60. Port skew is 48.5 ps
at SS, two of 3,566 port registers over 44.45 ps (``next_key[78]_reg``),
against 60.4 ps and 226 in run 60. Seventeen pins are over 250 ps at SS
(494 ps at ``_18051_/A``). Power and ir stop on the locked tag SRAM figure,
as before, and the record fails on it and on the moved slack.
