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

*The routed top of run 113 (290 x 581 um; run 121 has the same floorplan): two columns of four slices,
the lookup edge in the west strip, the host edge in the east strip.*

## Status

Nothing is signed off. Every figure below names its run, and runs/index.rst
gives each run's record under runs/, which names the commit and command
that made it. The text of this section is true at the commit that last
changed it; the figures come from the runs it names. The latest levels
are:

- Slice run 107 and A1 slice run 108 (the fourth release run, `make
  signoff FLOW_THREADS=8 SIGNOFF_CORES=6` at commit 53b6348,
  runs/release_1_0_fourth.rst), whose databases are unchanged since. The
  slice's sign-off is OPEN with 25 checks passed: slack (setup -80.8 ps at
  SS, outputs -49.2 ps, hold -14.7 ps at SS and -19.3 ps at FF), clocks
  (port skew 65.5 ps, 351 of 3,568 registers over 44.45 ps) and the
  'tool:' rows of power and ir are open. The A1 slice's is OPEN with 26
  passed (slack with A1 hold -24.3 ps at FF, clocks, power and ir open);
  163 cells changed (0.53%). A run of power and ir alone on run 107 at
  commit ea66176 stops on the locked tag SRAM figure again.
- Top run 121 (runs/top_sdc_rebuild.rst): `make top-gds FLOW_THREADS=8`
  with the flow and constraints of commit 1ea8e5b (a worktree of commit
  8036234), which is what `make` at this commit builds. Routed clean
  after the route-fix stage (30 route passes, 17 markers, all cleared).
  Final stage: setup -96.6 ps at SS at 396 endpoints (the dispatcher's
  pick from `port0_slice` into `req1_key`), hold -3.0 ps at FF at lookup
  inputs into the windows' port registers, 5 pins over 250 ps at SS
  (380.0 ps at a repeater). Its sign-off (`signoff run
  signoff/fsc_top.toml -j 7 --record` at commit 6f79e2e) is OPEN with 24 checks passed, routing, LVS, clocks, the grid, power (15.9 mW without the slices' power) and ir (1.49% on VDD, 1.42% on VSS without the slices' power) among them, and its figures written to runs/signoff.csv; slack (setup -96.6 ps at SS; hold -1.4 ps at FF at 5 lookup inputs), electrical (5 pins over 250 ps at SS), levels and the DRC 'tool:' row are open, each under its row of signoff/pending. Lock is not applicable in the worktree, which has no lock folder beside it; it passes in the main checkout.
- A1 top run 118 (runs/top_a1_sizing.rst): the A1 ECO on top run 113,
  `make top-a1-gds FLOW_THREADS=8` at commit 33c50d7, whose A1 scripts are
  this commit's. 250 cells added and 272 resized (1.66% of the A0 standard
  cells by the own count, 2.24% by sign-off's), routed clean in both
  rounds. Its sign-off (`signoff run signoff/fsc_top_a1.toml -j 8
  --record` at commit 1ea8e5b) is OPEN with 26 checks passed, routing,
  LVS, clocks, frozen, the grid, power, ir and goals among them; slack
  (setup -97.7 ps at SS, A0's pick path; A1 hold -2.1 ps at FF at 10
  lookup inputs), electrical (14 pins over 180 ps at SS, 243.1 ps), levels
  and the DRC 'tool:' row are open. The A1 ECO on run 121 (runs 123 and
  124, runs/top_a1_run121.rst) has no final stage: its first round's
  route and route fix left 464 markers in the west strip's crowded box,
  and neither second round routed clean: run 123 was stopped in its
  twentieth pass with 678 markers, and run 124 (at most 30 slower masters
  for hold, commit 3b68f36, taken out again at commit fcdb687) ended its
  twenty passes with 251, all in the box, and was stopped in its route
  fix.
- Run 122 (runs/top_sdc_rebuild.rst) is run 118's ECO on run 113 with
  slower masters swapped in for hold (flow/common/hold_swap.tcl, called at
  commit 83c4179 and taken out again at commit eeb0ef2). Its sign-off at
  commit 6f79e2e meets A1 hold at every corner and mode, but FAILS goals:
  the 150 swaps take the change share that sign-off counts to 3.08%, over
  the 3% limit (24 checks passed; setup -99.5 ps, 15 pins over 180 ps at
  SS, 307.6 ps). It is not taken.
- Own checks (`make own-checks`) on runs 107 and 121: scan shift (6 slice chains, 56 top chains), four-state, hold and delay cells (slice 4.2%, top 5.9%), SLVT (3.9%, 4.8%), the channels and the slice's drop (0.421% on both rails) pass; flat timing fails (setup -96.6 ps at SS in func and capture; hold -12.5 ps at FF in func and capture, -21.1 ps at FF in shift). `make
  check-cell-mix-a1` on runs 108 and 118 (at commit 1ea8e5b): hold and
  delay cells 4.4% of the A1 slice and 6.0% of the A1 top, SLVT 3.9% and
  4.6%.
- Hand-off views: `make handoff` on runs 107 and 121: each SDC read back in a fresh session gives the final stage's slack at SS in func (slice setup -80.80 ps, hold -14.72 ps; top -96.64 and +6.45 ps), and the damaged SDC cases fail. The A1 views of runs 108 and 118 stand (A1 slice -80.81 and -19.74 ps, A1 top -97.71 and +20.03 ps).

Earlier levels: top run 113 (routed clean in 55 minutes; setup -99.6 ps,
hold -0.8 ps at FF, 8 pins over 250 ps), on which runs 118 and 122 were
made, signed off OPEN at commit 1ea8e5b with 25 checks passed
(runs/top_a1_sizing.rst). The records under runs/ hold every earlier run
and sign-off, the release runs among them.

The following table holds the specification's targets against the latest
figures, with the run of each (runs/index.rst). The function figures come
from the sign-off function checks (lock, design, bench, coverage,
mutants), which CI repeats. Every figure that rests on the typical-only
SRAM views is an estimate.

| Target | Specification | A0 measured | A1 measured | Source | State |
|---|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | same RTL | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | same RTL | bench run latency | met on RTL, no margin |
| Flooded slice (interface, section 8) | other pipe at least 0.8 a cycle (0.7 at QUEUE_DEPTH 2), waits at most 32 and 48 cycles | 0.863 a cycle, waits 19 and 27 cycles, at QUEUE_DEPTH 5 (the depth built) | same RTL | bench run pipe_fairness | met on RTL |
| Bench runs | all pass, under 40 s | 16 of 16 items, about 5 s | same RTL | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | same RTL | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% (28 of 30), 95% (19 of 20); slice 93.3%, 95% | same RTL | `signoff` mutants | met |
| Slice size | about 20,000 cells | 21,331 synthesized, 30,833 placed and routed (run 107, without taps and fillers) | 30,996 (run 108) | `signoff` size, own cell mix check | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,978 synthesized; 31,424 standard cells routed (run 121, without taps and fillers) | 522 cells added or resized (run 118) | `signoff` size, own cell mix check | |
| Slice starting utilization | 52% | 51.8% | -- | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows | -- | own channel check | met |
| Setup, slice | no negative slack | run 107: -80.8 ps at SS (188 endpoints, the writer's row parity into a data SRAM's write data), outputs -49.2 ps | run 108: -80.8 ps, outputs -49.2 ps | `signoff` slack | open |
| Hold, slice | no negative slack | run 107: -14.7 ps at SS, -19.3 ps at FF (`scan_in[5]` into a chain head, `fill_data` into `fill_out_data`) | with 10 ps, run 108: -19.7 ps at SS, -24.3 ps at FF | `signoff` slack | open |
| Setup and hold, top | no negative slack | run 121: setup -96.6 ps at SS (the dispatcher's pick from `port0_slice` into `req1_key`), hold -1.4 ps at FF at 5 lookup inputs at sign-off (-3.0 ps on the final stage); recovery from `rst_n` meets | run 118: setup -97.7 ps at SS (A0's pick path), A1 hold with 10 ps -2.1 ps at FF at 10 lookup inputs at sign-off; run 122 met A1 hold but broke the 3% change limit | `signoff` slack | open |
| Port skew | 44.45 ps | slice 65.5 ps at SS, 351 of 3,568 over (run 107); top 18.4 ps at SS, none over (run 121) | slice as A0 (run 108); top passes (run 118) | `signoff` clocks | met for the top, open for the slice |
| Clock transition | 60 ps at TT | slice passes (run 107); top passes (run 121) | slice passes (run 108); top passes (run 118) | `signoff` clocks | met |
| Transition | 250 ps (A0), 180 ps (A1) | slice: none over (run 107); top run 121: 5 pins over 250 ps at SS, 1 at TT and FF (380.0 ps at a repeater) | slice: none over (run 108); top run 118: 14 pins over 180 ps at SS, 13 at TT, 10 at FF (243.1 ps at a repeater) | `signoff` electrical | met for the slice, open for the top |
| Hold buffers | under 10% of cell area | hold and delay cells of every kind the flow makes: slice 4.2% (run 107); top 5.9% (run 121) | slice 4.4% (run 108); top 6.0% (run 118) | own cell mix check (A1 with `make check-cell-mix-a1`) | met for both levels at A0 and A1 |
| SLVT share | at most 25% of cells | slice 3.9% (run 107); top 4.8% (run 121) | slice 3.9% (run 108); top 4.6% (run 118) | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice: 0.421% on both rails (own check on run 78's grid, which run 107 keeps; sign-off refuses the locked tag SRAM figure); top run 121: 1.49% VDD, 1.42% VSS without the slices' power | slice not run (same refusal); top run 118: passes without the slices' power | own IR check, `signoff` ir | met for the slice by the own check; met for the top without the slices' power |
| Router violations, LVS, DRC | clean | slice passes (run 107); top run 121: no router violation after the route-fix stage, routing, LVS and grid pass, DRC but for the 758 M4.W.3 markers ('tool:' row) | slice passes (run 108); top run 118: no router violation, routing, LVS and grid pass, DRC but for the 758 M4.W.3 markers ('tool:' row) | `signoff` routing, lvs, drc, grid | met but for the 'tool:' row |
| Scan chains | about 1,000 flops at most, flushed by simulation | slice 6 chains of 897 to 898, top 56 chains of 78 to 903, all flush (runs 107 and 121) | -- | own scan shift script | met |
| Flat timing | no negative slack | runs 107 and 121: setup -96.6 ps at SS in func and capture (the top's pick path), hold -5.5 ps at SS and -12.5 ps at FF in func and capture and -21.1 ps at FF in shift | runs 108 and 118 (by hand, A1 SDC as the case file): setup -97.7 ps at SS, hold with 10 ps -18.1 ps at FF in func and capture, -26.6 ps at FF in shift | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown (8 control outputs at 400 core and 36 APB edges, run 121) | -- | own script (Icarus) | met |
| A1 change count | at most 3% of instances, kept cells untouched | -- | slice 0.53% (163 cells, run 108); top 1.66% by the own count, 2.24% by sign-off's (250 added and 272 resized, run 118); run 122: 2.08% and 3.08%, over the limit | own change count, `signoff` frozen and goals | met by run 118 |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice OPEN (run 107: 25 pass); top run 121: OPEN (24 pass; slack, electrical, levels and the DRC 'tool:' row open, each pending) | A1 slice OPEN (run 108: 26 pass); A1 top run 118 (on run 113): OPEN (26 pass; slack, electrical, levels and the DRC 'tool:' row open); run 122: FAIL on goals (change share 3.08% by sign-off's count), A1 hold met; runs 123 and 124 (on run 121): not signed off, stopped before their final stage | `signoff run` | open |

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

- Top setup: -96.6 ps at SS in run 121 (run 113: -99.6 ps), the
  dispatcher's pick from pipe 0's slice bits into pipe 1's request
  register: some 875 ps of data through a buffer tree to 304 loads,
  launched 97 ps after its capture clock at SS on the two clocks'
  unshared branches, of which the reconvergence credit gives back 42 ps
  (run 113's sign-off). Run 121's global stage ended at -50.8 ps; the pick lost
  the rest in its detailed route. The failing endpoints fall in three
  classes (run 113's sign-off): the pick into the request registers, the
  slices' through-responses into the result port registers (to -78.3 ps)
  and the lookup inputs into the window's port registers (to -20.5 ps).
  The request registers have 153.7 ps to spare towards the slices, but a
  later request clock (run 120, not committed) ended the global stage at
  -60.2 ps, so it is not taken.
- Top hold: -1.4 ps at FF at 5 lookup inputs at sign-off (run 121); the A0
  chain has no hold repair after its route.
- Top transitions: 5 pins over 250 ps at SS in run 121 (380.0 ps at a
  repeater). The top repairs them on its global routes only; the ECO
  stage that repairs them on the extracted routes (make top-eco) did not
  route clean in the west strip's crowded box (run 99) and is not in the
  chain.
- The A1 top: the A1 ECO on run 121 does not route (runs 123 and 124:
  678 and 251 markers in the second round's route; the first round's
  markers and run 124's lay
  in the west strip's crowded box, where the first round's global route
  reported three times run 118's congestion), so the A1
  top is run 118, on run 113. It misses setup by A0's -97.7 ps, which the ECO does
  not repair, A1 hold by -2.1 ps at FF at 10 lookup inputs whose setup
  slack is below a delay cell's cost, and has 14 pins over 180 ps at SS
  (243.1 ps), nets from request register 1's block to slice 0. Run 122
  (run 118's ECO with slower masters swapped in for hold,
  flow/common/hold_swap.tcl at commit 83c4179, not in the flow since) met
  A1 hold at every corner at sign-off, but its 150 swaps took the change
  share that sign-off counts to 3.08%, over the 3% limit (goals FAIL), and
  left 15 pins over 180 ps (307.6 ps).
- The west strip's crowded box east of request register 1's block (x = 20
  to 25 um, y = 233 to 287 um): every marker of the ECO routes of runs 90,
  97 to 99, 116 and 123 lay there, and run 121's route needed all thirty
  passes.
- The top's power and drop with the slices' current: sign-off counts the
  slices' power from their own runs, whose power check stops on the locked
  tag SRAM figure, so the top's figures (run 121: 15.9 mW, 1.49% on VDD
  and 1.42% on VSS) leave it out; run 49, with it, dropped 2.24%.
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
- Flat timing on the final netlists (runs 107 and 121): setup -96.6 ps
  (the top's pick path), hold -12.5 ps at FF in func and -21.1 ps at FF in
  shift (runs 107 and 113: -13.7 and -21.9 ps, inside the slices); A1
  (runs 108 and 118, scripts/flat_sta.py by hand with the A1 SDC as its
  case file): setup -97.7 ps, hold with A1's 10 ps -18.1 ps at FF in func
  and -26.6 ps at FF in shift.
- The slice's power and ir items: sign-off refuses the locked tag SRAM
  figure of 0.0 mW (signoff 1.6d, tried again on run 71, in the sign-offs
  of runs 78, 85, 86 and 107 and in runs of power and ir alone on runs
  78, 86 and 107, the last at commit ea66176; 'tool:' rows in
  signoff/pending); make check-ir-slice stands in.
- The top's 758 M4.W.3 markers inside the slices' SRAM outlines, which the
  slice's own run leaves to the black box ('tool:' row; make check-top-drc
  finds every one inside an outline).
- The stage sections of both implementation documents describe the runs
  up to 45 and 49; the slice's sign-off and open-point sections follow run
  78 and the top's runs 121 to 124; the records under runs/ hold every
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
