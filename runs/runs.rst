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
extracted parasitics, until a signoff run is listed. Run SO1's timing is sign-off's, on its own extraction. Area is the standard-cell area with the utilization of the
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

2 Records
=========

The records below give the causes, fixes and figures of the runs that decided something.

- ``trial_synthesis.rst``: S1 and S2, cells by unit and the choice of ``LABEL_DEPTH``.
- ``placement.rst``: P1 and P2, loop-stage slack, label region density and congestion.
- ``clock_tree_and_route.rst``: C2 and R2, scan chains, clock arrivals, global-route timing.
- ``bench.rst``: B1, the testbench and mutants at depth 192, with the two surviving mutants.
- ``first_full_pass.rst``: P3, C3, R3, F3 and SO1, the widened label region, the dirty route, the whole
  signoff run with each failing check, and the own checks on the final layout.
