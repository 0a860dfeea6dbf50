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

*The routed top of run 62 (290 x 581 um): two columns of four slices, the
lookup edge in the west strip, the host edge in the east strip.*

## Status

Nothing is signed off, and release 1.0 has not been made. The RTL was
frozen at commit 2290987, and eight changes have been made since, each for
a failing report, test or review case (specification, section 13). Both
levels are routed to no router violation and have GDS and a whole sign-off
run. The top's detailed route converged to no violation in run 62, on slice
rows that step by 8.64 um so that the slices' M6 pins stand on the top's
tracks; its routing, LVS, DRC, clock, grid and static drop checks pass.
Setup, hold and slew are open at both levels and port skew in the slice,
and the slice's power and static drop cannot be judged by sign-off because
it refuses the locked tag SRAM figure (signoff/pending, rows marked
'tool:').
The A1 ECO is scripted and was run on the previous slice (run 45) within its
3%; the top's A1 ECO does not fit and has no routed database.

The following table holds the specification's targets against what has been
measured. The function figures come from the sign-off function checks (lock,
design, bench, coverage, mutants) at commit 01d5514, which CI repeats. The
slice's figures come from run 60 (flow of commit c25838d) and its sign-off
run, and the top's from run 62 (flow of commit f2d8ea8, on run 60's views)
and its sign-off run, all listed in runs/index.rst. The own checks were run
on those final databases at commit f2d8ea8, the top's with the slice of run 60 inside. Every figure that rests on the
typical-only SRAM views is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | bench run latency | met on RTL, no margin |
| Flooded slice (interface, section 8) | other pipe at least 0.8 a cycle, waits at most 32 and 48 cycles | 0.863 a cycle, waits 19 and 27 cycles | bench run pipe_fairness | met on RTL |
| Bench runs | all pass, under 40 s | 16 of 16 items, 3.5 s of simulation | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% (28 of 30), 95% (19 of 20); slice 93.3%, 95% | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,127 synthesized, 28,182 routed (without taps) | `signoff` size, own cell mix check | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,914 synthesized | Yosys statistics | |
| Slice starting utilization | 52% | 51.8% | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows | own channel check on run 62 | met |
| Top congestion at the strips (R9) | no overflow | 169 after placement and 648 after the tree in run 62 (9 in the west strip in run 56) | top global route | open; the detailed route converges |
| Setup, slice | no negative slack | -127.2 ps at SS (third data SRAM's write and read), outputs -152.9 ps (`fwd1_key[144]`) | `signoff` slack | open |
| Hold, slice | no negative slack | -66.1 ps at SS, -57.8 ps at FF (`fill_data` into `fill_out_data`, 736 to 989 endpoints) | `signoff` slack | open |
| Setup and hold, top | no negative slack | setup -133.2 ps at SS (578 endpoints: `rss_valid` into the response gate, slice 6 into the result registers, the core reset into ready), hold -28.9 ps at SS and -40.4 ps at FF (up to 632 endpoints, the lookup key pins into their port registers) | `signoff` slack | open |
| Port skew | 44.45 ps | slice 60.4 ps at SS (226 of 3,565 registers over); top 37.0 ps at SS, 26.5 ps at TT, 25.4 ps at FF (0 of 1,375 over) | `signoff` clocks | met for the top |
| Clock transition | 60 ps at TT | slice passes; top 54.3 ps | `signoff` clocks | met |
| Transition | 250 ps (A0); the A0 flow repairs to 170 ps for A1's 180 ps | slice: 19 pins over 250 ps (385.4 ps behind a wire across the data SRAMs); top: 1,914 pins over 250 ps at SS (484 ps), with no repair on the routes, and 12 `scan_out` ports with no buffer | `signoff` electrical | open |
| Hold buffers | under 10% of cell area | slice 3.0% (1,357 cells); top 3.7% (1,680 cells) | own cell mix check | met |
| SLVT share | at most 25% of cells | slice 3.3%; top 3.6% | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.674% VDD, 0.745% VSS (own check, since sign-off refuses the locked tag SRAM figure); 0.421% on both rails with the new grid on a regridded copy of run 45, not yet routed; top 1.63% VDD, 1.45% VSS from the bumps | own IR check, `signoff` ir | met for the top |
| Router violations, LVS, DRC | clean | slice: 0 router violations, LVS and DRC pass; top: 0 router violations, LVS, DRC and the routing check pass | `signoff` routing, lvs, drc | met |
| Scan chains | about 1,000 flops at most, flushed by simulation | 56 chains of 78 to 900 flops flush through the top's final netlist; the slice's own run fails, because its chain list was written again by a later scan stage (signoff/pending) | own scan shift script | open for the slice's own run |
| Flat timing | no negative slack | setup -133.2 ps (the top's `rss_valid` into the response gate), hold -34.3 ps at FF (the lookup pins into the port registers), over func, capture and shift at SS and FF | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown (8 control outputs known at 400 core edges) | own script (Icarus) | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice: 22 checks pass; top: 22 checks pass, among them routing, LVS, DRC, clocks, grid, macros and IR; slack, electrical, levels and the record open | `signoff run` | open |
| A1 stepping (hold 10 ps, transition 180 ps, at most 3% of instances) | all met | slice, on run 45: 2.40% of its standard cells changed, hold -22.0 ps and setup -198.3 ps open, SIGNOFF OPEN with 25 checks passed; top: no routed A1 database (26.9% changed on run 49, its incremental route did not end) | `signoff` on signoff/fsc_slice_a1.toml | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, and eight changes after the freeze: the queue's
  checks wait for the first reset, a register read takes one more core
  cycle through value registers beside each counter group, each slice
  has its own reset register, the queue's data select no longer waits for
  S1, a FILL answering an ERROR's fetch is installed at any version, a
  slice that one pipe floods serves both pipes in turn, every lookup input
  pin drives one flop of a port register, and the slices' sweep status is
  registered per row.
- The review cases R12 to R24, each with its bench run, model or run
  (doc/design_review.rst). The late changes, R11 among them, have had a
  review of their own.
- The testbench with its reference model and 12 runs, and the Murphi models
  (`make model`). Bench runs tag_version_flip (R18) and pipe_fairness (R20)
  fail on the RTL before their fixes.
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels with nothing failing.
- The top's detailed route converges to no violation: the slice rows step by
  8.64 um, so that the slices' M6 pins stand on the top's tracks, and the
  result collector stands below the result pins (runs 50 to 56 and 62).
- The top's clock trunk on M6 and M7, balanced on global routes: slice pins
  within 4.4 ps of each other and port registers within 37.0 ps of the top
  flops' mean in run 62's final stage.
- The slice's port buffers stand beside their pins, its global routes are
  resistance-aware, and its clock nets keep their first routes through the
  hold repair (runs 59 and 60).
- The A1 stepping is scripted: constraints over the A0 SDC, the ECO of both
  levels, histograms, change counts, A1 sign-off configurations and make
  targets (`make a1`).
- The hand-off views of both levels and revisions (`make handoff`), and the
  integration notes (doc/integration.rst).
- The project's own checks (`make own-checks`): scan shift simulation,
  four-state simulation, flat timing, hold-buffer area, SLVT share, starting
  utilization, channel widths and the slice's static drop, each seen to
  fail on its case in tests/cases.

### Open

- Slice timing (run 60): the third data SRAM's write address and read data
  cross the bank (-127.2 ps), and the forwarded outputs cross the data SRAMs
  on M6, where no repeater can stand (-152.9 ps, 385 ps of slew). Hold at
  the `fill_data` input registers (-66.1 ps) follows from their clock
  arriving about 60 ps after the mean, with too little setup under the
  700 ps input budget for the delay that hold needs.
- Slice clock: the register tree's root stands in the middle of the west
  region, so the registers at the south edge are reached after a climb of
  67 um and back, and port skew is 60.4 ps. A root for the channel between
  the data SRAMs made the whole tree 100 ps later and was not kept.
- Slice static drop: the new grid gave 0.421% on a regridded copy of run 45,
  but the slice built with it (run 61) was stopped in its ECO, and its
  global routes started 140 ps worse than run 60's. Sign-off's power and ir
  checks cannot run on the locked tag SRAM figure of 0.0 mW (a tool fault,
  'tool:' rows in signoff/pending).
- The slice's own scan shift run fails on run 60, whose chain list was
  written again by a later scan stage in the same build folder.
- Top timing (run 62): `rss_valid` into the response gate, slice 6 into the
  result registers and the core reset into the ready registers miss setup by
  up to 133 ps; the lookup pins miss hold by up to 41 ps at FF, since no
  hold repair acts on the routes (the top's ECO stage is not in the chain,
  and delay cells inserted on the global routes stopped that stage).
- The top was built on run 60's slice views; the slice flow has moved on
  since (run 61's grid), so the next build rebuilds both levels.
- The A1 ECO was run only on slice run 45, and the top's does not fit its 3%.
- Mutant survivors: top 11, 16 and 98; slice 27, 30 and 106 (specification,
  section 14, and the bench's notes).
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
