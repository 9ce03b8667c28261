# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run F5](runs/routed_layout.png)

The picture shows the routed layout of run F5 (route R6 from commit 78c5998) with M1 to M7. The label file is
the dense region on the west, 24.6% of the core length, next to the lanes; the edge banks stand in
back-to-back pairs on the south edge, and the track buffers and accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the latest measured figure. Each figure names the
commit and the run (see `runs/runs.rst`) that produced it. The design is **not signed off**. The whole signoff run SO2 (`make signoff` from a fresh clone at
78c5998, resumed at the ECO stage at 9351f48, recorded in `runs/signoff.csv`) ended SIGNOFF FAIL with setup
and slew open (listed in `signoff/pending`).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | -106.4 ps (20 endpoints, TNS -0.38 ns) after the ECO; -127.2 ps on the route without it; +1.8 ps after the clock tree | 9351f48 SO2; 9351f48 F5; 78c5998 C5 |
| Hold at SS, TT and FF | >= 0 | +0.67 ps, met in both modes at every corner | 9351f48 SO2 |
| Slew at SS | at most 320 ps | 134 pins over after the ECO, worst 642 ps (write decoders); 1,127 without it | 9351f48 SO2; 9351f48 F5 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 87e8357 SO1 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 60,706 instances placed with buffers, tree, scan, taps | 87e8357 SO1; 78c5998 R6 |
| Outline | 4:1, die at most 21,574 um2 | die 293.76 x 73.44 um (21,574 um2), core 276.48 x 69.12 um, 60% used | 9351f48 F5 |
| Label region | at most 25% of the length | 24.6% of the length, 57.7% dense after placement | 78c5998 P5 |
| Routing | M2 to M7, no marker, no open or short | 0 router markers, lvs clean, drc clean beyond the kit's stock classes | 78c5998 R6; 9351f48 F5 |
| Vt mix | SLVT at most 35% of cells | 7.5% | 87e8357 SO1 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; read stage misses setup (see above) | 87e8357 SO1; 9351f48 F5 |
| Clock tree | skew and insertion reported | clk at SS 386.9 ps mean insertion, 107.4 ps skew; cfg_clk 105.0 ps, 3.9 ps; port skew 43.5 ps; clock slew 39.0 ps | 9351f48 SO2 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | 0.92% (6.4 mV) | 9351f48 SO2 |
| Power | reported | 63.0 mW on the workload, 55.0 mW of it in the memories | 9351f48 SO2 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | bench, gatesim on both netlists, coverage and mutants pass | 9351f48 SO2 |
| Scan | 16 chains, shift through each | 16 chains of 421 to 422 and 141 flip-flops, all shift (860 cycles) | 9351f48 SO2 |
| Build time | one session | stages before the route 15 min, route 2 h 7 min (24.3 GB), ECO 1 h 36 min, final 4.5 min, on 8 threads | 78c5998, 9351f48 SO2 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed: slack and electrical open; routing, lvs, drc and ir failed only on pending rows that no longer had a fault (since removed) | 9351f48 SO2 |

## Status

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists; coverage and mutants in CI; constraints for modes `func`
and `shift`; scan stitching of 16 chains and their shift simulation; the clock trees; a detailed route with no
marker, lvs and drc clean, and a drop of 0.92% on the meshed grid (runs R6 and F5, `runs/closure.rst`); the
hand-off views and their check (`make views`, `make check-views`) and the integration datasheet
(`doc/integration.rst`, on run SO2, whose views pass `make check-views`).

Open, with figures, in `signoff/pending` and `runs/closure.rst`: setup at SS misses by 106.4 ps on 20 label
read paths after the ECO, where the port gate's late clock branch costs about 59 ps; 134 pins miss the slew
limit in the label file's write decoders. No uninterrupted `make signoff` from a clean checkout has finished:
the ECO stage alone took 1 h 36 min. The next pass clocks the port gate earlier (`PORT_GATE_ADVANCE_PS`, which
took 43 ps off the global route's setup miss in run C8) and moves slew repair ahead of the route without
breaking the label fence's legalisation.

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
`ROUTE_ITERATIONS` limits the detailed router's passes and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make views` writes the hand-off views into `build/vertex_grouper/views/` and `make check-views` holds them to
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
