# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run FE13](runs/routed_layout.png)

The picture shows the routed layout of release 1.5 (run FE13, whose GDS SO24 wrote again byte for byte), M1
to M7, drawn by `flow/scripts/picture.tcl`. The label file is the dense region on the west; the edge banks
stand on the south edge, and the track buffers and accumulators on the east end. The functional ECO's cells
lie in the result formatter near the south edge (`runs/eco_area.png`).

## Targets and measured results

Release 1.5 (`runs/release_1_5.rst`; every run is listed in `runs/runs.rst`) was built by SO24, one `make
signoff NUM_THREADS=8` from a fresh clone with an empty build folder (started at 33a5ba8, fast-forwarded to
a4b7ecd during its base route): release 1.4 byte for byte, then the functional ECO stage, own checks and
sign-off with `--record`. FE13, the same flow at a4b7ecd on a copy of release 1.4's build, wrote the same GDS,
netlist, DEF and SPEF; its views, their check and the release bars ran on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, core clock 1.111 ns | WNS >= 0 | +21.1 ps | SO24 |
| Hold at FF (SS, TT likewise met) | >= 0 | +6.1 ps | SO24 |
| Slew at SS | at most 320 ps | no pin over | SO24 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles | SO24 |
| Cells | about 50,000 | 62,359 placed | SO24 |
| Outline | 4:1, die at most 21,574 um2 | 21,574 um2 | SO24 |
| Label region | at most 25% of the length | 24.6% | SO24 |
| Routing | no marker, no open or short | 0 markers | SO24 |
| DRC windows of the ECO's cells and wires | every one checked | 15 of 16 by sign-off's draws; c23r1 by the own clip check only | FE13, DW94 to DW99, DC1 |
| Vt mix | SLVT at most 35% of cells | 8.4% (5,249 cells) | SO24 |
| Static IR drop | at most 3% per rail | 0.92% on VDD | SO24 |
| Power | reported | 63.2 mW | SO24 |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | SO24 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95% | SO24 |
| Scan | 16 chains shift | 16 chains, 860 cycles | SO24 |
| ECO: cells moved | 0 | 0 | SO24 |
| ECO: cells added | at most the plan's 22 | 22 | SO24 |
| ECO: nets rerouted | at most the plan's 95 | 95 | SO24 |
| Release 1.4 built again | byte-equal to its record | equal | SO24 |
| Abstract (LEF) | unchanged | byte-equal | FE13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SO24 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks | FE13 |

## Status

Release 1.5 (the flow of commit a4b7ecd, built by SO24) is signed off: the association padding code 7'h7E
(review finding DR-16), made as a functional ECO on release 1.4's final database. It supersedes release 1.4
(commit 86db067, run SO21) for the function; release 1.4 is still built, byte for byte, as the base of the
ECO. The abstract and the mode constraints are release 1.4's byte for byte; the views, their SHA-256 and the
ECO note for the chip team are in `doc/integration.rst`, sections 9 and 10. The table above is release 1.5's.

Release 1.6 is not yet built or signed off. It makes `STATUS` cover an event while it passes from S1 to S2 and
from S2 to S3 (interface specification, section 5.2), as a functional ECO on release 1.5's final database
(`runs/release_1_6.rst`). Its RTL, the bench run `status_handover` (run B4: fails on release 1.5's RTL, passes
on release 1.6's) and the flow of both ECO stages are in the tree; `make ci` passes on it.

## Open

- Release 1.6's layout. SO26's failure to place four new cells came from targets inside the label file's
  exclusive region; the route then held a short where the base's M2 and M3 wires walled in a new cell's pin,
  and the route's check over one box of the whole patch ran out of memory. The stage now moves such cells to
  runs of fill outside the region, keeps new cells' pins clear of the base's M2 wires and checks in 10 um tiles
  (commits 2cd0758, 2573532, 2c401d1; `runs/release_1_6.rst`, section 4c). Run FS4 built the layout: route
  clean after three passes, flow's own setup +20.0 ps at SS and hold +6.1 ps at FF, sign-off's frozen check
  passed (14 cells added, 0 moved, 50 nets rerouted). The own checks, the whole sign-off, views, release bars
  and DRC windows have not run on it.
- The except list and the goals of `signoff/vertex_grouper.toml` for release 1.6 come from the plan on release
  1.4's global-route database as a stand-in base (run SP2); the stage's own plan on release 1.5's final
  database gave the same figures (SO26, FS4). In that plan two hold buffers of the old read logic fall dead,
  and the hold of those paths after the ECO has not been timed.
- The pin clearance and the tiled route checks of release 1.6's stage have no test of their own; runs FS3 and
  FS4 are their only use.
- The own DRC check on clips of the ECO's 16 windows (`make eco-drc-clips`, run DC1) fails on one new M4.S.5
  marker (parallel run under 44 nm on adjacent M4 tracks) in c20r1, a rule that release 1.4 breaks 62 times in
  the same windows and sign-off's draws do not judge.
- Hold buffers sit on shared read-decode trunks of the worst setup paths (probe HB2); setup keeps 21.1 ps at SS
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
