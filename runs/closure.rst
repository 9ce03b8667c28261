.. ============================================================================
.. closure.rst: clean route, supply grid and timing closure pass
.. ============================================================================

=========================
Run Record: Closure Pass
=========================

1 Runs
======

This pass took the frozen RTL (commit 87e8357) through a new route, a new supply grid and an ECO stage inside
the frozen outline (die 293.76 x 73.44 um). The runs are listed in the following table. All ran on 8 threads
on CPUs 0 to 7 unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What ran
   * - R4
     - caecaf2
     - route stage alone on run C3's tree database, with the per-layer derating and no cell padding; stopped in
       its third detailed-routing pass to free the CPUs for SO2
   * - P4, C4
     - caecaf2
     - floorplan with the new grid, placement with cell padding and the tree, on 4 threads (CPUs 8 to 11); its
       route was stopped in the second pass, since SO2 repeats it at 8 threads
   * - SO2
     - 78c5998
     - ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder: stages P5, C5 and R6 completed; its ECO stage was stopped (section 5)
   * - E2
     - 9351f48
     - the same build folder continued with ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record``
       after the ECO fix: the stages up to the route were kept, since their inputs had not changed, and the ECO,
       final stage, own checks and the whole signoff run (SO2's result, ``runs/signoff.csv``) followed
   * - F5
     - 9351f48
     - final stage on R6's route database without the ECO (the ECO stage's output replaced by R6's route), and
       a signoff run of the layout, timing and deck checks on it (``--only``, not recorded)
   * - R7
     - 9bf74bc
     - route stage with slew repair at global route, on C5's tree database, 6 threads on CPUs 8 to 13;
       stopped before detailed routing
   * - C8, R8
     - 9bf74bc
     - the tree stage on C5's scan database with the label file's port gate clocked 50 ps earlier (the option
       of commit a6c7185), then the route stage of R7; R8 stopped in legalisation after the global route
       (DPL-0036), and again with the slew buffers joined to the label group by name (DPL-0017)

2 Routing
=========

The first pass's detailed route left 11,042 markers after one pass, 85% of them in the label region and lanes,
mostly end-of-line keep-out (5,610), spacing and shorts on M2 to M4. Its global route used M2 and M3 at 44% and
40% and M5 to M7 at 3 to 16% under the platform's flat 25% derating. Two causes were addressed together.

* Track supply. The global route now derates M2 by 55%, M3 by 45%, M4 by 30% and M5 to M7 by 15%, so that
  long nets leave the pin-access layers.
* Pin access. Legalisation now keeps one free site east of each cell (``CELL_PAD_SITES``), so that the M1 pins
  of neighbouring cells do not share their M2 access. The label region stays at 24.6% of the length and 57.7%
  density (without the padding) after placement, and placed timing did not change (+0.37 ps against +0.07 ps).

The global route of R6 has no overflow. Its layer use is given below, against 44%, 40%, 27%, 14%, 16% and 3%
on M2 to M7 in run R3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              268240        143750           53.59%             0 /  0 /  0
    M3              431787        212606           49.24%             0 /  0 /  0
    M4              440705        169191           38.39%             0 /  0 /  0
    M5              557099        124411           22.33%             0 /  0 /  0
    M6              404818         86082           21.26%             0 /  0 /  0
    M7              433115         35796            8.26%             0 /  0 /  0

The detailed router's markers fell as given in the following table. Runs R4 and P4 show the same first two
passes, so the padding did not change the first pass's count; both changes are kept.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pass
     - R4 (derating only)
     - P4 (derating and padding, 4 threads)
     - R6 (SO2, 8 threads)
   * - 0
     - 25,806 (22 min)
     - 24,937
     - 25,424 (22 min)
   * - 1
     - 5,882 (31 min)
     - stopped
     - 5,523 (34 min)
   * - 2
     - stopped
     - \-
     - 5,270 (29 min)
   * - 3
     - \-
     - \-
     - 99 (17 min)
   * - 4 to end
     - \-
     - \-
     - 10, 7, 7, then 0 (16 min in all)

Run R6's route has no marker. The detailed route took 1 hour 58 minutes and the route stage 2 hours 7 minutes
(7,602 s, 24.3 GB peak). The wire is 459,583 um, with 77.8 mm on M2 against 101.5 mm in run R3 and 21.3 mm on
M7 against 7.2 mm. The last markers before the final pass were four M3 spacing faults between label file nets
and the M3 landings of the VSS stacks from M2 to M5, and three M2 end-of-line faults, and the final pass
cleared them. On the routed layout of F5, sign-off's lvs finds no open, short or port fault (its only failure
is the stale pending row).

3 Supply Grid
=============

The stacked vias from M6 to M9 left M7 landings wider than the M7 width rule (84 markers of M7.W.2 in run SO1)
and fed the memories through thin M5 and a single M6 path to M9 straps 21.6 um apart, so that the drop at
``vertex_sum_z`` reached 3.29% on VSS. The new grid (specification, section Power Grid and Routing) steps one
layer at a time through M7 straps of 0.288 um, an M8 mesh at 5.4 um and M9 at 10.8 um, with the memories'
own M5 straps at 2.16 um and M7 straps at 4.0 um. M7 straps take 5.2% of the M7 tracks.

Before the grid was committed it was judged on a copy of run F3's final database with the grid rebuilt, by
sign-off's ir check, and on a floorplan with the grid alone, by the M4 to V9 rules of the kit's KLayout deck
(the whole deck did not finish on two CPUs within 25 minutes). The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Old grid (F3 rebuilt)
     - New grid
   * - VSS drop
     - 3.29%, 23.1 mV at ``vertex_sum_z``
     - 0.73%, 5.1 mV
   * - VDD drop
     - 2.70%, 18.9 mV
     - 0.92%, 6.4 mV
   * - M7.W.2 markers on the grid alone
     - 338
     - 0
   * - M9.S.8 markers on the grid alone
     - 13
     - 0

The final stage's own analysis of F5 (1.5 mW a memory, SS) reads 1.60% and 1.77% on the two rails.

4 Timing, Slew and Hold
=======================

Hold repair now runs with ``scan_en`` and ``test_mode`` free at both corners, in the tree and route stages and
in the ECO. The clock report's shift mode does the same and now gives an arrival for all 6,337 registers on
``clk``. Timing of the SO2 stages is given below (flow estimates until F5, which is sign-off's).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - Placement (P5)
     - +0.37
     - \-
     - \-
   * - After the tree and repair (C5)
     - +1.8
     - +14.2
     - +5.3
   * - Global route, before repair (R6)
     - -104.3
     - +11.2
     - -4.2
   * - Global route, repaired (R6)
     - -38.5
     - +14.9
     - +4.0
   * - Extracted route (F5, sign-off)
     - -127.2 (44 endpoints, TNS -1.89 ns)
     - \-
     - -2.2 (1 endpoint, ``scan_in[0]``)

Every failing setup path runs from a read address register of the label file through the read multiplexer to
a lane's compare register. The worst path (``runs/closure_worst_setup.txt``) launches at 424 ps, behind the
port gate and five delay buffers that the tree builder put ahead of it (124 ps), and captures at 365 ps on the
lane gate's branch, so the tree costs it 59 ps. On the data side an OR3x1 drives eight loads at a slew of
333 ps. Sign-off counts 1,127 pins over the 320 ps slew limit at SS (worst 569 ps, in the write decoders), since
the route stage repairs timing but not slew after global routing.

The fixes that follow, in order, are: slew repair at global route ahead of the timing repair; the port gate of
the label file clocked from its own earlier tap instead of behind the delay buffers (its merge stage had
+47 ps after placement, and the read stage loses 59 ps to the tree, so the move must be shared between the two
stages); and then the ECO stage on the clean route.

The first of these was in the route stage from commit 9bf74bc until 7caa944 (section 5). Run R7 repeated R6's global route from C5's
tree database with it, on 6 threads, and was stopped before detailed routing. The repair buffered 77 nets with
138 buffers and resized 12 cells, and the repaired global route reads -36.0 ps setup at SS (against -38.5 ps)
with hold +15.2 and +1.9 ps at SS and FF. The global-route estimate sees far fewer slew misses than the
extraction of the routed layout did, so the extracted slew of that change is not known yet.

5 ECO Stage
===========

The ECO stage repairs slew, setup and hold on the extracted route, legalises only the new and resized cells,
removes the wires of every net whose pins changed or whose cells moved, and routes them again. Its first run
in SO2 met 1.6 million markers in its first routing pass: it had extracted the route in the same session, and
extraction drops the router's patches from the database it runs on. The route is now extracted in a session of
its own (commit 9351f48). In run E2 the repair gave:

* slew: 132 nets repaired with 219 buffers and 9 resized cells;
* setup: -127.2 ps to +0.4 ps on the extracted route with the new nets estimated (67 cells resized, 38 of them
  to a faster threshold, 5 buffers);
* hold: 16 endpoints repaired with the test inputs free.

Its detailed route then rerouted 570 touched nets. The first pass ended with 9,855 markers and the next
ones with 1,602, 1,385, 31, 11 and 0, so the stage cost another convergence of the router: 1 hour 36 minutes
(5,750 s, 24.8 GB) in all. On the extracted result, whole signoff run SO2 gives the figures of the following
table against F5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - F5 (route, no ECO)
     - SO2 (after the ECO)
   * - Setup at SS
     - -127.2 ps, 44 endpoints, TNS -1.89 ns
     - -106.4 ps, 20 endpoints, TNS -0.38 ns
   * - Hold, worst of all corners and modes
     - -2.2 ps at FF
     - +0.67 ps
   * - Pins over the slew limit at SS
     - 1,127 (worst 569 ps)
     - 134 (worst 642 ps)
   * - Router markers, lvs, drc, ir
     - 0, clean, clean, 0.92%
     - 0, clean, clean, 0.92%

The setup repair's own estimate (+0.4 ps) was far from the extracted -106.4 ps, since the new nets were
timed without parasitics. The remaining slew misses lie on the write decoders' long nets in the label file.
The ECO's repair of those did not hold after the reroute, and a slew repair at global route (run R7) could not
always be legalised inside the label fence (run R8), so it was taken out of the route stage again (commit
7caa944).

Run C8 tried the port gate's earlier clock of section 4. Its tree fed the gate from a net 18 um away, with the
clock at 246.3 ps against 314.1 ps at SS, and the global route before repair read -61.0 ps setup against
-104.3 ps in R6, with hold at -9.3 and -11.1 ps at SS and FF before repair. Its route stopped in legalisation
(above), so the option stays off by default (``PORT_GATE_ADVANCE_PS``).

6 Floorplan Check and Clock Report
==================================

The floorplan check now takes the label file's cells from the synthesized netlist (specification, section
Floorplan). On P5 it passes: 15,615 synthesized label cells all inside the region, 24.6% of the length, 57.7%
density, and every lane's median in its band. The two entry clock buffers outside the fence in F3 are tree
cells and no longer count. Removing a synthesized label cell from the region made the check fail, as it should.

The skew report (``flow/scripts/skew_report.tcl``) on F3 gave the arrivals by sink group at SS: label entry
registers 375.9 to 442.3 ps (mean 413.8), other gated registers 344.2 to 400.2 ps, memories 363.3 to 409.5 ps,
and the label port gate 284.4 ps. Its proposals for the tree (the port gate's own tap, fewer buffers on the
entry clocks, tighter clustering of the clock gates) were not run in this pass.

7 Build Time
============

The stage times of SO2 on 8 threads, from ``stage_times.txt``, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 63 s
     - 0.3 GB
   * - Floorplan
     - 41 s
     - 1.1 GB
   * - Global placement
     - 158 s
     - 1.1 GB
   * - Placement and repair
     - 134 s
     - 1.5 GB
   * - Scan stitching, trees and repair
     - 529 s
     - 2.2 GB
   * - Route (global and detailed)
     - 7,602 s
     - 24.3 GB

The route stays under the three hours that would mark a congestion fault of the layout, but with the ECO's
second routing the build does not fit well inside one session.

8 Not Checked
=============

Run SO2's whole signoff run ended SIGNOFF FAIL with 21 checks passed, slack and electrical open, and
routing, lvs, drc and ir failing only on the clone's pending rows, which no longer had a fault under them and
are removed here. Its lock check was not applicable, since the clone lay outside the project's folder. SO2 is
not one uninterrupted build: it was stopped at the ECO stage for the fix of section 5 and resumed. The own
checks passed on its final layout (clock report, scan shift of all 16 chains, four-state simulation and the
floorplan check). F5's signoff run covered the layout, timing and deck checks only. The port gate option was
judged at global route only. The views were rebuilt from SO2's final database by ``make views``, and ``make check-views`` passed
on them with no miss; the integration datasheet now holds SO2's figures.
