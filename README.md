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

This is the trial netlist: RTL, testbench, models, constraints and both levels
through placement. Nothing is signed off yet. The slice has had a first pass
of scan stitching and clock tree synthesis, and its first detailed route was
stopped unfinished. The top's clock tree, the routing and GDS of both levels,
the full sign-off run and the A1 ECO are open.

The following table holds the specification's targets against what has been
measured. The function checks, the slice's placement and the early sign-off
of both levels come from `make -j2 ci` on a clean clone of commit 07ccd3e
(11.5 minutes), and the top's placement and first global route from `make
top-place` at commit cefe8fe, whose top inputs are unchanged since. Timing at the top crosses the
slices through their placed-slice views with an ideal slice clock, and every
figure that rests on the typical-only SRAM views is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, uniformly hashed hits | at least 1.9 lookups a cycle | 1.994 | bench run workload | met on RTL |
| Worst uncontended hit | at most 12 cycles | 12 (tied set, east slice) | bench run latency | met on RTL, no margin |
| Bench runs | all pass, under 40 s | 10 of 10 pass, about 2.5 s | `signoff` bench | met |
| Coverage of lines and branches | at least 90% | 99.7% of lines, 99.6% of branches | `signoff` coverage | met |
| Mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30), 95% (19 of 20) | `signoff` mutants | met, survivors listed below |
| Slice size | about 20,000 cells | 19,110 synthesized, 23,057 placed | slice synth, place | QUEUE_DEPTH 5 chosen for it |
| Top size, own logic | about 16,000 cells | 16,092 synthesized, 20,604 placed | top synth, place | |
| Slice starting utilization | 52% | 52.0% (115.236 x 135.270 um) | slice floorplan | met |
| Channels between slices | at most 12 um | 11.964 um column, 5.13 um rows | top floorplan check | met |
| Setup at placement, slice | within 45 ps of 889 ps | -15.2 ps, 13 endpoints | slice place (estimate) | met for this stage |
| Setup at placement, top | within 45 ps of 889 ps | -7.5 ps, 2 endpoints | top place (estimate) | met for this stage |
| SLVT share | at most 25% of cells | 1.1% slice, 1.1% top | place summaries | met |
| Early sign-off of both levels | no failing check | PARTIAL, nothing failing | `signoff --early` | met |
| Top congestion at the strips (R9) | no overflow | 27,095 overflow, mostly M3 and M5 in the west strip | top global route | open |
| Setup and hold at SS and FF, every mode | no negative slack | not run | full `signoff` | open |
| Transition | 250 ps (A0), 180 ps (A1) | not run | full `signoff` | open |
| Hold buffers | under 10% of cell area | not measured | own script, not written | open |
| Static IR drop | 0.5% slice, 2.5% top | not run | full `signoff` | open |
| DRC, LVS, antennas | clean | not run | full `signoff` | open |
| A1 stepping (hold 10 ps, transition 180 ps, at most 3% of instances) | all met | not started | A1 ECO | open |

### Closed

- The RTL of both levels at full size (eight slices, 56 SRAMs), with the
  request queue at depth 5.
- The testbench with its reference model: ten runs that pass, including the
  replay of the three protocol-model counterexamples, and a second build at
  QUEUE_DEPTH 2.
- The Murphi models of the messages and the slice pipeline (`make model`).
- The specification, interface, slice boundary and review documents.
- Constraints of both levels in the modes func, capture and shift, and both
  levels through placement on designed floorplans, with the early sign-off
  passing what it judges.

### Open

- Routing, GDS and the full sign-off of both levels, the top's clock tree
  and scan chains, and the A1 ECO. The slice's first pass (runs 18 to 20 in
  runs/index.rst) stitched six chains of about 894 flops and built a clock
  tree with -54.8 ps of setup at SS and -12.3 ps of hold at FF, but clock
  nets low in the tree, driving 12 to 16 leaf buffers over 55 to 82 um,
  reached 450 to 590 ps of transition on global routes (setup -320 ps at
  global route in the second pass, run 22), and the queue's clock-gate
  enables have only 6 ps of slack with ideal clocks, which needs an RTL
  change.
- West-strip congestion at the first global route of the top (design review
  R9): the strip is short of vertical tracks where the port registers are
  packed at the lookup pins.
- The request bus register (design review R11) took the worst uncontended hit
  to 12 cycles, the limit itself. This change has not had an independent
  review.
- Pipe fairness: when both pipes send only to one slice, pipe 0 takes every
  returning credit and pipe 1's lookups to that slice wait. The interface
  states it, and no check fails.
- Mutant survivors: a result-buffer age bit of slice 7 (no directed case yet),
  and two that change nothing at the ports under the SRAM models (an S2
  select that the held tag output makes redundant, and an S3 flag whose stale
  value is reloaded before it is read).
- The slice views used at the top have an ideal slice clock, and the SRAM
  views are typical only.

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
| `make model` | The Murphi models of the messages and the slice pipeline (about four minutes, outside CI) |
| `make slice-place`, `make top-place` | The flow of each level through placement, one checkpoint per stage |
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
| `flow/` | Synthesis, scan swap, floorplan, power grid and placement scripts, and their make fragments |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items |
| `doc/` | Specification, interface, slice boundary, implementation of each level, protocol models and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | The project's own checks and the inputs they are tested with |
