.. ============================================================================
.. final_pass.rst: port budgets, repair on the global route, run SO7
.. ============================================================================

=====================================================================
Run Record: Port Budgets on the Parasitics and Repair on the Global Route
=====================================================================

1 Port Budgets
==============

Run SO5 left hold at FF 2.8 ps short on two paths from ``scan_in[1]``, which the flow's own timing of the same
route read as met. The constraints give every port its budget against the register nearest the mean clock
arrival (``at_mean_arrival``), and that register is chosen when the constraints are read. Every stage read
them before its wires were estimated or extracted, so the flow timed its ports from another register than
sign-off did. Run E4 read SO5's final database in one session, first without parasitics and then with its
extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Constraints read
     - Register chosen for ``clk``
     - Hold at FF, ``scan_in[1]`` to ``gen_entry[54].stored_label[5]``
   * - before the parasitics (the flow up to commit 8b1e55d)
     - ``group/u_label_file/gen_entry[79].stored_label[0]``
     - +4.75 ps
   * - after the parasitics (sign-off)
     - ``group/gen_lane[1].u_lane/compare_first_label[0]``
     - -2.8 ps (sign-off's report)

The tree, route, ECO and final stages and the clock and skew reports now read the constraints after the
parasitics (commit 7abd273). The ECO stage run on SO3's route with that change (4 threads, run E4) read hold
at FF as -3.2 ps before repair, and its final stage the same, in line with sign-off.

2 Slew on the Global Route
==========================

A slew repair on the global route was tried once before and taken out, since legalisation failed after it
in the label fence (run R8, DPL-0036, and DPL-0017 with the buffers joined to the label group by name). Run
G11 repeated it on SO3's placement at commit 7abd273 (7 threads on CPUs 0 to 6), with a 20% margin on slew
and capacitance. CR1's correlation of R6's route gives the margin: of the 1,116 pins over the limit on the
extraction, the global route read 531 over the limit, and 1,115 over the limit less 20%.

The repair buffered 25 nets with 53 buffers and took setup at SS from -19.9 to +9.3 ps. Legalisation then
failed on one buffer, as in R8:

::

   [INFO DPL-0035]  group/wire20576
   [ERROR DPL-0036] Detailed placement failed.

The buffer (``BUFx16f``) stood at x 55.57 um on the core's top edge, y 71.28 um, outside the rows and
30 um inside the fence, which spans x 25.2 to 93.3 um. The legaliser searches 500 sites (27 um) to each side,
and a cell outside the label group may not stay in the fence. ``join_label_region`` now moves a cell that is
within the fence's width but past the core's top or bottom edge into the last row, and joins it to the group.
On G11's saved database the buffer was then placed at y 71.01 um in the label group, with no failure.

The stage also tried a slew repair by threshold swaps alone on SO3's route (each violating net's driver from
L to SL), since a swap needs no routing. It swapped 7 drivers and left 97 of 98 pins over the limit, as most
of those drivers were already SL, so it was not kept.

3 Hold on the Final Global Route
================================

Run SO6, a ``make signoff`` from a fresh clone at commit 7abd273 on 8 threads (CPUs 0 to 7), gave the
figures of G11 on its global route: the slew repair found the same 25 nets, and hold repair on the first
global route placed 185 buffers and met +10.0 ps at FF. Legalisation and the second full global route then left hold at FF at
-2.1 ps:

::

   global route repaired ss: setup wns     13.5 tns        0.0  hold wns     16.0 tns        0.0 ps
   global route repaired ff: setup wns    277.7 tns        0.0  hold wns     -2.1 tns       -2.1 ps

A session on SO6's saved global route (4 threads) found the misses on scan inputs of the register bank
(``registers/overflow_count[0]``, -7.4 ps on its own global route), with 52 endpoints at FF under 10 ps and 771
between 10 and 15 ps. The clock wires of those flip-flops had moved, and a hold margin of 20 ps ahead of the
route would have touched about 2,800 endpoints. The stage now repairs hold once more on the final global
route and routes the new buffers incrementally (commit 30b9cf7). In that session this placed 57 buffers on
52 endpoints, with no overflow, and left hold at +9.0 ps at FF and +14.3 ps at SS. SO6 was stopped in its
first detailed routing pass (26,077 markers) and started again as SO7.
