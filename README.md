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
section 13), after the cases of the second review of the plan (design review
R12 to R17) were settled. Both levels have scan chains and clock trees. The
slice has been routed once to GDS with no router violation, and a whole
sign-off run was made on it: routing, LVS, antennas, DRC, placement, grid,
macros, equivalence, the RTL match, gate-level simulation, structure and
crossings pass, and slack, clocks, slew and IR drop do not. The top has not been routed: after its clock tree, global routing
still overflows. signoff/pending lists every check that fails or that a
whole run is expected to fail, with its figure.

The following table holds the specification's targets against what has been
measured. The function figures come from the sign-off function checks (lock,
design, bench, coverage, mutants) on commit 2290987 and later, which CI
repeats. The slice's figures come from its final stage and its sign-off
run at commit 840b3bd (the flow of that commit, with the filler step's fix
of the next), and the top's from its tree and route stages at commit
a94979a. Every figure that rests on the typical-only
SRAM views is an estimate, and so is every top figure, because the top is
timed through views written from the slice's tree stage.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.994 | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | bench run latency | met on RTL, no margin |
| Bench runs | all pass, under 40 s | 10 of 10 pass, 3.7 s of simulation | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | `signoff` coverage | met, in CI |
| Mutants caught, all and control | at least 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | `signoff` mutants | met |
| Slice size | about 20,000 cells | 19,030 synthesized, 23,168 placed, 31,529 routed | slice synth, place, final | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,092 synthesized, 24,746 after the tree | top synth, tree | |
| Slice starting utilization | 52% | 51.8% (115.236 x 135.270 um) | slice place | met |
| Channels between slices | at most 12 um | 11.964 um column, 5.13 um rows | top floorplan check | met |
| Top congestion at the strips (R9) | no overflow | 0 after placement, 2,425 after the tree | top global route | open after the tree |
| Setup, slice | no negative slack at SS and FF | -27.4 ps after the tree; routed -292.3 ps at SS, -95.2 ps at FF | slice tree stage, `signoff` slack | open |
| Hold, slice | no negative slack at SS and FF | +2.9 ps after the tree; routed -98.9 ps at SS, -88.1 ps at FF | slice tree stage, `signoff` slack | open |
| Setup and hold, top | no negative slack | -151.4 ps setup and -35.3 ps hold after the tree, -648.8 ps setup on global routes | top tree and route stages | open, not routed |
| Transition | 250 ps (A0); the A0 flow repairs to 170 ps for A1's 180 ps | slice: none above 150 ps after the tree, 132 pins above 250 ps routed (worst 722 ps) | slice tree stage, `signoff` electrical | open |
| Hold buffers | under 10% of cell area | 8.2% (5,316 cells) in the routed slice | own report of the final stage | met for the slice |
| SLVT share | at most 25% of cells | 2.7% slice, 1.1% top at placement | own script, place summaries | met |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.887% (estimate, SRAM power as stated); top not run | `signoff` ir | open |
| Router violations, LVS, antennas | clean | slice: 0 router violations, LVS and antennas pass | `signoff` routing, lvs, antenna | met for the slice |
| Scan chains | about 1,000 flops at most, flushed by simulation | 56 chains of 78 to 897 flops through the top and the slices, all flush | own scan shift script on the scan-stage netlists | met before routing; final netlists not yet run |
| Four-state simulation | no control output unknown after reset | none unknown | own script (Icarus) | met |
| Full sign-off, every mode and corner | SIGNOFF PASS | slice: whole run made, slack, electrical and others open; top: not routed | `signoff run` | open |
| A1 stepping (hold 10 ps, transition 180 ps, at most 3% of instances) | all met | not started | A1 ECO | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5, frozen at commit 2290987.
- The second review's cases: the fill stream restarts with a header after a
  core reset (R12), an UPDATE older than the held bucket is dropped (R13), a
  row that fails its check is fetched again (R14), an APB write cut by its
  reset is made once or not at all (R15), both pipes take from one slice's
  result buffer in the same cycle (R16, already met), and the A0 flow
  repairs transitions to 170 ps (R17). Each has a bench case that failed on
  the previous RTL, and the message model finds each rule's counterexample
  when the rule is switched off.
- The testbench with its reference model: ten runs that pass, and a second
  build at QUEUE_DEPTH 2. The Murphi models (`make model`).
- Constraints of both levels in the modes func, capture and shift, designed
  floorplans, and the early sign-off of both levels with nothing failing.
- The top's west-strip congestion at placement (R9): overflow from 27,095 to 0
  by spreading the lookup pins and splitting the request register by pipe.
- The project's own checks (`make own-checks`): scan shift simulation,
  four-state simulation, flat timing, hold-buffer area, SLVT share and
  utilization, each seen to fail on its case in tests/cases.

### Open

- Timing of the routed slice: the clock tree is about 150 ps slower on the
  routes than on the placement estimate it was balanced with, high-fanout
  select nets and the data SRAMs' read wires run long on the lower layers,
  and the forwarded outputs get no repair on the routes (runs/slice_first_route.rst).
  The A1 ECO can't be sized from it: 1,715 endpoints have under 5 ps of
  hold at FF.
- Routing of the top: overflow after the tree in the strips beside the port
  registers, and the event-counter read into `apb_read_data` crossing the die
  in one cycle (-648.8 ps on global routes).
- GDS and the whole sign-off run of the top, IR drop with the bumps as feed
  points, flat timing and the scan shift simulation on the final netlists,
  and the A1 ECO.
- The request bus register (R11) took the worst uncontended hit to 12
  cycles, the limit itself, and has not had an independent review.
- Pipe fairness: when both pipes send only to one slice, pipe 0 takes every
  returning credit and pipe 1's lookups to that slice wait. The interface
  states it, and no check fails.
- Mutant survivors: two that change nothing at the ports under the SRAM
  models (an S2 select that the held tag output makes redundant, and an S3
  flag whose stale value is reloaded before it is read).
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
| `make slice-cts`, `make slice-route`, `make slice-final`, `make slice-gds`, `make slice-views` | The slice's later stages and its hand-off views |
| `make top-cts`, `make top-route`, `make top-final`, `make top-gds` | The top's later stages |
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
