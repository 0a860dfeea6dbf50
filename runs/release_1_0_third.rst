.. ----------------------------------------------------------------------
.. release_1_0_third.rst
.. The third release run, from commit a4a1156 with the A1 fix of 7c0b442
.. ----------------------------------------------------------------------

===============================================
Release 1.0, third run (runs 103 to 106)
===============================================

The third release run is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=6`` in
a clean clone of main at commit a4a1156, with an empty build folder in
/var/cache, started at 03:54. It rebuilds both levels from the RTL, the A1
ECOs of both levels, the four sign-offs, the project's own checks, the
hand-off views of both revisions and the top's DRC placement checks. The
machine was shared with slice runs 100 to 102 and their sign-off for most
of the run, so the stage times below are such.

The clone has no lock folder beside it, so the lock check of every
sign-off here is 'not applicable'; the lock check passes in the working
copy (``signoff run signoff/fsc_top.toml --only lock``), and the checks
passed are one fewer than in the working copy's runs for that reason.

1 Slice (run 103)
=================

The slice took 51 minutes to GDS (route stage 33 minutes, ECO 11), and its
final stage gives run 86's figures exactly: setup -118.7 ps at SS, hold
-10.4 ps at SS and -13.4 ps at FF, total setup slack -6,797 ps, 323
endpoints under zero. Its sign-off is OPEN with 24 checks passed and the
same open items as run 86: slack, clocks (port skew 48.6 ps at two
registers), and power and ir, which stop on the locked tag SRAM figure in
the same words as before.

2 A1 slice (run 104)
====================

The recipe's A1 slice step stopped in the ECO's legalisation: the
procedure ``legalize_changes`` called ``clear_blockages``, which only the
top's ECO defines (flow/top/legal_procs.tcl), since commit 36201d0; run 89
had been made before that commit. Commit 7c0b442 calls it only where the
top's ECO set blockages. The fix was pulled into the clone at 05:05, while
the top was in its global stage, and the recipe's own command for the step
(``make`` with the A0 slice's final files held, ``slice-a1-gds
slice-a1-views``) was run again in the clone beside it. No A0 stage reads
the changed file, and the later steps of the recipe ran from the same
clone. The A1 slice's final stage gives run 89's figures exactly (setup
-119.2 ps, A1 hold -14.7 ps at SS and -18.4 ps at FF, 203 cells).

3 Top (run 105)
===============

The top took 1 hour 48 minutes from synthesis to GDS on run 103's views
(global stage 15 minutes, route 61, route fix 18). Its route kept the same
4 markers as run 87 after its bounded passes, the route-fix stage cleared
them, and its final stage gives run 88's figures exactly: setup -57.8 ps,
hold -1.1 ps at the final stage's estimate, total setup slack -4,937 ps,
329 endpoints under zero. The top is thereby built from the RTL in one make
with the route-fix stage in the chain for the first time.

4 A1 top (run 106)
==================

The A1 top ECO on run 105 took 62 minutes, its route-fix stage 15 and its
final stage 2, and gives run 98's figures exactly: 491 cells added (1.56%
of the A0 standard cells, no kept cell changed, ``make top-a1-changes``
passes and its damaged case fails), setup -62.0 ps at SS, A1 hold -2.0 ps
at the final stage's estimate, total setup slack -3,110 ps. The A1 slice's
count is run 89's: 203 cells (0.71%). This is the first A1 top made on a
top built from synthesis in the same make.

5 Sign-off, own checks and hand-off
===================================

Each sign-off ran with ``-j 6``, beside the flow's next steps as the
recipe orders them.

.. table:: Sign-off of the third release run

   ==============  ========  ======  ====================================================
   Configuration   Verdict   Passed  Open items (each under a row of signoff/pending)
   ==============  ========  ======  ====================================================
   fsc_slice       OPEN      24      slack (setup -118.7 ps, outputs -69.6 ps, hold
                                     -9.8 ps at SS and -8.2 ps at FF), clocks (port
                                     skew 48.6 ps, 2 of 3,566 over), power and ir (the
                                     locked tag SRAM figure, refused in the same words)
   fsc_slice_a1    OPEN      25      slack (setup -119.2 ps, outputs -69.7 ps, A1 hold
                                     -14.1 ps at SS and -13.3 ps at FF, 187 endpoints at
                                     FF), clocks (48.5 ps, 2 over), power and ir (the
                                     same refusal)
   fsc_top         OPEN      25      slack (setup -57.8 ps, 389 of 21,096 endpoints),
                                     electrical (19 pins over 250 ps at SS, 345.5 ps at
                                     ``wire26829/A``), levels (the slice is OPEN), the
                                     DRC 'tool:' row (758 M4.W.3 markers)
   fsc_top_a1      FAIL      23      slack (setup -62.0 ps, 355 endpoints, A0's
                                     collector path), electrical (24 pins over 180 ps
                                     at SS, 300.0 ps at ``wire24539/A``), the DRC
                                     'tool:' row; failed: power, ir and levels on the
                                     missing A1 slice report (below), and record
   ==============  ========  ======  ====================================================

The top passes routing (no violation, short or open among 37,076 signal
nets), LVS, the grid, clocks (port registers within 22.6 ps of the mean
at SS, clock transition 43.8 ps at TT), power (16.3 mW without the
slices' power) and ir (1.93% on VDD and 1.97% on VSS, limit 2.5%), and its
hold meets at every corner (+0.7 ps at FF, as the slack-only run on run
88 gave; run 88's whole sign-off had given +0.9 ps). Record passes for
the slice, the A1 slice and the top, whose main figures lie within 2% of
runs/signoff.csv as it stood at commit a4a1156. The make ended with
Error 1 and listed three failed steps: slice_a1 (the first attempt,
section 2), own_checks (flat timing) and fsc_top_a1.

The own checks (``make own-checks``) pass scan shift (6 slice chains of
897 flops, 56 top chains of 78 to 900 flops), four-state, hold-buffer area
(slice 2.8%, top 4.3%), SLVT share (3.8% and 5.0%), utilization (51.8%),
the top's channels and the slice's drop (0.421% on both rails), each with
its damaged case failing; flat timing fails as before (setup -118.7 ps,
the slice's own path; hold -1.2 ps at FF in func and capture, -14.0 ps at
FF in shift), so the step is listed as failed. The hand-off views of both
levels at both steppings were written, and each SDC, read back in a fresh
session, gives the final stage's slack (slice -118.70 and -9.81 ps, A1
slice -119.19 and -14.05 ps, top -57.80 and +22.25 ps, A1 top -61.96 and
+18.74 ps, func at SS), while the damaged SDC cases fail. The top's DRC placement checks
(``make check-top-drc check-top-drc-case check-top-drc-a1``) pass: every
M4.W.3 marker of both tops lies inside an SRAM outline, and the damaged
case fails.

The A1 top's sign-off started beside the A1 slice's, as the recipe then
ordered them, and its power, ir and levels checks found no A1 slice report
yet ('there is no file build/signoff/fsc_slice_a1/report.json'); commit
d8b08ab starts it after the A1 slice's. Runs of levels alone and of power
and ir alone in the clone afterwards read the report: levels is open on
the A1 slice's OPEN verdict (its pending row), and power and ir pass (16.36 mW without the slices' power, as at A0;
drop 1.91% on VDD and 1.95% on VSS, limit 2.5%). Its
record fails because 19 of its main figures were never written to
runs/signoff.csv (the --record run after run 98 renewed the slack check's
three alone); a row in signoff/pending says so until a --record run of
the whole configuration is made. Its frozen items (logic, clock tree,
pins, pin order, outline) and goals (1.56% changed, at most 3%) pass, and
so do its clocks (port skew 23.6 ps at SS), routing, LVS and the grid.

No configuration is PASS, so no ``--release`` run was made. Release 1.0
goes ahead from these databases, not signed off, with every miss in
signoff/pending and the README.
