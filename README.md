# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Placed layout with the routing congestion of a trial global route](runs/place_congestion.png)

The picture shows the placement of run P2 (commit c25c655) with the congestion of a trial global route. The
label file is the dense region on the left, next to the lanes; the edge banks stand in back-to-back pairs on the
south edge, and the track buffers and accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the latest measured figure. Each figure names the
commit and the run (see `runs/runs.rst`) that produced it. The design is **not signed off**: no whole signoff
run has been made yet.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | +2.7 ps after placement; -1.2 ps after the clock tree; -7.1 ps (TNS -50 ps) after global route and repair; not extracted yet | c25c655 P2; 9a36d53 C2, R2 |
| Hold at SS and FF | >= 0 | +17.5 / +8.8 ps after the clock tree; +11.9 / +0.8 ps after global route | 9a36d53 C2, R2 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 0282a8e B1 |
| Cells | about 50,000 | 54,932 at `LABEL_DEPTH` 192 (60,856 at 256) | ed058da S1, S2 |
| Outline | 4:1 at 52% starting utilization | core 276.48 x 69.12 um, 52.3% at floorplan, 56% placed, 60% after the tree | c25c655 P2; 9a36d53 C2 |
| Label region | at most 25% of the length | 18.9% of the length, 74% dense after placement | c25c655 P2 |
| Routing layers | M2 to M7, M8 and M9 power only | held by the floorplan check; global route has no overflow | c25c655 P2; 9a36d53 R2 |
| Vt mix | SLVT at most 35% of cells | 7.4% after the tree | 9a36d53 C2 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; loop cycles +118, +6, +28, +292 ps after placement | 0282a8e B1; c25c655 P2 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Port budgets, drivers, loads | as the specification's limits | `signoff run --early`: sdc, constrained and exceptions pass | 4f4cfef P1 |
| Testbench and mutants | all runs pass; mutants caught | 10 of 10 runs pass; 28 of 30 and 20 of 20 (control) mutants caught | 0282a8e B1 |
| Sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed: the specification, interface specification and review table; the reference model with 184 unit tests; the
full RTL at `LABEL_DEPTH` 192; the testbench with all ten runs passing and mutants caught in CI; constraints for
modes `func` and `shift`; the flow through placement on the designed floorplan with WNS within 5% of the period at
SS; scan stitching of 16 chains, the clock trees and a global route without overflow.

Open, with figures, in `signoff/pending` and `runs/`: detailed routing of the first full pass was stopped in its
second iteration with 47,949 violations to clear (run R2), so there is no fill or GDS yet; no whole signoff run, gate-level simulation, coverage, IR-drop analysis, clock report or
scan shift simulation of a final netlist has been made; setup at SS is 7.1 ps short after global route. RTL
freeze has not been declared.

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
tests, `signoff run signoff/vertex_grouper.toml --only lock,design,bench,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan check. `make place` builds through
detailed placement, and `make signoff` builds to GDS and runs the whole sign-off. Every stage writes under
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
