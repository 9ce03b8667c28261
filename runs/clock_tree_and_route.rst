.. ============================================================================
.. clock_tree_and_route.rst: first clock tree and global route
.. ============================================================================

==========================================
Run Record: First Clock Tree and Route
==========================================

1 Runs
======

Run C2 stitched the scan chains and built the clock trees on placement P2 (``LABEL_DEPTH`` 192), with the scripts
of commit 9a36d53 on 3 threads. Run R2 then routed C2 on 8 threads. Both were started by hand with the stage
scripts and the Makefile's settings, before the Makefile carried the stages. A trial of the same scripts at depth 256
(C1, R1) ran first in a scratch folder; R1 was stopped in detailed routing to free the cores for R2.

2 Scan Chains
=============

``scan_stitch.py`` made 16 chains of the 6,466 scan flip-flops, 15 on ``clk`` of 421 or 422 flip-flops and one on
``cfg_clk`` of 141, and left the four reset synchroniser flip-flops out::

    scan_stitch: chain 14 on clk      422 flip-flops,     719 um of stitching
    scan_stitch: chain 15 on cfg_clk  141 flip-flops,     292 um of stitching
    scan_stitch: 6466 flip-flops in 16 chains, 4 synchronisers kept whole

3 Clock Trees
=============

The memories' clock pins were taken off ``clk`` while the trees were built and joined to the register tree after
it, so that they are clocked with the registers. The following table gives the clock arrival after the tree, at SS
with the estimate of placement, as ``cts.log`` prints it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Arrival (ps)
     - Note
   * - ``clk`` registers, mean
     - 424.8
     - latency 353.1 to 473.1 over all sinks
   * - Edge banks
     - 414.7 to 445.0
     -
   * - Track buffers
     - 448.2 to 473.1
     - latest sinks of the tree
   * - Accumulators
     - 430.7 to 432.0
     -
   * - ``cfg_clk`` registers
     - 117.4 to 138.0
     - 20.6 ps of skew

Timing before and after the repair of setup at SS and hold at SS and FF reads::

    cts before repair ss: setup wns    -93.6 tns    -5873.1  hold wns    -59.1 tns    -7919.1 ps
    cts before repair ff: setup wns    265.5 tns        0.0  hold wns    -42.6 tns   -13107.3 ps
    cts after repair ss: setup wns     -1.2 tns       -3.7  hold wns     17.5 tns        0.0 ps
    cts after repair ff: setup wns    257.9 tns        0.0  hold wns      8.8 tns        0.0 ps
    Design area 11381 um^2 60% utilization.

SLVT cells are 7.4% of the standard cells after the tree (read from ``cts.odb``).

4 Global Route
==============

The global route of R2 has no overflow, with the platform's 25% layer derating on M2 to M7, and no antenna
violation. Timing on the global-route estimate, before and after one more repair, reads::

    global route ss: setup wns    -41.5 tns    -3638.0  hold wns     11.8 tns        0.0 ps
    global route ff: setup wns    228.8 tns        0.0  hold wns      0.9 tns        0.0 ps
    global route repaired ss: setup wns     -7.1 tns      -50.2  hold wns     11.9 tns        0.0 ps
    global route repaired ff: setup wns    250.8 tns        0.0  hold wns      0.8 tns        0.0 ps

Timing was nearly met and the route had no overflow, so detailed routing was started at 08:05. Iteration 0 ended
with 47,949 violations, most of them metal spacing, end-of-line and cut spacing on M2 to M4, and iteration 1 had
not ended after 65 minutes on 8 threads, so the run was stopped. The next step is to find where the violations
lie (the label region at 74% density and the memories' pin channels are the suspects) before routing again.

5 Not Checked
=============

No parasitics were extracted, and the clock report, scan shift simulation and IR-drop analysis of a final layout
were not run. The 48 ps between the latest track buffer and the mean register arrival is not yet judged against
the port and hold margins of a signoff run.
