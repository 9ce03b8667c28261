# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run SO8](runs/routed_layout.png)

The picture shows the routed layout of run SO8 (commit c8dbd6a) with M1 to M7, drawn by
`flow/scripts/picture.tcl`. The label file is the dense region on the west, 24.6% of the core length, next to
the lanes; the edge banks stand in back-to-back pairs on the south edge, and the track buffers and
accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the figures of run SO8: one uninterrupted
`make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record` from a fresh clone with an empty build folder at
commit c8dbd6a (`runs/slew_closure.rst`). Each figure names its commit and run (see `runs/runs.rst`). The block
is **not signed off**: sign-off ended SIGNOFF FAIL on one check, slack, because one scan path misses hold by
3.6 ps at FF and 2.7 ps at TT, in both modes; the row is now in `signoff/pending`. Every other check passed,
slew included. Release 1.0 (run SO7, commit 30b9cf7) met hold and missed slew on 16 pins; its figures are in
`runs/final_pass.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | +44.6 ps (+223.5 at TT, +280.4 at FF) on the extracted route, no ECO swap needed | c8dbd6a SO8 |
| Hold at SS, TT and FF | >= 0 | +2.5 ps at SS; **-2.7 ps at TT, -3.6 ps at FF** on one of 14,074 endpoints (a scan path into a label entry), both modes | c8dbd6a SO8 |
| Slew at SS | at most 320 ps | no pin over (16 in SO7, 97 in SO5) | c8dbd6a SO8 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | c8dbd6a SO8 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 61,972 placed with buffers, tree, scan and taps | c8dbd6a SO8 |
| Outline | 4:1, die at most 21,574 um2 | die 293.76 x 73.44 um (21,574 um2), core 276.48 x 69.12 um, 62.5% used (11,874 um2 of cells and memories) | c8dbd6a SO8 |
| Label region | at most 25% of the length | 24.6% of the length; floorplan check passes on the final layout | c8dbd6a SO8 |
| Routing | M2 to M7, no marker, no open or short | 0 router markers; lvs and parasitics clean; drc passes beyond the kit's stock classes | c8dbd6a SO8 |
| Vt mix | SLVT at most 35% of cells | 8.9% (5,494 of 61,972 cells) | c8dbd6a SO8 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; every loop stage meets setup | c8dbd6a SO8 |
| Clock tree | skew and insertion reported | clk at SS 380.4 ps mean insertion, 126.2 ps skew (the port gate is clocked 50 ps early on purpose); cfg_clk 104.5 ps, 3.4 ps; port skew 42.3 ps | c8dbd6a SO8 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | 0.92% (6.44 mV) on VDD, 0.69% (4.8 mV) on VSS | c8dbd6a SO8 |
| Power | reported | 63.2 mW on the workload at TT | c8dbd6a SO8 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | bench, gatesim on both netlists and coverage pass; 28 of 30 mutants caught (93.3%), 19 of 20 control mutants | c8dbd6a SO8 |
| Scan | 16 chains, shift through each | 16 chains, all shift (860 cycles) | c8dbd6a SO8 |
| Views | every view built and checked | not built on SO8; `make views` and `make check-views` passed on SO7 | 30b9cf7 SO7 |
| Build time | one session | synthesis to tree 16 min, route 1 h 51 min (24.6 GB peak), ECO 3 min, final stage 3.5 min, own checks and signoff run 23 min: 2 h 40 min in all on 8 threads | c8dbd6a SO8 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (hold, one endpoint); 27 checks passed | c8dbd6a SO8 |

## Status

Release 1.0 is commit 30b9cf7, built as run SO7 (`runs/final_pass.rst`). It is not signed off (16 pins over
the slew limit), so no `signoff run --release` was made. The later clean build SO8 (commit c8dbd6a) closed slew
and missed hold on one path; it is not a release.

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists; coverage and mutants in CI; constraints for modes `func`
and `shift`; scan stitching of 16 chains and their shift simulation; the clock trees; a detailed route with no
marker, lvs and drc clean, on the meshed grid; setup at every corner; slew (run SO8: the route stage limits
each driver's wire to 50 um and repairs slew, setup and hold again on the final global route); the hand-off
views and their check (on SO7); the integration datasheet (`doc/integration.rst`, whose tables of run figures
are generated by `make datasheet`, still SO7's); one uninterrupted `make signoff` from a clean checkout inside
one session.

Open, with figures, in `signoff/pending` and `runs/slew_closure.rst`:

- Hold: one scan path, `load/beat_loader/capture_beat[43]` to a label entry's scan input, misses hold by
  3.6 ps at FF and 2.7 ps at TT in SO8 (it was SO7's worst hold path too, +0.4 ps there). Attempts: the route
  stage's hold repair on the final global route (+6.8 ps there at a 10 ps margin, and at 20 ps, trial G15), a
  threshold swap of the path's SL buffer on the extracted route (-1.6 ps, probe HS1), and hold buffers in the
  ECO on SO8's routed database (run SO9: 6 buffers, whose incremental detailed route worked over the whole
  block, 1,941 and 1,823 markers in its first passes, stopped twice with DRT-1231 on pins it had not touched,
  and was stopped by hand after an hour). The ECO's hold buffers stay in the flow, off by default
  (`ECO_HOLD_BUFFERS`). What limits it: the global-route estimate of hold at FF scatters by up to 12.5 ps
  per endpoint against the extraction (probe HD1), more than the route stage's margin covers, and the detailed
  router does not route a few ECO buffers on this routed block without reworking all of it. The path crosses
  from the loader to the label file, whose long crossing nets also come from lane cells placed west of the
  label fence; a fence on that strip has not been tried.
- Runs are not repeatable from the start: an interrupted start at commit c817a16 read other figures after its
  first global-route repair than SO8 and trial G14 did on the same stages; what differs up to the tree was
  not read.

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
