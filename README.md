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

*The routed top of run 66, the release run's top (290 x 581 um): two columns
of four slices, the lookup edge in the west strip, the host edge in the east
strip.*

## Status

Nothing is signed off. Release 1.0's run was made: `make signoff` in a clean
clone of main, from commit dca3731 for everything from the top's synthesis
on, and with the slice's stages through its route reused from the run's own
first start at commit d5e7eb6, whose inputs to those stages are the same
(runs/release_1_0.rst). It built the slice (run 63) and the top (run 66) to
GDS, ran `signoff` on both and on their A1 ECOs (runs 67 and 68), the own
checks and the hand-off views. No configuration gives SIGNOFF PASS, so the
release stands as the record of those databases and is not signed off;
`signoff run --release` was not run.

The release run found two faults of the flow, both fixed after it at
commit 5044785 and not yet rebuilt: the top's buffers at the slices'
`scan_out` ports were written into the netlist as loops, which failed the
top's structure, equivalence, gate-level, power and IR checks, and the
slice's grid without a halo at the data SRAMs left one M2 spacing violation
at a data SRAM's pin face (run 69, the slice with the halo back, routed to
no violation). The top's detailed route kept 355 violations in the west
strip, where run 66 put 387 delay cells for hold at the lookup port
registers. Clocking those registers 30 ps early (run 70) only moved the
hold to their next registers and put more cells in the strip, and was taken
out again; the router's pass bound is now thirteen.

The following table holds the specification's targets against what has
been measured. The function figures come from the sign-off function checks
(lock, design, bench, coverage, mutants) of the release run, which CI
repeats. The implementation figures come from the release run at commit
dca3731 (runs 63, 66, 67 and 68) and its sign-off runs, listed in
runs/index.rst. Every figure that rests on the typical-only SRAM views is an
estimate.

| Target | Specification | A0 measured | A1 measured | Source | State |
|---|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | same RTL | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | same RTL | bench run latency | met on RTL, no margin |
| Flooded slice (interface, section 8) | other pipe at least 0.8 a cycle, waits at most 32 and 48 cycles | 0.863 a cycle, waits 19 and 27 cycles | same RTL | bench run pipe_fairness | met on RTL |
| Bench runs | all pass, under 40 s | 16 of 16 items | same RTL | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | same RTL | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% (28 of 30), 95% (19 of 20); slice 93.3%, 95% | same RTL | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,127 synthesized, 28,382 placed and routed (without taps) | 28,651 | `signoff` size, own cell mix check | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,914 synthesized, 31,437 routed (without taps) | 32,327 | Yosys statistics, A1 change count | |
| Slice starting utilization | 52% | 51.8% | -- | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows | -- | own channel check | met |
| Setup, slice | no negative slack | -121.2 ps at SS (256 endpoints, the third data SRAM's read data into `rsp_queue`), outputs -104.5 ps (`fwd0_key[128]`) | -119.5 ps, outputs -69.1 ps | `signoff` slack | open |
| Hold, slice | no negative slack | -8.3 ps at SS, -6.2 ps at FF (6 and 26 endpoints, `req0_hash[4]` and `fill_data[6]` into their registers) | with 10 ps: -12.9 ps at SS | `signoff` slack | open |
| Setup and hold, top | no negative slack | setup -163.6 ps at SS (964 endpoints, `sweep_done_q` into the counters' clock gates); hold -5.9 ps at FF (10 endpoints, `lk1_req_valid` into its pin register) | setup -1,956 ps at SS on unfinished routes | `signoff` slack, final stage | open |
| Port skew | 44.45 ps | slice 48.5 ps at SS (2 of 3,566 over); top passes | slice as A0; top see A1 sign-off | `signoff` clocks | open for the slice |
| Clock transition | 60 ps at TT | slice passes; top 73.8 ps at `lk0_req_ready_reg/CLK` (3 of 6,388 pins) | | `signoff` clocks | open for the top |
| Transition | 250 ps (A0), 180 ps (A1) | slice: 17 pins over 250 ps at SS (494 ps); top: 29 pins over 250 ps at SS (358 ps), against 1,914 in run 62 | slice passes 180 ps | `signoff` electrical | open for A0 |
| Hold buffers | under 10% of cell area | slice 2.9%; top 4.2% | -- | own cell mix check | met |
| SLVT share | at most 25% of cells | slice 3.8%; top 4.2% | -- | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.421% on both rails (own check, since sign-off refuses the locked tag SRAM figure); top not measured (its activity bench did not build) | not run (same refusal) | own IR check, `signoff` ir | met for the slice |
| Router violations, LVS, DRC | clean | slice: 1 M2 spacing violation after the ECO (fixed in run 69); top: 355 router violations and 49 LVS shorts in the west strip | slice: routing and LVS pass; top: 3,338 router violations after the ECO's bounded route | `signoff` routing, lvs, drc | open |
| Scan chains | about 1,000 flops at most, flushed by simulation | slice 6 chains of 897, top 56 chains of 78 to 900, all flush | -- | own scan shift script | met |
| Flat timing | no negative slack | setup -163.6 ps, hold -19.5 ps at FF in shift mode; shift mode at SS unusable through the `scan_out` loops | not run | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown (8 control outputs at 400 core edges) | -- | own script (Icarus) | met |
| A1 change count | at most 3% of instances, kept cells untouched | -- | slice 0.95% (269 cells), top 2.86% (899 cells), none kept cell changed | own change count, `signoff` frozen | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice FAIL (routing; 22 checks pass), top FAIL (16 pass) | slice FAIL (24 pass; electrical fails only on an outdated pending row), top FAIL | `signoff run` | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, and eight changes after the freeze, each for a
  failing report, test or review case (specification, section 13).
- The review cases R12 to R24, each with its bench run, model or run
  (doc/design_review.rst). The late changes, R11 among them, have had a
  review of their own.
- The testbench with its reference model and 12 runs, and the Murphi models
  (`make model`).
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels.
- The top's clock trunk on M6 and M7, balanced on global routes: port
  registers within 44.45 ps of the mean in every run since run 62.
- The top's transitions and hold repaired on its global routes (runs 65
  and 66): 29 pins over 250 ps and -5.9 ps of hold at FF in run 66, against
  1,914 pins and -40.4 ps in run 62, which also brings the top's A1 ECO
  within its 3% (2.86%, 899 cells, against 21.2% on run 62).
- The slice's hold from its input ports: delay cells at the registers where
  setup allows (-8.3 ps against -66.1 ps in run 60), and its port skew down
  to two registers over the limit (48.5 ps).
- The slice's static drop on the new grid: 0.421% on both rails (run 63).
- The A1 stepping: constraints over the A0 SDC, the ECO of both levels,
  histograms, change counts, A1 sign-off configurations and make targets;
  both levels' A1 ECOs ran on the release run's A0 databases within 3%.
- The hand-off views (`make handoff`): the release run wrote every view of
  the slice for A0 and A1; the top's stopped at the read-back of its SDC on
  the netlist with the `scan_out` loops. The integration notes
  (doc/integration.rst) still carry runs 45 and 49's figures.
- The project's own checks (`make own-checks`), each seen to fail on its
  case in tests/cases.
- The release run (runs/release_1_0.rst).

### Open

- Top routing: 355 router violations and 49 LVS shorts in the west strip
  (run 66), where the delay cells for hold at the lookup port registers
  crowd the strip (919 HB cells between y = 220 and 300 um, against 614 in
  run 62, which routed clean). Two attempts so far: the repair on global
  routes (run 66) and port registers clocked early (run 70, worse).
- Top netlist: the loops at the `scan_out` buffers of run 66, fixed at
  commit 5044785 but not yet in a rebuilt top; with them the top's
  structure, equivalence, gate-level, power, IR and flat shift-mode timing
  checks cannot pass.
- Top setup: `sweep_done_q` crosses from the west strip to the counters'
  clock gates (-163.6 ps), then the response gate and the collector.
- Top clock transition at `lk0_req_ready_reg` (73.8 ps at TT).
- Slice setup: the third data SRAM's read data (a 42 fF wire behind the
  SRAM's output) and the forwarded outputs (-104.5 ps); hold at `fill_data`
  and `req0_hash` (-8.3 ps), where the 700 ps input budget leaves no setup
  for a delay cell; port skew 48.5 ps at two registers; 17 pins over 250 ps.
- The slice's power, ir and record items: sign-off refuses the locked tag
  SRAM figure of 0.0 mW (signoff 1.6d, 'tool:' rows in signoff/pending);
  make check-ir-slice stands in.
- The top's A1 ECO: its detailed route is bounded to three passes and left
  3,338 violations, so its timing is not meaningful.
- The top's hand-off views, and the integration notes' figures on the
  release run's databases.
- The record (runs/signoff.csv) holds older runs' figures: sign-off cannot
  measure the slice's power for the locked tag SRAM figure, nor the top's
  on run 66's netlist.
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
