.. ============================================================================
.. runs.rst: table of flow runs
.. ============================================================================

==========
Flow Runs
==========

1 Table
=======

Each run of the flow that decided something has a row in the following table. Timing is at SS with OCV derates
and 30 ps setup uncertainty (hold at SS and FF, 8 ps uncertainty); it uses the estimate of the stage named, not
extracted parasitics, until a signoff run is listed. The timing of runs SO1, F5, SO2, SO5, SO7, SO8, SO10, SO11, SO12, SO13, SO15, SO16, SO19, SO20, SU1, SU2, SO21, FE4, FE11, FE13, SO24 and SO29 is sign-off's, on its own extraction. Area is the standard-cell area with the utilization of the
core. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 7 10 8 14 12 11 13 9 7 16

   * - Run
     - Commit
     - Depth
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - ed058da
     - 256
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 60,856 cells
   * - S2
     - ed058da
     - 192
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54,932 cells
   * - P1
     - 4f4cfef
     - 256
     - detailed placement
     - +4.7
     - 0
     - \-
     - 0
     - \-
     - 11,776 (56%)
   * - P2
     - c25c655
     - 192
     - detailed placement
     - +2.7
     - 0
     - \-
     - 0
     - \-
     - 10,797 (56%)
   * - C2
     - 9a36d53
     - 192
     - clock tree, repair
     - -1.2
     - -3.7
     - +17.5 / +8.8
     - \-
     - \-
     - 11,381 (60%)
   * - R2
     - 9a36d53
     - 192
     - global route; detailed route stopped
     - -7.1
     - -50.2
     - +11.9 / +0.8
     - 0
     - 47,949 after iteration 0
     - \-

   * - P3
     - 9569ae9
     - 192
     - detailed placement
     - +0.1
     - 0
     - \-
     - 0
     - \-
     - 10,850 (57%)
   * - C3
     - 9569ae9
     - 192
     - clock tree, repair
     - +4.0
     - 0
     - +13.9 / +8.0
     - \-
     - \-
     - 11,446 (60%)
   * - R3
     - 5ce64f8
     - 192
     - global route; one detailed-routing pass
     - -24.4
     - -350.5
     - +17.7 / -0.1
     - 0
     - 11,042
     - \-
   * - SO1
     - 87e8357
     - 192
     - final, GDS, whole signoff run (extracted)
     - -95.3
     - -1,343
     - +0.1 / -9.7
     - \-
     - 10,566
     - 8,347 (60% with macros)
   * - R4
     - caecaf2
     - 192
     - global route (derating only, on C3); detailed route stopped in pass 2
     - -52.3
     - -368.3
     - +11.3 / +2.5
     - 0
     - 5,882 after pass 1
     - \-
   * - P4
     - caecaf2
     - 192
     - detailed placement, new grid and padding (4 threads)
     - +0.4
     - 0
     - \-
     - 0
     - \-
     - 10,850 (57%)
   * - C4
     - caecaf2
     - 192
     - clock tree, repair (4 threads)
     - +1.8
     - 0
     - +14.2 / +5.3
     - \-
     - \-
     - 11,441 (60%)
   * - P5
     - 78c5998
     - 192
     - detailed placement (SO2, clean clone)
     - +0.4
     - 0
     - \-
     - 0
     - \-
     - 10,850 (57%)
   * - C5
     - 78c5998
     - 192
     - clock tree, repair (SO2)
     - +1.8
     - 0
     - +14.2 / +5.3
     - \-
     - \-
     - 11,441 (60%)
   * - R6
     - 78c5998
     - 192
     - global route, repair; full detailed route (SO2)
     - -38.5
     - -170.4
     - +14.9 / +4.0
     - 0
     - 0
     - \-
   * - F5
     - 9351f48
     - 192
     - final on R6 without the ECO; signoff layout, timing and deck checks (extracted)
     - -127.2
     - -1,893
     - +8.4 / -2.2
     - \-
     - 0
     - 8,349 (60% with macros)
   * - R7
     - 9bf74bc
     - 192
     - global route with slew repair, on C5 (6 threads); stopped before detailed routing
     - -36.0
     - -124.2
     - +15.2 / +1.9
     - 0
     - \-
     - \-
   * - C8
     - 9bf74bc
     - 192
     - clock tree with the port gate 50 ps earlier, repair (6 threads)
     - +2.3
     - 0
     - +14.2 / +5.3
     - \-
     - \-
     - \-
   * - R8
     - 9bf74bc
     - 192
     - global route (before repair); stopped in legalisation after the slew repair
     - -61.0
     - -3,789
     - -9.3 / -11.1
     - 0
     - \-
     - \-
   * - E2
     - 9351f48
     - 192
     - ECO on R6: slew, setup and hold repair, reroute of 570 nets
     - +0.4 (estimate)
     - 0
     - +12.9 / +5.1
     - \-
     - 0
     - \-
   * - SO2
     - 9351f48
     - 192
     - final after E2, GDS, whole signoff run (extracted), recorded
     - -106.4
     - -381
     - +0.7 (worst corner)
     - \-
     - 0
     - 8,370 (60% with macros)
   * - G9
     - b06e9ee
     - 192
     - global route repaired, setup margin 100 ps, slew margin 30%, port gate 50 ps earlier
     - +27.5
     - 0
     - +13.2 / -0.1
     - 0
     - \-
     - 11,034 after placement (58%)
   * - G10
     - b06e9ee
     - 192
     - as G9 with a setup margin of 150 ps
     - +29.9
     - 0
     - +8.1 / -0.1
     - 0
     - \-
     - 11,034 after placement (58%)
   * - E3
     - b06e9ee
     - 192
     - ECO repair on R6 with threshold swaps first, stopped before routing
     - +10.2 (extracted, new nets unestimated)
     - 0
     - +12.9 / +5.1
     - \-
     - \-
     - \-
   * - SO3
     - b06e9ee
     - 192
     - clean build to the ECO; route -38.3 extracted; ECO's detailed route stopped (DRT-1231), twice
     - -38.3 (route, extracted)
     - -134
     - +3.3 / +2.5
     - 0
     - 0 (route)
     - \-
   * - SO4
     - 6266da0
     - 192
     - SO3's route, threshold-swap ECO, final, whole signoff run; 41 nets open
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO5
     - b9c5932
     - 192
     - SO3's route, threshold-swap ECO with wires held, final, whole signoff run, recorded
     - +11.9
     - 0
     - +3.3 / -2.8 (TT +0.6)
     - \-
     - 0
     - 11,677 (61%)
   * - E4
     - 7abd273
     - 192
     - ECO and final stages on SO3's route, constraints read after the parasitics, 4 threads
     - +11.9 (extracted)
     - 0
     - +3.3 / -3.2
     - \-
     - \-
     - 11,677 (61%)
   * - G11
     - 7abd273
     - 192
     - tree and global route with slew repair on SO3's placement, 7 threads; stopped in legalisation (DPL-0036)
     - +9.3 (global route after slew repair)
     - 0
     - +13.2 / +10.0
     - 0
     - \-
     - \-
   * - SO6
     - 7abd273
     - 192
     - clean build, stopped in the first detailed routing pass (26,077 markers)
     - +13.5 (global route)
     - 0
     - +16.0 / -2.1
     - 0
     - \-
     - \-
   * - SO7
     - 30b9cf7
     - 192
     - release 1.0: clean build, route, threshold-swap ECO, final, views, whole signoff run (repeated at e963ba3 with the pending list corrected, recorded)
     - +15.6
     - 0
     - +13.0 / +0.4 (TT +3.9)
     - 0
     - 0
     - 11,707 (61%)
   * - SW1
     - 56ba663
     - 192
     - probe of SO7's global route (new route of its saved database) and extracted route: slews of the 16 pins, routed lengths, 4 threads
     - +9.7 (global route)
     - 0
     - +19.0 / +2.2
     - \-
     - \-
     - \-
   * - SW2
     - 56ba663
     - 192
     - probe: slew repair with a wire length limit of 70 and of 50 um on SO7's global route, 4 threads
     - +8.7 (50 um, no setup repair)
     - 0
     - +16.1 / -3.4
     - \-
     - \-
     - +1,100 buffers
   * - G12
     - 93775e0
     - 192
     - route stage up to detailed routing on SO7's tree database, 4 threads
     - +30.8 (final global route)
     - 0
     - +16.1 / +9.5
     - 0
     - \-
     - \-
   * - G13
     - f1e9630
     - 192
     - as G12, slew repaired again with the second hold repair
     - +13.3 (final global route)
     - 0
     - +16.1 / -8.8
     - 0
     - \-
     - \-
   * - G14
     - 86f1b74
     - 192
     - as G12, slew and setup repaired again in a step of their own, then hold
     - +30.9 (final global route)
     - 0
     - +16.1 / +6.8
     - 0
     - \-
     - \-
   * - G15
     - c817a16
     - 192
     - as G14 with a 20 ps margin in the last hold repair
     - +29.1 (final global route)
     - 0
     - +27.6 / +6.8
     - 0
     - \-
     - +2,966 buffers
   * - SO8
     - c8dbd6a
     - 192
     - clean build: wire length limit, slew, setup and hold repaired again on the final global route; route, ECO (nothing to swap), final, whole signoff run, recorded
     - +44.6
     - 0
     - +2.5 / -3.6 (TT -2.7)
     - 0
     - 0
     - 11,874 (62.5%)
   * - HD1
     - c8dbd6a
     - 192
     - probe: hold at FF per endpoint, new global route of SO7's saved database against SO7's extracted route, 3 threads each
     - \-
     - \-
     - median change -0.8, extremes -12.5 and +8.0
     - \-
     - \-
     - \-
   * - HS1
     - c8dbd6a
     - 192
     - probe: hold repair by threshold swaps on SO8's extracted route, 4 threads
     - +44.6 (extracted)
     - 0
     - +3.6 / -1.6
     - \-
     - \-
     - \-
   * - SO9
     - ea9cd29
     - 192
     - ECO with hold buffers on SO8's route (copy of its build); stopped by hand in the third detailed route attempt after two DRT-1231 stops
     - +44.6 (extracted, before the buffers)
     - 0
     - +2.5 / -3.6 (before the buffers)
     - \-
     - 1,941; 1,823 (router, first two passes)
     - \-
   * - HD2
     - c8dbd6a
     - 192
     - probe: SO8's failing hold path at FF on a new global route of its saved database and on its extracted route, 4 threads each
     - \-
     - \-
     - +26.6 (global route) / -3.6 (extracted), FF only
     - \-
     - \-
     - \-
   * - SO10
     - 1c6e671
     - 192
     - ECO with hold repair by threshold swaps (ten swaps), final stage, own checks and whole signoff run on SO8's route (copy of its build), 4 threads
     - +44.6
     - 0
     - +3.6 / +3.5 (TT +4.9)
     - \-
     - 0
     - 11,874 (62.5%)
   * - CT1
     - 1c6e671
     - 192
     - probe: the tree stage twice from SO8's scan database at 3 threads, and its mirroring four times at 7 threads, databases compared
     - \-
     - \-
     - \-
     - \-
     - \-
     - byte for byte equal
   * - SO11
     - 1c6e671, 3088531
     - 192
     - clean build with the ECO's hold swaps (seven); route, ECO, final, whole signoff run, recorded; SIGNOFF PASS; its scan shift simulation needed the SL clock gate model of 1670a71 (run afterwards, passed)
     - +26.5
     - 0
     - +12.1 / +3.0 (TT +8.1)
     - 0
     - 0
     - 11,875 (62.6%)
   * - SO12
     - 1670a71
     - 192
     - clean build, whole signoff run, recorded; tree, route and final databases byte for byte SO11's; every own check passed; SIGNOFF PASS
     - +26.5
     - 0
     - +12.1 / +3.0 (TT +8.1)
     - 0
     - 0
     - 11,875 (62.6%)
   * - CT2
     - 984f648
     - 192
     - probe: the tree stage four times at 8 threads from SO11's scan database, a database after each step; every step equal but the mirroring, which gave 25,074 cells twice and 25,075 twice
     - \-
     - \-
     - \-
     - \-
     - \-
     - two results at the mirroring
   * - CT3
     - 984f648, 362cd89
     - 192
     - probe: the mirroring alone in a one-thread session, six times on the database before it (other environments, with and without Liberty)
     - \-
     - \-
     - \-
     - \-
     - \-
     - one result, 25,074 cells
   * - CT4
     - 362cd89
     - 192
     - probe: make final with the fix from SO11's synthesis, the route held (make -o); placement mirrors one cell more (22,781), tree, ECO and final databases byte for byte SO11's
     - +26.5 (ECO stage)
     - 0
     - +12.1 / +3.0 (ECO stage)
     - \-
     - \-
     - 11,875 (62.6%)
   * - B2
     - 32ee38b
     - 192
     - bench: design, bench and mutants with the idle clock-gate watch as an extra bench; mutants 29 of 30, the emit gate's mutant caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - HB1
     - 1c6e671
     - 192
     - probe: the three hold buffers on SO11's worst setup path, on its databases at SS and FF; one endpoint served, about 14.6 ps of setup recoverable
     - +26.5 (+41.1 without them, estimate)
     - \-
     - +44.6 / +21.9 (that endpoint)
     - \-
     - \-
     - \-
   * - DW1 to DW25
     - 984f648 (362cd89 stream)
     - 192
     - sign-off drc alone with seeds 1 to 25 on SO11's layout without dates (SO13's GDS); with the default draw 208 of 240 windows
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - CT5
     - 32ee38b
     - 192
     - probe: the tree stage three times at 8 threads from SO13's scan database, CPUs 8 to 14 beside SO13's route
     - \-
     - \-
     - \-
     - \-
     - \-
     - three tree databases equal to SO13's
   * - SO13
     - 32ee38b
     - 192
     - clean build, whole signoff run, recorded; tree, route and final databases byte for byte SO11's; every own check passed; SIGNOFF PASS; release 1.2
     - +26.5
     - 0
     - +12.1 / +3.0 (TT +8.1)
     - 0
     - 0
     - 11,875 (62.6%)
   * - SO14
     - 32ee38b
     - 192
     - second clean build of release 1.2, stopped 20 min into its route; synthesis to global route byte for byte SO13's
     - \-
     - \-
     - \-
     - 0
     - \-
     - 11,875 (62.6%)
   * - DW26 to DW31
     - 984f648 (362cd89 stream)
     - 192
     - sign-off drc alone with seeds 26 to 31 on SO13's GDS; with the default draw and seeds 1 to 31, 210 of 240 windows
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - SO15
     - 32ee38b
     - 192
     - third clean build of release 1.2, whole signoff run, recorded; SIGNOFF PASS, every own check passed; GDS, netlist, DEF and SPEF byte for byte SO13's, databases differing in the numbering of cell masters from the place stage on
     - +26.5
     - 0
     - +12.1 / +3.0 (TT +8.1)
     - 0
     - 0
     - 11,875 (62.6%)
   * - PL1 to PL5, MP1
     - 32ee38b
     - 192
     - probes: the place stage from SO15's global placement, at 8 threads and on one thread with the environment's size changed, with and without the setup repair's last threshold swap; the mirroring with the environment's size changed
     - \-
     - \-
     - \-
     - \-
     - \-
     - without the flag three placement databases in 18 stages (15, 2 and 1, with SO13 to SO15); with it one in 9 (with PL6 and SO16); one mirroring in 7 sessions
   * - PL6
     - 559657f (scripts without comments)
     - 192
     - probe: place, scan, tree and global route with ``-skip_crit_vt_swap`` on every setup repair
     - +11.7 (global route)
     - 0
     - +18.2 / +9.9 (global route)
     - 0
     - \-
     - \-
   * - CT6, PL7
     - 559657f
     - 192
     - probes: the tree stage three times and the place stage twice at 8 threads from SO16's databases, CPUs 0 to 7, some with the environment's size changed
     - \-
     - \-
     - \-
     - \-
     - \-
     - every database equal to SO16's
   * - SO16
     - 559657f
     - 192
     - clean build with the setup repairs' last threshold swap skipped, whole signoff run; SIGNOFF FAIL on 13 pins over the slew limit at SS (worst 417.6 ps, lane 3's write decoder); every own check passed; drc with seeds 1 to 5 clean
     - +10.6
     - 0
     - +3.2 / +4.8 (TT +4.9)
     - 0
     - 0
     - 11,901 (62.7%)
   * - SL1, RT17, V1, E17
     - 559657f, d0eac2d
     - 192
     - probes on SO16's databases: the slew misses' two nets read extracted, on the placement estimate and on a full global route, and with SL drivers; the route stage with a third slew repair (wire length limit included) up to its global route; a third repair of slew alone on a full global route; d0eac2d's ECO on SO16's route
     - +7.1 (RT17, global route)
     - 0
     - -12.6 / -22.5 (RT17, global route)
     - 0
     - \-
     - E17: 2 SL swaps for slew, the register's net 331.9 to 289.1 ps, the decoder's 417.6 to 367.4 ps
   * - SO17
     - d0eac2d
     - 192
     - clean build; stopped in the route stage, 33 min in: GRT-0183 (heap underflow in maze routing, a label file clock net) in the incremental route after the third slew repair (12 buffers on 6 nets)
     - +11.7 (global route, before the third repair)
     - 0
     - +18.2 / +9.9 (same)
     - 0
     - \-
     - \-
   * - SO18
     - 1d398c4
     - 192
     - clean build; the third slew repair's incremental route passed with existing cells locked, but hold at FF on the global route fell to -3.1 ps; stopped as detailed routing began
     - +11.7 (global route)
     - 0
     - +18.2 / -3.1 (global route)
     - 0
     - \-
     - \-
   * - SO19
     - 3a04c28
     - 192
     - clean build, release 1.3: third slew repair (12 buffers on 6 nets) and third hold repair (6 buffers) on the final global route, 11 ECO threshold swaps for setup; whole signoff run, recorded; SIGNOFF PASS, every own check passed; views and their check pass
     - +1.8
     - 0
     - +4.2 / +3.7 (TT +5.7)
     - 0
     - 0
     - 11,903 (62.7%)
   * - SO20
     - 3a04c28
     - 192
     - second clean build of release 1.3, CPUs 8 to 14 (route widened to 0 to 14 at 23:32); every database, the final netlist, DEF, GDS and SPEF byte for byte SO19's; whole signoff run, recorded; SIGNOFF PASS, every own check passed
     - +1.8
     - 0
     - +4.2 / +3.7 (TT +5.7)
     - 0
     - \-
     - \-
   * - DW32 to DW36
     - 3a04c28
     - 192
     - drc on SO19's GDS with seeds 1 to 5, each in its own folder
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - V2
     - 3a04c28
     - 192
     - ``make views check-views`` on SO20's build (3 threads): every view byte for byte SO19's; check passes, 0 misses
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - DW37 to DW60
     - 3a04c28
     - 192
     - drc on SO19's GDS with seeds 6 to 13, 15 to 22 and 24 to 31; with DW32 to DW36 and the default draw 209 of 240 windows (87.1%)
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - HB2
     - 3a04c28
     - 192
     - probe on SO19's final database and SPEF: the hold buffer chains on the two worst setup paths at SS (5 buffers, 119.6 ps, on ``read_address[48]``; 7, 146.0 ps, on ``read_address[18]``) and the endpoints they serve
     - +1.8
     - 0
     - +4.2 / +3.7
     - \-
     - \-
     - \-
   * - SU1
     - 50cbfad with the trial ECO
     - 192
     - ECO, final stage and whole signoff run on a copy of SO19's build: the ECO's own setup swaps (2 cells) at a 10 ps margin, hold margin 6 ps; SIGNOFF PASS
     - +10.5
     - 0
     - +6.9 / +3.7 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - SU2
     - 86db067 but for comments
     - 192
     - as SU1 with a 20 ps setup margin and a memory's clock pins in the hold swaps: 24 tool swaps, 3 own setup swaps, 5 hold swaps; SIGNOFF PASS
     - +21.1
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - SO21
     - 86db067
     - 192
     - clean build, release 1.4, ended once in its ECO (disk full) and started again; databases to the route byte for byte SO19's, ECO and final files byte for byte SU2's; whole signoff run, recorded; SIGNOFF PASS, every own check passed; views and their check pass; release run SIGNOFF PASS, 29 checks
     - +21.1
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - DW94 to DW99
     - a4b7ecd
     - 192
     - drc on FE13's GDS (SO24's, byte for byte) with seeds 7, 35, 1, 2, 14 and 13; with the default draw the same 165 of 240 windows (68.8%) as on FE11's, 15 of the ECO's 16 (not c23r1)
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - DC1
     - 0e84cc9
     - 192
     - own check ``make eco-drc-clips``: the flow's deck on clips of release 1.4's and FE13's GDS round the ECO's 16 windows; c23r1 has no marker on either; fails on one new M4.S.5 spot in c20r1 (a rule that sign-off counts as stock)
     - \-
     - \-
     - \-
     - \-
     - 1 new routing-layer spot
     - \-
   * - DW88 to DW93
     - c5fcb47
     - 192
     - drc on FE11's GDS with seeds 7, 35, 1, 2, 14 and 13; with the default draw 15 of the ECO's 16 windows (not c23r1) and 165 of 240 (68.8%)
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - DW61 to DW87
     - 86db067
     - 192
     - drc on SU2's GDS (SO21's, byte for byte) with seeds 1 to 18 and the odd seeds 19 to 35; with the default draw 207 of 240 windows (86.2%)
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
   * - B3
     - b79fb3b, f546e7e
     - 192
     - bench of the padding code (DR-16): on release 1.4's RTL 9 of 10 runs fail (``position 18, at or beyond track_count 18, has code 7f, expected padding 7e``); on the changed RTL design, bench (10 runs), coverage (lines 100%, branches 99.8%) pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO22
     - ed234de
     - 192
     - clean build of release 1.4 (``make final``), stopped in its route at about 07:40 UTC to free memory for FE1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FE1
     - f546e7e with the trial ECO
     - 192
     - functional ECO on a copy of SO21's final database: plan (22 cells added, 21 removed), placement, then a plain detailed route over the whole block, stopped after 57 min at 23 GB
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FE2, FE3
     - f546e7e with the trial ECO
     - 192
     - the route with every other wire held as special shapes: the router stopped on their guides (DRT-0218), then in its writer on mixed pin access; then it dropped the held wires (frozen: 62,489 nets rerouted)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FE4
     - 7b46ab0 (patch step on 4 threads)
     - 192
     - the stage with one route pass, ECO and final stages, signoff run: 27 checks passed (equiv, rtl, frozen, goals among them); routing failed on 21 corner-spacing markers, drc on 5
     - +21.1
     - 0
     - +6.9 / +6.1
     - 0
     - 21 markers
     - 11,903 (62.7%)
   * - FE5
     - ebd0f0b
     - 192
     - ``make final`` in a copy of SO21's build: base ECO and final stages redone, every file byte for byte SO21's; its functional ECO stopped for FE11
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FE6 to FE10
     - 346c127 and trials
     - 192
     - the ECO's route with the wires beside the touched nets left to the router (3,716, 2,861 or 1,590 nets: stopped, 6 to 12 min for the first iteration), a second route in one session (FE7: nets left unrouted), and passes with the router's checker (FE9: new markers 23, 9, 4, 1 in passes 1 to 4)
     - \-
     - \-
     - \-
     - \-
     - FE9: 1 marker after pass 4
     - \-
   * - FE11
     - c5fcb47
     - 192
     - ``make signoff`` in FE5's checkout and build at c5fcb47: the functional ECO stage (route clean after six passes), ECO with no swap, final stage; own checks pass (floorplan check after 917ea8f); signoff run recorded: SIGNOFF FAIL, 28 passed, goal nets_rerouted 116 of at most 95; views and their check pass, LEF unchanged
     - +21.1
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - SO23
     - 7b46ab0, fast-forwarded to c5fcb47 during its route
     - 192
     - clean ``make signoff``: release 1.4 built again, every database and the final database, GDS, netlist, DEF and SPEF byte for byte SO21's; stopped at 13:04 in its functional ECO's fourth route pass to free the cores for FE11's sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO24
     - 33a5ba8, fast-forwarded to 7b95280 and a4b7ecd during its base route
     - 192
     - clean ``make signoff`` (3 h 41 min): release 1.4 built again byte for byte (third full build), then the functional ECO stage (GDS, netlist, DEF, SPEF byte for byte FE13's), own checks pass; signoff run recorded: SIGNOFF PASS, 29 passed, nets_rerouted 95
     - +21.1
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - FE14, FE15
     - 727f3ff
     - 192
     - ``make final`` in FE13's and in SO24's build with the wires of a pass destroyed in name order: every database of the functional ECO stage equal between the two; GDS, netlist, DEF, SPEF and every view FE13's byte for byte; FE15's ``make signoff``: own checks pass, SIGNOFF PASS, 29 passed
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - FE12
     - 7b95280
     - 192
     - the functional ECO's route with each marker's other nets held as FIXED wire copies, passes 2 to 4 by hand on FE11's first pass: new markers 7, 3, 0; 95 nets changed against release 1.4 (52 base nets, 22 new, 21 removed), no other wire
     - \-
     - \-
     - \-
     - \-
     - 0 new markers after pass 4
     - \-
   * - FE13
     - 7b95280, fast-forwarded to a4b7ecd during its route
     - 192
     - ``make signoff`` in FE5's checkout and build: the functional ECO stage (route clean after four passes, 23, 7, 3, 0 new markers), ECO with no swap, final stage; own checks pass; signoff run recorded: SIGNOFF PASS, 29 passed, nets_rerouted 95; views and their check pass, LEF unchanged; ``--release``: SIGNOFF PASS, 30 passed
     - +21.1
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - B4
     - cc0a2c0, 0687ac4
     - 192
     - bench run ``status_handover``: on release 1.5's RTL ``STATUS`` reads 0 at offsets 127, 128 (S1 to S2) and 445, 446 (S2 to S3), 6 errors; on release 1.6's RTL bench passes, 15 of 15 items; ``make ci-signoff``: coverage 100% / 99.8%, mutants pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SP1
     - 7a763de
     - 192
     - plan of the status ECO on release 1.5's synthesis netlist as a stand-in base: uniform patterns stop (no change seen); biased patterns: 14 cells, 9 dead, 25 base nets proved over their support, 53 nets to change
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SP2
     - 595ac2b
     - 192
     - the same plan on SO25's global-route database as a stand-in base: five hold buffers dead; with the old logic's input nets taken first, 14 cells, 11 dead (two hold buffers), 25 base nets proved over their support, 50 nets to change; sign-off's goals set from it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO26
     - 632e066
     - 192
     - clean build, tree on 8 threads, route on 14: every database to release 1.5's final byte for byte the records (route 11,374 s); release 1.6's plan 14 cells, 11 dead, 25 base nets; its placement of the new cells failed (DPL-0036, 4 of 14 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FS1
     - 2cd0758
     - 192
     - release 1.6's placement on SO26's release 1.5 database: the four failing targets lie in the label file's exclusive region; with the fallback to runs of fill, all 14 cells placed, placement check passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FS2
     - 2cd0758
     - 192
     - release 1.6's stage on a copy of SO26's build: route pass 1 held one M2 short at eco_status_1's input A1 (under base M2 and M3 wires) from iteration 4 to 19; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FS3
     - 2573532
     - 192
     - placement with the new cells' pins clear of the base's M2 wires: 13 of 14 cells moved 1.5 to 5.4 um, placement check passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO27
     - 2cd0758
     - 192
     - release 1.5's stage rebuilt on SO26's build (7 threads): final database, GDS, netlist, DEF, SPEF byte for byte SO24's; ECO route 4,665 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - FS4
     - 2c401d1
     - 192
     - release 1.6's stage on a copy of SO26's build: checks in 10 um tiles (12.5 GB at most); route clean after pass 3 (new markers 6, 2, 0); ECO and final stage; flow's own setup +20.0 ps SS, hold +6.9 / +6.1 ps SS / FF; sign-off's frozen check passed (14 cells added, 0 moved, 50 nets rerouted); whole sign-off not run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO28
     - 2c401d1
     - 192
     - release 1.5's stage rebuilt again (7 threads): final database, GDS, netlist, DEF, SPEF byte for byte SO24's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SO29
     - 6314078
     - 192
     - ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in FS4's build: every stamp matched, nothing built again; own checks pass (clock report, scan 16 chains in 860 cycles, four-state, floorplan check); SIGNOFF PASS, 29 passed (frozen 7/7 against release 1.5: 14 added, 0 moved, 11 removed, 50 nets rerouted); views and ``check-views`` pass, 0 misses; two removed hold buffers' paths: hold +12.7 ps FF at their endpoints
     - +20.0
     - 0
     - +6.9 / +6.1 (TT +8.1)
     - 0
     - 0
     - 11,903 (62.7%)
   * - SO29R
     - 6314078
     - 192
     - ``signoff run --release -j 8`` on SO29's build: SIGNOFF PASS, 30 passed, record 20 of 20; mutants by the design's own bench 96.7% of 30 (survivor 10, the emit gate) and 90% of 20 control (survivors 92, 98)
     - +20.0
     - 0
     - +6.9 / +6.1
     - 0
     - 0
     - \-
   * - DW100 to DW107
     - 6314078
     - 192
     - ``signoff run --only drc --seed N`` on SO29's GDS, seeds 6, 8, 23, 25, 29, 13, 22, 26: each drc pass, 0 violations; with the default draw 57 of the ECO's 60 windows and 168 of 240 (70.0%); c13r2, c13r3, c16r3 never drawn
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - DC2
     - 6314078
     - 192
     - own DRC check on clips of the ECO's 60 windows, release 1.5's GDS against release 1.6's (18 windows by ``make eco-drc-clips``, 42 by the same script in five processes): pass, 0 new routing-layer markers, 8 of the base gone, 1 new cell-layer marker in c1r4 and in c2r2 (not judged)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-

2 Records
=========

The records below give the causes, fixes and figures of the runs that decided something.

- ``trial_synthesis.rst``: S1 and S2, cells by unit and the choice of ``LABEL_DEPTH``.
- ``placement.rst``: P1 and P2, loop-stage slack, label region density and congestion.
- ``clock_tree_and_route.rst``: C2 and R2, scan chains, clock arrivals, global-route timing.
- ``bench.rst``: B1, the testbench and mutants at depth 192, with the two surviving mutants.
- ``first_full_pass.rst``: P3, C3, R3, F3 and SO1, the widened label region, the dirty route, the whole
  signoff run with each failing check, and the own checks on the final layout.
- ``closure.rst``: R4, P4, C4 and SO2 (P5, C5, R6, the ECO stage E2) F5, R7, C8, R8 and the whole signoff run of SO2, the per-layer derating and cell
  padding that gave a clean route, the new grid, hold with the test inputs free, and the setup and slew misses
  that remain.
- ``margins.rst``: CR1, G9, G10, E3, SO3, SO4 and SO5, the flow's estimates against the extracted route, the
  repair margins ahead of the route, the ECO's threshold swaps, the clean build SO3 and its ECO's stop, and the
  signoff runs SO4 and SO5.
- ``final_pass.rst``: E4, G11, SO6 and SO7, the port budgets taken on the parasitics, slew and hold repair on
  the global route, and the clean build SO7.
- ``slew_closure.rst``: SW1, SW2, G12 to G15, SO8, HD1, HS1 and SO9, the causes of SO7's slew misses, the wire
  length limit, slew, setup and hold repaired again on the final global route, the clean build SO8 and its
  one hold miss.
- ``hold_closure.rst``: HD2, SO10, CT1, SO11 and SO12, the cause of SO8's hold miss, hold repair by threshold
  swaps in the ECO, the clean builds SO11 and SO12, and release 1.1.
- ``repeatability.rst``: CT2 to CT5, MP1, PL1 to PL7, CT6, SO16 to SO19, SL1, RT17, V1 and E17, the tree stage's two outcomes, their cause in the mirroring's order,
  the mirroring in a session of its own, undated GDS and SPEF files, and the numbering of cell masters that
  the setup repair's last threshold swap made follow memory addresses, and the slew and hold repairs that close
  the layout without that swap.
- ``drc_coverage.rst``: DW1 to DW99 and DC1, DRC on further draws of windows of the release layouts.
- ``release_1_2.rst``: CT5, SO13, SO14, SO15 and HB1, the clean builds of release 1.2, its views and files, and the hold
  buffers on the worst setup path.
- ``release_1_3.rst``: SO19, SO20 and V2, the clean builds of release 1.3, its views and files.
- ``release_1_4.rst``: HB2, SU1, SU2 and SO21, the hold buffers on the worst setup paths, the ECO's setup and
  hold swaps, the clean build of release 1.4, its views and files.
- ``release_1_5.rst``: B3, SO22, FE1 to FE15, SO23 and SO24, the padding code as a functional ECO on release
  1.4's final database, the stage's route, release 1.4 built again, and the clean build of release 1.5.
- ``release_1_6.rst``: B4, SP1, SP2, SO25, SO26, FS1 to FS4, SO27, SO28, SO29, SO29R, DW100 to DW107 and DC2, the STATUS cover as a functional ECO on
  release 1.5's final database, the register compare across modules, the plan's biased patterns, the clean
  build on this machine, the new cells' placement outside the label region and clear of the base's M2
  wires, the route's checks in tiles, and the sign-off, views, release bars and DRC windows of release 1.6.
- ``bench.rst`` also holds B2, the idle clock-gate watch.
