.. ============================================================================
.. release_1_4.rst: ECO threshold swaps for margin, clean build SO21, release 1.4
.. ============================================================================

=======================================================
Run Record: ECO Margins, Clean Build SO21, Release 1.4
=======================================================

1 Release 1.4
=============

Release 1.4 is commit 86db067 and its clean build, run SO21. It supersedes release 1.3 (commit 3a04c28, runs
SO19 and SO20), which met setup at SS by 1.8 ps and hold at FF by 3.7 ps. Commit 86db067 changes the ECO stage
alone: the cells of each setup path under the margin at SS are swapped from L to SL one at a time, the hold
swaps find a memory's clock pin, and the ECO's margins are 20 ps for setup and 6 ps for hold. Every stage up to
the route is release 1.3's, and so are its databases. The RTL, the constraints and the specification's limits
are unchanged.

2 Hold Buffers on the Worst Setup Paths, Probe HB2
==================================================

Probe HB2 timed SO19's final database on its final SPEF at SS and FF (``report_checks`` through each load of
the hold buffer chains on the two worst setup paths). Both paths leave a label read-address register through
a chain of BUFx2 hold buffers in L before the read decode's first gate:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Register
     - Chain at SS
     - What the chain serves
   * - ``read_address[48]``
     - 5 buffers, 119.6 ps
     - the inverter ``_15287_``, whose branch through ``hold22479`` ends at lane 3's
       ``compare_first_address[0]`` (hold +31.2 ps at FF, +75.9 ps at SS); its other branch is the worst setup
       path (+1.8 ps, to ``read_address[62]``)
   * - ``read_address[18]``
     - 7 buffers, 146.0 ps
     - a scan input (``gen_entry[79].stored_label[4]/SI``) and the inverter ``_15347_``, on lane 1's path to
       ``compare_first_label[5]`` (+10.5 ps)

The read-address registers are clocked through the port gate, 50 ps ahead of the others, so their paths into
the lanes need hold delay. In OpenROAD's public source of its hold repair (``RepairHold``, read for this probe;
the installed build's source is not on the machine), the delay goes to the first driver on the path whose
hold-failing loads can take it, and its setup cost is judged by the best setup slack among those loads. The
shared inverter therefore gets the delay and the setup path pays for it, and a setup margin on the hold repair
would not prevent that. The chains are left in place: the ECO's threshold swaps (section 3) speed them up where
hold allows.

3 ECO Trials SU1 and SU2
========================

Both trials ran ``make signoff NUM_THREADS=8`` in a copy of SO19's build folder, in a checkout of the trial
commit, so that make redid the ECO, the final stage and sign-off only.

- SU1 (setup margin 10 ps, hold margin 6 ps, the new setup swaps): the tool's swaps left +1.8 ps at SS as in
  SO19; the setup swaps took two of the chain's hold buffers on ``read_address[48]`` to SL (+1.8 to +7.1 and
  +10.8 ps at the endpoint) and stopped at the margin. The hold swaps took two endpoints over 6 ps, but the
  worst at FF, a track buffer's write data (``track_buffer_a1/ram/wd_in[38]``, +3.7 ps), got no candidate:
  the search for capture clock cells looked for a clock pin named CLK, and the memory's is ``clk``. Sign-off
  passed, 29 checks, setup +10.5 ps at SS, hold +6.9 / +8.1 / +3.7 ps at SS / TT / FF. The ECO's figures and
  sign-off's agreed to the tenth of a picosecond.
- SU2 (setup margin 20 ps, a memory's clock pin found from the path): the first run stopped in the hold swaps,
  since a path starts at the launching cell's output pin, not at its clock pin; a memory's launch clock pin is
  now the one whose timing arc leads to that output. On the second run the tool's swaps reached +14.9 ps with
  24 cells, the ECO's own setup swaps +21.1 ps with three more (``hold22563``, ``_29021_``, ``hold22476``),
  and the hold swaps took five cells, the two track buffers' memory clock taps among them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold swap (SU2)
     - Endpoint
     - Hold before, after (ps)
   * - ``clkbuf_memory_track_buffer_a1_ram`` L to SL
     - ``track_buffer_a1/ram/wd_in[38]``, FF
     - +3.7, +5.6
   * - ``clkbuf_memory_track_buffer_a1_ram_delay_1`` L to SL
     - same
     - +5.6, +6.8
   * - ``wire21445`` SL to L
     - ``gen_entry[183].stored_label[7]/SI``, FF
     - +5.2, +7.2
   * - ``clkbuf_memory_track_buffer_a0_ram`` L to SL
     - ``track_buffer_a0/ram/wd_in[46]``, FF
     - +5.5, +7.3
   * - ``clkbuf_leaf_25_group/compactor_clock`` L to SL
     - ``u_compactor/update_group[1]/SI``, SS
     - +4.2, +9.1

The ECO then read setup +21.1 ps at SS and hold +6.9 ps at SS and +6.1 ps at FF, with the test inputs free.
It took 1,138 s against SO19's 231 s, since each swap is timed at both corners with the test inputs freed and
held again.

4 Run SO21
==========

SO21 is ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone checked out at
commit 86db067, with an empty build folder, started at 02:03 UTC on 27 December. At 04:51, one minute into its
ECO, the machine's disk filled with the window files of the DRC draws run beside it, and the session's
processes were ended with it. The same command was started again in the same clone at 05:14, and make redid
the route's extraction and the ECO from the finished route database; nothing in the clone had changed. Its
figures are those of the second start.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (8 threads, CPUs 0 to 7)
     - Wall time, peak memory
   * - synthesis, floorplan, global placement, placement, tree
     - 106, 50, 333, 170 and 586 s (20.8 min, beside DRC draws on CPUs 0 to 11 until 02:13)
   * - route
     - 8,661 s (2 h 24 min), 25.1 GB
   * - ECO (second start)
     - 861 s
   * - final stage
     - 267 s
   * - own checks and signoff run
     - about 41 min (05:33 to 06:14 UTC), beside the views and the release run on CPUs 8 to 14

Its synthesis netlist, floorplan, global placement, placement, tree, global-route and route databases and the
route's extraction are byte for byte SO19's and SO20's, and the detailed router's markers went 27,372, 6,436,
6,118, 204, 5, 3, 3 and 0, as in SO19. On the extracted route the ECO read setup -13.6 ps at SS; the tool's
threshold swaps took it to +14.9 ps (24 cells), the ECO's own setup swaps to +21.1 ps (3 cells), and the hold
swaps took hold with the test inputs free from +3.7 to +6.1 ps (5 cells), as listed for SU2 in section 3. No
pin was over the slew limit less 5%.

Every own check passed: the clock report (``clock_tree.txt``), the scan shift simulation (16 chains in 860
cycles), the four-state simulation and the floorplan check. ``make`` returned 0.

Sign-off: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - SO21, release 1.4
     - SO19, release 1.3
   * - Setup at SS / TT / FF (func)
     - +21.1 / +210.6 / +275.2 ps
     - +1.8 / +210.6 / +275.0 ps
   * - Hold at SS / TT / FF, both modes
     - +6.9 / +8.1 / +6.1 ps
     - +4.2 / +5.7 / +3.7 ps
   * - Placed cells, cell area, utilization
     - 62,358; 8,866.6 um2; 62.7%
     - 62,358; 8,866.6 um2; 62.7%
   * - SLVT cells (final netlist)
     - 5,254 (8.4%)
     - 5,235 (8.4%)
   * - Wire, vias, router markers
     - 472,363 um; 815,208; 0
     - 472,363 um; 815,208; 0
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 383.6 ps, 120.5 ps; 28.2 ps
     - 383.6 ps, 120.5 ps; 28.2 ps
   * - IR drop VDD, power at TT
     - 0.92% (6.44 mV), 63.2 mW
     - 0.92% (6.44 mV), 63.2 mW
   * - Mutants, all and control
     - 29 of 30 (96.7%), 19 of 20
     - 29 of 30 (96.7%), 19 of 20

The swaps cost no area (a threshold twin has the same size), and the SS leakage of 32 swapped cells does not
show in the power at TT to the tenth of a milliwatt.


5 Delivered Files and Repeat
============================

The final files of SO21's build (commit 86db067):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Content
     - SHA-256
   * - ``final/final.odb``
     - final database
     - ``1ad2782a60114d43e9035df70745c522a67b07a333d1a0a217a886e152b99843``
   * - ``final/final.gds``
     - GDS
     - ``2cb57e525c866a169b7dc72a10313231746207029eac0b0024fad541caa3c4af``
   * - ``final/final.v``
     - scan netlist
     - ``cceff1b487e5b446bce6f24744dc2de118e70a6ee2f4556257441edc50055915``
   * - ``final/final.spef``
     - SPEF of the final extraction
     - ``09a1dbaa8ffe4da1b70c6b570c0ccefa2446fe8a10365fe0eae14049816a9998``

In a second clone of commit 86db067, on a copy of SO21's build folder taken once its final stage had ended:
``make views check-views NUM_THREADS=7 CPU_SET=8-14`` (05:33 to 05:39 UTC) wrote every view, one corner a
session, and their check passed with no miss (100 items); ``signoff run signoff/vertex_grouper.toml -j 7
--release`` into a folder of its own then ended **SIGNOFF PASS** with 29 checks passed (record included; frozen, antenna, rebuilt,
levels and faults not applicable), and its mutants listed survivors 10, 29 and 92, as at release 1.3. The delivered views, in
``build/vertex_grouper/views/`` (both SPEF files hold the one extraction):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Content
     - SHA-256
   * - ``vertex_grouper.gds``
     - GDS (a copy of final/final.gds)
     - ``2cb57e525c866a169b7dc72a10313231746207029eac0b0024fad541caa3c4af``
   * - ``vertex_grouper.lef``
     - abstract
     - ``4643afa89af11db76465dd89673251c8ac6f2a46e5cb819599c76ccc55639157``
   * - ``vertex_grouper_ss.lib``
     - Liberty, SS
     - ``20bc03502b23e987ffbe781b733a0156bcebc2ac3705e3592954bc31c5abeeec``
   * - ``vertex_grouper_ss_min.lib``
     - Liberty, SS, hold
     - ``e15ce9d738f1eeb68bf3f73df3076711125a3b09ffcb6968264d4362ffd5ec68``
   * - ``vertex_grouper_ff.lib``
     - Liberty, FF
     - ``aa4217f1149e7407b120f6f42a4b8ab27daf459c28e6a6d1f3c5521ea33c79e6``
   * - ``vertex_grouper_ff_min.lib``
     - Liberty, FF, hold
     - ``9cc47321d1afa9481c3602ce7678e08c748013d54a48d5ece293e952bb0da9f5``
   * - ``vertex_grouper.v``
     - scan netlist (a copy of final/final.v)
     - ``cceff1b487e5b446bce6f24744dc2de118e70a6ee2f4556257441edc50055915``
   * - ``vertex_grouper_ss.spef``
     - SPEF, SS
     - ``09a1dbaa8ffe4da1b70c6b570c0ccefa2446fe8a10365fe0eae14049816a9998``
   * - ``vertex_grouper_ff.spef``
     - SPEF, FF
     - ``09a1dbaa8ffe4da1b70c6b570c0ccefa2446fe8a10365fe0eae14049816a9998``
   * - ``func.sdc``, ``shift.sdc``
     - mode constraints
     - ``d4190391314688b907112fc7312c38737352946076e20215487d62970b49c0e5``, ``adc2c7d9d204b3cb3bee88b150fca3432d5ada864564c9a70c4824be3bb817af``

The abstract, the four Liberty views and both mode constraints are byte for byte release 1.3's, since the swaps
touch no pin and change no arc between a port and its register. The GDS, netlist and SPEF differ.

SO21 and the runs before it agree as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Output
     - SHA-256 (first 12 digits)
     - Equal to
   * - synthesis netlist, floorplan, global placement
     - ``810e693ad0d4``, ``cb4887685e0c``, ``b9ae2f902398``
     - SO19, SO20
   * - placement, tree
     - ``ce7fd658a9c4``, ``ef8de3a8e6e1``
     - SO19, SO20
   * - global route, route, the route's extraction
     - ``3ad5a94c61df``, ``8af22a6b437d``, ``7482df48796f``
     - SO19, SO20
   * - ECO database
     - ``8539ac0e5246``
     - SU2
   * - final database, netlist, DEF, GDS, SPEF
     - ``1ad2782a6011``, ``cceff1b487e5``, ``7a05f05bdcf8``, ``2cb57e525c86``, ``09a1dbaa8ffe``
     - SU2

SU2 ran the same ECO (its scripts differ from commit 86db067's in comments alone) on SO19's route database, on
CPUs 12 to 14 beside other work, and SO21 on CPUs 0 to 7 on its own route database: both gave the same ECO and
final files. Every stage of release 1.4 has therefore run twice from equal inputs with equal results, but in
two builds of which only SO21 started from a fresh clone at commit 86db067.

6 Not Checked
=============

No second full clean build of commit 86db067 has run. SO21 was not uninterrupted: it was ended in its ECO
and started again (section 4). The hold buffers on the worst setup paths (section 2) were left in place, and
the route stage was not changed for them. The windows of release 1.4's GDS that no DRC draw reached were not
checked (``drc_coverage.rst``, section 5). The views have not been used in a chip-level run.
