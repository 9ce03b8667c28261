.. ============================================================================
.. repeatability.rst: the tree stage's two outcomes, their cause and the fix
.. ============================================================================

==========================================================
Run Record: Repeatable Build, Probes CT2 to CT5
==========================================================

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


6 Not Checked
=============

No second clean build of the fix has been run yet. The heap's effect on the mirroring order is read from the
tool's source and from the outcomes above, not traced in the running tool. No other step showed a difference in CT2, but four runs can miss a rare one. The
route stage's repeat rests on SO11, SO12 and SO13, whose tree databases were equal; it was not run twice from the
second outcome. Nothing here was run at another thread count or on another machine.
