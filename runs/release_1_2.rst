.. ============================================================================
.. release_1_2.rst: clean build SO13 and release 1.2
.. ============================================================================

=================================================
Run Record: Clean Build SO13 and Release 1.2
=================================================

1 Release 1.2
=============

Release 1.2 is commit 32ee38b and its clean build, run SO13. It holds the layout of release 1.1 (runs SO11 and
SO12), which it supersedes: commit 1670a71 of release 1.1 built that layout or another one by chance, because
the tree stage's mirroring changed from run to run (``repeatability.rst``). Commit 32ee38b mirrors in a
session of its own, writes GDS and SPEF files without the time of writing, and adds the idle clock-gate watch
to the bench (``bench.rst``, run B2). The RTL, the constraints and the specification's limits are unchanged.

2 Run SO13
==========

SO13 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone
with an empty build folder at commit 32ee38b, nothing changed in the clone while it ran, started at 07:21 UTC
and ended at 10:05 (2 h 44 min). Probes CT5 and DW6 to DW25 and a CI run shared the machine on CPUs 8 to 14.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (8 threads, CPUs 0 to 7)
     - Wall time, peak memory
   * - synthesis, floorplan, global placement, placement, tree
     - 48, 31, 123, 151 and 519 s (14.5 min)
   * - route
     - 6,549 s (1 h 49 min), 25.4 GB
   * - ECO
     - 370 s
   * - final stage
     - 219 s
   * - own checks and signoff run
     - about 30 min

The place stage mirrored 22,781 cells and the tree stage 25,074, each in its own one-thread session. From the
tree stage on, every database is byte for byte SO11's and SO12's: tree, global route, route, ECO and final
databases, final netlist and DEF. The route ran the same markers (27,860, 6,488, 6,411, 268, 1, 1, 0), and the
ECO made the same seven hold swaps (hold at FF -1.9 to +3.0 ps). Its GDS is the file on which runs DW1 to DW25
drew their windows (``drc_coverage.rst``), and its SPEF files are probe CT4's.

Every own check passed: the clock report (``clock_tree.txt``, unchanged), the scan shift simulation (16
chains in 860 cycles), the four-state simulation (control outputs known from 62 ns) and the floorplan check
(every target met). ``make`` returned 0.

Sign-off: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), recorded; ``signoff.csv`` is unchanged by the record. Its figures are SO11's, but for the mutants,
which the new extra bench raises:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off, SO13)
     - Value
   * - Setup at SS / TT / FF (func)
     - +26.5 / +216.4 / +274.1 ps
   * - Hold at SS / TT / FF, both modes
     - +12.1 / +8.1 / +3.0 ps
   * - Placed cells, cell area, utilization
     - 62,024; 8,838.9 um2; 62.6%
   * - Wire, vias, router markers
     - 470,516 um; 811,898; 0
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 379.9 ps, 119.3 ps; 34.4 ps
   * - IR drop VDD, power at TT
     - 0.92% (6.44 mV), 63.2 mW
   * - Mutants, all and control
     - 29 of 30 (96.7%) and 19 of 20; 28 of 30 by the design's own bench

3 Views and the Release Run
===========================

In SO13's build folder at commit 32ee38b, once SO13 had ended: ``make views check-views`` (8 threads, CPUs 0 to
7) wrote every view, one corner a session, and their check passed with no miss; ``make datasheet RUN=SO13
COMMIT=32ee38b`` wrote the datasheet's tables, whose figures are SO11's (only the run and commit in their titles
changed); and ``make picture`` drew ``routed_layout.png``, byte for byte SO11's picture. ``signoff run
signoff/vertex_grouper.toml -j 7 --release`` into a folder of its own (CPUs 8 to 14, beside the views) ended
**SIGNOFF PASS** with 29 checks passed (record included; frozen, antenna, rebuilt, levels and faults not
applicable). At the release bars the mutants count by the design's own bench alone: 28 of 30 (93.3%), above
the bar of 26, with the emit gate's mutant (survivor 10) listed again beside survivors 29 and 92, because the
idle gate watch runs in an extra bench.

4 Delivered Files
=================

Integration can tell a rebuild from the delivered views by the SHA-256 of each file, given in the following
table. The views are written by ``make views`` from SO13's final database into ``build/vertex_grouper/views/``;
the databases lie under ``build/vertex_grouper/``. Both SPEF files hold the one extraction, so their sums are
equal. The abstract, the four Liberty files, the netlist and the databases are byte for byte SO11's; SO11's GDS
and SPEF files differ from these by their dates only.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Content
     - SHA-256
   * - ``final/final.odb``
     - final database
     - ``a83d2e4b99ba3924a14005168e9d2cb28ed5bf4a70a5ffb46a0ea30a2a89ca6f``
   * - ``vertex_grouper.gds``
     - GDS (a copy of final/final.gds)
     - ``cabce435b4799a0af2e45919563f85617c41dc1c30f19f143dc19febcbda07a6``
   * - ``vertex_grouper.lef``
     - abstract
     - ``4643afa89af11db76465dd89673251c8ac6f2a46e5cb819599c76ccc55639157``
   * - ``vertex_grouper_ss.lib``
     - Liberty, SS
     - ``4ce2c7ca3e7eac461316317e16d97d497c9eb8934838f2a30e41a6e4f2603c0a``
   * - ``vertex_grouper_ss_min.lib``
     - Liberty, SS, hold
     - ``745b00450a83a9ef74740e6ddb5671aa3f35ea021b85a5f96f2029b9209383bb``
   * - ``vertex_grouper_ff.lib``
     - Liberty, FF
     - ``b9c3d86eea0c6c993bfa6f8a8110620e741cb3c251e2ed264b0dba2d60e241c2``
   * - ``vertex_grouper_ff_min.lib``
     - Liberty, FF, hold
     - ``8c8a6ba53488eb49ba6ba282d9de7a0ecb124840de4ee244693d2a4b05abf0c6``
   * - ``vertex_grouper.v``
     - scan netlist (a copy of final/final.v)
     - ``88e2e32d5fb463d0f683d2c75061153dbbc309d2767572148a8ad9c1253c7eff``
   * - ``vertex_grouper_ss.spef``
     - SPEF, SS
     - ``00c59bc235a08b202875d9e06405dada9f846bf191d4de0d1d11f1db08f0e856``
   * - ``vertex_grouper_ff.spef``
     - SPEF, FF
     - ``00c59bc235a08b202875d9e06405dada9f846bf191d4de0d1d11f1db08f0e856``
   * - ``cts/cts.odb``
     - tree database
     - ``913668876762eb2ce43ed08b27f878e67743db319bd45d2c04adb289593ed93b``
   * - ``route/route.odb``
     - routed database
     - ``7ebcd23186ec5cc9332e7abcc40984c08326c96267b254c29e8b1c72c474ff9f``
   * - ``eco/eco.odb``
     - ECO database
     - ``ed8a19511a9b5512944aa810cb31fef6b22d895ef92efaaef035c25252dbf6ac``

5 Hold Buffers on the Worst Setup Path, Probe HB1
=================================================

SO11's worst setup path at SS (+26.5 ps, ``group/u_label_file/read_address[49]`` to lane 3's
``compare_first_label[6]``) passes three hold buffers, ``hold22599``, ``hold21823`` and ``hold19082``
(75.5 ps at SS), between the register's QN pin and the inverter that starts the read decode. Probe HB1 read
SO11's databases at both corners (final database with its extraction, 2 threads): the buffers serve one
endpoint, lane 3's ``compare_first_address[1]``, which the inverter loads directly. Every other load behind
them has at least 80.6 ps of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``compare_first_address[1]`` (HB1)
     - Hold FF (ps)
     - Hold SS (ps)
     - Setup SS, worst (ps)
   * - buffers present (SO11)
     - +21.9
     - +44.6
     - +26.5
   * - buffers removed, timed again
     - -5.0
     - -4.1
     - +41.1
   * - two BUFx2 on the endpoint's own branch instead (estimate)
     - +13.5
     - +35.6
     - +41.1

The tree stage's hold repair added ``hold19082`` on the placement estimate, and the route stage's first and
last hold repairs the other two on the global route; the ECO added none. The repair walks the worst hold
path from the launch register and buffers the first driver whose failing loads have setup slack to spare:
that is QN, whose only failing load is the inverter, so each repair stacked one buffer at QN. Its check on
setup used the estimates, which read this path at +116.6 ps (placement) and +93.8 ps (global route)
against +26.5 ps extracted, and its design-wide undo looks at the worst setup slack with the test inputs
free, which the scan enable paths hold near -2 ns, so no read path buffer can move it.

The hold is tight because of the label port gate's clock advance: the port gate's clock was moved 67.7 ps
earlier at SS on the placement estimate (17.7 ps beyond ``PORT_GATE_ADVANCE_PS`` = 50), so the read
address launches early against the lanes' capture. Reducing the advance costs setup on every read path one
for one, and a lower hold margin would still leave the endpoint failing on the route.

What would recover the margin is delay on the failing endpoint's own branch: about +14.6 ps of setup at SS
(26.5 to 41.1 ps), where the next path, ``read_address[26]`` to lane 1's ``compare_second_label[3]``, which
passes no hold buffer, takes over. The same would take scan delay off shared trunks, such as the five hold
buffers on ``read_address[18]`` (97.5 ps on a path at +56.2 ps) that serve a label entry's scan input. The
flow has no such repair: it needs a procedure run after each of the three hold repairs and a whole run to
judge it, and ``-setup_margin`` on the stock repair would apply to every hold fix. Neither is small, so the
flow is unchanged for this release, and the item stays open in the README.

Not checked: the timings without the buffers and with buffers moved are estimates on edited nets whose wire
was set by hand; the route stage's figures come from a new global route, good to about 5 ps.

6 Further Clean Builds, Runs SO14 and SO15
==========================================

SO14 is ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone checked out at
commit 32ee38b, with an empty build folder, started at 10:38 UTC after SO13's views and release run. It was
stopped at 11:14 with a signal, 20 minutes into its route stage, because one build takes 2 h 44 min and the
session's work had to land first; a build at 8 threads fills the machine's memory in its route, so SO13 and
SO14 could not run side by side. Every output that it wrote is byte for byte SO13's:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Output (SO14 against SO13)
     - SHA-256 (first 12 digits)
     - Result
   * - synthesis netlist
     - ``810e693ad0d4``
     - equal
   * - floorplan, global placement
     - ``cb4887685e0c``, ``b9ae2f902398``
     - equal
   * - placement (22,781 cells mirrored), scan
     - ``c8f814c9074e``, ``4b050c369e50``
     - equal
   * - tree (25,074 cells mirrored)
     - ``913668876762``
     - equal
   * - global route
     - ``b90a925e6067``
     - equal

SO15 is the same command from another fresh clone at commit 32ee38b with an empty build folder, in a later
session: uninterrupted, 11:36 to 14:27 UTC (2 h 51 min; route 6,640 s at 25.2 GB), CPUs 0 to 7, with probes
and the build of run SO16 on CPUs 8 to 14. Every own check passed (clock report unchanged, scan shift 16 chains
in 860 cycles, four-state from 62 ns), ``make`` returned 0, and sign-off ended **SIGNOFF PASS** with 28 checks
passed, recorded, with every figure of section 2 (``signoff.csv`` unchanged).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Output (SO15 against SO13)
     - SHA-256 (first 12 digits)
     - Result
   * - synthesis netlist, floorplan, global placement
     - ``810e693ad0d4``, ``cb4887685e0c``, ``b9ae2f902398``
     - equal
   * - placement, scan, tree, global route, route, ECO and final databases
     - ``34ac3cdd0162`` ... ``ad58e8b69b6f``
     - differ, in 73 to 123 bytes each (same sizes)
   * - final netlist, DEF, GDS, SPEF
     - ``88e2e32d5fb4``, ``e0da72c9a886``, ``cabce435b479``, ``00c59bc235a0``
     - equal
   * - views (``make views check-views`` on SO15's build, 8 threads on CPUs 0 to 7): GDS, LEF, the four
       Liberty files, netlist, both SPEF files, both mode constraints
     - as in section 4
     - equal; the view check passed with no miss

A DEF written from SO15's placement and routed databases equals the one written from SO13's, and the route
made the same markers (27,860, 6,488, 6,411, 268, 1, 1, 0), so the layout is SO13's. The databases differ
only in the numbers that they give to the cell masters in use, which the place stage's setup repair assigns
in an order that follows memory addresses (``repeatability.rst``, section 6). Release 1.2's delivered files
therefore repeat byte for byte, views included, but its databases repeat only up to that numbering. Commit 559657f removed
the cause and changed the layout with it; its clean build SO16 failed sign-off on slew, and the fix is now the
option ``SKIP_CRIT_VT_SWAP``, off by default (``repeatability.rst``, section 6).

7 Not Checked
=============

The views have not been used in a chip-level run. Release 1.2 was built to the end from a clean checkout twice
(SO13 and SO15) and a third time up to its global route (SO14). SO13 and SO15 wrote the same GDS, netlist, DEF
and SPEF, but not the same databases (section 6).
