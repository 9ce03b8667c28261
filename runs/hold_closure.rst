.. ============================================================================
.. hold_closure.rst: run SO8's hold miss, hold repair by threshold swaps, SO10 to SO12
.. ============================================================================

=====================================================================
Run Record: Hold on the Extracted Route, Threshold Swaps, SO10 to SO12
=====================================================================

1 The Hold Miss of SO8
======================

Run SO8 (``slew_closure.rst``) missed hold on one endpoint, by 3.6 ps at FF and 2.7 ps at TT in both modes:
the scan path from ``load/beat_loader/capture_beat[43]`` through ``wire21440`` to
``group/u_label_file/gen_entry[183].stored_label[7]``'s scan input. Probe HD2 timed that path at FF on SO8's
databases twice, each in a session of its own on 4 threads: on a new global route of the route stage's saved
global-route database with the global-route estimate, and on the routed database with the ECO stage's
extraction. Both reports are in ``so8_hold_path.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Point of the path at FF (HD2)
     - Global route (ps)
     - Extracted (ps)
     - Change (ps)
   * - Launch clock at ``capture_beat[43]``'s clock pin
     - 221.7
     - 206.2
     - -15.5
   * - of it, the leaf buffer ``clkbuf_leaf_37_clk`` (fanout 6, load 35.0 / 30.7 fF)
     - 47.8
     - 37.7
     - -10.0
   * - Data arrival at the scan input
     - 289.2
     - 263.2
     - -26.0
   * - of it, clock-to-output and ``wire21440`` (loads 6.9 / 4.9 and 5.3 / 3.6 fF)
     - 67.5
     - 57.0
     - -10.5
   * - Capture clock at the entry's clock pin
     - 263.5
     - 267.6
     - +4.1
   * - Hold slack (8 ps uncertainty, 13.1 ps reconvergence credit, 4.2 ps hold time)
     - +26.6
     - -3.6
     - -30.2

The path leaves the tree's branch of the loader's capture gate for the branch of a label entry's gate. Outside
the label file the global-route estimate puts more load on the wires than the extraction finds (CR1 in
``margins.rst`` read 16% more over all such nets), so the launch clock's leaf and the data path come out
faster extracted; inside the label file the estimate is short, and the capture clock comes out later. Both
move hold the same way, and by 30.2 ps on this path. SO7's database read the same endpoint +12.9 ps on the
global route and +0.4 ps extracted (HD1). A margin on the global route that covers 30 ps would buffer
thousands of endpoints: trial G15's 20 ps margin already added 2,966 buffers and 12 pins over the slew limit,
and this endpoint, at +26.6 ps there, lies above it.

2 Hold Repair by Threshold Swaps
================================

The ECO stage now repairs hold on the extracted route by threshold swaps (``ECO_HOLD_SWAPS`` = 1, commit
1c6e671), after its setup swaps and before its hold check. A swap changes only a cell's threshold implant, so
no pin moves and no wire is routed again. On every path whose hold slack at SS or FF is below the ECO's hold
margin (``ECO_HOLD_MARGIN_PS``, 3 ps), with the test inputs free:

- a data path cell in SL, other than a register or a clock gate, goes to its slower L twin;
- a clock buffer or gate that only the capture register's clock passes, and not the launch register's, goes
  from L to SL, so the capture edge comes earlier; one that only the launch clock passes goes from SL to L.

A swap stands only if the endpoint's hold slack rises, the worst hold slack and the total negative hold slack
at SS and FF get no worse, and the worst setup slack at SS, with the test inputs held at 0 as the flow times
setup, stays at or above the lower of its value before the swaps and the ECO's setup margin (10 ps);
otherwise it is undone. Registers are never swapped. Sign-off's TT corner is not loaded in the flow.

3 Run SO10
==========

SO10 is ``make signoff NUM_THREADS=4 CPU_SET=8-11`` at commit 1c6e671 in a copy of SO8's build folder (the
one that SO9 had used, whose stages up to the route were SO8's and were kept by their content stamps): the
ECO stage, the final stage, the own checks and the whole signoff run, not recorded.

The ECO stage made ten swaps, each within the rules above:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Cell
     - Swap
     - Endpoint at FF, hold before and after (ps)
   * - ``wire21440`` (data path)
     - ``BUFx3`` SL to L
     - ``gen_entry[183].stored_label[7]`` scan input, -3.6 to -1.6
   * - the two buffers of ``gen_entry[183]``'s entry clock
     - ``BUFx12`` L to SL
     - the same, -1.6 to -0.8 to +0.1
   * - ``gen_entry[183]``'s entry gate
     - ``ICGx1`` L to SL
     - the same, +0.1 to +1.8
   * - ``clkbuf_leaf_35_clk`` (four entry gates)
     - ``BUFx8`` L to SL
     - the same, +1.8 to +3.9
   * - four leaf buffers and one branch buffer of the emit unit's clock
     - ``BUFx8`` and ``BUFx12`` L to SL
     - four scan inputs of the two dividers at +0.4 to +2.6, raised to +2.1 to +4.8

After them the ECO read hold +3.6 ps at SS and +3.5 ps at FF, setup at SS +44.6 ps as before, and routed
nothing; the final stage's new extraction read the same.

The signoff run (4 cores) ended SIGNOFF FAIL with 28 checks passed and one failed, slack, whose only failing
item was the pending row ``vertex_grouper:slack``: nothing failed under it any more, and sign-off asked for the
row's removal. The row was removed (commit 3088531).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - SO10
     - SO8
   * - Setup at SS / TT / FF (func)
     - +44.6 / +223.6 / +279.5 ps
     - +44.6 / +223.5 / +280.4 ps
   * - Hold at SS / TT / FF, both modes
     - +3.6 / +4.9 / +3.5 ps
     - +2.5 / -2.7 / -3.6 ps
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 380.3 ps, 126.2 ps; 42.4 ps
     - 380.4 ps, 126.2 ps; 42.3 ps
   * - Power at TT, IR drop (worst rail)
     - 63.2 mW, 0.92%
     - 63.2 mW, 0.92%
   * - Router markers, drc, lvs, electrical
     - 0, pass, pass, pass
     - 0, pass, pass, pass

SO10 is not a clean build: its stages up to the route are SO8's.

4 Run SO11
==========

SO11 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone
with an empty build folder, started at commit 1c6e671 at 21:33 UTC and ended at 00:04 (2 h 31 min). While its
route ran, the clone was brought to commit 3088531 (a fast-forward), which differs from 1c6e671 only in
``signoff/pending``, which no stage reads: the signoff run at its end read the pending file without the slack
row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (8 threads, CPUs 0 to 7)
     - Wall time, peak memory
   * - synthesis, floorplan, global placement, placement, tree
     - 47, 31, 124, 141 and 489 s (14 min)
   * - route
     - 6,163 s (1 h 43 min), 24.7 GB
   * - ECO (extraction, threshold swaps for setup and hold)
     - 330 s
   * - final stage
     - 204 s
   * - own checks and signoff run
     - about 21 min

The route stage read +28.7 ps setup at SS and +5.9 ps hold at FF on its final global route, with no
overflow; detailed routing ran 27,860, 6,488, 6,411, 268, 1, 1 and 0 markers. The extracted route read setup
at SS +26.5 ps and hold at FF -1.9 ps, on the same endpoint as SO7 and SO8 (now through ``wire21455``). The
ECO's hold swaps took it to +3.0 ps in seven swaps: the path's SL buffer to L, the entry's two clock buffers
and its gate to SL (-1.9 to +3.4 ps), and three clock buffers of the pair finder's gated clock to SL for two
of its endpoints at +0.2 and +1.7 ps. Nothing was routed again.

Sign-off: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - SO11
     - SO8
   * - Setup at SS / TT / FF (func)
     - +26.5 / +216.4 / +274.1 ps
     - +44.6 / +223.5 / +280.4 ps
   * - Hold at SS / TT / FF, both modes
     - +12.1 / +8.1 / +3.0 ps
     - +2.5 / -2.7 / -3.6 ps
   * - Pins over the slew limit at SS
     - 0
     - 0
   * - Placed cells, cell area, utilization
     - 62,024; 8,838.9 um2; 62.6%
     - 61,972; 8,837.5 um2; 62.5%
   * - SLVT share (floorplan check)
     - 9.0% (5,571 cells)
     - 8.9% (5,494 cells)
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 379.9 ps, 119.3 ps; 34.4 ps
     - 380.4 ps, 126.2 ps; 42.3 ps
   * - IR drop VDD / VSS, power at TT
     - 0.92% / 0.69%, 63.2 mW
     - 0.92% / 0.69%, 63.2 mW
   * - Router markers, lvs, drc
     - 0, pass, pass
     - 0, pass, pass

Of the own checks, the clock report, the four-state simulation and the floorplan check on the final layout
passed. The scan shift simulation stopped before simulating: the ECO had swapped a clock gate to SL, and the
simulation's cell models held the clock gate in L only. With the model written for both flavours (commit
1670a71), the simulation of SO11's final netlist shifted all 16 chains (860 cycles) and passed; it was run
by hand in SO11's build folder after the run. So SO11 does not by itself meet the aim of one uninterrupted
run with every own check passing, and run SO12, a clean build at 1670a71, was started for that.

The worst paths are excerpted in ``so11_worst_paths.txt``: setup at SS on the label loop (a label file read
address to lane 3's compare register), hold at FF on a pair finder register.

5 Repeatability up to the Tree
=============================

SO11's synthesis, floorplan, global placement, placement and scan databases are byte for byte SO8's, from
the same inputs at 8 threads. Its tree database is not: the two stage logs agree up to the stage's last
line of mirroring, where SO8 mirrored 25,075 cells and SO11 25,074, and the route stage then read other
figures from its first global route on (below). Probe CT1 ran the tree stage twice from SO8's scan database
at 3 threads (CPUs 12 to 14), writing the database before and after the mirroring: both pairs were byte for
byte equal, with 25,074 cells mirrored; and the mirroring alone, run four times at 7 threads on the
database before it, gave four equal databases. So the mirroring repeats on a given database, and the
difference of SO8 and SO11 arises before it, at 8 threads, without showing in the log; where was not
found. The interrupted start at commit c817a16 (``slew_closure.rst``) read the figures that SO11 reads
after the route stage's first repair (+12.2 ps setup at SS, +3.6 ps hold at FF), and SO7, SO8 and trial
G14 the others (+30.8 and +4.9 ps): two outcomes of the tree stage have been seen.

6 Run SO12
==========

SO12 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone
with an empty build folder at commit 1670a71, nothing changed in the clone while it ran, started at 00:08 UTC
and ended at 02:47 (2 h 39 min: synthesis to tree 14 min, route 6,590 s at 24.8 GB, ECO 344 s, final stage
221 s, own checks and signoff run about 26 min; the route shared the machine with the work of section 7 on
CPUs 8 to 14). Its tree, routed and final databases and its final netlist are byte for byte SO11's, and so
are its ``signoff.csv`` and clock report: the route ran the same markers, and the ECO made the same seven
swaps. Every own check passed (clock report; scan shift, 16 chains in 860 cycles; four-state simulation;
floorplan check, every target met), and sign-off ended **SIGNOFF PASS** with 28 checks passed; ``make``
returned 0.

7 Views, Datasheet and Release 1.1
==================================

In SO11's build folder at commit 1670a71, on CPUs 8 to 14 while run SO12 ran on CPUs 0 to 7: ``make views
check-views`` wrote every view, one corner a session, and their check passed with no miss; ``make datasheet
RUN=SO11 COMMIT=1670a71`` wrote the datasheet's tables; ``make picture`` drew ``routed_layout.png``; and
``signoff run signoff/vertex_grouper.toml -j 7 --release`` into a folder of its own ended SIGNOFF PASS with
29 checks passed (record included). Release 1.1 is tagged on the commit that adds these records.

8 Not Checked
=============

The swaps are judged on the ECO stage's extraction at SS and FF; TT is timed by sign-off alone. HD2 read one
path; how much of the global route's hold estimate is off on other paths that cross from one branch of the
tree to another was not counted beyond HD1's 535 endpoints.
