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

<img src="doc/pictures/fsc_slice_placed.png" width="240" alt="Placed slice">

*The placed slice (115 x 135 um): S0 registers in the region along the west
edge, the three data SRAMs in the east half, the four tag SRAMs at the
centre.*

## Status

Nothing is signed off. The RTL was frozen at commit 2290987, and eight
changes have been made since, each for a failing report, test or review case
(specification, section 13). Both levels have scan chains, clock trees,
routed databases and GDS, and a whole sign-off run has been made on each.
The slice's routing is clean, and its third whole run passes 23 checks, with
slack, clocks, slew and IR drop open. The top is now placed and routed on the
routed slice's hand-off views. Its detailed route, bounded to nine passes,
leaves 16,131 violations around the west strip, so its layout checks fail.
signoff/pending lists every check that fails with its figure.

The following table holds the specification's targets against what has been
measured. The function figures come from the sign-off function checks (lock,
design, bench, coverage, mutants) on the RTL of commit a746052 with the
bench of commit f033a72, which CI repeats. The slice's figures come from run 45 (flow of commit 863579b) and
its sign-off run, and the top's from run 49 (flow of commit 6582c75, on run
45's views) and its sign-off run, all listed in runs/index.rst. The own
checks (scan shift, four-state, flat timing, cell mix, channels) were run on
those final databases at commit 6582c75. Every figure that rests on the
typical-only SRAM views is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.999 | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | bench run latency | met on RTL, no margin |
| Bench runs | all pass, under 40 s | all pass | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30), 95% (19 of 20) | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,310 synthesized, 28,445 routed (without taps) | slice synth, final netlist | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,914 synthesized (`make top-synth`, commit a746052) | Yosys statistics | |
| Slice starting utilization | 52% | 51.9% | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 2.97 um rows (run 56) | top floorplan check | met |
| Top congestion at the strips (R9) | no overflow | 0 after placement in the east strip and over the slices; after the tree 1,539, of which 1,136 in the west strip between y = 220 and 260 um | top global route | open in the west strip |
| Setup, slice | no negative slack | -258.5 ps at SS (the queue's write select), outputs -240.5 ps | `signoff` slack | open |
| Hold, slice | no negative slack | -55.6 ps at SS, -42.1 ps at FF (`scan_in[2]`) | `signoff` slack | open |
| Setup and hold, top | no negative slack | setup -179.5 ps at SS (1,596 endpoints, lookup hash inputs into the dispatcher), hold -149.2 ps at SS and -99.0 ps at FF (up to 1,776 endpoints, the same inputs) | `signoff` slack | open |
| Port skew | 44.45 ps | slice 77.4 ps at SS (177 of 3,567 registers over); top 85.1 ps (1,522 of 3,541 over) | `signoff` clocks | open |
| Clock transition | 60 ps at TT | slice 46.2 ps; top passes | `signoff` clocks | met |
| Transition | 250 ps (A0); the A0 flow repairs to 170 ps for A1's 180 ps | slice: 98 pins over 250 ps (640.5 ps behind the port buffers); top: 1,688 pins over 250 ps (568 ps), and 23 input ports reach logic with no buffer | `signoff` electrical | open |
| Hold buffers | under 10% of cell area | slice 4.0% (1,785 cells); top 4.2% (1,880 cells) | own cell mix check | met |
| SLVT share | at most 25% of cells | slice 3.0%; top 5.3% | own cell mix check | met |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.887% VDD, 1.069% VSS; top VDD 2.24%, VSS 2.14%, from the bumps | `signoff` ir | met for the top |
| Router violations, LVS, DRC | clean | slice: 0 router violations, LVS and DRC pass; top: 16,131 violations left by the router, 402 shorts, 9 DRC rules beyond a stock block's (1,907 'M6 may not bend' and 224 V6 spacings along the east slices' east edge) | `signoff` routing, lvs, drc | met for the slice |
| Scan chains | about 1,000 flops at most, flushed by simulation | 56 chains of 78 to 897 flops, all flush on the final netlists of both levels | own scan shift script | met |
| Flat timing | no negative slack | setup -258.5 ps (inside the slices), hold -188.4 ps at SS and -124.1 ps at FF (the top's lookup inputs), over func, capture and shift at SS and FF | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown | own script (Icarus) | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice: 23 checks pass, 4 open; top: 18 checks pass; gate-level simulation, the grid, the macros and the static drop, which failed there only on pending rows that they had outgrown, pass in a run of their own with those rows removed; slack, clocks, electrical, routing, DRC, LVS and levels open | `signoff run` | open |
| A1 stepping (hold 10 ps, transition 180 ps, at most 3% of instances) | all met | slice: 2.40% of its standard cells changed, hold -22.0 ps at FF (693 input-port registers), seven clock tree pins over 180 ps; top: 6,661 changes (26.9%) before a global route that did not end | A1 ECO runs, `signoff` goals, slack, electrical | open |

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
- The second review's cases R12 to R17, each with a bench case that failed on
  the previous RTL and a model counterexample with its rule switched off.
- The testbench with its reference model, and the Murphi models (`make model`).
- Bench runs for the late review cases, each failing on the RTL before its
  fix: tag_version_flip (R18) and pipe_fairness (R20), which holds a flooded
  slice to the bounds of the interface, section 8.
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels with nothing failing.
- The slice's ECO stage routes in a session of its own and starts again when
  the router stops on a pin without access (DRT-1231); its port buffers took
  the output ports over 250 ps from 65 to 3.
- The top is built on the routed slice's hand-off views, with the slice's
  register latency read from them. The counters' read no longer crosses the
  die in one cycle, the slice reset no longer fans out across it, and the
  register trees no longer draw nets across a slice from the column channel.
- The top's grid: the bottom row's VSS is joined, M8 and M9 are twice as
  dense, and each bump feeds its straps along its whole pad.
- The project's own checks (`make own-checks`): scan shift simulation,
  four-state simulation, flat timing, hold-buffer area, SLVT share, starting
  utilization and channel widths, each seen to fail on its case in
  tests/cases.

### Open

- Slice timing: the new netlist's worst path runs through 20 cells of the
  queue's write select (-258.5 ps); the wires from the S0 region's output
  buffers to the port buffers are not repaired, which costs the outputs
  -240.5 ps and leaves 98 pins over 250 ps; hold at `scan_in[2]` (-55.6 ps)
  was left by the ECO's repair.
- Slice IR drop: wider M5 straps everywhere gave 0.462% but cost setup
  through congestion; straps widened only over the tag SRAMs are untried.
  Sign-off adds the stated SRAM power to the fakeram Liberty power (about
  4.2 mW a tag SRAM, against the requirements' 1 mW).
- Top routing: run 49's bounded detailed route left 16,131 violations,
  nearly all at the slice pins of rows 0, 2 and 3, whose M6 pins lay off
  the top's tracks. The slice rows now step by 8.64 um, and with the result
  collector under the result pins the overflow after the tree fell from
  1,539 to 550 (9 in the west strip, run 56); the top has not been routed
  in detail on that floorplan.
- Top timing in run 49: hold at the lookup inputs missed because the
  dispatcher's registers are clocked about 110 ps after the port registers'
  mean, and the resizer leaves the input ports' nets alone; the AND of the
  slices' `init_done` crossed the die in one cycle; the ECO stage's
  incremental global route did not end, so the ECO is not in the chain. The
  RTL now has a port register at every lookup pin and the sweep status
  registered per row (R21, R22), and the flow has not yet been run on it.
- Top clock: port skew 85.1 ps at SS, and the gated branches of the
  register trees are not balanced against the free-running ones on the
  routes.
- The A1 ECO: the slice's changes 2.40% of its cells, but sign-off still
  finds hold misses at the input-port registers, whose setup slack at A0's
  input budgets leaves no room for a buffer, and clock tree pins over
  180 ps. The top's needs its A0 hold and transitions closed first.
- The request bus register (R11) took the worst uncontended hit to 12
  cycles, the limit itself, and has not had an independent review.
- Mutant survivors: 11 and 98 change nothing at the ports under the SRAM
  models; 16, new with the two-cycle read, sets a bit of the read data
  register on write and refused transfers, which APB3 leaves undefined and
  the bench does not check. The slice's own run draws other mutants and
  passes with 26 of 30.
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
| `make own-checks` | The project's own checks on the final databases |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF and the SDC of each mode for both levels, from their final databases, into `build/handoff/` (`HANDOFF_REVISION=a1` for the A1 stepping) |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, and the own checks (hours) |
| `make pictures` | The layout picture above |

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
