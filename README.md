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

Nothing is signed off. The RTL is frozen at commit 2290987 (specification,
section 13). Both levels have scan chains, clock trees, routed databases and
GDS, and a whole sign-off run has been made on each. The slice's routing is
clean, and its second whole run passes 23 checks, with slack, clocks, slew and
IR drop open. The top is routed with 16,874 violations left by a detailed
route bounded to nine passes, around the overflow of the west strip, so its
layout checks fail. signoff/pending lists every check that fails with its
figure.

The following table holds the specification's targets against what has been
measured. The function figures come from the sign-off function checks (lock,
design, bench, coverage, mutants), which CI repeats. The slice's figures come
from run 38 (commit 12b225d) and its sign-off run, and the top's from runs 39
to 42 (the flow and configuration of commit 132284b) and its sign-off run,
all listed in runs/index.rst. The own checks (scan shift, four-state, flat
timing, cell mix, channels) were run on those final databases at commit
2b90df1. Every figure that rests on the typical-only SRAM views is an
estimate, and the top was placed and routed on views of the slice's tree
stage.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.994 | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | bench run latency | met on RTL, no margin |
| Bench runs | all pass, under 40 s | all pass | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,023 synthesized, 23,168 placed, 29,140 routed (without taps) | slice synth, place, own cell mix check | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,092 synthesized, 24,593 after the tree | top synth, tree | |
| Slice starting utilization | 52% | 51.8% | own cell mix check on the floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 5.13 um rows | top floorplan check | met |
| Top congestion at the strips (R9) | no overflow | 0 after placement; after the tree 1,202 (east strip 0, west strip 691, over the slices 356) | top global route | open in the west strip |
| Setup, slice | no negative slack | -166.9 ps at SS, -20.5 ps at FF | slice final stage, `signoff` slack | open |
| Hold, slice | no negative slack | -27.0 ps at SS, -26.0 ps at FF (82 endpoints) | `signoff` slack | open |
| Setup and hold, top | no negative slack | setup -640.7 ps at SS (1,479 endpoints), hold -122.2 ps at SS and -117.2 ps at FF (1,814 endpoints) | `signoff` slack | open |
| Port skew | 44.45 ps | slice 60.2 ps at SS (6 of 3,565 registers over); top 99.8 ps (2,293 of 3,541 over) | `signoff` clocks | open |
| Clock transition | 60 ps at TT | slice 95.8 ps at one register; top 117.8 ps, 4,248 of 6,284 clock pins over | `signoff` clocks | open |
| Transition | 250 ps (A0); the A0 flow repairs to 170 ps for A1's 180 ps | slice: 85 pins over 250 ps, nearly all forwarded outputs (637 ps); top: 2,071 pins (874 ps at a slice reset pin) | `signoff` electrical | open |
| Hold buffers | under 10% of cell area | 6.2% (2,850 cells) in the routed slice | own cell mix check | met for the slice |
| SLVT share | at most 25% of cells | 3.2% in the routed slice | own cell mix check | met for the slice |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.887% (0.462% with wider M5 straps, which cost setup); top VDD 4.2% from the bumps, VSS not analysed (bottom row cut off) | `signoff` ir | open |
| Router violations, LVS, DRC | clean | slice: 0 router violations, LVS and DRC pass; top: 16,874 violations left by the router, 457 shorts, 12 DRC rules beyond a stock block's (1,915 'M6 may not bend', 230 V6 spacings in the grid's via arrays) | `signoff` routing, lvs, drc | met for the slice |
| Scan chains | about 1,000 flops at most, flushed by simulation | 56 chains of 78 to 897 flops, all flush on the final netlists of both levels | own scan shift script | met |
| Flat timing | no negative slack | setup -640.7 ps, hold -114.6 ps over func, capture and shift at SS and FF | own flat timing script, final netlists and SPEF | open |
| Four-state simulation | no control output unknown after reset | none unknown | own script (Icarus) | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice: 23 checks pass, 4 open; top: the function checks, size, equivalence, RTL match, structure, crossings, placement, power, parasitics, corners, sdc, constrained and exceptions pass; slack, clocks, electrical, routing, DRC, LVS, grid, IR, gate-level simulation of the synthesized netlist, macros and levels open | `signoff run` | open |
| A1 stepping (hold 10 ps, transition 180 ps, at most 3% of instances) | all met | slice sized at about 850 changes against 943 (func mode only); top not sized | slice final stage | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, frozen at commit 2290987.
- The second review's cases R12 to R17, each with a bench case that failed on
  the previous RTL and a model counterexample with its rule switched off.
- The testbench with its reference model, and the Murphi models (`make model`).
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels with nothing failing.
- The top's strip congestion at placement (R9) and in the east strip after
  the tree, by spreading the lookup and host pins.
- The slice's clock drift on the routes, traced to the port net that fed the
  tree's roots around the tag SRAMs (runs/slice_tree_on_routes.rst); hold is
  now repaired once, on the global routes, and an ECO stage repairs slews and
  hold on the extracted routes.
- The project's own checks (`make own-checks`): scan shift simulation,
  four-state simulation, flat timing, hold-buffer area, SLVT share, starting
  utilization and channel widths, each seen to fail on its case in
  tests/cases.

### Open

- Slice timing: write data into the data SRAMs detours around their pin
  faces, and the SRAMs are clocked up to 156 ps ahead of the launching flops
  on the routes; the forwarded outputs cross the slice on unrepaired port
  nets; hold at pipe 1's S0 registers stops where the same endpoints are short
  of setup at TT.
- Slice IR drop: wider M5 straps everywhere gave 0.462% but cost setup
  through congestion; straps widened only over the tag SRAMs are untried.
  Sign-off adds the stated SRAM power to the fakeram Liberty power (about
  4.2 mW a tag SRAM, against the requirements' 1 mW).
- Top routing: the west strip still overflows around the lookup windows, and
  one repair buffer's net crosses slice 2; the event-counter read into
  `apb_read_data` crosses the die in one core cycle (-640.7 ps), which needs
  a read register near the counters; hold is not repaired after the tree's
  repair stopped at the lookup hash inputs; the top's ECO stage has not run.
- Top clock and grid: the register trees' leaves are slow (117.8 ps at TT
  against 60 ps) and port skew is 99.8 ps; the bottom row's VSS is cut off
  from the grid, the M6 to M7 via arrays break V6 spacing, and VDD drops
  4.2% from the bumps. The top must be built again on the routed slice's
  views.
- Gate-level simulation of the top's synthesized netlist stops at time 0 on
  the slice queue's assertions from random starts; holding them until the
  first reset changes the synthesized slice, so it waits for its next
  rebuild.
- The A1 ECO, sized for the slice only.
- The request bus register (R11) took the worst uncontended hit to 12
  cycles, the limit itself, and has not had an independent review.
- Pipe fairness: when both pipes send only to one slice, pipe 0 takes every
  returning credit and pipe 1's lookups to that slice wait. The interface
  states it, and no check fails.
- Mutant survivors: two that change nothing at the ports under the SRAM
  models.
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
| `make top-cts`, `make top-global`, `make top-route`, `make top-final`, `make top-gds` | The top's later stages (`make top-eco` is scripted but not in the chain) |
| `make top-power-sources` | Renews the committed copy of the bump feed points that the top's sign-off reads |
| `make own-checks` | The project's own checks on the final databases |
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
| `constraints/` | SDC of each level, for the modes func, capture and shift |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, routing and final-stage scripts, and their make fragments |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items |
| `doc/` | Specification, interface, slice boundary, implementation of each level, protocol models and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | The project's own checks and the inputs they are tested with |
