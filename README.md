# Crayfish-FSC

Crayfish-FSC is the flow-steering rule cache of a 2x400G server NIC. Two
packet pipelines send lookups of 304-bit flow keys, and each lookup is answered
with the receive queue of its rule, with a queue from an RSS table when the
host table holds no rule for the key, or with a miss while the key's bucket is
not cached. Rules are cached in eight identical slices of 256 rules each (64
four-way sets, seven SRAMs per slice), which are hardened once and placed
eight times under a top level that dispatches lookups, collects results,
fetches buckets from the host and distributes fills and rule updates. The block
is built in ASAP7 at 1.125 GHz (889 ps) from SystemVerilog with the project's
own Yosys and OpenROAD flow, driven by make.

<img src="doc/pictures/fsc_top_routed.png" width="200" alt="Routed top">

*The routed top of run 113 (290 x 581 um): two columns of four slices,
the lookup edge in the west strip, the host edge in the east strip.*

## Status

Nothing is signed off. Every figure below names its run (runs/index.rst):
runs 71 to 74 were made from commit 9a6d76f (the second release run),
runs 78 and 79 from commit 6d50fbf, run 81 from the flow of commit 76e27cd,
slice run 86 from commit ff18021, top run 87 from commit 21c59bc, run
88 (run 87's routes with the route-fix stage, its final stage and GDS)
from commit 91b2892, the A1 slice run 89 from commit 0ee227f, the A1
top run 98 and the A0 top ECO run 99 from the flow of commit 36201d0
(runs/top_route_eco.rst), and slice runs 100 to 102 from commits fbeac7b,
28bcfae and 34b61ce (runs/slice_delay_cones.rst), runs 103 to 106
from commit a4a1156 with the A1 fix of commit 7c0b442 (the third release
run), runs 107 to 112 from commit 53b6348 (the fourth release run,
runs/release_1_0_fourth.rst), runs 113, 114 and 116 from the flow of
commit 8d75912 and run 115 from commit 76c80cd
(runs/top_reset_placement.rst), and the A1 top runs 117 and 118 from
commit 33c50d7 (runs/top_a1_sizing.rst). The sign-offs of runs 113 and
118, the own checks and the hand-off views below were made at commit
1ea8e5b, whose SDC counts the reset ports' delays from the clocks' source;
the databases were made before that commit, and `make` at it or later
lays the top out again from synthesis, since every top stage stamps the
SDC.

The latest levels are slice run 107, A1 slice run 108, top run 113 and A1
top run 118:

- A1 top (run 118, `make top-a1-gds FLOW_THREADS=8` at commit 33c50d7 on
  run 113): the ECO now mends a slow net by a larger driver where that
  suffices on the extracted wire, splits the rest, blocks the bins over
  70% while it legalizes, and runs a second round on its first round's
  extracted routes. 250 cells added and 272 resized (1.66% of the A0
  standard cells, no kept cell changed); routed clean in both rounds (run
  116: 145 markers in the west strip's crowded box). Final stage: setup
  -97.7 ps at SS (A0's pick path), A1 hold -0.5 ps at FF, 40 pins over
  170 ps and none over 250 ps (243.1 ps; run 116: 287.1 ps). Hold and
  delay cells 6.0%, SLVT 4.6%. Its sign-off (`signoff run
  signoff/fsc_top_a1.toml -j 8 --record` at commit 1ea8e5b) is OPEN with 26
  checks passed, routing, LVS, clocks, frozen, the grid, power and ir among
  them, and its 23 figures written to runs/signoff.csv; slack (setup
  -97.7 ps at SS, A1 hold -2.1 ps at FF at 10 lookup inputs), electrical
  (14 pins over 180 ps at SS, 243.1 ps), levels and the DRC 'tool:' row
  (the 758 M4.W.3 markers inside the SRAM outlines, which `make
  check-top-drc-a1` finds there) are open, each under its row.
- Top (run 113) at commit 1ea8e5b: sign-off OPEN with 25 checks passed,
  record among them; slack (setup -99.6 ps at SS, hold -0.6 ps at FF at
  one lookup input), electrical (8 pins over 250 ps at SS), levels and the
  DRC 'tool:' row are open, each under its row. Recovery from `rst_n`
  meets by 606.7 ps at SS (-53.0 ps under the old bound, which counted the
  registers' mean clock arrival into the pin's time, so that about 229 ps
  were left for the reset's spread instead of the one period that the
  integration notes give).
- Own checks (`make own-checks`) on runs 107 and 113 and `make
  check-cell-mix-a1` on runs 108 and 118: scan shift, four-state, cell mix
  (slice 4.2%, top 5.9%, A1 slice 4.4%, A1 top 6.0%), SLVT, channels and
  the slice's drop pass; flat timing fails as before (setup -99.6 ps at SS,
  hold -13.7 ps at FF in func and -21.9 ps at FF in shift inside slice 1).
  Hand-off views of runs 113 and 118, each SDC read back with the final
  stage's slack at SS in func (top -99.58 and +19.93 ps, A1 top -97.71 and
  +20.03 ps); the slice's and the A1 slice's views stand.

The top after the reset mends, on slice run 107's views
(runs/top_reset_placement.rst): `make top-gds FLOW_THREADS=8` at commit
8d75912 (run 113), which packs the register block's status copy beside the
block and the port reset synchronizer among the lookup registers, and
gives each output that leaves a gate a buffer beside its pin, then `make
top-a1-gds FLOW_THREADS=8` on it (run 116). The slice and the A1 slice are
runs 107 and 108 of the fourth release run, whose databases are unchanged,
and their sign-offs below stand:

- Top (run 113): routed with no marker in 55 minutes (run 109: 145 minutes
  and 18 markers). Final stage: setup -99.6 ps at SS at 321 endpoints
  (-10,160 ps in all; run 109: -214.4 ps, 1,686 and -72,337 ps), the
  dispatcher's pick from pipe 0's slice bits into pipe 1's request
  register, whose launch clock comes 55 ps after its capture clock net of
  reconvergence pessimism; hold -0.8 ps at FF; 8 pins over 250 ps at SS
  (339.4 ps at a repeater). The port registers stand within 18.4 ps of the
  top flops' mean at SS, and every port meets a buffer or a register.
- The top's sign-off (run 113, `signoff run signoff/fsc_top.toml -j 6`)
  FAILS with 25 checks passed, clocks, routing, LVS, the grid, power (15.8
  mW without the slices' power) and ir (1.49% on VDD, 1.39% on VSS without
  the slices' power) among them, on record alone (setup, power and the
  excepted endpoints moved, written since by `signoff run
  signoff/fsc_top.toml --only exceptions,power,slack --record`). Open are
  slack (setup -99.6 ps at SS; recovery -53.0 ps at SS from `rst_n` into the port reset
  synchronizer, 410 um from the pin; hold -0.6 ps at FF at one lookup
  input), electrical (8 pins over 250 ps at SS), levels and the DRC
  'tool:' row.
- A1 top (run 116): 440 cells added (1.40% of the A0 standard cells, no
  kept cell changed); setup -96.8 ps at SS (A0's pick path) and A1 hold
  -1.1 ps at FF with A1's 10 ps on its final stage (-2.0 ps at five
  lookup inputs at sign-off); 36 pins over A1's 180 ps at SS (287.1 ps). Its detailed route left 38 markers in the west strip's
  crowded box, and its route-fix stage ended with 145 there, so the A1
  top is not routed clean (run 98 on run 88 was). Its sign-off (`signoff
  run signoff/fsc_top_a1.toml -j 6`) FAILS with 24 checks passed, clocks,
  the grid, power and ir (1.49% and 1.39% without the slices' power) among
  them: routing, LVS (13 shorts) and DRC (6 M4.S.2 markers and 1 V4
  spacing marker in that box, beside the 758 M4.W.3 of the 'tool:' row)
  fail on those markers, each under a row of signoff/pending since; slack,
  electrical, levels and record (20 figures never recorded and the moved
  setup figure) are open.
- The own checks on run 113: the top's 56 scan chains flush, four-state
  passes, hold and delay cells 5.9% (2,358 resizer hold, 545 port hold
  and 338 clock-tree delay cells), SLVT 4.6% and the channels pass; flat
  timing fails (setup -99.6 ps at SS in func and capture; hold -13.7 ps at
  FF in func and capture and -21.9 ps at FF in shift, inside slice 1 from
  `scan_in[6]`). On the A1 databases the hold and delay cells are 4.4% of
  the slice (run 108) and 5.9% of the top (run 116), SLVT 3.9% and 4.5%.
- Hand-off views (`make handoff`, and `HANDOFF_REVISION=a1`) of runs
  107, 113, 108 and 116: each SDC read back in a fresh session gives the
  final stage's slack at SS in func (slice setup -80.80 ps, hold -14.72
  ps; top -99.58 and +19.93 ps; A1 slice -80.81 and -19.74 ps; A1 top
  -96.82 and +17.37 ps).
- Run 115 places `rst_n` at the west end of the south edge (commit
  76c80cd): its global stage ends at -45.4 ps (run 113: -87.0 ps, the
  reset path), but with an overflow of 906 (run 113: 785) its route took
  all thirty passes and 122 minutes at 6 threads and left 15 markers,
  which its route-fix stage cleared. Its final stage gives setup -92.3 ps
  at SS on the same pick path, but hold -23.2 ps at FF and -10.1 ps at SS,
  so it is not taken further. Commit 1f843d2 takes the pin back out of
  the flow, so that the flow in the tree is the one that built runs 113
  and 116.

The fourth release run, `make signoff FLOW_THREADS=8 SIGNOFF_CORES=6` at
commit 53b6348, lays both levels out again on the reset mends of commit
3c0167f (the handshake outputs held low from the moment `rst_n` falls, the
APB error after a core reset, and a short `presetn` pulse that no longer
repeats a cut RSS write with the next transfer's address and data):

- Slice (run 107) and A1 slice (run 108), on the slice flow of commit
  28bcfae: run 101's and run 102's figures exactly. The slice's sign-off
  is OPEN with 25 checks passed (slack: setup -80.8 ps at SS, outputs
  -49.2 ps, hold -14.7 ps at SS and -19.3 ps at FF; clocks: port skew
  65.5 ps, 351 of 3,568 over; power and ir refused on the locked tag SRAM
  figure again). The A1 slice's sign-off is OPEN with 26 passed, with
  slack (A1 hold -24.3 ps at FF), clocks, power and ir open, after a
  --record run of the figures that the new slice flow moved; 163 cells
  changed (0.53%).
- Top (run 109, superseded by run 113 above): routed without a marker
  after the route-fix stage and
  hold met (+2.2 ps at FF on the final stage), but setup -214.4 ps at SS
  at 1,686 endpoints, all twenty worst behind the register block's status
  copy `sweep_done_registers_q`, which the placer put in the west strip
  340 um from the register block (run 88: -57.8 ps); 13 pins over 250 ps;
  and the new port reset synchronizer in the column channel, 65.6 ps from
  the port registers' mean clock arrival at SS, whose path to
  `lk0_rsp_valid` misses the output budget by 114.9 ps at SS. The reset
  gates now drive 34 output ports (`apb_prdata` among them) with no
  buffer between, which sign-off's electrical check fails, since the flow
  buffers only the inputs. The same global stage on
  the RTL before the mends (run 110) ends at -80.3 ps against run 109's
  -215.1 ps, and seeding the copy in the south strip (run 111) does not
  move it.
- The top's sign-off (run 109) FAILS with 24 checks passed, routing,
  LVS, the grid, power and ir (without the slices' power), bench,
  coverage and mutants among them, and hold met at every corner; it fails
  on clocks (the port reset synchronizer, a pending row since) and record
  (three moved figures, not renewed), with slack, electrical, levels and
  the DRC 'tool:' row open. The A1 ECO on run 109 (run 112) was stopped in
  its detailed route after repairing 391 cells; the A1 top's sign-off and
  cell mix and this release's hand-off views have not been made.
- The own checks on runs 107 and 108: scan shift, hold and delay cells
  (slice 4.2%, A1 slice 4.4%, counted now with the port hold, A1 hold and
  clock-tree delay cells), SLVT (3.9%) and the slice's drop (0.421% on both
  rails) pass, and on run 109 the top's 56 scan chains, four-state, hold
  and delay cells (7.3%), SLVT (3.4%) and the channels pass; flat timing
  fails (setup -214.4 ps at SS in func and capture, the top's own path;
  hold -13.8 ps at FF in every mode).

The latest whole levels before the mends are slice run 86 (a rebuild of run 78 with the
same figures) with its A1 ECO run 89, and top run 88 on run 86's views
(runs/top_rail_feed.rst) with its A1 ECO run 98, all four made again with
the same figures by the third release run (runs 103 to 106, commit
a4a1156 with 7c0b442):

- Slice, latest flow (run 101, commit 28bcfae, with A1 ECO run 102): the
  SRAM-side cones mapped for delay in synthesis, the hold repairs with the
  SDC's setup uncertainty kept at the port pins, and the ECO's delay-cell
  trim take setup at SS from -118.7 to -80.8 ps (total -6.0 to -2.7 ns at
  sign-off) and the outputs from -69.6 to -49.2 ps, but its tree, built on
  the new placement, clocks every gated group 10 to 20 ps later: port skew
  65.5 ps with 351 registers over (run 86: 48.6 ps, 2 over), hold -14.7 ps
  at SS and -19.3 ps at FF (run 86: -9.8 and -8.2 ps). Sign-off FAIL with
  23 passed, on record alone (the moved figures, since recorded); slack,
  clocks, power and ir open. A1 on it (run 102): 163 cells (0.53%), hold
  with A1's 10 ps -16.9 ps at SS and -20.6 ps at FF. No top has been built
  on run 101 yet; the top figures below rest on run 86.
- Slice (runs 78 and 86): sign-off OPEN with 25 checks passed in run 86,
  LVS, DRC, routing and electrical among them; open are slack (setup
  -118.7 ps, hold -9.8 ps), port skew (48.6 ps at two registers) and the
  tool-refused power and ir. The own drop check gives 0.421% on both
  rails. A1 (run 89, the same figures as run 79 on run 78): 203 changes
  (0.71%), sign-off OPEN with 26 checks passed, electrical among them;
  A1 hold -14.1 ps, setup and port skew open, power and ir tool-refused.
- Top (runs 87 and 88): the first top routed with the rail feed under the
  west strip's strap pair by the west slices' pin faces (commit d468c5f).
  Its static drop is 1.93% on VDD and 1.97% on VSS (limit 2.5%; run 81:
  2.78% and 2.89%), without the slices' power. Hold now meets at every
  corner (+0.9 ps at FF in run 88's sign-off, +0.7 ps in run 105's),
  setup is -57.8 ps (run 81: -97.1 ps), now in the
  result collector, and the port registers stand within 22.6 ps of the
  mean. Run 87's bounded route kept 4 M2 line-end markers between two
  nets through its last eleven passes; run 88's route-fix stage routes
  those nets again and ends with none. Run 88's sign-off passes 24
  checks, routing, LVS, the grid, the clocks and power among them; it
  fails only on two bookkeeping items (run 81's ir row, now removed, and
  the moved setup figure, since recorded) and leaves slack, electrical,
  levels and the DRC 'tool:' row open. Runs of ir and of slack with
  record alone on run 88 then pass ir and record.
- The project's own checks on runs 86 and 88: scan shift (6 slice chains,
  56 top chains), four-state, hold buffers, SLVT share, utilization,
  channels and the slice's drop pass; flat timing fails (setup -118.7 ps,
  the slice's own path; hold -1.2 ps at FF in func and capture, -0.9 ps at
  SS and -14.0 ps at FF in shift).
- A1 top (run 98, the first routed A1 top since run 68): 491 cells added
  (1.56% of the standard cells, no kept cell changed), routed clean after
  the route-fix stage; on its final stage setup -62.0 ps at SS (A0's
  collector path), A1 hold -2.0 ps at FF, 45 load pins over 170 ps and
  1 over 250 ps (300.0 ps). Its sign-off fails with 17 checks passed,
  only on nine rows of run 68 that nothing fails under any more (removed
  since); hold meets with A1's 10 ps at every corner, the drop is 1.91%
  and 1.95% without the slices' power, and slack, electrical (24 pins
  over 180 ps at SS), levels, record (written since) and the DRC 'tool:'
  row are open.
- The A0 top's repair on the extracted routes (make top-eco, not in the
  chain): on run 87's routes it took setup from -57.5 to -9.2 ps on its
  own estimate, with hold kept, by 219 resized cells and 547 split nets
  (runs 93 and 99), but its detailed route kept 199 markers after twenty
  passes in the west strip's crowded box, which its route fix did not
  clear (run 99), so the chain's final stage still reads the route-fix
  stage's routes.
- Hand-off views (`make handoff`, and `HANDOFF_REVISION=a1`) of slice
  runs 86 and 89 and top runs 88 and 98: each SDC, read back in a fresh
  session, gives the final stage's slack at SS (slice setup -118.70 ps,
  hold -9.81 ps; A1 slice -119.19 and -14.05 ps; top setup -57.80 ps,
  hold +22.25 ps; A1 top -61.96 and +18.74 ps, func), and the damaged
  SDC cases fail as they must.

Release 1.0's third run (runs/release_1_0_third.rst, runs 103 to 106) is
`make signoff FLOW_THREADS=8 SIGNOFF_CORES=6` in a clean clone of main at
commit a4a1156, with the A1 slice ECO's fix of commit 7c0b442 pulled into
the clone after its A1 slice step had stopped on it. It rebuilt every
level from the RTL and gave runs 86, 89, 88 and 98 again exactly, the top
now from synthesis through the route-fix stage in one make: the slice
OPEN with 24 checks passed (slack, clocks, power and ir open), the A1
slice OPEN with 25 (the same four), the top OPEN with 25 (slack,
electrical, levels and the DRC 'tool:' row open, every miss under a row
of signoff/pending; the drop 1.93% and 1.97% without the slices' power),
the A1 top FAIL with 23 (slack, electrical and the DRC 'tool:' row open;
power, ir and levels failed on the A1 slice's report, which its sign-off,
started beside the slice's, did not find yet, so commit d8b08ab orders
them; run alone afterwards, power and ir pass with a drop of 1.91% and
1.95%; record on 19 figures never recorded, a pending row until a --record
run of the whole configuration), the own checks with flat timing failing as before, and the
hand-off views of both levels at both steppings, each SDC read back with
the final stage's slack. The clone has no lock folder beside it, so each
lock check there is not applicable; it passes in the working copy. Nothing
is signed off, and the release goes ahead from these databases with the
misses listed. Runs 100 to 102 (the slice with delay cones) came after
the release run's commit and have no top yet.

Release 1.0's second run (runs/release_1_0_second.rst) is `make signoff`
in a clean clone of main at commit 9a6d76f. The make was stopped after the
top's final stage, and the rest of its recipe was run afterwards in the
same clone and build folder, by the same commands. It gave the slice (run
71) and A1 slice (run 73) OPEN with 23 and 25 checks passed, the top (run
72) with its clocks closed (port registers within 18.1 ps of the mean,
clock transition 47.3 ps at TT) and 53 router violations, 7 LVS shorts,
setup -139.8 ps and 57 slow pins open, the A0 hand-off views of both
levels, and an A1 top ECO (run 74, 927 cells) whose detailed route went
from 47,952 to 1,890 violations in fifteen of its twenty passes (3 hours)
and was stopped for want of time.

Sign-off counts each slice with the power of the slice's own sign-off,
whose power check stops on the locked tag SRAM figure (a 'tool:' row). So
the top's power and drop leave out the slices' 38.5 mW each (run 88:
16.30 mW, 1.93% and 1.97%; run 81: 16.38 mW, 2.78% and 2.89%), and a pass
there would not show the drop limit
met. An earlier top with the slices' power (run 49) dropped 2.24% and
2.14%.

The following table holds the specification's targets against what has
been measured, with the run of each figure (runs/index.rst). The function
figures come from the sign-off function checks (lock, design, bench,
coverage, mutants) at commit 9a6d76f, which CI repeats. Every figure that
rests on the typical-only SRAM views is an estimate.

| Target | Specification | A0 measured | A1 measured | Source | State |
|---|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | same RTL | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | same RTL | bench run latency | met on RTL, no margin |
| Flooded slice (interface, section 8) | other pipe at least 0.8 a cycle (0.7 at QUEUE_DEPTH 2), waits at most 32 and 48 cycles | 0.863 a cycle, waits 19 and 27 cycles, at QUEUE_DEPTH 5 (the depth built) | same RTL | bench run pipe_fairness | met on RTL |
| Bench runs | all pass, under 40 s | 16 of 16 items, about 5 s | same RTL | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | same RTL | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% (28 of 30), 95% (19 of 20); slice 93.3%, 95% | same RTL | `signoff` mutants | met |
| Slice size | about 20,000 cells | 21,331 synthesized, 30,833 placed and routed (run 101, delay cones); 19,127 and 28,396 (run 86) (without taps and fillers) | 28,814 (run 73) | `signoff` size, own change count | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,978 synthesized; 31,410 standard cells routed in run 113 (31,452 in run 88 and 31,538 in run 81), without taps and fillers | 491 cells added (run 98; 927 added or resized in run 74) | `signoff` size, own cell mix check | |
| Slice starting utilization | 52% | 51.8% | -- | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows | -- | own channel check | met |
| Setup, slice | no negative slack | runs 101 and 107: -80.8 ps at SS (188 endpoints, the writer's row parity into a data SRAM's write data), outputs -49.2 ps; run 78 and 86: -118.7 ps (a data SRAM's read data into `rsp_queue`), outputs -69.6 ps | run 73: -109.9 ps, outputs -76.6 ps; run 79: -119.2 ps, outputs -69.7 ps | `signoff` slack | open |
| Hold, slice | no negative slack | runs 101 and 107: -14.7 ps at SS, -19.3 ps at FF (`scan_in[5]` into a chain head, `fill_data` into `fill_out_data`); run 78: -9.8 ps at SS, -8.2 ps at FF (`req0_hash[4]`, `fill_data[5]` into their registers) | with 10 ps, run 102: -16.9 ps at SS, -20.6 ps at FF (final stage); run 79: -14.1 ps at SS, -13.3 ps at FF (187 endpoints, `fill_data[5]`) | `signoff` slack | open |
| Setup and hold, top | no negative slack | run 113 (reset mends, placement of commit 8d75912): setup -99.6 ps at SS (321 endpoints, the dispatcher's pick from `port0_slice` into `req1_key`), hold -0.8 ps at FF on the final stage and -0.6 ps at one endpoint at sign-off; recovery from `rst_n` +606.7 ps at SS at commit 1ea8e5b (-53.0 ps under the old bound); run 109: setup -214.4 ps at SS (1,686 endpoints, the status copy `sweep_done_registers_q` into the east counters' clock-gate enables), hold +2.2 ps at FF on the final stage; run 88: setup -57.8 ps at SS (389 endpoints), the result collector's `g_buffer[3].valid_q[0]` into `g_buffer[4].owed_q[1]`; hold met at every corner (+0.9 ps at FF); the APB crossing's maximum delay meets. Run 81: setup -97.1 ps (slice 6's through-response into pipe 0's result registers), hold -3.0 ps at FF | run 118: setup -97.7 ps at SS (A0's pick path), A1 hold with 10 ps -0.5 ps at FF on the final stage and -2.1 ps at 10 endpoints at sign-off; run 116: setup -96.8 ps, A1 hold -1.1 ps at FF on the final stage and -2.0 ps at sign-off; run 98: setup -62.0 ps at SS (355 endpoints, A0's collector path), hold with 10 ps met at every corner; run 68: -1,956 ps on unfinished routes | `signoff` slack | open |
| Port skew | 44.45 ps | slice 65.5 ps at SS, 351 of 3,568 over (runs 101 and 107); top 18.4 ps at SS, none over (run 113); top 65.6 ps at SS on run 109's final stage, 1 of 1,376 over (the port reset synchronizer in the column channel); 48.6 ps (runs 78 and 86), 2 of 3,566 over; top 22.6 ps at SS, 16.8 at TT, 13.6 at FF (run 88); 26.3 ps at SS in run 81 | slice 48.7 ps (run 73), 48.5 ps (runs 79 and 89); top passes (run 98) | `signoff` clocks | met for the top, open for the slice |
| Clock transition | 60 ps at TT | slice passes (runs 71, 78 and 86); top 55.7 ps (run 113), 43.8 ps (run 88), 49.6 ps (run 81) | slice passes (runs 73, 79 and 89); top passes (run 98) | `signoff` clocks | met |
| Transition | 250 ps (A0), 180 ps (A1) | slice: run 71 3 pins over 250 ps, runs 75, 78 and 107 none; top: run 113 8 pins over 250 ps at SS, 3 at TT and FF (339.4 ps at a repeater); run 109 13 pins over 250 ps on the final stage (375.5 ps); run 88 19 pins over 250 ps at SS, 8 at TT and 14 at FF (345.5 ps at a repeater), run 81 17 (366.0 ps) | slice: run 73 passes, run 76 7 pins over 180 ps (183.5 ps), runs 79 and 89 pass; top run 118: 14 pins over 180 ps at SS, 13 at TT, 10 at FF (243.1 ps at a repeater between request register 1's block and slice 0); top run 116: 36 pins over 180 ps at SS, 21 at TT, 19 at FF (287.1 ps at a slice pin); top run 98: 24 pins over 180 ps at SS, 16 at TT, 10 at FF (300.0 ps at a repeater) | `signoff` electrical | met for the slice (runs 78, 79 and 89), open for the top |
| Hold buffers | under 10% of cell area | hold and delay cells of every kind the flow makes: slice 4.2% (run 107); top 5.9% (run 113: 2,358 resizer hold, 545 port hold and 338 clock-tree delay cells); top 7.3% (run 109: 2,865 resizer hold, 664 port hold and 483 clock-tree delay cells); resizer hold buffers alone: slice 3.6% (run 101), 2.8% (runs 78 and 86), top 4.3% (runs 81 and 88) | hold and delay cells of every kind: slice 4.4% (run 108); top 6.0% (run 118), 5.9% (run 116) | own cell mix check (A1 with `make check-cell-mix-a1`) | met for both levels at A0 and A1 |
| SLVT share | at most 25% of cells | slice 3.9% (run 101), 3.8% (runs 78 and 86); top 4.6% (run 113), 5.0% (run 88), 4.6% (run 81) | -- | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice: run 78 0.421% on both rails (own check, since sign-off refuses the locked tag SRAM figure); run 71 0.944% on VSS with the older grid. Top: run 113 1.49% VDD, 1.39% VSS without the slices' power; run 88 1.93% VDD, 1.97% VSS without the slices' power (east strip), with the rail feed of commit d468c5f; run 81 2.78% and 2.89% by the west slices' pin faces, where the rail via stacks were removed; run 49 2.24% and 2.14% with the slices' power | slice not run (same refusal); top run 98 1.91% VDD, 1.95% VSS without the slices' power | own IR check, `signoff` ir | met for the slice by the own check (runs 78 and 86); met for the top (run 88) without the slices' power |
| Router violations, LVS, DRC | clean | slice passes (runs 71, 75, 78 and 86); top run 113: no router violation after the route, LVS and grid pass, DRC but for the 758 M4.W.3 markers ('tool:' row); run 88: no router violation (run 87's 4 cleared by the route-fix stage), LVS and grid pass, DRC passes but for 758 M4.W.3 markers inside the slices' SRAM outlines ('tool:' row); run 81 the same with no fix needed | slice passes (runs 73, 79 and 89); top run 118: no router violation after either round, routing and LVS pass, DRC but for the 758 M4.W.3 markers of the 'tool:' row; top run 116: 145 router violations in the west strip's crowded box after the route-fix stage (38 after the ECO's route); top run 98: no router violation (the ECO's last 4 cleared by the route-fix stage), LVS and grid pass, DRC but for the same 758 M4.W.3 markers ('tool:' row) | `signoff` routing, lvs, drc, grid | met for the slice and for the top (run 88) but for the 'tool:' row |
| Scan chains | about 1,000 flops at most, flushed by simulation | slice 6 chains of 897, top 56 chains of 78 to 903, all flush (runs 107 and 113; 78 to 900 in run 88) | -- | own scan shift script | met |
| Flat timing | no negative slack | runs 107 and 113: setup -99.6 ps at SS in func and capture (the top's own path), hold -13.7 ps at FF in func and capture and -21.9 ps at FF in shift (inside slice 1 from `scan_in[6]`); runs 107 and 109: setup -214.4 ps at SS in func and capture, hold -13.8 ps at FF in every mode; runs 86 and 88: setup -118.7 ps at SS (the slice's own path), hold -1.2 ps at FF in func and capture, -0.9 ps at SS and -14.0 ps at FF in shift; runs 78 and 81: hold -7.0 ps at SS in func | runs 89 and 98 with A1's 10 ps: setup -119.2 ps at SS, hold -6.1 ps at FF in func and capture, -6.0 ps at SS and -18.9 ps at FF in shift | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown (8 control outputs at 400 core and 36 APB edges, run 113; runs 81 and 88) | -- | own script (Icarus) | met |
| A1 change count | at most 3% of instances, kept cells untouched | -- | slice 0.53% (163 cells, runs 102 and 108); top 1.66% (250 added and 272 resized, run 118), 1.40% (440 cells, run 116); slice 0.84% (241 cells, run 73) and 0.71% (203, runs 79 and 89); top 1.56% (491 cells, run 98), 2.86% (899) in run 68 | own change count, `signoff` frozen | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | top run 113 at commit 1ea8e5b: OPEN (25 pass; slack, electrical, levels and the DRC 'tool:' row open, each pending); at commit 8d75912 FAIL on record alone (since recorded); fourth release run: slice OPEN (run 107: 25 pass), top FAIL (run 109: 24 pass; clocks on the port reset synchronizer, record on three moved figures; slack, electrical, levels and the DRC 'tool:' row open); third release run: slice OPEN (run 103: 24 pass), top OPEN (run 105: 25 pass, every miss pending), lock not applicable in the clone; run 101 (latest slice flow): FAIL on record alone (since recorded), 23 pass; slice OPEN (run 78: 24 pass; run 86: 25 pass); top FAIL (run 88: 24 pass; ir and record fail only on run 81's ir row, removed, and the moved setup figure, since recorded; slack, electrical, levels and a DRC 'tool:' row open) | A1 top run 118: OPEN (26 pass, figures recorded; slack, electrical, levels and the DRC 'tool:' row open, each pending); A1 top run 116: FAIL (24 pass; routing, LVS and DRC on the 145 markers of the west strip's crowded box; slack, electrical, levels and record open); fourth release run: A1 slice OPEN (run 108: 26 pass, after a --record run of the moved figures); the A1 top on run 109 not made (run 112 stopped in its detailed route); third release run: A1 slice OPEN (run 104: 25 pass), A1 top FAIL (run 106: 23 pass; power, ir and levels on the A1 slice report its sign-off started too early to find, record on 19 unrecorded figures); slice OPEN (run 89: 26 pass); top run 98: FAIL with 17 passed, failing only on nine rows of run 68 that it clears (removed since), open slack, electrical, levels, record and the DRC 'tool:' row | `signoff run` | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, and twelve changes after the freeze, each for a
  failing report, test or review case (specification, section 13), the
  last three the reset mends of commit 3c0167f, whose bench cases
  (reset_edge in run core_reset, apb_reset_pulse in run apb_reset) fail on
  the RTL before it and pass after it.
- The interface's bounds on register and RSS access times and on ready
  after a core reset (interface, sections 5 and 6.1), held by bench checks
  in every run.
- The hold and delay cell share counted over every kind of cell that the
  flow inserts, on the A0 and A1 databases of both levels, with a damaged
  case for each kind.
- The top's placement after the reset mends (commit 8d75912, run 113):
  the status copy `sweep_done_registers_q` packed beside the register
  block (none of its paths among the failing ones; run 109: -214.4 ps),
  the port reset synchronizer among the lookup registers (port registers
  within 18.4 ps of the mean, clocks pass; run 109: 65.6 ps) and a buffer
  beside the pin of each output that leaves a gate (every port meets a
  buffer or a register at sign-off; run 109: 34 did not).
- The A1 top's routing after the reset mends (run 118, commit 33c50d7):
  with slow nets mended by a larger driver first, bins over 70% blocked
  and a second round on the first round's extracted routes, both rounds
  route clean, and routing and LVS pass at sign-off (run 116: 145 markers,
  13 shorts).
- The reset ports' bound: their input delays count from the clocks'
  source (commit 1ea8e5b), so that the one-period bound is the reset's
  spread from its pin, as the integration notes give it; recovery meets at
  every corner on run 113 (+606.7 ps at SS).
- The review cases R12 to R24, each with its bench run, model or run
  (doc/design_review.rst). The late changes, R11 among them, have had a
  review of their own.
- The testbench with its reference model and 12 runs, and the Murphi models
  (`make model`).
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels.
- The slice's routing, LVS and DRC (runs 71, 73, 78 and 79), its
  transitions at both steppings with the ECO's net split on extracted
  figures, sized to the net's load (runs 78 and 79), and its static drop
  by the own check with the grid of commit e2c3da1 (run 78, 0.421%).
- The top's routing, LVS and grid: run 81's route converged to no
  violation in twenty passes, and its sign-off passes routing, LVS and the
  grid (the M3 pads of the removed via stacks gone, commit c2ad5d0). Its
  DRC keeps only the 'tool:' row.
- The top's static drop without the slices' power: 1.93% on VDD and 1.97%
  on VSS in run 88's sign-off (limit 2.5%), with the rail feed of commit
  d468c5f under the west strip's strap pair (run 81: 2.78% and 2.89%).
- The top's hold at every corner and mode (run 88: +0.9 ps at FF).
- The top's clocks: the trunk on M6 and M7 balanced on global routes; the
  clocks check passes in runs 80 and 81 (run 80: port registers within
  22.5 ps of the mean and clock transition 48.9 ps at TT).
- The top's shift timing: with the chains ordered by clock gate and region
  (commit 76e27cd), no shift hop is among the failing paths of run 81.
- The top's netlist: with the `scan_out` ports kept on their nets (commit
  5044785), structure, equivalence, RTL match and gate-level simulation
  pass at sign-off (runs 72 and 80).
- The top's worst setup path of run 66 (`sweep_done_q`, -163.6 ps): the
  register block takes its own copy (commit 23ee865), and no path through
  it is among the worst of runs 72, 80 and 81. The APB crossing's maximum
  delay into the event counters meets in runs 80 and 81.
- The whole flow from the RTL in one make (the third release run, runs
  103 to 106): the slice, the top through its route-fix stage, both A1
  ECOs, the four sign-offs, the own checks and the hand-off views, giving
  runs 86, 89, 88 and 98 again exactly.
- The A1 stepping: constraints over the A0 SDC, the ECO of both levels,
  histograms, change counts, A1 sign-off configurations and make targets;
  both levels' A1 ECOs stay within 3%. The A1 top ECO on run 88 (run 98)
  routes clean in bounded time, keeps its frozen items, meets hold with
  A1's 10 ps at every corner and passes routing, LVS, the grid, clocks,
  power and the drop at sign-off.
- The hand-off views (`make handoff`) of both levels for A0 and A1, from
  runs 86, 88, 89 and 98 (before them runs 71 and 72 for A0), each SDC
  read back with the final stage's slack.
- The project's own checks (`make own-checks`, `make check-top-drc`), each
  seen to fail on its case in tests/cases.

### Open

- Top setup after the reset mends: -99.6 ps at SS in run 113, the
  dispatcher's pick from pipe 0's slice bits into pipe 1's request
  register, which loses some 55 ps between the global stage (-35.1 ps) and
  the routed database, where its launch clock comes later and its capture
  clock earlier (run 115: -92.3 ps on the same path). Run 88, before the
  mends and on the older slice views, gave -57.8 ps. The failing endpoints at
  sign-off fall in three classes: the pick into the request registers (to
  -99.6 ps), the slices' through-responses into the result port registers
  (to -78.3 ps) and the lookup inputs into the window's port registers (to
  -20.5 ps). The request registers have 153.7 ps to spare towards the
  slices; two cells of delay
  ahead of their 32 clock gates (run 120, a trial in a worktree, not
  committed) ended the global stage at -60.2 ps against -50.8 ps without
  them (run 119, the flow at commit 1ea8e5b), so it is not taken.
- Top hold: -0.6 ps at FF at one lookup input at sign-off (run 113).
- Top transitions: 8 pins over 250 ps at SS in run 113 (339.4 ps at a
  repeater; run 88: 19). The top repairs them on its global routes only.
  The ECO stage that repairs them on the extracted routes (make top-eco)
  did not route clean in the west strip's crowded box (run 99) and is not
  in the chain.

- The west strip's crowded box east of request register 1's block (x = 20
  to 25 um, y = 233 to 287 um): every marker of the ECO routes of runs 90,
  97 to 99 and 116 lay there. The A1 ECO of commit 33c50d7 routes clean
  (runs 117 and 118), but the nets from that block to slice 0 come out of
  its routes longer than the wires it judged: 14 pins over 180 ps at SS in
  run 118 (243.1 ps).
- The top's power and drop with the slices' current: sign-off counts the
  slices' power from their own runs, whose power check stops on the locked
  tag SRAM figure, so the top's figures (run 88: 16.30 mW, 1.97%) leave it
  out; run 49, with it, dropped 2.24%.
- The A1 top (run 118): setup -97.7 ps at SS (A0's pick path, which the
  ECO does not repair), A1 hold -2.1 ps at FF at 10 lookup inputs at
  sign-off, whose setup slack (about 20 ps) is below the 30 ps that the
  ECO allows a delay cell, and 14 pins over 180 ps at SS.
- Slice clock tree on run 100's placement (run 101): the gated groups
  arrive 10 to 20 ps later than in run 86, which takes port skew to 65.5
  ps and hold to -19.3 ps at FF; the writer's row parity into the data
  SRAMs' write data, whose clock arrives 110 ps ahead of the launch
  register's, is run 101's worst setup path (-80.8 ps). Detours of the
  data SRAMs' read-data nets in the global routes (up to 65 um beyond the
  pins) stand in runs 86 and 100 alike.
- Slice setup: a data SRAM's read data through the rule select (-118.7 ps
  in run 78, -109.8 ps in run 71) and the forwarded outputs (-69.6 ps);
  hold at `fill_data` and `req0_hash` (-9.8 ps at SS in run 78, and with
  A1's 10 ps -14.1 ps at SS and -13.3 ps at 187 endpoints at FF in run 79),
  where the 700 ps input budget leaves no setup for a delay cell; port
  skew 48.6 ps at two registers.
- Flat timing on the final netlists (runs 107 and 113): setup -99.6 ps
  (the top's pick path), hold -13.7 ps at FF in func and -21.9 ps at FF in
  shift, inside the slices (runs 86 and 88: -118.7 ps, -1.2 ps and -14.0
  ps).
- The slice's power and ir items: sign-off refuses the locked tag SRAM
  figure of 0.0 mW (signoff 1.6d, tried again on run 71, in the sign-offs
  of runs 78, 85, 86 and 107 and in runs of power and ir alone on runs 78, 86 and 107; 'tool:' rows in
  signoff/pending); make check-ir-slice stands in.
- The top's 758 M4.W.3 markers inside the slices' SRAM outlines, which the
  slice's own run leaves to the black box ('tool:' row; make check-top-drc
  finds every one inside an outline).
- The stage sections of both implementation documents describe the runs
  up to 45 and 49; the slice's sign-off and open-point sections follow run
  78 and the top's runs 113 and 118; the records under runs/ hold every
  run.
- Mutant survivors: top 11, 16 and 99; slice 1, 27 and 106. None of them
  can be seen at the ports (specification, section 14).
- QUEUE_DEPTH 2 gives about 1.8 to 1.9 lookups a cycle, below the 1.9 target,
  although the requirements call depths 2 to 5 acceptable.

## Building and checking

The project needs the tools installed on its build machine: the sign-off
command `signoff` (the project's sign-off, which judges what the flow builds),
OpenROAD, Yosys with read_slang, Verilator, KLayout and ImageMagick for the
pictures, and Debian's rumur for the protocol models. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` and nothing of it is copied here.

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command of continuous integration: lock, design, bench, coverage and mutants through `signoff`, beside the slice flow through placement, the early sign-off of both levels and the floorplan check |
| `make bench` | The bench alone on the RTL |
| `make model` | The Murphi models of the messages and the slice pipeline (about five minutes, outside CI) |
| `make slice-place`, `make top-place` | The flow of each level through placement, one checkpoint per stage |
| `make slice-cts`, `make slice-route`, `make slice-eco`, `make slice-final`, `make slice-gds`, `make slice-views` | The slice's later stages and its hand-off views |
| `make top-cts`, `make top-global`, `make top-route`, `make top-final`, `make top-gds` | The top's later stages, on the slice's hand-off views: tree, repair on global routes, detailed route, the route-fix stage, final stage and GDS (`make top-eco` and `make top-eco-fix`, the repair on the extracted routes with its own route, are scripted but not in the chain) |
| `make slice-a1-histograms`, `make top-a1-histograms` | The A0 histograms under the A1 limits, with the ECO's estimated size |
| `make slice-a1`, `make slice-a1-gds`, `make slice-a1-views`, `make top-a1`, `make top-a1-gds` | The A1 ECO on the routed A0 levels, its GDS and the slice's views (`make a1` runs both levels and the counts) |
| `make slice-a1-changes`, `make top-a1-changes` | Cells added, resized or moved against A0, with the damaged case that must fail |
| `make top-power-sources` | Renews the committed copy of the bump feed points that the top's sign-off reads |
| `make own-checks` | The project's own checks on the final databases, the slice's static drop among them |
| `make check-top-drc` | Places the markers of every DRC rule that the top's sign-off failed against the SRAM outlines inside the slices, after that sign-off |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF and the SDC of each mode for both levels, from their final databases, into `build/handoff/` (`HANDOFF_REVISION=a1` for the A1 stepping) |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the own checks, the A1 ECOs with their sign-off, and the hand-off views of both revisions (hours) |
| `make pictures` | The layout pictures in the documents and above |

`build/` holds everything that is generated. Each stage is redone when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | The self-checking testbench, its reference model and the SRAM models |
| `model/` | The Murphi models |
| `constraints/` | SDC of each level, for the modes func, capture and shift, and the A1 additions |
| `eco/` | The A1 ECO scripts, its histograms and its change count |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, routing and final-stage scripts, and their make fragments |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items |
| `doc/` | Specification, interface, slice boundary, implementation of each level, integration notes, protocol models and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | The project's own checks and the inputs they are tested with |
