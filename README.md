# Bryozoan-VTX vertex grouper

The vertex grouper is the vertex-finding block of a Level-1 track-trigger ASIC. It receives one event of up to
192 tracks sorted by z0, joins compatible tracks into vertices by label propagation, fits each vertex's weighted
mean z0 and time, and sends vertex records followed by track-to-vertex association words. It is a flat ASAP7 hard
macro clocked at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with about 55,000 standard cells and ten SRAM macros
in a 4:1 outline. The chip places two instances, and each receives one event every 1,080 core cycles.

![Routed layout of run SO13](runs/routed_layout.png)

The picture shows the routed layout of run SO13 (commit 32ee38b) with M1 to M7, drawn by
`flow/scripts/picture.tcl`. The label file is the dense region on the west, 24.6% of the core length, next to
the lanes; the edge banks stand in back-to-back pairs on the south edge, and the track buffers and
accumulators are on the east end.

## Targets and measured results

The table below compares the specification's targets with the figures of run SO13: one uninterrupted
`make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record` from a fresh clone with an empty build folder at
commit 32ee38b, 2 h 44 min, which ended **SIGNOFF PASS** with 28 checks passed and every own check passing
(`runs/release_1_2.rst`). SO13 is release 1.2 (section Status). From its tree stage on, its databases are byte
for byte those of the earlier clean builds SO11 (commit 1c6e671) and SO12 (commit 1670a71), and its sign-off
figures are theirs. Each figure names its commit and run (see `runs/runs.rst`).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.111 ns, WNS >= 0 | +26.5 ps (+216.4 at TT, +274.1 at FF) on the extracted route, no ECO swap for setup | 32ee38b SO13 |
| Hold at SS, TT and FF | >= 0 | +12.1 / +8.1 / +3.0 ps, both modes, after seven threshold swaps in the ECO (-1.9 ps at FF before them) | 32ee38b SO13 |
| Slew at SS | at most 320 ps | no pin over | 32ee38b SO13 |
| Throughput, worst-case event | at most 1,080 cycles | 843 cycles per event (bench workload) | 32ee38b SO13 |
| Cells | about 50,000 | 54,922 synthesized at `LABEL_DEPTH` 192; 62,024 placed with buffers, tree, scan and taps | 32ee38b SO13 |
| Outline | 4:1, die at most 21,574 um2 | die 293.76 x 73.44 um (21,574 um2), core 276.48 x 69.12 um, 62.6% used (11,875 um2 of cells and memories) | 32ee38b SO13 |
| Label region | at most 25% of the length | 24.6% of the length; floorplan check passes on the final layout | 32ee38b SO13 |
| Routing | M2 to M7, no marker, no open or short | 0 router markers; lvs and parasitics clean; drc passes beyond the kit's stock classes on the default draw and 31 more, 210 of the 240 windows (87.5% of the die, 99.5% of the placed cells; `runs/drc_coverage.rst`) | 32ee38b SO13, DW1 to DW31 |
| Vt mix | SLVT at most 35% of cells | 9.0% (5,571 of 62,024 cells) | 32ee38b SO13 |
| Label loop | a write readable four cycles after its read | assertion holds in every bench run; every loop stage meets setup | 32ee38b SO13 |
| Clock tree | skew and insertion reported | clk at SS 379.9 ps mean insertion, 119.3 ps skew (the port gate is clocked 50 ps early on purpose); cfg_clk 105.2 ps, 4.0 ps; port skew 34.4 ps | 32ee38b SO13 |
| Static IR drop | at most 3% per rail, 1.5 mW a memory | 0.92% (6.44 mV) on VDD, 0.69% (4.8 mV) on VSS | 32ee38b SO13 |
| Power | reported | 63.2 mW on the workload at TT | 32ee38b SO13 |
| Testbench, coverage and mutants | all runs pass; 90% lines and branches; mutants caught | bench, gatesim on both netlists and coverage pass; 29 of 30 mutants caught (96.7%, 28 of 30 by the main bench alone, which binds at a release), 19 of 20 control mutants; the emit gate's mutant is caught by the idle clock-gate watch (`runs/bench.rst`) | 32ee38b SO13 |
| Scan | 16 chains, shift through each | 16 chains, all shift (860 cycles) | 32ee38b SO13 |
| Views | every view built and checked | `make views` and `make check-views` pass on SO13 (0 misses) | 32ee38b SO13 |
| Build time | one session | synthesis to tree 14.5 min, route 1 h 49 min (25.4 GB peak), ECO 6.2 min, final stage 3.7 min, own checks and signoff run about 30 min: 2 h 44 min in all on 8 threads, other work sharing CPUs 8 to 14 | 32ee38b SO13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, every own check passing; recorded; with the release bars SIGNOFF PASS with 29 checks passed (record included; frozen, antenna, rebuilt, levels and faults not applicable) | 32ee38b SO13 |
| Repeatable build | release aim: a rebuild gives the delivered files | SO15, a third clean build of 32ee38b, wrote SO13's GDS, netlist, DEF, SPEF and views byte for byte and passed sign-off; its databases differ from SO13's in the numbering of cell masters, which the setup repair's last threshold swap takes from memory addresses (`runs/repeatability.rst`, section 6). `SKIP_CRIT_VT_SWAP=1` skips that step: 11 place stages gave one database and 4 tree stages one, but its layout's clean build SO16 failed sign-off on slew (13 pins at SS), so the option is off by default | 32ee38b SO13, SO15; 559657f PL5 to PL7, CT6, SO16; c05723d |

## Status

Release 1.2 is commit 32ee38b and its clean build SO13, which is signed off: its `make signoff` ended SIGNOFF
PASS with every own check passing, and `signoff run signoff/vertex_grouper.toml --release` on its build ended
SIGNOFF PASS with 29 checks passed (record included; frozen, antenna, rebuilt, levels and faults not applicable). The delivered files and their SHA-256 sums are listed in `runs/release_1_2.rst`. Release 1.2
holds the layout of release 1.1 (tag v1.1, commit 1670a71, runs SO11 and SO12), which it supersedes, because
commit 1670a71 built that layout or another one by chance: the tree stage's cell mirroring took an order from
memory addresses and changed from run to run (`runs/repeatability.rst`). Release 1.0 (commit 30b9cf7, run SO7)
was not signed off (16 pins over the slew limit).

A third clean build of commit 32ee38b (SO15, in a later session) passed sign-off and wrote the delivered files
and views byte for byte, so integration can check a rebuild against the sums. Its databases differ from SO13's
in the numbering of cell masters only, which came from the setup repair's last threshold swap. Commit 559657f
skipped that step in every setup repair; its clean build SO16 gave another layout, which failed sign-off with
13 pins over the slew limit at SS (worst 417.6 ps in lane 3's write decoder). The skip is therefore the option
`SKIP_CRIT_VT_SWAP`, off by default (commit c05723d), and the default flow builds release 1.2's layout, which
stands.

Closed: the specification, interface specification and review table; the reference model with its unit tests;
the full RTL at `LABEL_DEPTH` 192, frozen at commit 87e8357 (last RTL change 0282a8e; later changes need a
reason from a report, a review or a failing test, given in the commit and the run record); the testbench with
all ten runs passing on the RTL and on both netlists; coverage and mutants in CI; constraints for modes `func`
and `shift`; scan stitching of 16 chains and their shift simulation; the clock trees; a detailed route with no
marker, lvs and drc clean, on the meshed grid; setup, hold and slew at every corner (the route stage limits
each driver's wire to 50 um and repairs slew, setup and hold again on the final global route, and the ECO
repairs the last hold misses of the extracted route by threshold swaps, `runs/hold_closure.rst`); the
hand-off views and their check; the integration datasheet (`doc/integration.rst`, whose tables of run figures
are generated by `make datasheet`, now SO13's); one uninterrupted `make signoff` from a clean checkout inside
one session; a build that repeats the released layout and delivered files (SO13 and SO15; their databases differ in the numbering of cell masters). `signoff/pending` holds no row.

Open:

- Release 1.2's databases repeat only up to the numbering of cell masters: SO15, a clean build of 32ee38b,
  gave SO13's delivered files byte for byte but databases that differ in 73 to 123 bytes. `SKIP_CRIT_VT_SWAP=1`
  removes the cause, but its layout (run SO16) misses the slew limit on 13 pins at SS, from an `AND3x1` driving
  30 fF of routed wire; the ECO repairs no slew in its default mode. Closing those pins, then two byte-equal
  clean builds with the option, would give a release whose databases repeat too. One build at 8 threads fills
  the machine's memory in its route, so two builds cannot run side by side.
- The global-route estimate misjudges hold on paths that cross from one branch of the clock tree to
  another: the same scan path into a label entry read +26.6 ps on SO8's global route and -3.6 ps extracted
  (probe HD2). The ECO's threshold swaps close such misses of a few picoseconds; a larger one would need hold
  buffers, whose routing in the ECO (`ECO_HOLD_BUFFERS`, off by default) did not finish on this block (run
  SO9).
- Hold buffers sit on the worst setup path's shared trunk: the three on `read_address[49]` serve one endpoint
  behind the read decode's first gate and cost about 14.6 ps of setup at SS (probe HB1,
  `runs/release_1_2.rst`). Delay on the hold endpoint's own branch would recover it; the stock hold repair
  cannot place it there, and no flow change was made.
- The idle clock-gate watch checks windows in which the whole block is idle, not a unit that idles while
  others work, and it runs in an extra bench, which does not count at a release.
- DRC has checked 210 of the die's 240 windows of release 1.2's layout (32 draws); 30 windows, mostly over the
  memories and at the east edge, were never drawn. A new layout needs its own draws.
- Lane cells placed west of the label fence make long crossing nets; no fence was tried on that strip.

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
`ROUTE_ITERATIONS` limits the detailed router's passes, `ECO_REPAIR` chooses the ECO stage's repair (`swaps`, the default, for threshold swaps with no routing, or `full`), `ECO_HOLD_SWAPS` (1 by default) its hold repair by threshold swaps, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make picture` draws the routed layout, and `make datasheet RUN=name COMMIT=hash` writes the datasheet's tables of run figures from the build. `make views` writes the hand-off views into `build/vertex_grouper/views/` and `make check-views` holds them to
the layout. Every stage writes under `build/`, is redone when the content of its inputs changes, and adds its
wall time to `build/vertex_grouper/stage_times.txt`. A build repeats byte for byte at the same `NUM_THREADS`:
the cell mirroring of the place and tree stages runs in a one-thread session of its own, and the GDS and SPEF
files carry no time of writing (the SPEF date is `SOURCE_DATE_EPOCH`, 0 when unset).
`flow/scripts/drc_windows.py` lists the DRC windows that sign-off runs drew (`runs/drc_windows.txt`).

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
