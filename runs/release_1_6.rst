.. ============================================================================
.. release_1_6.rst: functional ECO for the STATUS cover, release 1.6
.. ============================================================================

==============================================================
Run Record: Functional ECO for the STATUS Cover, Release 1.6
==============================================================

1 The Change
============

``STATUS`` read 0 for a few core cycles while an event passed from S1 to S2 and from S2 to S3, although the
interface specification, section 5.2, has the counts complete whenever ``STATUS`` reads 0. Between the stages
the event sits in the sequencer: after S1's done pulse in ``waiting_valid`` and then ``group_start`` until S2
is busy, and after S2's done in ``handoff_valid`` and then ``emit_start`` until the result formatter leaves
idle. No busy flag covered those registers. The sequencer now gives ``group_waiting`` (``load_done``,
``waiting_valid``, ``group_start``) and ``emit_waiting`` (``handoff_valid``, ``emit_start``), which the top
ORs into the group and emit busy inputs of the registers (commit 0687ac4). Section 5.2 now says which bit
covers an event between stages, and the specification's change record has release 1.6.

Run B4 is the bench run ``status_handover`` (commit cc0a2c0): one event of 81 tracks, sent alone 97 times.
After a measuring pass, each pass moves the event's start by one core cycle against a fixed register read, so that one ``STATUS`` read is served in
each of the 48 cycles of a window over the S1 to S2 hand-over (end beat + 4 to + 51) and of one over the S2
to S3 hand-over (header - 24 to + 23), and the run fails if a cycle of either window has no read. A
``STATUS`` of 0 fails unless ``EVENT_COUNT``, read after it, counts every event sent and the event's last
result word was already transferred. On release 1.5's RTL it failed::

  BENCH ERROR at 15248.475 ns: event 23: STATUS read 127 cycles after the start beat is 0, but EVENT_COUNT read after it is 23 with 24 events sent
  BENCH ERROR at 45218.370 ns: event 71: STATUS read 445 cycles after the start beat is 0, but its last result word was transferred 516 cycles after the start beat
  BENCH FAIL: 6 errors in test=status_handover

with zero reads at offsets 127 and 128 (S1 to S2) and 445 and 446 (S2 to S3; the header left at 447, so
only the last-word check saw them). On the changed RTL ``signoff run ... --only bench`` passed 15 of 15 items
(all eleven runs; 843 cycles per event as before). The run takes about 3 s of the bench's 40 s budget.

2 The Flow
==========

``rtl/`` holds release 1.6's function and ``eco/status_busy.patch`` its change. Release 1.5's synthesis
reverses that patch on copies of ``rtl/event_sequencer.sv`` and ``rtl/vertex_grouper.sv``, and the base
synthesis reverses it and then ``eco/padding_code.patch``, so the stages of releases 1.4 and 1.5 build from
their own RTL. On a scratch build both syntheses were byte for byte those of commit 2556610. The functional ECO
stage is one make macro, used for release 1.5 (``build/vertex_grouper/function_eco``, on release 1.4's final
database) and for release 1.6 (``build/vertex_grouper/status_eco``, on release 1.5's), and its register compare
is a step of its own that needs no layout.

The change crosses module boundaries: the sequencer gains two outputs, and the top joins them into the
registers' busy inputs. ``eco_compare.py`` handled a change inside one leaf module only, so it now cuts each
instance of another module like a register, allows new output ports, pairs registers that synthesis numbered
anew, and lists as changed every register that a changed instance pin reaches before the next register
(commit feb4d22). Between release 1.5's synthesis and release 1.6's, 13 modules differ in text, because
synthesis of the whole design placed some logic of the label file, loader, compactor and lanes differently.
ABC proved 12 of them equal as a whole, and the per-output proofs of the top gave::

  vertex_grouper: 180 outputs proved (6 ports, 0 registers), 2 differ
  pin sub_registers_emit_busy_in
  pin sub_registers_group_busy_in
  register registers/response_data[2]$_SDFFCE_PP0P_
  register registers/response_data[1]$_SDFFCE_PP0P_
  renamed sequencer/_3536_ from sequencer/_3526_

in 3 min 27 s. The renumbered register is bit 0 of the sequencer's start count. On the syntheses of releases
1.4 and 1.5 the compare gave release 1.5's six formatter registers, as before, in 40 s. With per-output SAT
proofs alone the compactor took 3 to 4 minutes, and one Yosys SAT proof of the whole label file had not ended
after 5 minutes, where ABC took 5 seconds.

3 The Plan on Stand-In Bases (SP1, SP2)
=======================================

The plan needs the base's netlist, and no layout of release 1.5 was yet built on this machine, so
``eco_plan.py`` ran with release 1.5's synthesis netlist as a stand-in base (same module logic, no placement,
no repair buffers). With uniform patterns it stopped::

  eco_plan: registers/response_data\[2\]$_SDFFCE_PP0P_ already has its new next state

because the two registers change only on a read of ``STATUS``, a 16-bit address compare that uniform patterns
meet once in 65,536, so the new data net matched the old one on every pattern. The release 1.6 stage now
simulates biased patterns (commit 7a763de: four times as many, a quarter uniform, half with ones at 1 in 8, a
quarter with zeros at 1 in 8); release 1.5's stage keeps uniform patterns with the values of before. On the
stand-in base the plan then gave::

  eco_plan: 2 registers, 14 cells to add, 9 dead cells, 25 base nets used

The 14 cells are the read path of bits 1 and 2 and the ORs of the hand-over registers; each of the 25 base
nets used was proved over its support (20 inputs at most).

SP2 ran the same plan on release 1.4's global-route database from SO25 (section 4), whose netlist in the
register and sequencer modules is that of release 1.5's final database but for the base ECO's threshold swaps,
which change no function. It holds the layout's hold buffers, and five of them fell dead with the old gates,
because the plan reused the nets ahead of them. The stage now takes a base net that a gate of the old logic
reads before any other of equal values (``ECO_KEEP_PATHS=1``, commit 595ac2b; release 1.5's stage keeps the
old choice)::

  eco_plan: 2 registers, 14 cells to add, 11 dead cells, 25 base nets used
  add registers/eco_status_1 OA211x2_ASAP7_75t_L {'Y': 'registers/eco_status_net_1', 'A1': 'registers/net18633', ...
  dead registers/hold18650 BUFx2_ASAP7_75t_L
  dead registers/hold21850 BUFx2_ASAP7_75t_L

Three of the five buffers now stay in the paths. The other two delayed a signal that the new logic changes,
so no base net carries it, and their delay is gone from those paths; whether the ECO's hold swaps make it up
has not been timed. With the 14 new nets, the 25 base nets that gain or lose a pin and the 11 dead cells'
outputs, 50 nets change. ``signoff/vertex_grouper.toml`` takes its except list and goals (14 cells added, 50
nets rerouted, no cell moved) from SP2. The stage's own plan runs on release 1.5's final database and gives the
figures that hold.

4 The Clean Build SO25
======================

This machine is new (Debian 13.6, 15 cores of an Intel Xeon at 2.0 GHz, 48 GB) and started with no build.
SO25 is ``make final NUM_THREADS=8 CPU_SET=0-7`` in a fresh clone of commit 2556610 with an empty build folder
under ``/var/cache``, started at 03:07 UTC. It was stopped in its tree stage at 03:30 for the comment fix in
``cts.tcl`` (commit bbc3557, an input of that stage) and started again as ``make base`` at 03:31, which took up
the finished stages; the clone was fast-forwarded during its route to the later commits, whose changes lie
outside the base stages. A script runs ``make final`` when the base has ended. Every output so far is byte for
byte release 1.4's record (``release_1_4.rst``, section 5):

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Output of SO25
     - SHA-256 (first 12 digits)
     - Equal to
   * - synthesis netlist, floorplan, global placement
     - ``810e693ad0d4``, ``cb4887685e0c``, ``b9ae2f902398``
     - SO19, SO20, SO21
   * - placement, tree, global route
     - ``ce7fd658a9c4``, ``ef8de3a8e6e1``, ``3ad5a94c61df``
     - SO19, SO20, SO21

The syntheses of releases 1.5 and 1.6 and both register compares were made in the same build on CPUs 11 and 12
beside the route (``make -j2`` of the two compare steps), with the results of section 2. Stage times on this
machine: synthesis 72 s, floorplan 52 s, global placement 192 s, placement 285 s, tree 1,072 s, global route
and its repairs about 36 min. The detailed route runs much slower than on the machine of SO24, whose whole
route took 6,894 s:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Iteration
     - Wall time
     - Violations after it
   * - 0
     - 43 min 31 s
     - 27,372
   * - 1
     - 72 min 20 s
     - 6,436
   * - 2
     - 58 min 12 s
     - 6,118
   * - 3
     - running at 07:33 UTC
     - 4,677 at 30%

At that pace the base route, its ECO and final stage and the two functional ECO stages do not end within this
session, so release 1.6 has no layout, no own checks and no sign-off run yet.

4b The Clean Build SO26
=======================

This machine was again new, with no build. SO26 is, in ``/work/main`` at commit 632e066 with an empty build
folder under ``/var/cache``: ``make cts NUM_THREADS=8 CPU_SET=0-7`` from 08:31 UTC, the syntheses of releases
1.5 and 1.6 and both register compares beside it on CPUs 11 and 12, then ``make final NUM_THREADS=14
CPU_SET=0-13`` from 08:57 (the route on 14 threads, which commit f136e16 made the default as
``ROUTE_THREADS``). Stage times: synthesis 94 s, floorplan 64 s, global placement 255 s, placement 271 s, tree
822 s, route 11,374 s (detailed route 2 h 31 min, peak 28.0 GB), base ECO 1,038 s, base final stage 335 s,
release 1.5's stage 146 s patch, 4,715 s route, 398 s ECO, 367 s final.

The detailed router's markers went 20,263, 6,224, 5,954, 192, 5, 3, 3 and 0, where the builds on 8 threads
gave 27,372, 6,436, 6,118, 204, 5, 3, 3 and 0, yet every database is byte for byte the record:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Output of SO26
     - SHA-256 (first 12 digits)
     - Equal to
   * - synthesis, floorplan, global placement, placement, tree, global route
     - ``810e693ad0d4``, ``cb4887685e0c``, ``b9ae2f902398``, ``ce7fd658a9c4``, ``ef8de3a8e6e1``, ``3ad5a94c61df``
     - release 1.4's record
   * - route, base ECO, base final database
     - ``8af22a6b437d``, ``8539ac0e5246``, ``1ad2782a6011``
     - release 1.4's record
   * - release 1.5's GDS, netlist, DEF, SPEF
     - ``3390ad06e542``, ``2ae91bacc61f``, ``e02abc241359``, ``551aecdc369d``
     - release 1.5's record (SO24)
   * - syntheses of releases 1.5 and 1.6
     - ``e15dbc0b1615``, ``8bc23f329e39``
     - \-

Release 1.6's stage then planned on release 1.5's final database (``status_eco/plan.log``)::

  eco_plan: 2 registers, 14 cells to add, 11 dead cells, 25 base nets used

the figures of the stand-in plan SP2, and stopped in ``function_eco.tcl`` at its detailed placement of the
new cells::

  [INFO DPL-0034] Detailed placement failed on the following 4 instances:
  [INFO DPL-0035]  registers/eco_status_11
  [INFO DPL-0035]  registers/eco_status_5
  [INFO DPL-0035]  registers/eco_status_10
  [INFO DPL-0035]  registers/eco_status_4
  [ERROR DPL-0036] Detailed placement failed.

Ten of the 14 cells found a site; four found none with every other cell locked. Section 4c gives the cause.

4c Placement, Route and Checks of the New Cells (FS1 to FS4, SO27, SO28)
========================================================================

**Cause.** Each new cell's target is the mean place of the cells on its nets. The read path of ``STATUS``
bits 1 and 2 runs from the sequencer (x about 187 um) to the status registers (x about 17 um), so the targets
of four cells between them fell at x 52 to 92 um, inside the label file's region (x 25.22 to 93.31 um over the
full core height), which is exclusive to the label file's cells. The placer's reach of 500 sites and 100 rows
(27 um each way) ends inside that region, and every site outside it within reach holds locked fill. Run FS1
printed each target and the cells under it on release 1.5's final database of SO26: the four targets lie at
(53.4, 25.3), (91.8, 16.7), (52.0, 33.6) and (87.3, 33.3) um.

**First change (commit 2cd0758).** When the placer fails, each new cell that it left at its target (off the
site grid, over another cell or in a closed region) goes to the nearest run of abutting fill, outside closed
regions, that holds it and a site on either side, and that fill is taken out; the placer then runs again. A
patch whose cells all fit takes the same steps as before. In FS1 the four cells went to the regions' edges,
3.6 to 30.2 um from their targets, and the placement check passed.

**Route of FS2.** FS2 is release 1.6's stage at commit 2cd0758 in a second checkout, on a copy of SO26's
build (8 threads, CPUs 0 to 7), with the stamp of release 1.5's stage renewed by hand, since SO27 (below)
rebuilt that stage. Its first route pass went from 130 router violations to 1 at iteration 4 and then held 1
to 4 through iteration 19, the later ones on one tile at a time; it was stopped there after 80 minutes. The
router's reports at iterations 4 and 16 name one short on M2 each time::

  violation type: Short
        srcs: net:registers/_0662_ net:registers/net18633
        bbox = (16.6990, 33.3180) - (16.7630, 33.3360) on Layer M2

``registers/net18633`` is input A1 of ``registers/eco_status_1`` (OA211x2), which the placer had put at
(16.578, 33.210) um beside the status registers. The wires of the base over it, read from the patched
database: ``_0662_`` on M2 across the rows of all four inputs (x 16.560 to 17.262 um), ``_0660_`` on M2 over
the next track up to the edge of A1, and M3 wires of ``_0660_``, ``_0096_``, ``_0370_``, ``_0663_`` and
``_0662_`` over the pin columns. The route holds every wire of the base, so A1 had no way out.

**Second change (commit 2573532).** With ``ECO_CLEAR_PINS`` at 1 (release 1.6's stage only), a new cell whose
signal pins an M2 wire of the base crosses goes to the nearest slot, in a run of fill outside closed regions,
that no such wire crosses, and the placer and that check run again. Simple counts of M2 and M3 use over the
pins did not set eco_status_1 apart: release 1.5's cells, which routed, reached the same figures (M2 up to
2.5 track lengths, M3 up to 58% of the columns), so the rule asks for no crossing wire at all. In FS3 (the
placement alone, on the same database) 13 of the 14 cells moved, each 1.5 to 5.4 um (x plus y) from where the
placer had put it (the message of commit 2573532 gives 1.1 to 3.9 um, which is wrong); the largest distance from a target is 33.0 um (``eco_status_4``, placed at the label region's west
edge). Release 1.5's stage passes 0 and keeps its steps.

**SO27.** In ``/work/main``, on SO26's build, ``make build/vertex_grouper/function_eco/final/final.odb
NUM_THREADS=7 ROUTE_THREADS=7 CPU_SET=8-14`` at commit 2cd0758 rebuilt release 1.5's stage, whose stamp the
first change renewed: final database ``a7439b8a8dd3``, GDS ``3390ad06e542``, netlist ``2ae91bacc61f``, DEF
``e02abc241359`` and SPEF ``551aecdc369d``, byte for byte SO24's. Its route took 4,665 s on 7 threads against
4,715 s on 14 in SO26: the patch's route works one small area at a time and gains little from threads.

**Third change (commit 2c401d1).** Release 1.6's stage at commit 2573532 (in the second checkout, 8 threads)
placed the cells as in FS3, and its route's first check of the base was killed for memory at 45 GB, with
release 1.5's stage running beside it; run again alone on 4 threads, the check grew steadily to 48.5 GB in
17 minutes and was stopped. The checker ran over one box around all the touched nets' guides, which for
release 1.6 spans x 13 to 188 um over most of the core's height. With ``ECO_CHECK_TILE_UM`` at 10 (release
1.6's stage only) each check runs over the 10 um tiles that a guide and its 2 um margin reach, joined along
each row of tiles, one box after the other in one session. A trial of three boxes of 400 to 600 um2 on the
patched database took 56 to 108 s each and 5.8 GB at most.

**FS4.** Release 1.6's stage at commit 2c401d1, in the second checkout on the copy of SO26's build (stamp of
release 1.5's stage renewed by hand, as in FS2), ``make final NUM_THREADS=8 ROUTE_THREADS=8 CPU_SET=0-7``
from 18:36 UTC. The placement was FS3's. The check of the base ran over 10 boxes in 18 minutes, 12.5 GB at
most, and found 549 markers of the base. Route pass 1 (39 nets) went from 126 router violations to 0 at
iteration 3 in 37 minutes; its check found 6 corner-spacing markers on M3 that the base did not have, between
five of the ECO's nets (``eco_status_net_1``, ``eco_status_net_11``, ``load_done``, ``_0401_``, ``_0444_``) and
base nets beside them, as release 1.5's route did (FE11). Pass 2 rerouted those 5 nets with the 6 base nets
held fixed (0 router violations); its check found 2 new corner-spacing markers on M3 (``eco_status_net_11``
beside ``group/u_label_file/net12312``, ``_0444_`` beside ``request_write``). Pass 3 rerouted those 2 nets
with 8 base nets held fixed, and its check found no marker that the base did not have: clean after pass 3 at
21:50 UTC. Each pass took about 40 minutes and each check 18. The stage's timing ECO and final stage then ran
(make returned at 22:01). The flow's own figures on the extracted route, from the final stage's log:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's own timing, not sign-off's)
     - SS
     - FF
   * - setup WNS
     - +20.0 ps
     - +272.2 ps
   * - hold WNS
     - +6.9 ps
     - +6.1 ps

Final database ``5cffc3531486``, GDS ``67456f8b32f0``, netlist ``ec010c113dc1``. ``signoff run
signoff/vertex_grouper.toml --only frozen,goals --out /var/cache/so_fg`` on it: frozen passed 7 of 7 items
(the except list allows the 11 removed cells), with cells added 14, cells moved 0 and nets rerouted 50, the
plan's figures. The goals check reported errors on ``bench_cycles_per_event`` and ``die_area_um2`` because a
run of those two checks alone measures neither, so that run is no verdict. The whole sign-off, the own checks,
views, release bars and DRC windows of release 1.6 have not run.

**SO28.** ``make build/vertex_grouper/function_eco/final/final.odb NUM_THREADS=7 ROUTE_THREADS=7
CPU_SET=8-14`` in ``/work/main`` at commit 2c401d1 rebuilt release 1.5's stage again (the two later changes
renewed its stamp): final database ``a7439b8a8dd3``, GDS ``3390ad06e542``, netlist ``2ae91bacc61f``, DEF
``e02abc241359``, SPEF ``551aecdc369d``, byte for byte SO24's; route 4,222 s.

4d Sign-Off, Views and Release Bars (SO29, SO29R)
=================================================

**SO29.** ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` ran at commit 6314078 in a fresh checkout
whose build folder was FS4's (section 4c), 23:39 to 00:07 UTC. The flow of 6314078 is that of 2c401d1, and
later commits change records only. Make copied the patched RTL files again, found every stage's stamp equal to
its inputs' content and built nothing again, so FS4's final database is what that commit's flow gives from
the stamped stages. The own checks passed: clock report, scan shift on 16 chains in 860 cycles, four-state
simulation (control outputs known from 62 ns) and the floorplan check (88 lines, none failed: label region
24.6% of the core length, SLVT 5,251 of 62,362 cells). The sign-off run ended **SIGNOFF PASS** with 29 checks
passed (``runs/so29_signoff.txt``). Setup is +20.0 ps at SS (+272.6 ps at FF), and hold is +6.9 ps at SS,
+6.1 ps at FF and +8.1 ps at TT, in both modes. Frozen passed 7 of 7 against release 1.5's final database,
with 14 cells added, 0 moved, 0 resized, 11 removed and 50 nets rerouted, and the goals passed 5 of 5. Equiv
proved the final netlist equal to release 1.6's synthesis, and rtl matched it to ``rtl/``. Coverage is 100%
of lines and 99.8% of branches. Mutants: 100% of 30 and 90% of 20 control mutants with the extra bench; by the
design's own bench alone, 96.7% and 85.0%. Control mutants 92 and 98 survived and 94 was marked equivalent.
Power is 63.2 mW, and the static IR drop is 0.92%. ``runs/signoff.csv``, ``runs/clock_tree.txt``,
``runs/routed_layout.png`` and ``runs/eco_area.png`` come from this run's build.

**Hold of the removed buffers' paths.** In the base, ``registers/hold18650`` and ``registers/hold21850``
each drive one gate, and every path through them ends at ``registers/response_data[2]`` and ``[1]``
(``report_checks -through`` on release 1.5's final database with its SPEF: worst hold +20.9 and +22.4 ps at
FF). These two registers are the ECO's changed registers. ``make eco-paths`` on SO29's build gives the slack
at their data pins:

.. code-block:: text

   data pin                                   setup SS   hold SS   hold FF
   response_data[2] base (release 1.5)          505.89     63.21     20.88
   response_data[1] base (release 1.5)          506.70     66.07     22.38
   response_data[2] release 1.6                 502.63     53.79     12.69
   response_data[1] release 1.6                 503.93     64.56     16.76

Hold at those pins dropped by 8.2 and 5.6 ps at FF and is still positive. The probe that traced the buffers'
fan-out was a script outside the repository, run by hand on SO29's build. Sign-off's slack check timed every
path of the final database, these among them.

**Views.** ``make views`` (4 threads) wrote every view from FS4's final database, one timing corner a session,
and ``make check-views`` passed with 0 misses. The LEF and both mode constraints are release 1.5's byte for
byte. To compare the timing models, release 1.5's four models were written again from its final database with
the same script, one corner a session. All four came out byte for byte with the SHA-256 that
``doc/integration.rst``, section 10, lists. Compared arc by arc with release 1.6's, no arc is added or
removed, and every value moves by less than 2 ps: at most 1.9 ps at SS, on the scan and reset ports, and
0.24 ps on the data ports. The datasheet's tables were generated from SO29's views (``make datasheet RUN=SO29
COMMIT=6314078``).

**SO29R.** ``signoff run signoff/vertex_grouper.toml --release -j 8`` on SO29's build, into a folder of its
own, 01:18 to 01:48 UTC, ended **SIGNOFF PASS** with 30 checks passed, the record among them (20 of 20
figures equal to ``runs/signoff.csv``). At the release bars mutants count by the design's own bench alone:
96.7% of 30, with the emit clock gate's mutant (survivor 10, caught only by the idle gate watch in the extra
bench), and 90% of 20 control mutants (survivors 92 and 98; 93 and 94 equivalent).

4e DRC Windows (DW100 to DW107, DC2)
====================================

``make eco-windows`` on SO29's build puts the 14 new cells in 10 windows and the 39 routed nets' wires in 60
windows, which include the cells' windows (die of 30 columns by 8 rows, written cCOLUMNrROW from the
south-west corner). Sign-off's default draw (SO29) reached 15 of them. The seeds were chosen from the window
lists of the earlier releases, and runs DW100 to DW107 are ``signoff run signoff/vertex_grouper.toml --only
drc --seed N -j 2`` (``-j 4`` for seed 26) on SO29's GDS, each into a folder of its own, 01:15 to 03:02 UTC,
beside the other runs. Each draw passed with 0 violations. Between 33,598 and 38,617 markers per draw fell in
the rule classes that stock blocks also break, and those were not judged. ``runs/drc_windows_1_6.txt``
(``flow/scripts/drc_windows.py`` on the nine folders) lists every draw's windows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Run
     - Draw
     - ECO windows reached
   * - SO29
     - default
     - c1r3 c1r4 c2r4 c3r3 c5r6 c6r0 c6r2 c6r3 c7r0 c8r3 c8r4 c10r3 c12r2 c17r1 c18r2
   * - DW100
     - seed 6
     - c1r1 c1r2 c1r3 c2r1 c2r3 c3r0 c4r0 c4r3 c5r0 c6r2 c6r3 c7r5 c7r6 c8r3 c8r5 c11r2 c11r3 c14r2 c17r3 c18r2 c19r2 c20r2
   * - DW101
     - seed 8
     - c1r3 c2r1 c3r5 c4r3 c4r6 c5r0 c5r3 c6r2 c6r6 c7r6 c8r2 c9r3 c10r0 c10r2 c15r2 c16r4 c19r1
   * - DW102
     - seed 23
     - c2r3 c2r4 c4r0 c4r5 c4r6 c5r6 c6r2 c7r0 c7r2 c7r5 c7r6 c8r0 c9r0 c10r2 c10r3 c11r2 c14r3 c18r2
   * - DW103
     - seed 25
     - c1r1 c1r3 c2r2 c3r3 c3r5 c4r3 c4r5 c5r6 c6r2 c6r3 c7r0 c7r6 c8r2 c9r3 c10r1 c11r2 c11r3 c17r2 c18r1 c18r2
   * - DW104
     - seed 29
     - c1r4 c2r0 c2r2 c4r3 c5r6 c6r2 c7r0 c7r2 c8r5 c9r3 c10r1 c14r2 c15r2 c17r3 c18r2 c19r1
   * - DW105
     - seed 13
     - c1r3 c3r5 c4r5 c5r0 c5r3 c6r2 c7r2 c7r6 c8r0 c8r2 c8r4 c8r5 c9r0 c9r3 c10r2 c10r3 c11r3 c12r2 c15r3 c19r1 c19r2 c20r2
   * - DW106
     - seed 22
     - c1r1 c2r0 c2r1 c3r3 c3r5 c4r0 c5r3 c6r3 c7r6 c8r3 c11r2 c12r2 c16r2
   * - DW107
     - seed 26
     - adds c9r4 and c12r3

Together the draws reached 57 of the 60 windows and 168 of the die's 240 (70.0%). Windows c13r2, c13r3 and
c16r3 were not reached: no seed in the lists of releases 1.3 to 1.6 draws them. The lists of seeds 23, 29 and
22 in the oldest list (``drc_windows.txt``) differ from the later ones, so a seed's draw was taken from the
lists of releases 1.3 to 1.5, and a choice made from the oldest list missed c9r4, c12r3 and c16r3 until seed
26 was added.

**DC2.** The project's own check ``flow/scripts/drc_clip.py`` (``make eco-drc-clips``) ran the flow's
KLayout deck on clips of release 1.5's GDS and of release 1.6's around each of the 60 windows. ``make
eco-drc-clips`` took about 5 minutes a window beside the other runs, and it was stopped after 18 windows
(00:37 to 02:19 UTC). The script then ran on the other 42 windows in five processes at once, on lists cut
from ``eco_windows.txt`` (02:19 to 03:10 UTC). Each part passed. No window has a new marker on a routing layer,
and 8 markers of the base are gone (c1r1, c1r3, c2r2, c2r3). Windows c1r4 and c2r2 each have one new marker
on a cell layer; the check lists such markers and does not judge them. Counted by rule over the whole clips,
the ECO'd clip of c1r4 has one more marker in the deck's category with a blank name (20 against 19), and that
of c2r2 one more V0.LISD.EN.3 (15 against 14), the rule for a V0 via's enclosure by LISD inside a cell. The
markers' places were not compared with the new cells'. The
check is the only one that ran the deck on c13r2, c13r3 and c16r3.

5 Not Checked
=============

Release 1.6 is signed off on FS4's layout (SO29, SO29R). FS4 was made in a second checkout whose release
1.5 stage stamp was renewed by hand, after SO27 and SO28 had rebuilt that stage byte for byte. No single
``make signoff`` from an empty build folder has built release 1.6 through release 1.5's stage. SO29 found
every stamp equal to its inputs at 6314078, which shows that the build matches the committed flow, but that
is not a second build. Sign-off's except list and goals are SP2's; the stage's own plan on release 1.5's
final database gave the same figures (14 cells, 11 dead cells, 25 base nets). The pin clearance of commit
2573532 and the tiled checks of commit 2c401d1 have no test of their own; FS3 and FS4 are their only runs. The
probe of the removed hold buffers' fan-out (section 4d) is not a project script. The cause of the timing
models' changes of up to 1.9 ps on the scan and reset ports has not been traced. At the release bars the emit
clock gate's mutant survives the design's own bench, as at release 1.2. Windows c13r2, c13r3 and c16r3 of
the ECO's wires are reached by none of sign-off's draws, and only the own clip check ran the deck on them.
Its two new cell-layer markers (section 4e) are not judged, and their places were not compared with the new
cells'. ``make ci`` (``.ci/run`` in a clean
clone with an empty home folder, CPUs 8 to 14) passed at commit 11c97a4 in 957 s, at commit 70a9113 in
1,406 s and at commit 0ecbd01 in about 1,590 s (01:52 to 02:19 UTC, beside the DRC draws); later commits
change records and documents only. The bench run ``status_handover`` covers a lone event; hand-overs with a second event waiting
behind the first are covered by the other runs' reads of ``STATUS`` only where they happen to fall.
