# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run SO7](runs/routed_layout.png)

The picture shows the routed layout of run SO7 (commit 30b9cf7, release 1.0) with M1 to M7, drawn by
`flow/scripts/picture.tcl`. The label file is the dense region on the west, 24.6% of the core length, next to
the lanes; the edge banks stand in back-to-back pairs on the south edge, and the track buffers and
accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the figures of release 1.0, run SO7: one
uninterrupted `make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record` from a fresh clone with an empty
build folder at commit 30b9cf7, then `make views check-views`. Each figure names its commit and run (see
`runs/runs.rst`). The block is **not signed off**: 16 pins at SS and 7 at TT are over the 320 ps slew limit,
listed in `signoff/pending`, and sign-off ends SIGNOFF OPEN on them alone. Setup and hold are met at every
corner in both modes. The `make signoff` of SO7 itself ended SIGNOFF FAIL only because `signoff/pending` still
held a hold row that SO7 had closed; the row was removed (commit e963ba3) and the whole signoff run was
repeated on SO7's build, which is the run that `runs/signoff.csv` records.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | +15.6 ps (+203.1 at TT, +266.8 at FF); -16.4 ps on the extracted route before the ECO's 21 threshold swaps | 30b9cf7 SO7 |
| Hold at SS, TT and FF | >= 0 | +13.0 ps at SS, +3.9 ps at TT, +0.4 ps at FF, both modes | 30b9cf7 SO7 |
| Slew at SS | at most 320 ps | **16 pins over**, worst 420.2 ps (7 at TT, none at FF), against 97 in SO5 | 30b9cf7 SO7 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 30b9cf7 SO7 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 60,656 placed with buffers, tree, scan and taps | 30b9cf7 SO7 |
| Outline | 4:1, die at most 21,574 um2 | die 293.76 x 73.44 um (21,574 um2), core 276.48 x 69.12 um, 61% used (11,707 um2 of cells and memories) | 30b9cf7 SO7 |
| Label region | at most 25% of the length | 24.6% of the length; floorplan check passes on the final layout | 30b9cf7 SO7 |
| Routing | M2 to M7, no marker, no open or short | 0 router markers; lvs and parasitics clean; drc passes beyond the kit's stock classes | 30b9cf7 SO7 |
| Vt mix | SLVT at most 35% of cells | 8.8% (5,347 of 60,656 cells) | 30b9cf7 SO7 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; every loop stage meets setup | 30b9cf7 SO7 |
| Clock tree | skew and insertion reported | clk at SS 384.8 ps mean insertion, 130.8 ps skew (the port gate is clocked 50 ps early on purpose); cfg_clk 105.5 ps, 4.8 ps; port skew 38.9 ps | 30b9cf7 SO7 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | 0.92% (6.43 mV) on VDD, 0.69% (4.8 mV) on VSS | 30b9cf7 SO7 |
| Power | reported | 63.1 mW on the workload at TT | 30b9cf7 SO7 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | bench, gatesim on both netlists, coverage and mutants pass (three mutants survive, listed by sign-off) | 30b9cf7 SO7 |
| Scan | 16 chains, shift through each | 16 chains of 421 to 422 and 141 flip-flops, all shift (860 cycles) | 30b9cf7 SO7 |
| Views | every view built and checked | `make views` and `make check-views` pass, 0 misses | 30b9cf7 SO7 |
| Build time | one session | synthesis to tree 20 min, route 2 h 16 min (24.5 GB peak), ECO 3 min, final stage 4 min, own checks and signoff run 30 min: 3 h 14 min in all on 8 threads | 30b9cf7 SO7 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: electrical (slew) open, every other check passed or not applicable | e963ba3 on SO7's build |

## Status

Release 1.0 is commit 30b9cf7, built as run SO7 (`runs/final_pass.rst`). It is not signed off, because of the
slew row below, so no `signoff run --release` was made.

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists; coverage and mutants in CI; constraints for modes `func`
and `shift`; scan stitching of 16 chains and their shift simulation; the clock trees; a detailed route with no
marker, lvs and drc clean, on the meshed grid; setup and hold at every corner (run SO7, with the port budgets
taken on the parasitics, slew and hold repaired again on the global route, and an ECO of threshold swaps);
the hand-off views and their check; the integration datasheet (`doc/integration.rst`, whose tables of run
figures are generated by `make datasheet`); one uninterrupted `make signoff` from a clean checkout inside one
session.

Open, with figures, in `signoff/pending` and `runs/final_pass.rst`:

- 16 pins at SS miss the slew limit (worst 420.2 ps), on nets that x1 and x2 cells drive between the label
  file and the lanes. Four attempts have missed them: slew repair at global route without legalising its
  buffers in the label fence (runs R7 and R8), the full ECO (SO2, 134 pins left; SO3, stopped twice on a pin
  without access, DRT-1231), a 30% slew margin at placement (SO5, 97 pins left), and a 20% margin on the
  global route with the fence fixed (SO7, 16 pins left). The full ECO would buffer them, but its detailed
  route has not finished on this design.
- Runs SO6 and SO7, clean builds at one commit and thread count up to the tree, read different setup on
  their first global route (-19.9 and -53.7 ps); what differed was not read.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vertex_grouper.sv` is the top |
| `sim/` | simulation models of the three memory macros |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/` | self-checking testbench, four-state simulation, scan shift simulation, `tb/pending` |
| `tests/cases/` | test inputs written by `tests/gen_cases.py` |
| `flow/` | constraints by mode, OpenROAD Tcl stages and OpenDB scripts |
| `signoff/` | sign-off configuration, the specification's limits, `signoff/pending` |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's unit
tests, `signoff run signoff/vertex_grouper.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan check. `make place` builds through
detailed placement, and `make signoff` builds to GDS through the ECO stage, runs the own checks (clock report, scan shift
simulation, four-state simulation, floorplan check on the final layout) and the whole sign-off;
`ROUTE_ITERATIONS` limits the detailed router's passes, `ECO_REPAIR` chooses the ECO stage's repair (`swaps`, the default, for threshold swaps with no routing, or `full`), and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make picture` draws the routed layout, and `make datasheet RUN=name COMMIT=hash` writes the datasheet's tables of run figures from the build. `make views` writes the hand-off views into `build/vertex_grouper/views/` and `make check-views` holds them to
the layout. Every stage writes under `build/`, is redone when the content of its inputs changes, and adds its
wall time to `build/vertex_grouper/stage_times.txt`.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off: only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, clock tree, routing, timing |
| Yosys with read_slang | synthesis |
| Verilator | testbench |
| Icarus Verilog | four-state simulation |
| KLayout | GDS |
| Python 3.11 with pytest | reference model and OpenDB scripts |
| ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) | cells, memories, technology |
