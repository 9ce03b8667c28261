# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of release 1.6, run FS4](runs/routed_layout.png)

The picture shows the routed layout of release 1.6 (run FS4, signed off by SO29), M1 to M7, drawn by
`flow/scripts/picture.tcl`. The label file is the dense region on the west; the edge banks stand on the south
edge, and the track buffers and accumulators on the east end. The cells and wires of release 1.6's functional
ECO are drawn in `runs/eco_area.png`.

## Targets and measured results

Release 1.6 (`runs/release_1_6.rst`; every run is listed in `runs/runs.rst`) was built by FS4, the functional
ECO stage of commit 2c401d1 on release 1.5's final database. SO29 is `make signoff NUM_THREADS=12
SIGNOFF_ARGS=--record` at commit 6314078 in FS4's build: every stage's stamp matched, nothing was built
again, the own checks passed and sign-off passed. SO29R is the release bars' run on the same build, DW100
to DW107 are sign-off's DRC draws with the seeds that reach the ECO's windows, and DC2 is the own DRC check
on clips of those windows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, core clock 1.111 ns | WNS >= 0 | +20.0 ps | SO29 |
| Hold at FF (SS, TT likewise met) | >= 0 | +6.1 ps (SS +6.9, TT +8.1) | SO29 |
| Slew at SS | at most 320 ps | no pin over | SO29 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles | SO29 |
| Cells | about 50,000 | 62,362 placed | SO29 |
| Outline | 4:1, die at most 21,574 um2 | 21,574 um2 | SO29 |
| Label region | at most 25% of the length | 24.6% | SO29 |
| Routing | no marker, no open or short | 0 markers | SO29 |
| DRC windows of the ECO's cells and wires | every one checked | 57 of 60 by sign-off's draws, all clean; c13r2, c13r3, c16r3 by the own clip check only (all 60 pass it) | SO29, DW100 to DW107, DC2 |
| Vt mix | SLVT at most 35% of cells | 8.4% (5,251 cells) | SO29 |
| Static IR drop | at most 3% per rail | 0.92% | SO29 |
| Power | reported | 63.2 mW | SO29 |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | SO29 |
| Mutants, the design's own bench | 85% of 30, 70% of 20 | 96.7% and 90% | SO29R |
| Scan | 16 chains shift | 16 chains, 860 cycles | SO29 |
| ECO: cells moved | 0 | 0 | SO29 |
| ECO: cells added | at most the plan's 14 | 14 | SO29 |
| ECO: nets rerouted | at most the plan's 50 | 50 | SO29 |
| Release 1.5 built again | byte-equal to its record | equal | SO27, SO28 |
| Abstract (LEF) | unchanged | byte-equal | SO29 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SO29 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks | SO29R |

## Status

Release 1.6 is signed off: `STATUS` now covers an event while it passes from S1 to S2 and from S2 to S3
(interface specification, section 5.2), made as a functional ECO on release 1.5's final database. It
supersedes release 1.5 (run SO24) for the function; releases 1.4 and 1.5 are still built, byte for byte, as
the bases of the two ECOs. The abstract and the mode constraints are release 1.5's byte for byte; the views,
their SHA-256 and the ECO note for the chip team are in `doc/integration.rst`, sections 9 and 11. The table
above is release 1.6's.

## Open

- No single `make signoff` from an empty build folder has run through release 1.6's stage. FS4 ran in a
  second checkout on a copy of an earlier build whose release 1.5 stamp was renewed by hand, after SO27 and
  SO28 had rebuilt that stage byte for byte; SO29 then found every stamp matching at 6314078.
- Windows c13r2, c13r3 and c16r3 of the ECO's wires are reached by none of sign-off's DRC draws; only the own
  clip check (DC2, passed) ran the deck on them.
- The pin clearance and the tiled route checks of release 1.6's stage have no test of their own; runs FS3 and
  FS4 are their only use.
- At the release bars the emit clock gate's mutant (survivor 10) survives the design's own bench, since the
  idle gate watch runs in an extra bench; control mutants 92 and 98 survive in every run (98 reaches no port,
  `runs/bench.rst`, section 5).
- Release 1.5's own DRC check on clips (run DC1) fails on one new M4.S.5 marker in its window c20r1, a rule
  that release 1.4 breaks 62 times in the same windows and sign-off's draws do not judge.
- Hold buffers sit on shared read-decode trunks of the worst setup paths (probe HB2); setup keeps 20.0 ps at SS
  by threshold swaps, not by moving the delay onto the hold branches.
- The route stage's fallback to a full global route (GRT-0183) has never run.
- The global-route estimate misjudges hold across clock-tree branches by up to 30 ps (probe HD2); the ECO's
  threshold swaps cover misses of a few picoseconds.
- The idle clock-gate watch checks the whole block only, in an extra bench.
- No fence was tried on the strip west of the label region.
- The 256-track padding case runs in the model's unit tests only; the bench is built at `LABEL_DEPTH` 192.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vertex_grouper.sv` is the top |
| `eco/` | the RTL patches of the functional ECOs (releases 1.5 and 1.6), reversed to build the releases before |
| `sim/` | simulation models of the three memory macros |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/` | self-checking testbench, four-state simulation, scan shift simulation |
| `tests/cases/` | test inputs written by `tests/gen_cases.py` |
| `flow/` | constraints by mode, OpenROAD Tcl stages, OpenDB and Yosys scripts, tests of flow scripts |
| `signoff/` | sign-off configuration, the specification's limits, `signoff/pending` |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's unit
tests, the tests of flow scripts (`flow/tests/`), `signoff run signoff/vertex_grouper.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed
database and the floorplan check.

`make signoff` builds release 1.4 from its RTL (the base synthesis reverses `eco/status_busy.patch` and then
`eco/padding_code.patch` on copies of the files that they change), then the functional ECO of release 1.5 on
its final database (`build/vertex_grouper/function_eco/`) and that of release 1.6 on release 1.5's
(`build/vertex_grouper/status_eco/`), runs the own checks (clock report, scan shift simulation, four-state
simulation, floorplan check) on release 1.6 and the whole sign-off; `make base` builds release 1.4 alone and
`make padding` release 1.5. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make eco-paths`, `make eco-windows`, `make eco-drc-clips`
and `make eco-picture` report the last ECO's touched paths, its DRC windows, the flow's DRC deck on clips of
those windows against release 1.5, and its area; `make picture` draws the routed layout, `make
views` writes the hand-off views into `build/vertex_grouper/views/`, `make check-views` holds them to the
layout, and `make datasheet RUN=name COMMIT=hash` writes the datasheet's tables. Every stage writes under
`build/`, is redone when the content of its inputs changes, and adds its wall time to
`build/vertex_grouper/stage_times.txt`. The stages up to the clock tree run on `NUM_THREADS` (8), the route
and every stage after it on `ROUTE_THREADS` (14), the detailed route being the longest step. A build repeats
byte for byte at the same two counts; SO26, with the route on 14 threads, wrote the route, release 1.4 and
release 1.5 databases byte for byte as the earlier builds on 8 (`runs/release_1_6.rst`, section 4). The flow's
settings are described where they are set, in the `Makefile`.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off: only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, clock tree, routing, timing |
| Yosys with read_slang, and its ABC (`yosys-abc`) | synthesis; the functional ECO's register compare |
| Verilator | testbench |
| Icarus Verilog | four-state simulation |
| KLayout, with its Python module (`PYTHON_EXE`) | GDS, and the flow's DRC deck on clips of the ECO's windows |
| Python 3.11 with pytest | reference model and OpenDB scripts |
| ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) | cells, memories, technology |
