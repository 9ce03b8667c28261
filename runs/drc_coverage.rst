.. ============================================================================
.. drc_coverage.rst: DRC on further draws of windows of the release GDS
.. ============================================================================

==========================================
Run Record: DRC Coverage, Runs DW1 to DW87
==========================================

1 Runs
======

Sign-off's drc check runs the platform's KLayout deck on 48 of the die's 240 windows of about 10 um, and
``--seed`` draws others. Runs DW1 to DW31 are ``signoff run signoff/vertex_grouper.toml --only drc --seed N
-j 7 --out FOLDER`` for seeds 1 to 31 (DW26 to DW31 in a later session, on the same files), each in a folder of its own on CPUs 8 to 14, in a checkout of commit
984f648 whose build folder held SO11's final database and the GDS that the stream of commit 362cd89 writes
from SO11's DEF. That GDS is SO11's layout without dates, and the one that run SO13 delivers
(``release_1_2.rst``). The default draw is the one of SO11's release run (``hold_closure.rst``), on SO11's GDS
with dates, which holds the same layout.

``flow/scripts/drc_windows.py`` reads each run's window files, places each window on the die's grid of 30
columns and 8 rows, and writes ``drc_windows.txt``: the windows of each draw, those new to it, and the union.
Given a folder with no window file, it stops with an error.

2 Results
=========

Every draw passed: no marker outside the rule classes that stock blocks also break (33,376 to 39,660 of those
a draw, not judged). Each seeded run took 267 to 346 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draws
     - Windows drawn
     - Union of windows
     - Share of the die
   * - default draw
     - 48
     - 48
     - 20.0%
   * - default and seeds 1 to 5
     - 288
     - 147
     - 61.2%
   * - default and seeds 1 to 15
     - 768
     - 195
     - 81.2%
   * - default and seeds 1 to 25
     - 1,248
     - 208
     - 86.7%
   * - default and seeds 1 to 31
     - 1,536
     - 210
     - 87.5%

The draw favours windows with many cells: seeds 16 to 25 added 13 windows, and seeds 26 to 31 two (c13r1,
over a memory, and c28r0). Of the 30 windows that no draw reached, 20 hold no standard cell (memory macros and
the die's east edge) and 8 fewer than 50; they hold 335 of the 62,024 placed cells, so the windows checked hold
99.5% of them. The counts of cells by window were read
from SO11's final database, by the middle of each cell.

A window is placed by the middle of the shapes that its file holds on layers clipped to it; shapes that reach
past a window and its margin of about 0.6 um are passed over. Placing windows by one metal layer alone put one
window of seed 4, whose only shapes on that layer lay in the margin, one column east; the script now stops
when two windows of a draw fall on one place, or a window holds no clipped shape.

3 Release 1.3, Runs DW32 to DW36
================================

Release 1.3 (commit 3a04c28, run SO19) is a new layout, so its GDS was drawn again. Runs DW32 to DW36 are
``signoff run signoff/vertex_grouper.toml --only drc --seed N -j 4 --out FOLDER`` for seeds 1 to 5, each in a
folder of its own on CPUs 4 to 7, one after another from 22:13 to 22:53 UTC (about 8 min each, beside SO19's
release run and run SO20), in a checkout of commit 3a04c28 whose build folder held SO19's final database and
GDS. The default draw is the one of SO19's own signoff run. ``drc_windows_1_3.txt`` is
``flow/scripts/drc_windows.py`` on those six folders.

Every draw passed: no marker outside the rule classes that stock blocks also break (33,771 to 39,286 of those
a draw, not judged). The same six draws reached 147 windows on release 1.2's GDS too (section 2); which
windows differ between the two layouts was not compared.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draws (SO19's GDS)
     - Windows drawn
     - Union of windows
     - Share of the die
   * - default draw
     - 48
     - 48
     - 20.0%
   * - default and seeds 1 to 5
     - 288
     - 147
     - 61.2%

After these draws, release 1.3's layout had been checked on 147 of the 240 windows (section 4 gives the
later draws). Release 1.2's layout was checked on 210 windows (section 2).

4 Release 1.3, Runs DW37 to DW60
================================

Runs DW37 to DW60 drew release 1.3's GDS again, with the same command and checkout as section 3, for seeds 6 to
13, 15 to 22 and 24 to 31, in three streams of ``-j 4`` on CPUs 0 to 3, 4 to 7 and 8 to 11, from 00:52 to
02:13 UTC on 27 December (516 to 714 s a draw, beside trial ECO runs). Seeds 14 and 23 were not run, since the
cores were wanted for a clean build. ``drc_windows_1_3.txt`` is now ``flow/scripts/drc_windows.py`` on the
default draw and all 29 seeded folders.

Every draw passed: no marker outside the rule classes that stock blocks also break.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draws (SO19's GDS)
     - Windows drawn
     - Union of windows
     - Share of the die
   * - default and seeds 1 to 5
     - 288
     - 147
     - 61.2%
   * - default and seeds 1 to 13
     - 672
     - 188
     - 78.3%
   * - default and seeds 1 to 13, 15 to 22
     - 1,056
     - 203
     - 84.6%
   * - default and seeds 1 to 13, 15 to 22, 24 to 31
     - 1,440
     - 209
     - 87.1%

Seeds 28 to 31 added no window. Of the 31 windows that no draw reached, 20 hold no standard cell; the other 11
hold 404 of the 62,358 placed cells (0.65%), counted by the middle of each cell in SO19's final database, so
the windows checked hold 99.4% of them. The largest are c28r2 (105 cells, east end) and c15r1 (95).

5 Release 1.4, Runs DW61 to DW87
================================

Release 1.4's GDS (run SO21) differs from release 1.3's in the threshold implants of the 32 cells that its ECO
swapped, so it was drawn again. Runs DW61 to DW87 are ``signoff run signoff/vertex_grouper.toml --only drc
--seed N -j 4 --out FOLDER`` (``-j 3`` on CPUs 12 to 14) for seeds 1 to 18 and the odd seeds 19 to 35, in a
checkout of commit 86db067 whose build folder held the final database and GDS of trial SU2, from 02:06 to 05:33
UTC on 27 December, beside run SO21. SO21 later wrote that GDS byte for byte (SHA-256 ``2cb57e525c86...``,
``release_1_4.rst``), so the draws are of the release GDS. The default draw is the one of SO21's own signoff
run. ``drc_windows_1_4.txt`` is ``flow/scripts/drc_windows.py`` on these 28 folders.

Further seeded runs started between 04:48 and 04:51 stopped without a result when the machine's disk filled,
and a second run of seed 37 was ended at 05:33 to free the cores. None of them is counted.

Every counted draw passed: no marker outside the rule classes that stock blocks also break (33,583 to 39,912 of
those a draw, not judged). The union is 207 of the 240 windows (86.2%). Of the 33 windows that no draw
reached, 21 hold no standard cell, and the other 12 hold 498 of the 62,358 placed cells (0.8%), counted by
the middle of each cell in SO21's final database.

6 Release 1.5, Runs DW88 to DW93
================================

FE11's GDS, the first build of release 1.5, differs from release 1.4's in the functional ECO's area. The draws were chosen
to reach the 16 windows that hold its new cells or rerouted wires (``release_1_5.rst``, section 6), since a
seed draws the same windows on every GDS of this die. Runs DW88 to DW93 are ``signoff run
signoff/vertex_grouper.toml --only drc --seed N -j 3`` (``-j 4`` on CPUs 11 to 14) for seeds 7, 35, 1, 2, 14
and 13, in FE11's checkout, from 13:36 to 14:15 UTC on 27 December, beside FE11's sign-off run, whose default
draw is the seventh. Every draw passed. With the default draw they reached 15 of the ECO's 16 windows and 165
of the die's 240 (68.8%; the same windows as in ``drc_windows_1_5.txt``, which now lists FE13's draws). Window
c23r1 has been reached by no draw on any release.

7 Release 1.5 as Built, Runs DW94 to DW99 and DC1
=================================================

The route of the functional ECO changed after FE11 (``release_1_5.rst``, section 3), so the same six seeds
ran again on FE13's GDS, which SO24 wrote again byte for byte: runs DW94 to DW99, ``signoff run
signoff/vertex_grouper.toml --only drc --seed N -j 3`` (``-j 4`` on CPUs 11 to 14) for seeds 7, 35, 1, 2, 14
and 13, in FE13's checkout, 18:20 to 18:48 UTC on 27 December. Every draw passed, and with the default draw
of FE13 and SO24 they reached the same 165 windows as on FE11's GDS (``drc_windows_1_5.txt``), 15 of the
ECO's 16. Window c23r1, over a memory macro with no cell, was checked by the project's own clip check alone
(run DC1, ``make eco-drc-clips``): the flow's deck marks nothing there on either GDS. DC1 failed on one new
M4.S.5 spot in c20r1, a rule that sign-off counts with the stock ones (``release_1_5.rst``, section 6).

8 Not Checked
=============

No window was checked over the memory macros' own area beyond what the draws reached, and the macros
themselves are black boxes in the deck (their LEF pins only). The 30 windows listed as never drawn in
``drc_windows.txt`` were not checked by the deck on release 1.2's layout, nor the 31 listed in
``drc_windows_1_3.txt`` on release 1.3's, nor the 33 listed in ``drc_windows_1_4.txt`` on release 1.4's,
nor the 75 listed in ``drc_windows_1_5.txt`` on release 1.5's (c23r1 of the ECO's windows among them, which
DC1 ran the flow's deck on).
