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

*The routed top of run 66, the first release run's top (290 x 581 um): two columns
of four slices, the lookup edge in the west strip, the host edge in the east
strip.*

## Status

Nothing is signed off. Release 1.0's second run (runs/release_1_0_second.rst)
is `make signoff` in a clean clone of main at commit 9a6d76f. It built the
slice (run 71) and its A1 ECO (run 73), and sign-off gives both OPEN: every
miss stands in signoff/pending, and the slice passes 23 checks, the A1 slice
25, LVS, DRC and routing among them. The top (run 72) had just ended its
detailed route with 53 violations, all in one column of the west strip,
and its final stage (-139.8 ps of setup at SS, +1.3 ps of hold at FF)
when this was written, so its sign-off, the A1 top ECO and the hand-off
views are not in the record. The top's sign-off figures
are still those of the first release run (runs/release_1_0.rst, commit
dca3731): top run 66 and its A1 ECO, run 68.

Two faults that the second run showed are fixed in main after it. The
slice ECO's net split judged nets on estimates, because repair_design
estimates the nets it visits again from the placement; commit 0524a08
splits on the extracted figures first, and run 75, that ECO on run 71's
routes, leaves no pin over 250 ps (580.8 ps before). Its sign-off is OPEN
with 24 checks passed, and its figures are in runs/signoff.csv. In the A1
ECO on run 75 (run 76) the same order leaves 7 pins just over 180 ps
(183.5 ps), which has not been traced. The own
static drop check fails on run 71's VSS rail beneath the first two data
SRAMs (0.944%), which the grid's halo had left without M2 and vias. Commit
e2c3da1 narrows the halo above and below the SRAMs, and the same routes
regridded give 0.421% on both rails. That grid has not been routed.

The following table holds the specification's targets against what has
been measured, with the run of each figure (runs/index.rst). The function
figures come from the sign-off function checks (lock, design, bench,
coverage, mutants) at commit 9a6d76f, which CI repeats. Every figure that
rests on the typical-only SRAM views is an estimate.

| Target | Specification | A0 measured | A1 measured | Source | State |
|---|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | same RTL | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | same RTL | bench run latency | met on RTL, no margin |
| Flooded slice (interface, section 8) | other pipe at least 0.8 a cycle, waits at most 32 and 48 cycles | 0.863 a cycle, waits 19 and 27 cycles | same RTL | bench run pipe_fairness | met on RTL |
| Bench runs | all pass, under 40 s | 16 of 16 items, about 5 s | same RTL | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | same RTL | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% (28 of 30), 95% (19 of 20); slice 93.3%, 95% | same RTL | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,127 synthesized, 28,574 placed and routed (run 71, without taps and fillers) | 28,814 (run 73) | `signoff` size, own change count | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,914 synthesized, 31,437 routed (run 66, without taps) | 32,327 (run 68) | Yosys statistics, A1 change count | |
| Slice starting utilization | 52% | 51.8% | -- | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows | -- | own channel check | met |
| Setup, slice | no negative slack | run 71: -109.8 ps at SS (453 endpoints, the first data SRAM's read data into `rsp_queue`), outputs -76.6 ps (`fwd0_hash[17]`); run 75: -104.7 ps | run 73: -109.9 ps, outputs -76.6 ps | `signoff` slack | open |
| Hold, slice | no negative slack | run 71: -5.1 ps at SS, -3.6 ps at FF (3 and 6 endpoints, `req0_hash[4]` and `fill_data[7]` into their registers) | run 73, with 10 ps: -6.5 ps at SS, -8.6 ps at FF (`fill_data[7]`) | `signoff` slack | open |
| Setup and hold, top | no negative slack | run 66: setup -163.6 ps at SS (964 endpoints, `sweep_done_q` into the counters' clock gates); hold -5.9 ps at FF. Run 72, final stage's own figures: setup -139.8 ps at SS (719 endpoints, slice 6's results into the collector), hold +1.3 ps at FF; no path through `sweep_done_q` among the worst | run 68: setup -1,956 ps at SS on unfinished routes | `signoff` slack, final stage | open |
| Port skew | 44.45 ps | slice 48.9 ps at SS (run 71, 2 of 3,566 over); top passes (run 66) | slice 48.7 ps (run 73) | `signoff` clocks | open for the slice |
| Clock transition | 60 ps at TT | slice passes (run 71); top 73.8 ps at `lk0_req_ready_reg/CLK` (run 66, 3 of 6,388 pins) | slice passes (run 73) | `signoff` clocks | open for the top |
| Transition | 250 ps (A0), 180 ps (A1) | slice: run 71 3 pins over 250 ps at SS (580.8 ps), run 75 none (224.3 ps worst); top: run 66 29 pins over 250 ps at SS (358 ps) | slice passes 180 ps (run 73); run 76, the A1 ECO on run 75, 7 pins over 180 ps (183.5 ps) | `signoff` electrical | met for the slice in run 75, open for the top |
| Hold buffers | under 10% of cell area | slice 2.9%; top 4.2% (release run 63 and 66) | -- | own cell mix check | met |
| SLVT share | at most 25% of cells | slice 3.8%; top 4.2% (runs 63 and 66) | -- | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice run 71: 0.421% VDD, 0.944% VSS (own check, since sign-off refuses the locked tag SRAM figure); 0.421% on both rails regridded with commit e2c3da1; top run 62: 1.63% | not run (same refusal) | own IR check, `signoff` ir | open for the slice until the new grid is routed |
| Router violations, LVS, DRC | clean | slice passes (runs 71 and 75); top run 66: 355 router violations and 49 LVS shorts in the west strip; run 72: 53 router violations after twenty passes, all between x = 22.2 and 24.7 um and y = 237 and 286 um | slice passes (run 73); top run 68: 3,338 router violations after the ECO's bounded route | `signoff` routing, lvs, drc | open for the top |
| Scan chains | about 1,000 flops at most, flushed by simulation | slice 6 chains of 897, top 56 chains of 78 to 900, all flush (runs 63 and 66) | -- | own scan shift script | met |
| Flat timing | no negative slack | run 66: setup -163.6 ps, hold -19.5 ps at FF in shift mode | not run | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown (8 control outputs at 400 core edges, run 66) | -- | own script (Icarus) | met |
| A1 change count | at most 3% of instances, kept cells untouched | -- | slice 0.84% (241 cells, run 73), top 2.86% (899 cells, run 68), no kept cell changed | own change count, `signoff` frozen | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice OPEN (run 71: 23 pass; run 75: 24 pass), top FAIL (run 66, 16 pass) | slice OPEN (run 73, 25 pass; run 76 FAIL on electrical, 24 pass), top FAIL (run 68) | `signoff run` | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, and nine changes after the freeze, each for a
  failing report, test or review case (specification, section 13).
- The review cases R12 to R24, each with its bench run, model or run
  (doc/design_review.rst). The late changes, R11 among them, have had a
  review of their own.
- The testbench with its reference model and 12 runs, and the Murphi models
  (`make model`).
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels.
- The slice's routing, LVS and DRC (runs 71, 73 and 75), and its
  transitions with the net split of commit 0524a08 (run 75).
- The top's clock trunk on M6 and M7, balanced on global routes: port
  registers within 44.45 ps of the mean in every run since run 62.
- The top's transitions and hold repaired on its global routes (runs 65
  and 66), which also brings the top's A1 ECO within its 3% (2.86%, 899
  cells, against 21.2% on run 62).
- The top's worst setup path of run 66 (`sweep_done_q`, -163.6 ps): the
  register block takes its own copy (commit 23ee865), and no path through
  it is left among the worst of run 72's global stage.
- The A1 stepping: constraints over the A0 SDC, the ECO of both levels,
  histograms, change counts, A1 sign-off configurations and make targets;
  both levels' A1 ECOs ran within 3%.
- The hand-off views (`make handoff`): the first release run wrote every
  view of the slice for A0 and A1.
- The project's own checks (`make own-checks`), each seen to fail on its
  case in tests/cases.

### Open

- Top routing: the west strip, where the lookup port registers, their hold
  delay cells and the collector meet (run 66: 355 router violations and 49
  LVS shorts between y = 220 and 300 um). Run 72's route, with twenty
  passes, ended with 53, all between x = 22.2 and 24.7 um (M2 to M4,
  10 of them against a supply net).
- Top setup: run 72's final stage misses by 139.8 ps at SS, slice 6's
  results into the collector's `owed_q` and `lk0_rsp` registers; its global
  stage also showed a scan hop from the collector to the fetch buffer
  (-171.6 ps, shift mode's path with the scan enable free).
- Top clock transition at `lk0_req_ready_reg` (73.8 ps at TT, run 66).
- The top's sign-off on a netlist without the `scan_out` loops (fixed at
  commit 5044785): run 72 carries the fix, and its sign-off has not run.
- Slice setup: the first data SRAM's read data, whose SRAM is clocked
  71 ps after the capture registers, through 15 cells of the rule select
  (-109.8 ps), and the forwarded outputs (-76.6 ps); hold at `fill_data`
  and `req0_hash` (-5.1 ps), where the 700 ps input budget leaves no setup
  for a delay cell; port skew 48.9 ps at two registers.
- The slice's static drop on VSS (0.944% on run 71), fixed by the grid of
  commit e2c3da1, which has not been routed.
- The slice's power and ir items: sign-off refuses the locked tag SRAM
  figure of 0.0 mW (signoff 1.6d, 'tool:' rows in signoff/pending); make
  check-ir-slice stands in.
- The top's A1 ECO: run 68's detailed route was bounded to three passes;
  the bound is now twenty, and no A1 top has been routed with it.
- The top's hand-off views, and the integration notes' figures, which are
  still those of runs 45 and 49 (doc/integration.rst says so). The
  implementation documents of both levels describe the runs up to 45 and
  49 as well; the later runs are in their records under runs/.
- The record (runs/signoff.csv) holds the figures of runs 75 and 76 for the
  slice and the A1 slice, and older runs' figures for the top and the A1
  top.
- The A1 slice on run 75 (run 76): 7 pins over 180 ps at the request
  queue's clock gate copies' scan enable pins (183.5 ps), not yet traced.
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
| `make top-cts`, `make top-global`, `make top-route`, `make top-final`, `make top-gds` | The top's later stages, on the slice's hand-off views (`make top-eco` is scripted but not in the chain) |
| `make slice-a1-histograms`, `make top-a1-histograms` | The A0 histograms under the A1 limits, with the ECO's estimated size |
| `make slice-a1`, `make slice-a1-gds`, `make slice-a1-views`, `make top-a1`, `make top-a1-gds` | The A1 ECO on the routed A0 levels, its GDS and the slice's views (`make a1` runs both levels and the counts) |
| `make slice-a1-changes`, `make top-a1-changes` | Cells added, resized or moved against A0, with the damaged case that must fail |
| `make top-power-sources` | Renews the committed copy of the bump feed points that the top's sign-off reads |
| `make own-checks` | The project's own checks on the final databases, the slice's static drop among them |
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
