.. ============================================================================
.. slew_closure.rst: the slew misses of run SO7, wire length limits, run SO8
.. ============================================================================

=========================================================
Run Record: Long Nets, Slew on the Final Global Route, SO8
=========================================================

1 The Slew Misses of SO7
========================

Run SO7 ended with 16 pins over the 320 ps slew limit at SS, on five nets. Probe SW1 (4 threads) read them
twice: on SO7's extracted route (its routed database with the ECO stage's extraction), and on a new global
route of SO7's saved global-route database with the global-route estimate, which is how the route stage
judges slew. The new global route is the router's own on the same database, not the stage's last
incremental one, which is not saved with its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 14 6 10 10 15 15

   * - Net
     - Driver
     - Loads
     - Box (um)
     - Routed (um)
     - Driver output, global route / extracted (ps)
     - Worst load pin, global route / extracted (ps)
   * - ``group/write_valid[0]``
     - ``INVx2``
     - 9
     - 85.6
     - 220.7
     - 170 / 302
     - 186 / 415
   * - write decoder ``_033_`` of ``gen_write_decode[3]``
     - ``AND2x2``
     - 6
     - 82.4
     - 231.2
     - 166 / 340
     - 170 / 420
   * - ``group/read_data[25]``
     - ``OR5x1`` (SL)
     - 2
     - 83.5
     - 177.6
     - 316 / 398
     - 336 / 411
   * - ``second_write_label[0]`` of ``gen_lane[0]``
     - ``OR4x1`` (SL)
     - 1
     - 72.1
     - 152.9
     - 320 / 357
     - 372 / 402
   * - ``second_write_label[7]`` of ``gen_lane[0]``
     - ``OR3x1``
     - 1
     - 79.9
     - 117.4
     - 329 / 320
     - 355 / 339

"Box" is the half perimeter of the pins' bounding box; "Routed" is the detailed route's wire length. The
nets cross the label file between the lanes' two halves, and detailed routing took them 1.5 to 2.8 times
their box. Two causes show:

- The first two nets read well under the limit on the global route (170 and 186 ps) and 415 to 420 ps
  extracted. No slew margin reaches a factor of two and more; the route stage's 20% did not.
- The last three were already over the limit on the global route. The route stage repairs slew on its first
  global route only; the setup and hold repair after it, the full global route that follows and the second
  hold repair changed these nets, and no slew repair came after them. SW1's global route read 34 pins over
  the limit at SS in all.

Behind the long nets lies the floorplan: the label fence runs from x 25.22 to 93.31 um, the lanes' band from
93.3 to 121.0 um, and the core's west end, 16.6 um wide, west of the fence. The floorplan check counts 130 to
351 of each lane's 1,125 cells outside the lanes' band on the global placement of commit c8dbd6a's CI build;
where they lie was not counted, but SO7's five nets show lane cells in the west strip, such as ``gen_lane[0]``'s
``u_second_write`` at x 23.1 um, whose outputs then cross the whole fence to the lane's other cells at x 93 to
95 um. No placement fence was put on that strip in these runs.

Of the 4,175 nets whose box is 25 um or more on SO7's extracted route, the five with pins over the limit
all have boxes of 72 to 86 um and x1 or x2 drivers; nets of that size with strong drivers (``BUFx24``,
``BUFx16f``) read 264 to 320 ps at their far pins.

2 Wire Length Limit
===================

The route stage's slew repair now limits the wire that each driver drives (``repair_design
-max_wire_length``, ``MAX_WIRE_LENGTH_UM`` = 50 um, in the route stage's stamp; commit 93775e0). On SO7's
saved global route (probe SW2, 4 threads), a limit of 70 um buffered 357 nets with 408 buffers and took
setup at SS from +9.7 to -6.7 ps before any setup repair; 50 um buffered 836 nets with 1,100 buffers and
read +8.7 ps. 50 um is taken: it halves a detoured 100 um route, and it is the smaller loss of setup.

Trial G12 ran the route stage of commit 93775e0 on SO7's tree database up to detailed routing (4 threads):

- First global route: setup at SS -53.7 ps (as in SO7), hold at FF +0.6 ps, no overflow.
- The slew repair found 27 slew misses and 826 long wires and inserted 1,086 buffers; setup at SS
  +22.8 ps, against +1.4 ps in SO7 at this step.
- After setup and hold repair and the full global route: setup +30.8 ps at SS, hold +4.9 ps at FF.
- After the second hold repair: hold +9.5 ps at FF, no overflow.
- The 16 pins of SO7 read 24 to 80 ps, each net now driven by a repair buffer or with fewer loads.
- The final global route still read 12 pins over the limit, on two nets: ``group/read_data[26]``, which an
  ``OR4x1`` drives 35 um to each side (389 ps; the limit is taken branch by branch, so a driver in the
  middle of its loads is not buffered), and a label register's output with 8 loads (326 ps).

3 Slew on the Final Global Route
================================

Trial G13 (commit f1e9630, 4 threads, SO7's tree database) repeated the slew repair, with the same margin
and wire length, on the final global route, in the same incremental step as the second hold repair. It
found 4 slew misses and 354 long wires (373 buffers), and the final global route read no pin over the limit.
Those buffers, legalised and routed after the hold repair, took hold at FF to -8.8 ps (TNS -59.8 ps) and
setup at SS from +30.8 to +13.3 ps.

The route stage now repairs slew and setup on the full global route in one incremental step, closes and
estimates that route, and repairs hold in a second step (commit 86f1b74). Trial G14 ran that stage the same
way:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step of the route stage (G14)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Pins over the slew limit
   * - first global route
     - -53.7
     - +11.8
     - +0.6
     - \-
   * - slew repair (1,086 buffers), setup and hold repair, full global route
     - +30.8
     - +16.1
     - +4.9
     - 12 (G12)
   * - second slew repair (373 buffers) and setup repair (73 buffers), incremental route
     - +30.9
     - +0.7
     - -24.0
     - \-
   * - second hold repair (95 endpoints, 10 ps margin), incremental route
     - +30.9
     - +16.1
     - +6.8
     - 0

No step overflowed. SO7 lost 9.4 ps of hold at FF between its final global route (+9.8 ps) and its extracted
route (+0.4 ps); at +6.8 ps the same loss would miss hold. The last hold repair was therefore given a margin of
its own (``FINAL_HOLD_MARGIN_PS``) and set to 20 ps (commit c817a16). Trial G15 ran that stage the same way: the
last hold repair found 3,232 endpoints under the margin at SS or FF (SS read +0.7 ps at worst before it, FF
-24.0 ps), reported that it could not repair all of them within the margin (RSZ-0064), added 2,966 buffers
(+1.9% area) and ended at +6.8 ps at FF on a label entry's scan input, as G14 did; setup at SS read +29.1 ps,
and the final global route had 12 pins over the slew limit. The margin went back to 10 ps (commit c8dbd6a),
which is the route stage of run SO8.

4 Run SO8
=========

SO8 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone
with an empty build folder at commit c8dbd6a, started at 16:09 and ended at 18:49 UTC (2 h 40 min). Three
earlier starts at commits caf601a, f1e9630 and 86f1b74 were stopped by hand in their route stage, when trials
G12 to G15 changed the route stage; none of them reached detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (8 threads, CPUs 0 to 7)
     - Wall time, peak memory
   * - synthesis, floorplan, global placement, placement, tree
     - 49, 39, 137, 164 and 559 s (16 min)
   * - route
     - 6,684 s (1 h 51 min), 24.6 GB
   * - ECO (extraction and threshold swaps)
     - 166 s
   * - final stage
     - 207 s
   * - own checks and signoff run
     - about 23 min

The route stage read the same figures as trial G14 at every step (first global route -53.7 ps at SS, final
global route +30.9 ps at SS and +6.8 ps hold at FF, no overflow), so SO8's tree database equals SO7's. Detailed
routing ran 27,469, 6,811, 6,556, 252, 5 and 0 markers. The extracted route read setup at SS +44.6 ps, and the
ECO found nothing to swap.

Sign-off: **SIGNOFF FAIL**, 27 checks passed; only slack failed, on one endpoint.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, SO8)
     - SO8
     - SO7
   * - Setup at SS / TT / FF
     - +44.6 / +223.5 / +280.4 ps
     - +15.6 / +203.1 / +266.8 ps
   * - Hold at SS / TT / FF, both modes
     - +2.5 / **-2.7** / **-3.6** ps
     - +13.0 / +3.9 / +0.4 ps
   * - Pins over the slew limit at SS
     - 0 (electrical passes)
     - 16, worst 420.2 ps
   * - Placed cells, cell area
     - 61,972; 8,837 um2 (62.5% of the core with the memories)
     - 60,656; 8,592 um2
   * - SLVT share
     - 8.9% (5,494 cells)
     - 8.8%
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 380.4 ps, 126.2 ps; 42.3 ps
     - 384.8 ps, 130.8 ps; 38.9 ps
   * - IR drop (worst rail), power at TT
     - 0.92%, 63.2 mW
     - 0.92%, 63.1 mW
   * - Router markers, lvs, drc
     - 0, pass, pass
     - 0, pass, pass

The hold miss is one scan path, ``load/beat_loader/capture_beat[43]`` to
``group/u_label_file/gen_entry[183].stored_label[7]``'s scan input through ``wire21440`` (a ``BUFx3`` in SL that
the wire length limit placed), the same endpoint as SO7's worst hold path (+0.4 ps there). Its launch clock
comes through the loader's capture gate at 206 ps and its capture clock through the label entry's gate at
268 ps at FF; the flow's own extraction (ECO stage) read the same -3.6 ps. The worst paths are excerpted in
``so8_worst_paths.txt``; ``signoff.csv`` and ``clock_tree.txt`` are SO8's. The own checks passed: scan shift
through all 16 chains (860 cycles), four-state simulation, clock report, floorplan check on the final layout.

5 Hold on the Extracted Route
=============================

Probe HS1 (4 threads) read SO8's routed database with the ECO's extraction and swapped the SL cells of every
data path below 5 ps of hold slack at FF or SS to L, where their setup slack was 50 ps or more: one cell,
``wire21440``, swapped, and hold at FF went from -3.6 to -1.6 ps. No other cell on that path is SL, and the
block loads no R views, so swaps cannot close it.

Probe HD1 (3 threads each) compared hold at FF per endpoint between a new global route of SO7's saved
global-route database and SO7's extracted route, on the 535 endpoints that both list among their 714 worst:
the median moved by -0.8 ps, the extremes by -12.5 and +8.0 ps. The worst extracted endpoint (the path above,
+0.4 ps) read +12.9 ps on the global route. A margin on the global route therefore covers the median, not
the spread, and trial G15 showed that the route stage's hold repair did not raise FF beyond +6.8 ps even with
a 20 ps margin.

The ECO stage can now insert hold buffers on the extracted route when hold is missed, and route their nets
incrementally with every other wire held (commits b6c0308 and ea9cd29); a router stop on a pin without access
removes that pin's net's wire and routes again, as the tool notes for this kit describe. Run SO9 tried it on
SO8's routed database: ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` at commit ea9cd29 in a
copy of SO8's build folder, whose stages up to the route were kept by their content stamps.

- The ECO read hold at FF -3.6 ps with the test inputs free and inserted 6 hold buffers (6 endpoints under
  its 3 ps margin); 119 nets were touched, 107 wires removed.
- First routing attempt: DRT-1231 on ``group/u_label_file/gen_entry[1].stored_label[3]``'s scan input in the
  first pass, about 10 minutes in. (A start at b6c0308 stopped there too, found no pin named in the stage log,
  which is written in blocks, and removed 288 wires nearby; it was stopped by hand, and ea9cd29 catches the
  router's messages instead.)
- Second attempt, with that net's wire removed: the router worked over the whole block, 1,941 markers after
  its first pass (15 min 35 s) and 1,823 after its second (16 min 11 s), 24.7 GB, then DRT-1231 on
  ``registers/event_count[19]``'s D input, a pin that the ECO had not touched.
- The third attempt was stopped by hand about an hour after the ECO began, since it could not end with a
  signoff run inside the session. SO9 gave no database and no sign-off figure.

The hold buffers are therefore off by default (``ECO_HOLD_BUFFERS`` = 0, in the commit that adds this
paragraph), and the ECO stage reports a hold miss and leaves it, as SO8's did; the stage at that commit,
run by hand on SO8's route (4 threads), read -3.6 ps at FF, inserted nothing, routed nothing and ended
normally. SO3's full ECO showed the same
behaviour of the router on this design: a whole-block rework and a stop on a pin that the changes did not
touch.

6 Not Checked
=============

SW1's global-route figures come from a new global route of SO7's saved database, not from the route stage's
own last incremental route, which is not saved with its parasitics. Where the 130 to 351 lane cells outside
the lanes' band lie was not counted, and no fence was tried on the core's west strip. The three stopped
starts of SO8 did not reach detailed routing, so only SO8 gives extracted figures for the new route stage.
An interrupted start at c817a16 read +12.2 ps setup and +3.6 ps hold at FF after its first repair, against
+30.8 and +4.9 ps in SO8 and G14, so the stages up to the tree are not repeatable from run to run here, and
why was not read.
