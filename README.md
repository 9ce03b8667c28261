# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Placed layout with the routing congestion of a trial global route](runs/place_congestion.png)

The picture shows the placement of run P3 (commit 9569ae9) with the congestion of a trial global route. The
label file is the region on the left, 24.6% of the core length, next to the lanes; the edge banks stand in
back-to-back pairs on the south edge, and the track buffers and accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the latest measured figure. Each figure names the
commit and the run (see `runs/runs.rst`) that produced it. The design is **not signed off**: the first whole
signoff run (SO1) ended SIGNOFF FAIL on a detailed route that was cut to one pass on purpose.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | -95.3 ps (33 endpoints) on the extracted dirty route; +4.0 ps after the clock tree; -24.4 ps after global route and repair | 87e8357 SO1; 9569ae9 C3; 5ce64f8 R3 |
| Hold at SS, TT and FF | >= 0 | +0.1 / -1.9 / -9.7 ps (42 endpoints at FF, scan inputs) | 87e8357 SO1 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 87e8357 SO1 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 57,704 placed with buffers, tree and scan | 87e8357 SO1 |
| Outline | 4:1 at 52% starting utilization | core 276.48 x 69.12 um, 52.3% at floorplan, 60.0% at the end | 9569ae9 P3; 87e8357 SO1 |
| Label region | at most 25% of the length | 24.6% of the length, 57.7% dense after placement, 61.3% at the end | 9569ae9 P3; 87e8357 SO1 |
| Routing layers | M2 to M7, M8 and M9 power only | held by the floorplan check; global route without overflow; 10,566 router violations after one pass | 5ce64f8 R3; 87e8357 SO1 |
| Vt mix | SLVT at most 35% of cells | 7.5% | 87e8357 SO1 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; loop cycles +49, +18, +54, +281 ps after placement | 87e8357 SO1; 9569ae9 P3 |
| Clock tree | skew and insertion reported | clk at SS 380.8 ps mean insertion, 98.1 ps skew; cfg_clk 103.6 ps, 3.9 ps; clock slew 37.2 ps at TT | 87e8357 SO1 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | VSS 3.29%, VDD within 3% (memory power counted at 55 mW in all) | 87e8357 SO1 |
| Power | reported | 63.0 mW on the workload, 55.0 mW of it in the memories | 87e8357 SO1 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | 10 of 10 runs on RTL and both netlists; 100% lines, 99.8% branches; 28 of 30 and 18 of 20 (control) caught | 87e8357 SO1 |
| Scan | 16 chains, shift through each | 16 chains of 421 to 422 and 141 flip-flops, all shift | 87e8357 SO1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, lvs, drc, slack, electrical and ir open | 87e8357 SO1 |

## Status

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists from random and all-ones starts; coverage and mutants in
CI; constraints for modes `func` and `shift`; scan stitching of 16 chains and their shift simulation; the clock
trees; a global route without overflow; fill, final views, GDS and a whole signoff run in both modes, whose
figures are recorded in `runs/signoff.csv`.

Open, with figures, in `signoff/pending` and `runs/first_full_pass.rst`: detailed routing was cut to one pass
(10,566 violations, 85% in the label region and lanes), and the LVS shorts, DRC markers, setup and hold misses
and slew misses of run SO1 follow from it; the stacked supply vias from M6 to M9 break the M7 width rule at 84
places; the VSS drop at the east-end accumulator is 3.29%. The next pass raises the global-route derating of M2
and M3, routes in full, and closes the last paths by an ECO stage.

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
detailed placement, and `make signoff` builds to GDS, runs the own checks (clock report, scan shift
simulation, four-state simulation, floorplan check on the final layout) and the whole sign-off;
`ROUTE_ITERATIONS` limits the detailed router's passes and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Every stage writes under
`build/` and is redone when the content of its inputs changes.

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
