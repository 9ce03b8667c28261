.. ============================================================================
.. final_pass.rst: port budgets, repair on the global route, run SO7
.. ============================================================================

=========================================================================
Run Record: Port Budgets on the Parasitics and Repair on the Global Route
=========================================================================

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

4 Run SO7, Release 1.0
======================

SO7 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone with
an empty build folder at commit 30b9cf7, followed by ``make views check-views``. It is release 1.0. The wall
time of each stage was:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (8 threads)
     - Wall time
     - Peak memory
   * - synthesis, floorplan, global placement, placement
     - 1.1, 0.8, 3.0 and 3.9 min
     - 1.5 GB
   * - scan stitching and trees
     - 10.8 min
     - 2.2 GB
   * - route
     - 2 h 16 min (8,187 s)
     - 24.5 GB
   * - ECO (threshold swaps), final stage
     - 3.1 and 4.3 min
     - 3.4 GB
   * - own checks and whole signoff run
     - 30 min
     - \-
   * - views and view check
     - 4.4 min
     - \-

Its first global route read -53.7 ps setup at SS, against -19.9 ps in SO6 from the same stages; what
differed between the two builds was not read. The slew repair buffered 27 nets (59 buffers) and took setup to
+1.4 ps, and timing repair placed 129 buffers and 175 hold buffers. After legalisation and the second global
route, hold at FF read -8.9 ps (TNS -143.8 ps), and the new second hold repair placed 302 buffers, leaving
+28.5 ps setup at SS and hold +18.2 and +9.8 ps at SS and FF, with no overflow. Detailed routing went 25,887,
6,234, 5,455, 133, 1, 1 and 0 markers. The ECO read the extracted route at -16.4 ps setup and hold +0.4 ps at
FF, and 21 threshold swaps took setup to +15.6 ps.

``make signoff`` ended SIGNOFF FAIL, with electrical open and slack failed only by the pending list:

::

   fail pending/*: nothing fails under the pending row vertex_grouper:slack: remove the row
   fail slew/func/SS: 16 pins over; worst group/u_label_file/gen_write_decode[3].u_write_decoder/_394_/A 0.4202 ns (at most 0.32)

The slack row was removed (commit e963ba3), and the whole signoff run was repeated on SO7's build with
``--record``; that run gave the figures below and ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - SO5 (swaps on SO3's route)
     - SO7 (release 1.0)
   * - Setup at SS / TT / FF
     - +11.9 / +219.8 / +279.3 ps
     - +15.6 / +203.1 / +266.8 ps
   * - Hold at SS / TT / FF
     - +3.3 / +0.6 / -2.8 ps
     - +13.0 / +3.9 / +0.4 ps
   * - Pins over the slew limit at SS / TT / FF
     - 97 / 89 / 90, worst 400.8 ps
     - 16 / 7 / 0, worst 420.2 ps
   * - Router markers, lvs, parasitics, drc
     - 0, clean, every net extracted, passes
     - 0, clean, every net extracted, passes
   * - IR drop VDD / VSS
     - 0.92% / 0.69%
     - 0.92% (6.43 mV) / 0.69% (4.8 mV)
   * - Power on the workload (TT)
     - 63.1 mW
     - 63.1 mW
   * - clk at SS: mean insertion, skew
     - 380.6 ps, 128.0 ps
     - 384.8 ps, 130.8 ps
   * - Placed cells, SLVT share
     - 60,301, 8.9%
     - 60,656, 8.8%

The own checks passed: clock report, scan shift through all 16 chains (860 cycles), four-state simulation and
the floorplan check. The view check passed with 0 misses. The worst setup path (label read to a lane's
compare register, +15.6 ps at SS), the worst hold path (a loader capture register to a label entry,
+0.4 ps at FF) and the 16 slew violators are excerpted from sign-off's reports in ``so7_worst_paths.txt``.

The 16 pins over the slew limit lie on a few nets: ``group/write_valid[0]`` (an ``INVx2`` in the label file
driving 10 loads out to the lanes, 302 ps at its output and 415 ps at the far pins), ``group/read_data[25]``
(an ``OR5x1``, 398 ps at its output), a write decoder net of ``gen_write_decode[3]`` (an ``AND2x2`` driving 7
loads, 420 ps) and a lane's ``second_write_label[0]`` (an ``OR4x1``, 357 ps). Whether the global route read
these nets under the tightened limit, or later repair added load to them, was not read.

5 Not Checked
=============

The slew repair margin rests on CR1's correlation of R6's route; the global-route slews of SO7's 16 remaining
pins were not read. SO6's build folder was removed when SO7 started, so the cause of the two builds' different
global routes is not known, and runs at one thread count are not taken as repeatable here. The full ECO's
detailed route was not tried again, and which new cell took the pin access that stopped it in SO3 is still
not known. Hold at FF is met by 0.4 ps, which sign-off's extraction reads and the flow's reads the same.
