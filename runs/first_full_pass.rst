.. ============================================================================
.. first_full_pass.rst: first pass from placement to sign-off
.. ============================================================================

=================================
Run Record: First Full Pass
=================================

1 Runs
======

The runs below took the design from synthesis to GDS with ``make`` in an empty build folder, at ``LABEL_DEPTH``
192 on 8 threads (CPUs 0 to 7). Synthesis, floorplan and placement ran with commit 9569ae9's scripts (run P3),
the clock trees with the same commit (run C3), and routing and the final stage with commit 5ce64f8 (runs R3 and
F3), which differs from 9569ae9 only in the route stage's pass limit and in saving the global route. Run R3 was made with
``ROUTE_ITERATIONS=1``, so its detailed route is a single pass and is left dirty on purpose: the aim of this pass
is to reach GDS and a whole signoff run, so that every open item is known.

2 Label Region
==============

The first route (run R2) stalled in detailed routing inside the label region, which was 74% full after
placement. The region is now sized for 50% fill at synthesis, within the specification's quarter of the core
length, and the congestion map of the placement shows a cooler region than before. The following table compares
the two placements.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - P2 (c25c655)
     - P3 (9569ae9)
   * - Label region, share of the length
     - 18.9%
     - 24.6% (68.09 um)
   * - Label region density after placement
     - 74.0%
     - 57.7%
   * - WNS, TNS at SS after placement
     - +2.70 ps, 0
     - +0.07 ps, 0
   * - Worst slack, loop cycle 1 (read)
     - +118.3 ps
     - +48.5 ps
   * - Worst slack, loop cycle 2 (forwarding and compare)
     - +6.2 ps
     - +17.5 ps
   * - Worst slack, loop cycle 3 (merge)
     - +27.7 ps
     - +53.7 ps
   * - Worst slack, loop cycle 4 (write and entry clock gates)
     - +292.2 ps
     - +281.3 ps
   * - Placed utilization
     - 56%
     - 57%

Two faults of the scripts showed on the way. The tree builder put two clock buffers across the fence's east
edge, the label group took them in, and the legaliser then failed on the group (DPL-0017). Only cells wholly
inside the fence now join the group. After repair at global route, the incremental route left one gcell edge in
the label region one track over capacity, so the design is now routed again in full after the repair.

3 Clock Trees
=============

``scan_stitch.py`` made 15 chains of 421 or 422 flip-flops on ``clk`` and one of 141 on ``cfg_clk``, 6,466 in
all, with the four reset synchroniser flip-flops left out. Timing around the tree, as ``cts.log`` prints it::

    cts before repair ss: setup wns    -40.4 tns    -2471.6  hold wns    -58.9 tns    -6892.1 ps
    cts before repair ff: setup wns    266.7 tns        0.0  hold wns    -52.4 tns   -14904.3 ps
    cts after repair ss: setup wns      4.0 tns        0.0  hold wns     13.9 tns        0.0 ps
    cts after repair ff: setup wns    258.8 tns        0.0  hold wns      8.0 tns        0.0 ps
    Design area 11446 um^2 60% utilization.

The memories' clock pins arrive between 419.5 and 459.8 ps at SS against a mean of 424.7 ps at the registers.
The three track buffers fed from the loader's tree are the latest, 33 to 35 ps after the mean.

4 Global Route
==============

The global route has no overflow and no antenna violation. Its use of the layers is bottom-heavy, as the final
congestion report shows (platform derating of 25% on M2 to M7)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              481386        212572           44.16%             0 /  0 /  0
    M3              633742        253675           40.03%             0 /  0 /  0
    M4              492673        133602           27.12%             0 /  0 /  0
    M5              501178         72031           14.37%             0 /  0 /  0
    M6              356170         57111           16.03%             0 /  0 /  0
    M7              387156         11417            2.95%             0 /  0 /  0

Timing on the global-route estimate, before and after one more repair::

    global route ss: setup wns    -80.2 tns    -3506.3  hold wns      7.7 tns        0.0 ps
    global route ff: setup wns    237.2 tns        0.0  hold wns     -1.9 tns       -1.9 ps
    global route repaired ss: setup wns    -24.4 tns     -350.5  hold wns     17.7 tns        0.0 ps
    global route repaired ff: setup wns    240.8 tns        0.0  hold wns     -0.1 tns       -0.1 ps

A trial global route of the same tree database with deratings of 55% on M2, 45% on M3, 30% on M4 and 15% above
moved a third of the M2 demand upwards, with no overflow and 3.6% more wire::

    M2              268297        142343           53.05%             0 /  0 /  0
    M3              431787        209662           48.56%             0 /  0 /  0
    M4              440705        167979           38.12%             0 /  0 /  0
    M5              563261        123374           21.90%             0 /  0 /  0
    M6              404678         84979           21.00%             0 /  0 /  0
    M7              445451         34268            7.69%             0 /  0 /  0

Its setup before repair read -98.8 ps at SS against -80.2 ps. It was not taken further in this pass.

5 Detailed Route
================

Run R3 ran one pass of the detailed router in 60 minutes on 8 threads (20.4 GB), against a stopped second
pass after 47,949 violations in run R2. The pass ended with 11,042 violations, and sign-off's own check of the
routed layout counts 10,566. The following table gives where the router's markers lie, read from ``drc.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Span along the core (x)
     - Markers
     - Contents
   * - 20 to 100 um
     - 9,491
     - label region (25.2 to 93.3 um) and lanes
   * - 100 to 220 um
     - 1,254
     - edge finder, edge writer, compactor and association
   * - 220 to 293 um
     - 228
     - track buffers, accumulators, dividers and formatter

By layer, 5,589 lie on M2, 2,615 on M3 and 1,838 on M4, mostly end-of-line keep-out (5,610), metal spacing
(1,701) and shorts (1,576). The label region is the cause, and M2 and M3 carry most of its load while M5 to M7
are nearly empty (section 4). The planned fix is the trial derating of section 4 in the route stage, then full
detailed routing.

6 Final Stage and Sign-Off
==========================

Run F3 placed fill, wrote the final database, DEF and netlist, streamed the GDS and extracted the layout. Its
own timing on the extracted layout reads::

    final ss: setup wns    -95.2 tns    -1343.5  hold wns     -1.8 tns       -1.8 ps
    final ff: setup wns    258.6 tns        0.0  hold wns     -9.7 tns     -105.1 ps

``make signoff NUM_THREADS=8 ROUTE_ITERATIONS=1 SIGNOFF_ARGS=--record`` then ran the own checks and the whole
signoff run in both modes at commit 87e8357 (run SO1). Its verdict is SIGNOFF FAIL, with 21 checks passed. The following table gives each failing check, its figure, its
cause and the planned fix. ``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Check
     - Figure
     - Cause
     - Planned fix
   * - routing
     - 10,566 router violations
     - one detailed-routing pass on purpose; label region
     - derating of section 4, full detailed routing
   * - lvs
     - 602 shorts
     - the same unfinished route
     - the same
   * - drc
     - 455 markers beyond a stock block's, 84 of them M7.W.2
     - unfinished route; M7 pads of the stacked M6 to M9 supply vias wider than 640 nm
     - the route; limit the stacked vias' arrays (or M7 straps of at most 640 nm)
   * - slack
     - setup -95.3 ps at SS (33 endpoints, TNS -1.34 ns); hold -9.7 ps at FF (42), -1.9 ps at TT (1)
     - label read to compare paths on the detoured dirty route; scan-input hold
     - clean route, then an ECO stage for the last paths and hold
   * - electrical
     - 862 pins over 320 ps slew at SS, worst 410 ps
     - long detoured nets of the dirty route in the lanes and label file
     - clean route, then repair_design in the ECO stage
   * - ir
     - VSS 3.29% (23.1 mV) at ``vertex_sum_z``, VDD within 3%
     - memory power of 55 mW in all (Liberty's own and 1.5 mW each) at the east end, fed from M9 straps 21.6 um apart
     - denser M9 feed and macro straps at the east end
   * - gatesim
     - all runs pass on both netlists
     - the pending row still said otherwise
     - row removed

Checks that pass include equivalence of the final netlist with the synthesized one and with the RTL (6 of 20,718
compare points on random cycles only), crossings, structure, clocks (clock slew 37.2 ps at TT, port skew
31.8 ps), sdc, constrained, exceptions, coverage (100% of lines, 99.8% of branches), bench and mutants (28 of
30, 18 of 20 in control logic). Power on the workload is 63.0 mW, 55.0 mW of it in the memories.

Two control mutants of this draw survive beside the two of run B1. Mutant 92 holds ``state == IDLE`` at 1 in
the formatter's header push, which changes nothing while ``start`` comes only in the idle state, as the emit
stage's assertion ``!(start && busy)`` holds in every run. Mutant 98 holds bit 9 of ``start_number`` at 0, and
only bit 0 of that count is read (the load side), so no output can show it. Neither proof finished within the
mutant check's minute, so both stand as survivors within the bars, and no test can reach either.

7 Own Checks
============

The scan shift simulation was first run on a netlist written from the tree database, where all 16 chains passed
with lengths 421 to 422 and 141 in 860 cycles. With one scan input of chain 2 tied low in a copy of that netlist
it failed as it should::

    scan chain  2: expected length  422, pattern never seen at scan_out, FAIL
    scan shift: FAIL, 1 of 16 chains

The floorplan check's new threshold-mix bound failed as it should when set to 1% (``SLVT 4153 of 52311 cells,
7.9%`` on placement P3). The four-state simulation passed (``control outputs known from 62 ns``).

On the final layout, the scan shift simulation passed through all 16 chains (``scan shift: PASS, 16 chains,
860 cycles``), and the four-state simulation passed. The floorplan check passed every target but one: SLVT is
4,309 of 57,704 cells (7.5%), utilization 60.0% without fill, the label region 24.6% of the length at 61.3%
density, and each lane's median lies in its band. It missed on two clock delay buffers that the tree builder
named under the label file and placed just outside the fence, which the check counts by name as label cells.

The clock report (``runs/clock_tree.txt``, ``make clock-report``) gives, from the extracted layout::

    ==== corner ss, mode func ====
    clk       6337 registers  insertion  380.8 ps mean,  344.2 to  442.3  skew   98.1 ps
    cfg_clk    143 registers  insertion  103.6 ps mean,  100.9 to  104.8  skew    3.9 ps
    ==== corner ff, mode func ====
    clk       6337 registers  insertion  227.3 ps mean,  206.3 to  256.0  skew   49.7 ps
    cfg_clk    143 registers  insertion   58.6 ps mean,   56.1 to   59.7  skew    3.6 ps

In mode ``shift``, OpenSTA passes no edge through a clock gate whose test enable is held at 1, so 6,176
registers behind the gates have no arrival there and are counted apart. The constraints set no clock-path slew
limit, so the report holds none.

8 Not Checked
=============

Detailed routing was cut to one pass, so no figure of this pass stands for a clean route. No ECO stage was
run. The trial derating was judged at global route only. The route stage's hold repair was not rerun after
detailed routing.
