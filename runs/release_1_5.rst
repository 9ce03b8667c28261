.. ============================================================================
.. release_1_5.rst: functional ECO for the padding code, release 1.5
.. ============================================================================

=============================================================
Run Record: Functional ECO for the Padding Code, Release 1.5
=============================================================

1 The Change
============

Positions of an event's last association word at or beyond track_count now carry the padding code 7'h7E. A
track without a vertex keeps 7'h7F, and a track in a vertex keeps its vertex number (interface specification,
section 4.5; specification, section 21; review finding DR-16). Release 1.4's abstract is placed in the chip,
so the change is a functional ECO on release 1.4's final database: ports, pins, outline, the place of every
cell and the clock tree stay as they were, and only the nets whose pins change are routed again.

Run B3 took the specification, model and bench first (commit b79fb3b). Every association word of every bench
run is now checked against section 4.5, and the framing run plays a padding case: one to seven empty
positions beside tracks without a vertex, padding in both tracks of a beat, whole last words and
``LABEL_DEPTH`` tracks. ``signoff run ... --only bench`` on release 1.4's RTL failed 9 of the 10 runs, for
example in framing::

  BENCH ERROR at 7133.175 ns: event 0 association word 2: position 18, at or beyond track_count 18, has code 7f, expected padding 7e
  BENCH FAIL: 132 errors in test=framing

With the RTL change of commit f546e7e (``PADDING = 7'h7E`` in ``rtl/result_formatter.sv``) design, bench (all
ten runs) and coverage passed (lines 100%, branches 99.8%), and the model's 195 unit tests passed (14 of them
fail on the old coding). The workload, ``dr_behind`` and ``limits_dense`` cases hold only events of a
multiple of 8 tracks and did not change. The 256-track event of the padding case is cut to ``LABEL_DEPTH``
(192) tracks with the track-overflow flag, since the bench cannot build another depth; whole 256-track
association words are covered by the model's unit tests alone.

2 The Flow
==========

``rtl/`` holds the function after the change, and ``eco/padding_code.patch`` the change itself. The base
synthesis reverses the patch on a copy of the file under ``build/``, so the stages of release 1.4 build its
layout from its RTL; their scripts and settings are unchanged (the ECO stage's net and wire procedures moved
to ``route_edit.tcl``, and on SO21's route that stage wrote its database byte for byte as before). The
functional ECO is the make stage ``build/vertex_grouper/function_eco``, which saves its database after each
step:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - What it does
   * - ``resynth``
     - synthesis of ``rtl/`` by the same script, sign-off's ``files.synth``
   * - ``eco_compare.py``
     - modules whose text differs between the two syntheses are compared in Yosys with each register cut
       into its state and its next state, matched by name, and each next state and module output proved equal
       or different by SAT; a timeout or a register on one side only stops the stage
   * - ``eco_netlist.py``, ``eco_plan.py``
     - both flat netlists are simulated on the same random values of their cut points (ports, registers by
       name, memory outputs). From each changed register's data pin the new fan-in is walked back until a net
       whose values a base net carries; each such base net is proved equal over its support (20 inputs at
       most, else checked on 262,144 more patterns), and every other gate is copied. Base gates left with no
       load are dead
   * - ``function_eco.tcl``
     - removes the dead gates, adds the new cells and nets, moves the data pins, places each new cell at the
       mean place of its base neighbours with every base cell locked (fill within 2 um and one row taken out
       and put back after), and closes the incremental global route of the nets whose pins changed
   * - ``function_eco_route.py``
     - detailed route of those nets alone, in passes. Every other wire is held as special shapes and detached
       from its net while the router runs, so it neither reroutes nor drops it, and pin access is computed
       again for every cell. After each pass the router's checker runs over the touched nets' area with every
       net plain; a new marker's nets of the ECO are routed again in the next pass, and its other nets are
       held from then on as plain nets with a copy of their wire whose first path is FIXED, which the router
       checks against but does not rip up
   * - ``extract.tcl``, ``eco.tcl``, ``final.tcl``
     - the flow's own extraction, timing ECO (threshold swaps only where a margin needs them) and final stage,
       in folders of the stage

3 Trials FE1 to FE15
====================

The trials ran on copies of SO21's final database (release 1.4) with the base and new syntheses of commit
f546e7e, and each decided a step of the stage:

- FE1: the patch routed by a plain ``detailed_route`` on the whole block. It went over the whole die and had
  not ended after 57 minutes on 4 threads, at 23 GB; it was stopped. The sign-off tool's notes on ECOs say
  that the router also moves the wires of untouched neighbours and clock trunks.
- FE2: every other net held as special shapes. The router stopped at once on their guides (DRT-0218), and,
  with the guides held aside, ended its route but then failed in ``dbITerm::setAccessPoint`` while writing
  access points: the new cells had none beside the old cells' stored ones (the same failure is described in
  public flow scripts). Pin access is now cleared for every cell before a route.
- FE3: the route passed, but sign-off's frozen check counted 62,489 nets rerouted: the router had dropped the
  wires of the special nets. The held wires are now detached from their nets for the route and attached again
  after, and the route fails on any signal net left without a wire.
- FE4: the stage of commit 7b46ab0 (one route pass), its patch step on 4 threads and the rest on 8, then ``signoff run`` on its files (``-j 6``,
  CPUs 8 to 14): 27 checks passed, among them equiv, rtl, frozen (7 items), goals, gatesim on both netlists,
  bench, coverage and mutants; routing failed on 21 corner-spacing markers on M2, M3 and M4 between new wires
  and held ones, and the DRC draw on 5 of them (M2.S.6, M3.S.6); record failed, as the trial has no row. The
  router keeps spacing to special shapes but not the corner rule.
- FE6, FE8 and FE10: the wires within 2 um of the touched nets' guides (3,716 nets), within 1 um of their
  first wires (2,861) or within 0.5 um of the wires of the nets routed again (1,590) left to the router as
  plain nets. Its first iteration took 6 to 12 minutes and more, and it set out to rework markers that the
  base already had (114 in the area); all three were stopped. FE7, a second route in the same session as the
  first, left the touched nets without wires, so each route now runs in a session of its own.
- FE9: the router's own checker (``drt::check_drc``) after each pass, over the touched nets' area with every
  net plain; each marker that the base did not have sends its nets of the ECO into the next pass, and its
  other nets stay plain from then on. The new markers fell from 23 to 9, 4 and 1 in passes 1 to 4, each pass
  about 8 minutes and each check about 3 (commit c5fcb47, at most 8 passes).
- FE5 and FE11: ``make final`` in a checkout of ebd0f0b on a copy of SO21's build redid the base ECO and
  final stages (their scripts' stamp had changed) and wrote SO21's ECO and final databases, GDS, netlist and
  SPEF byte for byte. FE11 is ``make signoff NUM_THREADS=8 CPU_SET=8-14`` in the same checkout at c5fcb47,
  from 11:52 UTC: the functional ECO stage, whose route took six passes (new markers 23, 9, 4, 1, 1 and 0;
  14, 9, 3, 1 and 1 nets routed again in passes 2 to 6, with 21 to 29 nets left to the router beside them),
  then the flow's ECO (no swap) and final stage. Its make was stopped once the final stage had started, to run
  the own checks (``make -k clock-report scan-sim four-state final-check``) and the sign-off run (``signoff
  run signoff/vertex_grouper.toml -j 8 --record``) side by side on CPUs 8 to 14 and 0 to 7; the final stage
  ran to its end. Its sign-off failed the goal nets_rerouted (section 5).
- Probes on FE11's first pass found the cause: ``drt::check_drc`` over the area, run with the other nets held
  as special shapes as in the route, saw 2 of the 23 new markers and none of the 21 corner-spacing ones;
  with the nets near the new wires held as plain nets with a FIXED copy of their wire it saw 136 of the 137
  markers that it sees with every net plain (the 23 and the base's 114). Two fixes were tried and stopped:
  an obstruction over each marker's box (the router could not clear 9 violations in pass 2, among them
  shorts with an obstruction at a pin) and FIXED copies of every net that reaches the touched area (its first
  two iterations took 12 minutes each at 187 to 243 violations, among them the base's own markers, which it
  cannot mend).
- FE12: the route script of commit 7b95280, which holds each new marker's other nets as FIXED copies from the
  next pass on, run by hand on FE11's first pass (its database and markers; the script's first pass is
  FE11's), 8 threads on CPUs 8 to 14, from 15:48 UTC: passes 2 to 4 held 20, 24 and 27 nets fixed, routed 14,
  7 and 1 nets again, and left 7, 3 and 0 new markers; the router changed no fixed copy. Against release
  1.4's final database the last pass changed the wires of 52 base nets and added 22 nets, all touched ones,
  beside the 21 removed: 95. A copy of one net's wire, changed by one M3 segment, was reported as changed,
  and the unchanged copy as unchanged.
- FE13: ``make signoff NUM_THREADS=8 CPU_SET=8-14 SIGNOFF_ARGS=--record`` in FE5's checkout and build at
  7b95280, from 16:21 UTC; the checkout was fast-forwarded to a4b7ecd (the pending file only) while its route
  ran. The functional ECO stage ran again, since its route script had changed: patch database and first pass
  byte for byte FE11's, new markers 23, 7, 3 and 0 in passes 1 to 4, as in FE12, and the same layout as
  FE12's; then the flow's ECO (no swap), final stage, own checks and sign-off, which passed (section 5).
- FE14 and FE15: ``make final`` with the route script of commit 727f3ff, which destroys a pass's wires in name
  order, in FE13's build (CPUs 8 to 14) and in SO24's (CPUs 0 to 7) side by side, 18:51 to 19:36 UTC. Every
  database of the stage came out equal between the two (pass 2 ``e05e4564102e``, route ``5243bb54a4c8``,
  final ``a7439b8a8dd3``), and the final GDS, netlist, DEF and SPEF equal to FE13's and SO24's. In FE14's
  checkout ``make views check-views`` passed with no miss, and every view is FE13's byte for byte.

4 The Patch
===========

``eco_compare.py`` found 267 of the 268 modules' text unchanged and proved, of the result formatter's 219
outputs (7 ports and 212 registers), six next states different and every other equal:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Next state
   * - ``gather[28]``, ``gather[35]``
     - bit 0 of code_even and code_odd of the word's first three beats
   * - ``skid_data[42]``, ``skid_data[49]``, ``result_data[42]``, ``result_data[49]``
     - bit 0 of code_even and code_odd of the word's last beat

The plan (``eco_plan.log``, FE4) uses 32 base nets, each proved equal to the new netlist's net over its support (1
to 15 inputs), and copies 22 gates of the new synthesis: INVx1 (2), NAND2x1 (3), NOR2x1, AND3x1 (2), OR3x1,
AO21x1 (3), OAI21x1, AOI21x1, AOI211x1 (3), AOI221x1 (2), AO221x1, OA21x2 and OA211x2. The 21 base gates of
the old next states became dead and were removed with their 21 output nets. ``flow/tests/eco_compare.sh``
runs the compare on a two-register netlist in CI; it failed while the compare's miter ignored X in gold, when
every register read as unchanged.

The layout change, from ``patch.rpt`` and sign-off's frozen figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - FE4
     - FE11
     - FE13
   * - cells added
     - 22
     - 22
     - 22
   * - cells removed (dead gates)
     - 21
     - 21
     - 21
   * - cells resized (threshold swaps)
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted (74 routed again, 21 removed)
     - 95
     - 116 (21 beside the checker markers rerouted by the router)
     - 95
   * - fill and decap cells taken out, put back
     - 456, 494
     - 456, 494
     - 456, 494
   * - largest move of a new cell from its target
     - 1.135 um
     - 1.135 um
     - 1.135 um
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0 (after six passes)
     - 0, 0 (after four passes)

.. image:: eco_area.png
   :alt: The ECO's area in the result formatter, with the rerouted nets highlighted

The picture (``make eco-picture`` on FE13, scaled down) shows M1 to M7 over the 22 new cells' box and four
microns round it, near the south edge, with the rerouted nets highlighted.

In FE4, FE11 and FE13 the timing ECO that follows made no swap: setup at SS stayed +21.1 ps and hold at FF
+6.1 ps, release 1.4's margins. The slack at the six data pins (``make eco-paths`` on FE13's build: release
1.4's final database and FE13's, each with its own SPEF; ps; FE11's figures differed by 0.7 ps at most):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Data pin
     - Setup SS, 1.4
     - Setup SS, 1.5
     - Hold SS, 1.4
     - Hold SS, 1.5
     - Hold FF, 1.4
     - Hold FF, 1.5
   * - ``gather[28]``
     - +491.5
     - +467.7
     - +95.3
     - +119.7
     - +44.2
     - +56.9
   * - ``gather[35]``
     - +501.0
     - +512.9
     - +96.7
     - +98.8
     - +45.0
     - +44.7
   * - ``result_data[42]``
     - +92.1
     - +70.1
     - +80.4
     - +107.9
     - +36.9
     - +51.6
   * - ``result_data[49]``
     - +125.4
     - +112.8
     - +87.8
     - +84.5
     - +41.0
     - +39.9
   * - ``skid_data[42]``
     - +464.4
     - +408.7
     - +83.7
     - +84.6
     - +38.7
     - +38.8
   * - ``skid_data[49]``
     - +462.6
     - +415.7
     - +91.4
     - +81.9
     - +43.6
     - +37.4

The worst setup path of the patch ends at ``result_data[42]``, 22.0 ps slower than before and 49 ps above the
block's worst.

5 Sign-Off
==========

FE11 (route script of c5fcb47): its own checks passed (the floorplan check once its synthesis path was fixed
in commit 917ea8f), and ``signoff run signoff/vertex_grouper.toml -j 8 --record`` ended **SIGNOFF FAIL** with
28 checks passed and one failed, the goal nets_rerouted at 116 of at most 95: passes 2 to 6 of its route had
left the nets beside each new checker marker to the router (21 to 29 nets a pass), and it rerouted 21 of
them. The goal was set from the plan before the run and was kept.

FE13 (route script of 7b95280, section 3): ``make signoff`` ran the own checks on its final database, 17:09 to
17:13 UTC: the clock report was written (``clock_tree.txt``), the scan shift simulation passed through 16
chains in 860 cycles, the four-state simulation passed (control outputs known from 62 ns), and the floorplan
check met every target (SLVT 5,249 of 62,359 cells, 8.4%). Its sign-off run (``signoff run
signoff/vertex_grouper.toml -j 8 --record`` on CPUs 8 to 14, 17:13 to 17:40 UTC) ended **SIGNOFF PASS**:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 28 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    6 of 6 items passed, 47 s
  PASS  grid         7 of 7 items passed, 53 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  crossings    6 of 6 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 126 s
  PASS  electrical   13 of 13 items passed, 127 s
  PASS  slack        36 of 36 items passed, 132 s
  PASS  corners      11 of 11 items passed, 142 s
  PASS  frozen       7 of 7 items passed, 154 s
  PASS  lvs          7 of 7 items passed, 212 s
  PASS  constrained  19 of 19 items passed, 876 s
  PASS  clocks       16 of 16 items passed, 876 s
  PASS  sdc          21 of 21 items passed, 876 s
  PASS  exceptions   3 of 3 items passed, 876 s
  PASS  power        4 of 4 items passed, 976 s
  PASS  routing      6 of 6 items passed, 1317 s
  PASS  ir           2 of 2 items passed, 1348 s
  PASS  coverage     5 of 5 items passed, 1356 s
  PASS  bench        14 of 14 items passed, 1382 s
  PASS  macros       15 of 15 items passed, 1385 s
  PASS  gatesim      20 of 20 items passed, 1393 s
  PASS  rtl          7 of 7 items passed, 1406 s
  PASS  drc          3 of 3 items passed, 1411 s
  PASS  mutants      2 of 2 items passed, 1643 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vertex_grouper: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final netlist is proved equal to the new synthesis (equiv) and matches ``rtl/`` (rtl); the bench passes on
the RTL and on both netlists (gatesim); coverage is 100% of lines and 99.8% of branches; mutants pass with
96.7% of 30 and 95% of 20 control mutants (survivors 29 and 92, as at release 1.4; control mutant 98, bit 9 of
the sequencer's start count stuck at 0, which FE11's run listed as surviving, is marked equivalent by
sign-off in this run, and ``flow/tests/mutant_cone.sh`` shows that the bit reaches no port,
``runs/bench.rst`` section 5). Frozen keeps ports, pins, pin order, outline, placement and clock tree against
release 1.4's final database, and the goals hold: cells moved 0, cells added 22, nets rerouted 95. Setup is
+21.1 ps at SS and hold +6.1 ps at FF (+6.9 ps at SS, +8.1 ps at TT), release 1.4's margins; routing has 0
markers, LVS and the default DRC draw pass, and the IR drop is 0.92%. ``runs/signoff.csv`` was written again
with the same 18 figures.

SO24, the clean build (section 7), ran the same own checks on its final database (clock report, scan shift
16 chains in 860 cycles, four-state, floorplan check: every one passed) and its sign-off run (``-j 8
--record`` on CPUs 0 to 7, 17:56 to 18:22 UTC) ended **SIGNOFF PASS** with the same 29 checks; every figure
of its report equals FE13's but the RTL simulation's time, and ``make`` returned 0.

FE15, in SO24's build with the route script of 727f3ff (section 3), then ran ``make signoff NUM_THREADS=8
CPU_SET=0-7 SIGNOFF_ARGS=--record`` at that commit, 19:36 to 20:08 UTC: nothing was built again, the own
checks passed as in SO24, and the sign-off run ended **SIGNOFF PASS** with the same 29 checks and the same
figures (but the RTL simulation's time); ``make`` returned 0.

The release bars ran on FE13's build after its views (section 7): ``signoff run signoff/vertex_grouper.toml
--release -j 7`` on CPUs 8 to 14, 17:51 to 18:15 UTC, ended **SIGNOFF PASS** with 30 checks passed, the
record among them (its 20 figures equal to ``runs/signoff.csv``).

6 DRC Windows
=============

The new cells lie in windows c20r1, c21r0, c21r1, c22r0, c22r1 and c22r3, and the rerouted wires reach 16
windows in all: c20r0 to c20r2, c21r0 to c21r2, c22r0 to c22r6, c23r1, c24r0 and c24r1 (``make eco-windows``
on FE11 and on FE13, the same list). The draw of a seed is the same on every GDS of this die (the lists of
releases 1.2 to 1.5 agree seed by seed), so the seeds were chosen from those lists: the default draw reaches
c21r1, c22r1 and c24r1, and seeds 7, 35, 1, 2, 13 and 14 the others but c23r1, which no draw on this die has
reached. Runs DW94 to DW99 are ``signoff run ... --only drc --seed N -j 3`` (``-j 4`` on CPUs 11 to 14) in
FE13's checkout on its GDS, which is SO24's byte for byte, 18:20 to 18:48 UTC (DW88 to DW93 ran the same
seeds on FE11's GDS, and passed):

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Draw
     - Result, and the ECO windows that it reached
   * - FE13, SO24
     - default
     - drc pass, 0 violations; c21r1, c22r1, c24r1
   * - DW94
     - seed 7
     - drc pass, 0 violations; c21r0, c21r2, c22r2, c22r4
   * - DW95
     - seed 35
     - drc pass, 0 violations; c20r1, c20r2, c22r3, c22r6
   * - DW96
     - seed 1
     - drc pass, 0 violations; c21r0, c22r0, c22r1
   * - DW97
     - seed 2
     - drc pass, 0 violations; c20r1, c24r0
   * - DW98
     - seed 14
     - drc pass, 0 violations; c21r0, c22r1, c22r5
   * - DW99
     - seed 13
     - drc pass, 0 violations; c20r0, c20r2, c21r2, c22r1, c22r4

Each draw passed: no marker outside the rule classes that stock blocks also break (33,773 to 39,910 a draw,
not judged). Together they reached 15 of the 16 windows and 165 of the die's 240 (68.8%,
``drc_windows_1_5.txt``, ``flow/scripts/drc_windows.py`` on the seven folders). Window c23r1 lies over a
memory macro, with no cell in it, and was not drawn.

Since sign-off's draw cannot be asked for a window, the project's own check ``make eco-drc-clips``
(``flow/scripts/drc_clip.py``) runs the flow's KLayout deck on clips of release 1.4's GDS and of the ECO'd GDS
around each of the 16 windows (with 1.5 um of border) and compares the markers that touch each window. Run
DC1 is that check on FE13's GDS (CPUs 13 and 14, 17:10 to 17:31 UTC). In c23r1 the clips hold M4 to M9 only
(M6: 142 shapes against 141) and the deck marks nothing in either. Over all 16 windows it found one new
marker spot on a routing layer, in c20r1: M4.S.5 (parallel run of two M4 wires on adjacent tracks under
44 nm) at (203.713, 12.072) to (203.714, 12.096), where a rerouted M4 wire ends beside its neighbour; a
marker of the same rule at (203.17, 8.0) is gone. Release 1.4's clips of the same windows carry 62 M4.S.5
markers, and sign-off's draws (DW95, DW97 reach c20r1) count the rule with the stock ones. The check
therefore fails, and the miss is listed. On the cell layers it found one new M1.S.2 marker in c21r1, where
base cell ``_1472_`` (OR3x1) now abuts the refilled ``ECO_FILL_40_3797`` (DECAPx4); such markers are listed
and not judged by the check. The check was seen to fail on a bad input: with a 10 nm M2 square added at
c23r1's centre in the ECO'd clip it reported M2.A.1 and two M2.W.1 markers and failed (on FE11's GDS). On FE11's GDS the check found no new routing-layer marker.

7 Clean Builds, and the Delivered Files
======================================

SO23 is ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` in a fresh clone of commit 7b46ab0
with an empty build folder, started at 08:45 UTC. Its clone was fast-forwarded to c5fcb47 at about 11:41, while
its route ran; that changes the functional ECO stage's route script alone, and the Makefile that make had read
at the start has the same recipes for every stage that SO23 runs. Its base, release 1.4, came out byte for byte
as recorded (``release_1_4.rst``, section 5), which is the second full clean build that release 1.4 lacked:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Output of SO23
     - SHA-256 (first 12 digits)
     - Equal to
   * - base synthesis netlist (from the reversed patch), floorplan, global placement, placement, tree, route
     - byte for byte
     - SO21
   * - ECO database
     - ``8539ac0e5246``
     - SO21
   * - final database, netlist, DEF, GDS, SPEF
     - ``1ad2782a6011``, ``cceff1b487e5``, ``7a05f05bdcf8``, ``2cb57e525c86``, ``09a1dbaa8ffe``
     - SO21

The route took 9,978 s at 25.1 GB (8,661 s in SO21) beside the trials on CPUs 8 to 14, the base ECO 1,085 s
and the final stage 346 s. FE5, in a copy of SO21's build, also wrote SO21's ECO and final files byte for
byte, with the ECO stage's procedures moved to ``route_edit.tcl``.

SO24 is ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` in a fresh clone of commit 33a5ba8
with an empty build folder, started at 14:41 UTC. Its clone was fast-forwarded to 7b95280 and then a4b7ecd
while its base route ran (the route script of the functional ECO stage, the pending file, a flow test and two
make targets that SO24 does not run). Its base came out byte for byte as recorded once more: synthesis
netlist, floorplan, global placement, placement, tree and route databases equal to SO23's, the ECO database
``8539ac0e5246...``, and the final database, GDS, netlist, DEF and SPEF equal to SO21's (third full clean
build of release 1.4). Its functional ECO stage then wrote FE13's patch database and first pass byte for
byte, the same markers in every pass, and the same final GDS, netlist, DEF and SPEF as FE13 byte for byte;
only the databases of passes 2 to 4, and so the ECO and final databases, differ in their bytes, while every
wire and cell is FE13's (compared net by net and cell by cell in OpenDB). The route step destroyed the wires
of a pass's nets in the order of a Python set of names, which changes with the interpreter's hash seed, and
the order of the wires in the database follows it; commit 727f3ff destroys them in name order, and FE14 and
FE15 then wrote every database of the stage byte for byte alike (section 3).

FE13's final files (``build/vertex_grouper/function_eco/final/``): final database ``dac9a89fa79e...`` (SO24:
``5fe02b448018...``), GDS ``3390ad06e542...``, netlist ``2ae91bacc61f...`` (FE11's), DEF ``e02abc241359...``,
SPEF ``551aecdc369d...``. In FE13's checkout, ``make views check-views NUM_THREADS=7 CPU_SET=8-14`` (17:47
to 17:51 UTC) wrote every view, one corner a session, and the check passed with no miss. The delivered views
of release 1.5, against release 1.4's (run SO21's views):

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - File
     - Contents
     - Against 1.4
     - SHA-256
   * - ``vertex_grouper.gds``
     - layout
     - changed
     - ``3390ad06e542cda46cb921098f2c22fbc6844d8c5268c98926b3d287daaa0319``
   * - ``vertex_grouper.lef``
     - abstract
     - equal
     - ``4643afa89af11db76465dd89673251c8ac6f2a46e5cb819599c76ccc55639157``
   * - ``vertex_grouper_ss.lib``
     - timing model, SS, max
     - changed
     - ``858bc0bbec59427180bfbdabb4eed03f551a568c6424a9016325107ae91c6175``
   * - ``vertex_grouper_ss_min.lib``
     - timing model, SS, min
     - changed
     - ``c992bedc219958e69c68944d7ceb9ee6b501c93816a0c76fbfd2f06e5f0361f1``
   * - ``vertex_grouper_ff.lib``
     - timing model, FF, max
     - changed
     - ``8c05ec34357d7fbe0f1a8090f03c6c679acc5014caae3c2b9b53c6bf39c0f355``
   * - ``vertex_grouper_ff_min.lib``
     - timing model, FF, min
     - changed
     - ``5f6b275fd568c74e61a4d806b94d7cac7540fdb423f21089a57c2d215ee9bc47``
   * - ``vertex_grouper.v``
     - scan netlist
     - changed
     - ``2ae91bacc61f60d9ead4b93c9ced2ffa926174c45a790e416f8cd8b897f23028``
   * - ``vertex_grouper_ss.spef``
     - parasitics, SS
     - changed
     - ``551aecdc369db03aaf1cc48590cd13aac1c33885aa1acf5efcb864fb78cd35e2``
   * - ``vertex_grouper_ff.spef``
     - parasitics, FF
     - changed
     - ``551aecdc369db03aaf1cc48590cd13aac1c33885aa1acf5efcb864fb78cd35e2``
   * - ``func.sdc``
     - constraints, func
     - equal
     - ``d4190391314688b907112fc7312c38737352946076e20215487d62970b49c0e5``
   * - ``shift.sdc``
     - constraints, shift
     - equal
     - ``adc2c7d9d204b3cb3bee88b150fca3432d5ada864564c9a70c4824be3bb817af``

The abstract and the mode constraints are release 1.4's byte for byte. The Liberty differences are listed in
the integration notes, section 10.

8 Wall Times
============

FE11's functional ECO stage on 8 threads (CPUs 8 to 14), from 11:52 UTC: compare, netlists and plan 4 min,
patch 2 min, the route's base check 4 min, six route passes and their checks 74 min (4,428 s), extraction, ECO
(no swap) 417 s and final stage about 5 min; then own checks 6 min and the sign-off run about 45 min.
FE13's stage (CPUs 8 to 14, from 16:21 UTC): patch 83 s, route with its checks 2,262 s (four passes), ECO
252 s, final stage 191 s; own checks 4 min, sign-off 27 min; views and their check 4 min; the release run 24
min. SO24 on 8 threads (CPUs 0 to 7), 14:41 to 18:22 UTC, 3 h 41 min: synthesis to tree 15 min, route 6,894 s
at 24.9 GB, base ECO 665 s, final stage 196 s; new synthesis 41 s, patch 74 s, ECO route 2,133 s, ECO 249 s,
final stage 192 s; own checks 6 min and sign-off 26 min.

9 Not Checked
=============

With the route script of 727f3ff, whose databases repeat (FE14, FE15), no clean ``make signoff`` has run from
an empty build folder; FE15's own checks and sign-off (SIGNOFF PASS) ran on SO24's build after its ``make
final``. One net that a marker named
(``_0199_``) stayed special in passes 2 to 4, because its wire starts with an extended point, which the
fixing copy does not take; the route's log counts it as a wire that does not start with a path's point. The
own clip check (section 6) drops the markers that the deck reports inside a cell's own frame, so a new cell
master's own markers are not compared. The patch added the fill cells that it put back (494) beside its logic
cells, which the frozen check does not count. The route step's own check that a FIXED copy has its wire's shapes
(before the route) has not been seen to fail; its check that the router left each copy unchanged was seen to
fail on a copy changed by one M3 segment (FE12).
