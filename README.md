# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run SO5](runs/routed_layout.png)

The picture shows the routed layout of run SO5 (route from run SO3, commit b06e9ee; ECO and final stage at
b9c5932) with M1 to M7, drawn by `flow/scripts/picture.tcl`. The label file is the dense region on the west,
24.6% of the core length, next to the lanes; the edge banks stand in back-to-back pairs on the south edge, and
the track buffers and accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the latest measured figure. Each figure names the
commit and the run (see `runs/runs.rst`) that produced it. The design is **not signed off**: the whole
signoff run SO5 (recorded in `runs/signoff.csv`) ended SIGNOFF OPEN, with hold at FF missing by 2.8 ps on
two scan-input paths and 97 pins over the slew limit, both listed in `signoff/pending`. Setup is met at
every corner. SO5 is not one uninterrupted build: its stages up to the route are those of run SO3, a
`make signoff` from a fresh clone with an empty build folder, whose ECO stage stopped twice in detailed
routing (DRT-1231); SO5 took SO3's route through the ECO stage with threshold swaps alone, the final stage,
the own checks and the whole signoff run (`runs/margins.rst`).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | +11.9 ps (+219.8 at TT, +279.3 at FF); -38.3 ps on the route before the ECO, against -127.2 ps in the closure pass | b9c5932 SO5; b06e9ee SO3; 9351f48 F5 |
| Hold at SS, TT and FF | >= 0 | +3.3 ps at SS, +0.6 ps at TT, **-2.8 ps at FF** on 2 endpoints from `scan_in[1]` (both modes) | b9c5932 SO5 |
| Slew at SS | at most 320 ps | **97 pins over**, worst 400.8 ps (89 at TT, 90 at FF) | b9c5932 SO5 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 87e8357 SO1 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 60,706 instances placed with buffers, tree, scan, taps | 87e8357 SO1; 78c5998 R6 |
| Outline | 4:1, die at most 21,574 um2 | die 293.76 x 73.44 um (21,574 um2), core 276.48 x 69.12 um, 61% used (11,677 um2 of cells) | b9c5932 SO5 |
| Label region | at most 25% of the length | 24.6% of the length; floorplan check passes on the final layout | b9c5932 SO5 |
| Routing | M2 to M7, no marker, no open or short | 0 router markers; lvs and parasitics clean; drc passes beyond the kit's stock classes | b06e9ee SO3; b9c5932 SO5 |
| Vt mix | SLVT at most 35% of cells | 8.9% (5,348 of 60,301 cells) | b9c5932 SO5 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; every loop stage meets setup | 87e8357 SO1; b9c5932 SO5 |
| Clock tree | skew and insertion reported | clk at SS 380.6 ps mean insertion, 128.0 ps skew (the port gate is clocked 50 ps early on purpose); cfg_clk 104.6 ps, 3.7 ps; port skew 41.4 ps | b9c5932 SO5 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | 0.92% (6.4 mV) on VDD, 0.69% (4.8 mV) on VSS | b9c5932 SO5 |
| Power | reported | 63.1 mW on the workload at TT | b9c5932 SO5 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | bench, gatesim on both netlists, coverage and mutants pass (three mutants survive, listed by sign-off) | b9c5932 SO5 |
| Scan | 16 chains, shift through each | 16 chains of 421 to 422 and 141 flip-flops, all shift (860 cycles) | b9c5932 SO5 |
| Build time | one session | synthesis to tree 17 min, route 1 h 53 min (24.7 GB), then the threshold-swap ECO, final stage, own checks and signoff run 37 min, on 8 threads (7 for SO5) | b06e9ee SO3; b9c5932 SO5 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; slack (hold at FF) and electrical (slew) open | b9c5932 SO5 |

## Status

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists; coverage and mutants in CI; constraints for modes `func`
and `shift`; scan stitching of 16 chains and their shift simulation; the clock trees; a detailed route with no
marker, lvs and drc clean, on the meshed grid; setup at every corner (run SO5, after repair margins ahead of
the route that took the routed miss from -127.2 to -38.3 ps, and an ECO of 12 threshold swaps,
`runs/margins.rst`); the hand-off views and their check (`make views`, `make check-views`, which passed on SO5's views with
every port arc within 1.4 ps) and the integration datasheet (`doc/integration.rst`, whose tables of run
figures are generated by `make datasheet` and are now SO5's).

Open, with figures, in `signoff/pending` and `runs/margins.rst`:

- Hold at FF misses by 2.8 ps on two paths from `scan_in[1]`, and 97 pins miss the slew limit (worst
  400.8 ps). The full ECO stage, which buffers both, stopped twice in detailed routing on one scan enable pin
  without an access point (DRT-1231, run SO3), so SO5 used threshold swaps alone, which need no routing.
  Three well-founded attempts at slew have missed it: slew repair at global route (runs R7 and R8, which
  broke legalisation in the label fence), the full ECO (SO2, 134 pins left; SO3, stopped), and a 30% slew
  margin at placement (SO3 and SO5, 97 pins left).
- No uninterrupted `make signoff` from a clean checkout has passed: SO3 was one until its ECO stage stopped.
- There is no release run with `signoff run --release`, since items are open. The block is not signed off.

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
`ROUTE_ITERATIONS` limits the detailed router's passes, `ECO_REPAIR=swaps` limits the ECO stage to threshold swaps (no routing), and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make picture` draws the routed layout. `make views` writes the hand-off views into `build/vertex_grouper/views/` and `make check-views` holds them to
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
