.. ============================================================================
.. margins.rst: estimates against the extracted route, margins and the ECO
.. ============================================================================

===================================================
Run Record: Estimate Correlation, Margins and ECO
===================================================

1 Runs
======

The closure pass (``closure.rst``) left setup at -106.4 ps and 134 pins over the slew limit after its ECO
(run SO2). This pass measured how far the flow's own estimates were from the extracted route, set the repair
ahead of the route to margins from that measurement, and changed the ECO stage to repair setup by threshold
swaps first. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What ran
   * - CR1
     - (this record's commit)
     - ``flow/scripts/correlate.tcl`` on run R6's route database, once with placement estimates, once with
       global-route estimates (the route stage's derating) and once with R6's extracted parasitics (the ECO
       stage's ``route.spef``), each in a session of its own on 2 or 3 threads (CPUs 8 to 14); then
       ``flow/scripts/correlate.py`` on the three
   * - G9
     - b06e9ee (values given on the command line ahead of the commit)
     - placement, scan stitching, tree and route stage from SO2's global placement, with a setup margin of
       100 ps, a slew and load margin of 30% and the port gate advanced by 50 ps; 7 threads on CPUs 0 to 6,
       stopped after the repaired global route, before detailed routing
   * - G10
     - as G9
     - as G9 with a setup margin of 150 ps, on CPUs 7 to 13
   * - E3
     - b06e9ee
     - the ECO stage on R6's route and extraction, 8 threads on CPUs 0 to 7, stopped when its repair was done
       and its detailed routing began
   * - SO3
     - b06e9ee, 5322cac
     - ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder at b06e9ee; its ECO stage stopped in detailed routing (DRT-1231, section 5), and the same
       command was run again in the same folder at 5322cac, which redid the ECO stage; that stopped on the
       same pin, routed once more, and was stopped by hand in that second route (section 5)
   * - SO4
     - 6266da0
     - SO3's build folder up to the route copied into a fresh clone at 6266da0, then
       ``make signoff ECO_REPAIR=swaps NUM_THREADS=6 CPU_SET=8-13 SIGNOFF_ARGS=--record``, which kept the
       stages up to the route (their inputs unchanged), ran the ECO stage with threshold swaps alone, the final
       stage, the own checks and the whole signoff run
   * - SO5
     - b9c5932
     - as SO4 in another fresh clone at b9c5932, on 7 threads (CPUs 0 to 6): ``make signoff ECO_REPAIR=swaps
       NUM_THREADS=7 CPU_SET=0-6 SIGNOFF_ARGS=--record``, then ``make views check-views ECO_REPAIR=swaps``; its
       signoff run is the one recorded in ``runs/signoff.csv``

2 Estimates Against the Extracted Route
=======================================

CR1 timed one database, R6's route, three ways, so that only the parasitics differ. The label loop's read
stage is where they part.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS (CR1)
     - Placement estimate
     - Global-route estimate
     - Extracted route
   * - Worst clk slack
     - +24.8 ps
     - -38.0 ps
     - -127.2 ps
   * - Slack of the extraction's worst endpoint (lane 2 ``compare_first_label[3]``)
     - +113.1 ps
     - -38.0 ps
     - -127.2 ps
   * - Estimate minus extraction over the extraction's 20 worst endpoints
     - 139 to 240 ps
     - 50 to 121 ps
     - \-
   * - Wire load of the label file's nets (18,306 nets)
     - 32,862 fF
     - 38,508 fF
     - 42,963 fF
   * - Wire load of the lanes' nets (4,458)
     - 2,507 fF
     - 3,533 fF
     - 2,890 fF
   * - Wire load of all other nets, clock nets apart (34,485)
     - 36,647 fF
     - 44,176 fF
     - 37,206 fF
   * - Input pins over the 320 ps slew limit
     - 40
     - 642
     - 1,116

Outside the label file the placement estimate is within 2% of the extracted wire load and the global route
is 16% above it; inside it both are short, by 31% and 11%. On the worst path a wire is also slower than its
load alone accounts for: in a path report on the same database, the lane's OA21 to NOR2 wire took 31.8 ps on
the global-route estimate and 56.7 ps extracted. Which layers and detours make that was not read. Of the 1,116 pins over the slew limit in the
extraction, 927 lie in the label file. The placement estimate saw them at a median of 283 ps (first decile
238 ps), and the extraction reads them 1.30 times slower at the median.

So the flow repaired to zero against estimates that were 140 to 240 ps kind to the read stage, and the
repair at placement, after the tree and at global route stopped short of what the route needed. A per-layer
rescaling of the estimate would have missed the cause, which is local to the label file: the estimates are
right elsewhere. Since the label loop is the only logic near the clock period (every other clk path has over
400 ps of slack), a setup margin acts on the loop alone.

3 Margins Ahead of the Route
============================

From section 2 the stages up to the route now repair setup to a margin of 100 ps (``SETUP_MARGIN_PS``), and
placement repairs slew and load to limits 30% tighter (``SLEW_MARGIN_PCT``), which covers nine in ten of the
extraction's slew misses as the placement estimate sees them. The port gate is clocked 50 ps earlier
(``PORT_GATE_ADVANCE_PS``, run C8 of the closure pass): the merge stage, which ends on the port-gated
registers, had the slack for it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS
     - R6 line (P5, C5, R6)
     - G9 (100 ps)
     - G10 (150 ps)
   * - Placement: read / compare / merge / write stage slack
     - 47.0 / 7.5 / 47.3 / 279.1 ps
     - 103.1 / 100.9 / 168.0 / 226.5 ps
     - 73.4 / 81.1 / 168.0 / 226.5 ps
   * - Placement: slew repair
     - 3,817 buffers on 681 nets
     - 5,934 buffers on 910 nets
     - as G9
   * - Standard-cell area after placement
     - 10,850 um2 (57%)
     - 11,034 um2 (58%)
     - 11,034 um2 (58%)
   * - After the tree and repair: setup, hold SS / FF
     - +1.8, +14.2 / +5.3 ps
     - +53.0, +14.6 / +8.5 ps
     - +53.1, +14.6 / +8.5 ps
   * - Hold buffers of the tree stage
     - 1,929
     - 3,216
     - \-
   * - Global route before repair: setup
     - -104.3 ps
     - -20.7 ps
     - -29.4 ps
   * - Global route repaired: setup, hold SS / FF
     - -38.5, +14.9 / +4.0 ps
     - +27.5, +13.2 / -0.1 ps
     - +29.9, +8.1 / -0.1 ps
   * - Global route overflow
     - 0
     - 0
     - 0

G9's global route used M2 to M7 at 54.3%, 50.0%, 39.1%, 22.3%, 21.4% and 8.0%, as R6 did. A margin of 150 ps
gave no more than 100 ps: setup repair stops at about the same slack on the read stage either way, so 100 ps
was kept. By section 2, G9's +27.5 ps at global route still means a miss of some tens of ps on the extracted
route, which the ECO is left to close.

The advanced port gate costs hold: the tree stage placed 3,216 hold buffers against 1,929. They were
legalised and routed globally without overflow in G9.

4 ECO by Threshold Swaps
========================

The ECO of SO2 estimated +0.4 ps and gave -106.4 ps. Its worst path after the ECO (run SO2's final report)
shows why: the OR5 gate that it had upsized now drove 32.8 fF against 22.8 fF, and an OAI22 18.1 fF against
9.5 fF, since every net of a resized cell was routed again among the finished wires, and detoured.

The kit's L, R and SL views of a cell differ only in their threshold implant layers (the cell library's
technology LEFs, compared for ``OA21x2``), so a threshold swap changes no pin and needs no new wire, and the
extracted parasitics stay valid. The ECO stage now repairs setup by threshold swaps alone first, after the
slew repair and ahead of the full repair, and no longer counts a swapped cell's nets as touched. (With the
swaps ahead of the slew repair, the slew repair stopped with RSZ-0074 on the swapped cells' nets.) With no
net touched, the stage skips detailed routing.

In E3, on R6's route and extraction, the slew repair buffered 132 nets as in SO2, and then 162 threshold
swaps took setup from -127.2 ps to +10.2 ps, on the extraction with the new slew buffers' nets unestimated.
The full repair then found no setup violation, hold repair placed 16 buffers, and 391 nets were marked for
routing again (against 570 in SO2). E3 was stopped there, so its extracted result is not known.

5 Run SO3
=========

SO3 built everything from an empty build folder at commit b06e9ee. Its stages up to the tree gave the figures
of G9 exactly. Its global route differed from G9's (run on 7 threads): -22.3 ps before repair and -10.6 ps
after, hold +12.9 and +3.3 ps at SS and FF, with no overflow. Detailed routing went 26,452, 6,244, 5,729,
140, 6 and 0 markers in 1 h 53 min (6,756 s, 24.7 GB peak), against 1 h 58 min for R6.

The ECO stage read the extracted route at -38.3 ps setup (TNS -0.13 ns), against -127.2 ps for R6: the
margins had taken about 90 ps off the route's miss. Its slew repair found 12 nets (6 buffers) against 132,
and 12 threshold swaps took setup to +11.9 ps; the full repair found nothing left, and hold repair placed 9
buffers. It then marked 30 nets for routing, and the router stopped in its second pass, 52 minutes into the
stage, with DRT-1231 on the scan enable pin of a flip-flop in ``emit/u_divider_z`` that no repair had
touched. The stage now also reroutes the nets on the cells beside a changed one (commit 5322cac), and the
same ``make signoff`` was run again in the same folder. It kept every stage up to the route, since their
inputs were unchanged, and redid the ECO with 416 nets. The router went 3,671 and 1,272 markers and stopped
again on the same pin in its second pass. The stage's fallback removed 1,109 more wires (1,527 nets within
three microns and three rows of the changed cells) and routed once more; its first pass ended at 8,663
markers, and it was stopped by hand there, since it could not have finished with the signoff run inside the
session. The pin's flip-flop (``SDFHx1``, at x 239.3 um, y 28.1 um) has a clock gate one free site to its
east and full rows above and below on the route; which of the ECO's new cells took its access was not read,
since the ECO database was never written.

The threshold swaps need no routing, so the stage was given a repair of swaps alone (``ECO_REPAIR=swaps``,
commit 6266da0), and run SO4 took SO3's route through it. The swaps took setup from -38.3 to +11.9 ps on the
extraction, and the final stage's own extraction read +20.9 ps setup and hold +3.3 and +2.6 ps at SS and FF.
The route's 12 slew nets and its hold margin stay as routed.

SO4's signoff run found 41 nets open (lvs) and without parasitics: the nets of the 12 swapped cells. A
master swap has the global router drop the wires of the cell's nets, and closing the incremental global
route drops them again; the full ECO routes them anew, the swaps-only one did not. In a trial session on
SO3's route the swaps left 41 nets without a wire, and none with every wire detached from its net around the
swaps. The stage now holds the wires so around both steps, and fails if any net of two or more pins is left
without one (commit b9c5932). SO5 repeated SO4 at that commit.

SO5's whole signoff run ended SIGNOFF OPEN with 26 checks passed, and slack and electrical open:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - SO2 (full ECO on R6)
     - SO5 (swaps on SO3's route)
   * - Setup at SS / TT / FF
     - -106.4 ps at SS, 20 endpoints
     - +11.9 / +219.8 / +279.3 ps
   * - Hold at SS / TT / FF
     - met, +0.67 ps worst
     - +3.3 / +0.6 / -2.8 ps (2 endpoints from ``scan_in[1]`` to a label entry's scan input, both modes)
   * - Pins over the slew limit at SS / TT / FF
     - 134 / 104 / 110, worst 642 ps
     - 97 / 89 / 90, worst 400.8 ps
   * - Router markers, lvs, parasitics, drc
     - 0, clean, \-, clean beyond the stock classes
     - 0, clean, every net extracted, passes
   * - IR drop VDD / VSS
     - 0.92% / \-
     - 0.92% (6.43 mV) / 0.69% (4.8 mV)
   * - Power on the workload (TT)
     - 63.0 mW
     - 63.1 mW
   * - clk at SS: mean insertion, skew
     - 386.9 ps, 107.4 ps
     - 380.6 ps, 128.0 ps
   * - Standard-cell area, SLVT share
     - \-
     - 11,677 um2 (61%), 8.9% of cells

The own checks passed on SO5's final layout: clock report, scan shift through all 16 chains (860 cycles),
four-state simulation and the floorplan check. The skew rose since the port gate is now clocked 50 ps early
on purpose. The hold miss is on a scan-input path that the swaps cannot slow: the full ECO buffers it, as it
buffers the slew nets, and that ECO's routing is what stopped in SO3.

6 Not Checked
=============

CR1 compared one route, R6's. The margins were judged at global route (G9, G10) before SO3 routed them. SO3
was a clean, uninterrupted build up to its ECO stage only; SO4 and SO5 took its route on in copies of its
build folder, so no single uninterrupted ``make signoff`` has passed. SO4's ECO log was lost: a ``make
views`` started by mistake in its folder without ``ECO_REPAIR=swaps`` began the full ECO, and was stopped in
its extraction; it truncated the ECO log (SO4's figures above are from make's output) and rewrote the ECO
stamp, which was restored by hand to the swaps value and date, so that the views and signoff files stayed
those of SO4. Which new cell took the access of the pin that stopped SO3's ECO was not read. The stage's
check for nets left without a wire was not seen to fail on its own; sign-off's lvs found the 41 open nets of
SO4 that it guards against. The ECO's fallback of a wider reroute ran in SO3 and did not finish.
