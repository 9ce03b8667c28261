.. ============================================================================
.. repeatability.rst: the two causes of builds that differed, and their fixes
.. ============================================================================

=====================================================================
Run Record: Repeatable Build, Probes CT2 to CT6, MP1 and PL1 to PL7
=====================================================================

1 Two Layouts from One Commit
=============================

Release 1.1 (commit 1670a71) builds one of two layouts. Runs SO11 and SO12 mirrored 25,074 cells in the tree
stage, and runs SO7, SO8 and a clean build of commit 984f648 (flow inputs of 1670a71) mirrored 25,075. The
second outcome reads -53.7 ps setup at SS on the first global route, takes ten threshold swaps in the ECO
and ends at +44.6 ps setup at SS and +3.5 ps hold at FF, against SO11's +26.5 and +3.0 ps. Both pass sign-off,
but which one a rebuild gives was chance. Probe CT1 (``hold_closure.rst``) had placed the difference before
the mirroring, because mirroring alone repeated in a session of its own. Probe CT2 shows that this was wrong.

2 Probe CT2: the Tree Stage Step by Step
========================================

CT2 ran the tree stage four times at 8 threads from SO11's scan database, as two pairs side by side (CPUs 0
to 7 and 8 to 14), with a database written after each step of ``cts.tcl``. The databases were compared by
SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Database written after
     - Runs 1 to 4
     - Cells mirrored
   * - port buffers, label region, detailed placement
     - equal
     -
   * - clock_tree_synthesis, repair_clock_nets
     - equal
     -
   * - memory taps and port gate, label region, detailed placement
     - equal
     -
   * - setup repair, hold repair with the test inputs free
     - equal
     -
   * - label region, detailed placement
     - equal
     -
   * - optimize_mirroring
     - two results
     - 25,074 (runs 1 and 4), 25,075 (runs 2 and 3)

Every step up to the mirroring wrote the same database in all four runs, and the mirroring split them two
and two from one database. The source of ``optimize_mirroring`` (OpenROAD's ``dpl/OptMirror.cpp``) explains
it. The step puts every net in an ``std::unordered_map`` keyed by the net's address, copies the map into a
list in the map's own order, and sorts the list by half-perimeter wire length with ``std::sort``, which
leaves nets of equal length in the order it found them. Candidates are then taken in that order, and each
mirror that is kept changes the net boxes that later candidates are judged on, so the order decides a few
cells. The map's order follows the nets' addresses. In a new session these follow from the reading of the
database alone, and a shift of the whole heap (address randomisation) leaves the order as it was. In the tree
stage the steps before run on 8 threads, and which thread frees and reuses memory changes from run to run,
so the nets that repair creates land at other addresses.

3 Fix
=====

Commit 362cd89 runs the mirroring of the place and tree stages in a session of its own. The stage writes its
database to ``unmirrored.odb``, starts ``openroad -threads 1`` on ``mirror.tcl``, which reads that database,
mirrors and lists every instance's orientation, and sets the orientations that differ with
``setLocationOrient``, the call that the step itself makes. The rest of each stage keeps its 8 threads.

Probe CT3 ran that session six times on the database before CT2's mirroring: through the stage's procedure
once, and by hand on one thread with the platform's Liberty read first, without it (twice), with 60 kB more
in the environment, with an empty environment, and on the copy of the database written by run 2 of CT2.
All six mirrored 25,074 cells and wrote the same list of orientations, which is run 1's result.

Probe CT4 ran ``make final`` with the fix (CPUs 0 to 7, 8 threads) in a folder holding SO11's synthesis and
routed databases, with the route stage held as made (``make -o``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage output (CT4)
     - Against SO11
     - Note
   * - floorplan, global placement
     - equal
     - rerun, since their scripts' file changed
   * - placement
     - one cell differs
     - ``group/u_compactor/_2327_`` mirrored (22,781 cells against 22,780)
   * - scan database
     - differs
     - the same cell
   * - tree database
     - equal
     - the tree stage's mirroring gives the cell back its orientation
   * - ECO database, final database, netlist, DEF
     - equal
     -
   * - GDS, both SPEF files
     - equal but for dates
     - see section 4

CT4's place stage ran an earlier ``mirror.tcl`` that read the Liberty views before the database; the
committed one, run afterwards on CT4's ``unmirrored.odb`` of the place stage, gave the same orientations. The
place stage's in-session mirroring had given 22,780 cells in each of the eight clean-build folders kept on
this machine, so its order had repeated there. With the fix it takes the order of a new session, one
cell more, and the tree stage then writes SO11's database byte for byte. A build with the fix therefore gives
SO11's layout.

4 Dates in the Files
====================

SO11 and SO12 wrote the same final database, but their GDS files differed in 1,440 bytes and their SPEF
files in the header's ``*DATE`` line: KLayout dates the GDS library and each structure, and ``write_spef``
the header. The stream now sets ``gds2_write_timestamps`` off, and the SPEF header takes its date from
``SOURCE_DATE_EPOCH`` (1 January 1970 when unset). Streaming SO11's DEF twice with the change gave two equal
files, equal to SO11's GDS by KLayout's layout comparison, with every differing byte a zeroed date. CT4's
SPEF files are SO11's with the date line changed.

5 Stages That Repeat
====================

SO11 and SO12, two clean builds at 8 threads from the same commit, wrote byte-equal outputs at every stage
(synthesis netlist, floorplan, global placement, placement, scan, tree, global route, route, ECO and final
databases, final netlist and DEF), route and ECO included. Their GDS and SPEF files differed by dates only.
Each stage reads only its predecessor's output and the committed files, so two runs of each stage from the
same input gave the same output. With the fix, probe CT5 ran the tree stage three times more at 8 threads
(CPUs 8 to 14) from the scan database of run SO13, the clean build of the fix (``release_1_2.rst``): all three
wrote SO13's tree database, which is SO11's. SO13 rebuilt SO11's route, ECO and final databases and the GDS
and SPEF files of CT4 byte for byte. Outcome counts:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Mirroring
     - 25,074 cells
     - 25,075 cells
   * - In the tree stage's session, clean builds (SO7, SO8, SO11, SO12, the 984f648 build)
     - 2
     - 3
   * - In the tree stage's session, CT2
     - 2
     - 2
   * - In a session of its own, CT3, CT4, CT5, SO13 and SO14
     - 12
     - 0


6 Run SO15: the Numbering of Cell Masters
=========================================

Run SO15, another clean build of commit 32ee38b (``release_1_2.rst``), wrote the synthesis netlist,
floorplan and global placement of SO13 byte for byte, but a placement database that differs from SO13's in
73 bytes, and the difference went on into the scan and tree databases. A DEF written from each placement
database is the same file (20,191,817 bytes): every cell, master, place, orientation and net is SO13's. The
bytes that differ are the database's instance headers, one for each cell master in use (119 after the place
stage, 62 before it), which are numbered in the order in which masters first come into use, and the
reference to its header that each instance holds. Four SLVT masters, ``OA221x2``, ``OA222x2``, ``OAI22x1``
and ``XOR2x2`` with one, two, one and three instances, come into use during the place stage's setup repair,
and SO15 numbered them in another order.

The setup repair's last step (``RepairSetup::swapVTCritCells``, read in a public copy of OpenROAD's source;
the installed build's own source is not on this machine) collects the cells of the
100 worst endpoints' fan-in cones into an ``std::unordered_map`` keyed by the cell's address, and swaps each
to a faster threshold flavour in the map's order, updating timing only after the last. The swaps therefore
do not depend on one another, and every run makes the same ones, but the order in which masters are first used, and so their numbers, follows the addresses.
SO15's place stage made 587 resizes, 116 of them in that step, as SO13's did.

Probes, each on SO15's global placement database (which is SO13's), compared by SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Probe
     - What ran
     - Result
   * - PL1
     - ``place.tcl`` with a database written after each step (tie cells, slew repair, legalisation, setup
       repair, legalisation, mirroring), four runs at 8 threads on CPUs 8 to 14
     - every step equal in all four; placement equal to SO13's
   * - PL2
     - the stage as ``make`` ran it in SO15 (its environment, a folder name of the same length), three runs
       at 8 threads
     - two equal to SO13's; the third a new outcome, 31 bytes from SO13's, in the same headers
   * - PL3
     - the setup repair alone set to one thread inside the stage, one run (stopped for PL4)
     - equal to SO13's
   * - PL4
     - the whole stage on one thread, seven sessions side by side, one CPU each, five with the environment as
       it was and two with 60,000 and 1,234 more bytes in it
     - six equal to SO13's; the one with 1,234 more bytes wrote SO15's placement database byte for byte
   * - MP1
     - ``mirror.tcl`` on SO13's tree-stage database before mirroring, seven one-thread sessions with 0, 13, 100,
       777, 1,234, 4,321 and 60,000 more bytes in the environment
     - one orientation list (25,074 cells) in all seven
   * - PL5
     - the stage with ``-skip_crit_vt_swap`` on its setup repair: seven one-thread sessions (environment as it
       was twice, and 13, 777, 1,234, 4,321 and 60,000 more bytes), and one 8-thread stage under ``make``
       (PL6's)
     - all eight equal; 471 resizes (335 of threshold) in place of 587 (451)
   * - PL6
     - ``-skip_crit_vt_swap`` on every setup repair of the flow: place, scan and tree stages under ``make`` and the
       route stage's script up to its global-route database, 8 threads on CPUs 8 to 14
     - see below

Placement databases written from that one global placement database: without the flag, 18 place stages (SO13,
SO14, SO15, PL1 to PL4) gave three databases, 15 SO13's, 2 SO15's and 1 PL2's; with it, 11 (PL5's eight, SO16 and PL7's two)
gave one.

PL4 shows that one thread is not enough: the order follows the addresses, and these shift with the size of
the environment as well as with threads. MP1 shows that the mirroring, which runs in a session of its own
since commit 362cd89, is not moved by the environment's size.

Commit 559657f gave every setup repair of the flow (place, tree, both in the route stage and the ECO's)
``-skip_crit_vt_swap``; since commit c05723d this is ``SKIP_CRIT_VT_SWAP = 1``, off by default, with the
reason in ``load.tcl`` (see below). The path repair before that step swaps thresholds
as well, endpoint by endpoint in an order that repeats. The layout changes: PL6 read, at SS and FF

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow's figure (ps)
     - PL6, 559657f's flow
     - SO13, 32ee38b
   * - after the tree stage: setup SS, hold SS / FF
     - +47.1; +14.6 / +8.5
     - +53.0; +14.6 / +8.5
   * - cells mirrored in the tree stage
     - 25,081
     - 25,074
   * - first global route: setup SS
     - -53.7
     - -19.9
   * - last global route: setup SS, hold SS / FF
     - +11.7; +18.2 / +9.9
     - +28.7; +18.7 / +5.9

so 559657f was a new release candidate, built from a clean clone as run SO16 (below). SO16's place, tree
and global-route databases are byte for byte PL6's. Probe CT6 ran 559657f's tree stage three times more at 8
threads (CPUs 0 to 7) from SO16's scan database, one with 1,234 more bytes in the environment: all three wrote
SO16's tree database. Probe PL7 ran its place stage twice more at 8 threads from SO16's global placement
database, with the environment as it was and with 4,321 more bytes: both wrote SO16's placement database. A
third run of the route stage up to its global route, in the same probe, stopped at once, because its folder
lacked the tree stage's folder that the script reads; it was not run again.

Run SO16, ``make signoff NUM_THREADS=8 CPU_SET=8-14 SIGNOFF_ARGS=--record`` from a fresh clone at 559657f with
an empty build folder, 13:21 to 16:20 UTC, ended **SIGNOFF FAIL**: 27 checks passed and ``electrical`` failed
on 13 pins over the slew limit of 320 ps at SS (both modes), the worst 417.6 ps at
``group/u_label_file/gen_write_decode[3].u_write_decoder/_390_/A``. Its net is driven by an ``AND3x1`` and
carries 30.3 fF, 28.8 fF of it routed wire, read with OpenSTA on SO16's final database and SPEF. The other
figures passed: setup +10.6 / +210.2 / +275.0 ps at SS / TT / FF after 15 threshold swaps in the ECO
(-17.5 ps at SS before them), hold +3.2 / +4.9 / +4.8 ps, 62,340 placed cells, 0 router markers, drc and lvs
clean, IR drop 0.92%. Every own check passed (scan shift, four-state, floorplan check); ``make`` returned 2,
as the signoff run failed. Its route ran 7,597 s at 25.1 GB: the build ran 8 threads on the seven CPUs 8 to 14
until 15:29, when the route process's affinity was widened to CPUs 0 to 14 with taskset, nothing else running on them;
the thread count stayed 8. Probes and a CI run shared CPUs 0 to 7 before that. Sign-off's drc on SO16's GDS with
seeds 1 to 5 (CPUs 0 to 6, each in its own folder) passed.

Commit c05723d therefore makes the skip an option, ``SKIP_CRIT_VT_SWAP``, off by default and part of each
stage's stamp. The place stage of c05723d, from SO13's global placement database at 8 threads, wrote SO13's
database with the option off and SO16's with it on. The default flow builds release 1.2's layout, whose
databases repeat up to the numbering of masters; the option's layout needs the slew misses closed before it
can be a release. Release 1.2
keeps SO13's layout, whose databases repeat up to the numbering of masters.

7 SO16's Slew Misses
====================

Probe SL1 read SO16's final database and SPEF with OpenSTA at SS. The 13 pins over the limit lie
on two nets of the label file:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Net (SO16)
     - Write decoder 3's ``_028_``
     - ``read_address[36]``'s QN net
   * - driver, loads
     - ``_140_`` ``AND3x1`` (L) at x 48.9 um; an ``AND2x2`` 25 um east, two buffers 8 and 3.5 um west and east
     - the ``SDFHx1`` (L) register; nine gate inputs and a scan input
   * - extracted: worst slew, wire
     - 417.6 ps at ``_390_/A``; 28.8 fF of 30.3 fF
     - 331.9 ps
   * - placement estimate on SO16's last global-route database
     - 102.6 ps, 5.9 fF of wire
     - 172.5 ps
   * - a full global route of SO16's last global-route database
     - 354.4 ps, 24.6 fF of wire
     - 198.1 ps
   * - driver swapped to SL, timed again (SL1)
     - 367.4 ps
     - 289.0 ps

The decoder's net reads over the limit on the global route itself, so the route stage could have seen it: its
last repair of slew comes before its last hold repair, which placed 146 buffers, and the incremental route
after that repair left the net long. The register's net reads 198 ps on the global route and 332 ps
extracted, beyond what the route stage's margin of 20% takes in; only a repair on the extracted route reaches
it, and an SL driver closes it with no new wire.

Probe RT17 ran the route stage of the draft fix from SO16's tree database (8 threads, CPUs 0 to 7) up to its
global-route database: to the second hold repair every figure was SO16's, and a third repair of slew with
the wire length limit found 6 slew violations and 194 long wires, placed 211 buffers and took hold to -12.6 ps
at SS and -22.5 ps at FF. Probe V1 routed SO16's last global-route database again in full (7 threads, CPUs 8
to 14), so that its figures are near but not equal to the stage's own (1 pin over 320 ps, 20 over 256 ps,
hold at FF -0.8 ps): a repair of slew and capacitance alone placed 3 buffers on 2 nets, left no pin over
256 ps and moved hold at FF by 0.4 ps.

Commit d0eac2d therefore

- repairs slew and capacitance once more on the route stage's final global route, after its last hold
  repair, with the margin of the earlier repairs and no wire length limit, in an incremental step of its own;
- gives the ECO (in its default mode of threshold swaps) a slew repair: each pin over the limit less
  ``ECO_SLEW_MARGIN_PCT`` (5%) has its driver swapped to SL, in name order, up to three passes; a swap stands
  if the worst slew on the driver's pins falls and the worst hold (test inputs free) and setup at SS stay at
  or above the lower of their value before and the ECO's margins. The pins are read from the slew check's
  report, and a report line of another form stops the stage; ``make ci`` tests that reader on a good and a
  bad report (``flow/tests/eco_slew_report.tcl``), and the test failed as it should on a copy of the stage
  script whose reader passes over such a line;
- makes ``SKIP_CRIT_VT_SWAP = 1`` the default.

Probe E17 ran d0eac2d's ECO stage on SO16's routed database and extraction (8 threads, CPUs 8 to 14): after
SO16's 15 swaps for setup and none for hold it swapped ``_140_`` to SL (417.6 to 367.4 ps) and the register
(331.9 to 289.1 ps), with hold at +3.2 ps and setup at +10.6 ps unchanged; the four pins of the decoder's net
stayed over the limit, which the route stage's new repair is for.

Run SO17, ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone at d0eac2d with
an empty build folder (17:48 UTC), wrote SO16's placement and tree databases byte for byte, and its route stage
read SO16's figures up to the second hold repair. The third slew repair found 6 slew violations and placed 12
buffers on 6 nets; the incremental global route after it stopped with GRT-0183 (heap underflow during 3D maze
routing) on a clock net of the label file, ``clknet_0_group/u_label_file/gen_entry[142].entry_clock``, and the
stage failed 33 min in. Every cell had been free to move in the legalisation before that route. Commit 1d398c4
locks the cells that the repair did not add or resize for the legalisation, as the ECO does, so that the
incremental route redoes the new cells' nets alone, and routes the design in full should it stop all the same.

Run SO18, the same from a fresh clone at 1d398c4 (18:56 UTC), passed that route with no overflow, but hold at
FF on the global route fell from +9.9 to -3.1 ps (TNS -4.5 ps), setup at SS staying +11.7 ps: the repaired
nets' slow edges had held some hold paths back. SO18 was stopped as its detailed routing began, since an
extracted hold miss of that size is more than the ECO's swaps have closed. Commit 3a04c28 repairs hold once
more after the third slew repair, at ``FINAL_HOLD_MARGIN_PS``, legalised and routed in the same way.

Run SO19, the same from a fresh clone at 3a04c28 (19:27 to 22:13 UTC, CPUs 0 to 7), ended **SIGNOFF PASS**
with every own check passing: the third hold repair placed 6 buffers and took hold at FF on the global route
back to +10.0 ps; on the extracted route the ECO made 11 threshold swaps for setup (-13.6 to +1.8 ps at SS),
none for hold and none for slew, since no pin was over 304 ps; sign-off read setup +1.8 ps, hold +4.2 / +5.7 /
+3.7 ps at SS / TT / FF and no pin over the slew limit. SO19 is release 1.3 (``release_1_3.rst``), and run
SO20, the second clean build of 3a04c28, wrote every database, the final netlist and the GDS of SO19 byte
for byte (``release_1_3.rst``, section 4).

8 Not Checked
=============

The heap's effect on both orders is read from the tool's source and from the outcomes above, not traced in
the running tool. Other steps that take an order from addresses may exist and be rare: 2 to 18 runs of a stage
can miss them. The cause of GRT-0183 inside the global router was not traced; the stage's fallback to a full
route after it has not run. Nothing here was run on another machine.
