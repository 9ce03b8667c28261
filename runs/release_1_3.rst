.. ============================================================================
.. release_1_3.rst: clean builds SO19 and SO20 and release 1.3
.. ============================================================================

=================================================
Run Record: Clean Builds SO19 and SO20, Release 1.3
=================================================

1 Release 1.3
=============

Release 1.3 is commit 3a04c28 and its clean build, run SO19. It supersedes release 1.2 (commit 32ee38b, run
SO13), because release 1.2's databases do not repeat byte for byte: the setup repair's last threshold swap
numbers the database's cell masters in an order taken from memory addresses (``repeatability.rst``, section
6). Commit 3a04c28 skips that step in every setup repair (``SKIP_CRIT_VT_SWAP = 1``, the default), repairs
slew and then hold once more on the route stage's final global route, and gives the ECO a slew repair by
threshold swaps (``repeatability.rst``, section 7). The RTL, the constraints and the specification's limits
are unchanged. The layout is a new one: its figures are not release 1.2's.

2 Run SO19
==========

SO19 is one uninterrupted ``make signoff NUM_THREADS=8 CPU_SET=0-7 SIGNOFF_ARGS=--record`` from a fresh clone
checked out at commit 3a04c28, with an empty build folder, nothing changed in the clone while it ran, started
at 19:27 UTC and ended at 22:13 (2 h 46 min). Run SO20's first stages shared the machine on CPUs 8 to 14 from
21:10.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (8 threads, CPUs 0 to 7)
     - Wall time, peak memory
   * - synthesis, floorplan, global placement, placement, tree
     - 50, 36, 133, 151 and 498 s (14.5 min)
   * - route
     - 6,701 s (1 h 52 min), 24.9 GB
   * - ECO
     - 231 s
   * - final stage
     - 214 s
   * - own checks and signoff run
     - about 31 min

Its synthesis netlist, placement (22,781 cells mirrored) and tree database (25,081 cells mirrored) are byte
for byte SO16's, SO17's and SO18's. The route stage read, at SS and FF on the global route:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Step of the route stage (SO19)
     - Setup SS; hold SS / FF (ps)
   * - after the second hold repair (as SO16)
     - +11.7; +18.2 / +9.9
   * - third slew repair: 6 nets, 12 buffers
     - +11.7; +18.2 / -3.1
   * - third hold repair: 6 buffers
     - +11.7; +18.2 / +10.0

Both incremental routes passed with no overflow. The detailed router's markers went 27,372, 6,436, 6,118,
204, 5, 3, 3 and 0. On the extracted route the ECO read setup -13.6 ps at SS; 11 threshold swaps took it to
+1.8 ps (its margin of 10 ps was not reached), hold needed no swap (+4.2 ps at SS, +3.7 ps at FF), and no
pin was over the slew limit less 5%, so the slew repair swapped nothing.

Every own check passed: the clock report (``clock_tree.txt``), the scan shift simulation (16 chains in 860
cycles), the four-state simulation (control outputs known from 62 ns) and the floorplan check. ``make``
returned 0.

Sign-off: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - SO19, release 1.3
     - SO13, release 1.2
   * - Setup at SS / TT / FF (func)
     - +1.8 / +210.6 / +275.0 ps
     - +26.5 / +216.4 / +274.1 ps
   * - Hold at SS / TT / FF, both modes
     - +4.2 / +5.7 / +3.7 ps
     - +12.1 / +8.1 / +3.0 ps
   * - Placed cells, cell area, utilization
     - 62,358; 8,866.6 um2; 62.7%
     - 62,024; 8,838.9 um2; 62.6%
   * - SLVT cells (final netlist)
     - 5,235 (8.4%)
     - 5,571 (9.0%)
   * - Wire, vias, router markers
     - 472,363 um; 815,208; 0
     - 470,516 um; 811,898; 0
   * - Clock ``clk`` at SS: mean insertion, skew; port skew
     - 383.6 ps, 120.5 ps; 28.2 ps
     - 379.9 ps, 119.3 ps; 34.4 ps
   * - Clock ``cfg_clk`` at SS: mean insertion, skew
     - 104.9 ps, 3.5 ps
     - 105.2 ps, 4.0 ps
   * - IR drop VDD, power at TT
     - 0.92% (6.44 mV), 63.2 mW
     - 0.92% (6.44 mV), 63.2 mW
   * - Mutants, all and control
     - 29 of 30 (96.7%), 19 of 20
     - 29 of 30 (96.7%), 19 of 20

Setup at SS is met by 1.8 ps, against 26.5 ps in release 1.2: the skipped threshold swap and the changed
placement cost the worst read-path endpoints (lane 3's ``compare_first_label``) their margin, and the ECO's
swaps stopped short of their 10 ps margin.

3 Delivered Files
=================

The SHA-256 of SO19's outputs, in ``build/vertex_grouper/``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Content
     - SHA-256
   * - ``place/place.odb``
     - placement database
     - ``ce7fd658a9c47d24474503581e275ca04704750a20891afe0a47c10a04766289``
   * - ``cts/cts.odb``
     - tree database
     - ``ef8de3a8e6e1dbda4fc5c92dc92ef46e4e156064d02c464fc2eb1186b99fa527``
   * - ``route/global_route.odb``
     - global-route database
     - ``3ad5a94c61df5b4daaedf61821f71fb69ad20594f3944b2709d9cb1647edb49a``
   * - ``route/route.odb``
     - routed database
     - ``8af22a6b437df7ce20b7d3ade18a928699846e639a0fbaf7048e8c70d4854f21``
   * - ``eco/eco.odb``
     - ECO database
     - ``c2d3e020b75ab4ab76e9caccfaabd2359c4c0ba29a3b80dd325a8ebe1dc3f506``
   * - ``final/final.odb``
     - final database
     - ``e13ca7b9079d6fb0966c4eaf59f400f112582fd1b6368e53e83aaff9583f9bc0``
   * - ``final/final.v``
     - scan netlist
     - ``d1070c539e952d7b65d9750b63a747431fe34393e35b2ac4b3686a52d8c04f7f``
   * - ``final/final.def``
     - DEF
     - ``5ddc499aff08ba0eb17757575363e0b51688239a4f9cff212ca817ef66b10b07``
   * - ``final/final.gds``
     - GDS
     - ``fbcd2831b649f87c8c6e32ab7cfe06cb20a6198d6e630d5425286c4a132066c6``
   * - ``final/final.spef``
     - SPEF of the final extraction
     - ``a2952304ccdf706ffb1f728ca350567cc5c862aad4df946f8adfbaf58cd067dc``

In SO19's build folder at commit 3a04c28, once SO19 had ended: ``make views check-views`` (8 threads, CPUs 0 to
7) wrote every view, one corner a session, and their check passed with no miss; ``make datasheet RUN=SO19
COMMIT=3a04c28`` wrote the datasheet's tables; and ``make picture`` drew ``routed_layout.png``. ``signoff run
signoff/vertex_grouper.toml -j 4 --release`` into a folder of its own (CPUs 0 to 3, 22:18 to 23:05 UTC) ended
**SIGNOFF PASS** with 29 checks passed (record included; frozen, antenna, rebuilt, levels and faults not
applicable); the mutants listed survivors 10, 29 and 92, as at release 1.2. The delivered views, in
``build/vertex_grouper/views/`` (both SPEF files hold the one extraction; the abstract is byte for byte
release 1.2's):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Content
     - SHA-256
   * - ``vertex_grouper.gds``
     - GDS (a copy of final/final.gds)
     - ``fbcd2831b649f87c8c6e32ab7cfe06cb20a6198d6e630d5425286c4a132066c6``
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
     - ``d1070c539e952d7b65d9750b63a747431fe34393e35b2ac4b3686a52d8c04f7f``
   * - ``vertex_grouper_ss.spef``
     - SPEF, SS
     - ``a2952304ccdf706ffb1f728ca350567cc5c862aad4df946f8adfbaf58cd067dc``
   * - ``vertex_grouper_ff.spef``
     - SPEF, FF
     - ``a2952304ccdf706ffb1f728ca350567cc5c862aad4df946f8adfbaf58cd067dc``
   * - ``func.sdc``, ``shift.sdc``
     - mode constraints
     - ``d4190391314688b907112fc7312c38737352946076e20215487d62970b49c0e5``, ``adc2c7d9d204b3cb3bee88b150fca3432d5ada864564c9a70c4824be3bb817af``

4 Run SO20
==========

SO20 is the same command from another fresh clone at commit 3a04c28 with an empty build folder, 8 threads,
started at 21:10 UTC so that its detailed route would begin as SO19's ended, and uninterrupted. It ran on
CPUs 8 to 14 until 23:32, when its route process's affinity was widened to CPUs 0 to 14 with taskset (the
thread count stayed 8), after SO19's release run, the DRC draws and a CI run had ended on CPUs 0 to 7. A
script would have held SO20's route process (SIGSTOP) had free memory fallen under 6 GB while SO19's route
ran; it never did. Its route took 8,206 s at 24.8 GB, the ECO 332 s. Every own check passed (scan shift 16 chains in 860 cycles, four-state, clock report, floorplan
check), and its signoff run ended **SIGNOFF PASS** with 28 checks passed and the figures of section 2
(``signoff.csv`` written equal to SO19's); ``make`` returned 0 at 00:27 UTC (3 h 17 min).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Output (SO20 against SO19)
     - SHA-256 (first 12 digits)
     - Result
   * - synthesis netlist, floorplan, global placement
     - ``810e693ad0d4``, ``cb4887685e0c``, ``b9ae2f902398``
     - equal
   * - placement, scan, tree
     - ``ce7fd658a9c4``, ``268674f6787c``, ``ef8de3a8e6e1``
     - equal
   * - global route, route
     - ``3ad5a94c61df``, ``8af22a6b437d``
     - equal
   * - extraction of the route, ECO database
     - ``7482df48796f``, ``c2d3e020b75a``
     - equal
   * - final database, netlist, DEF, GDS, SPEF
     - ``e13ca7b9079d``, ``d1070c539e95``, ``5ddc499aff08``, ``fbcd2831b649``, ``a2952304ccdf``
     - equal

The ECO made the same 11 threshold swaps (setup +1.8 ps at SS) and no swap for hold or slew. Two clean builds
of commit 3a04c28 therefore give byte-equal tree, routed and final databases, final netlist and GDS.

Run V2 is ``make views check-views NUM_THREADS=3 CPU_SET=12-14`` in SO20's build folder (00:52 to 01:16 UTC
on 27 December, beside the DRC draws of ``drc_coverage.rst``, section 4). Every view that it wrote (GDS,
abstract, the four Liberty views, scan netlist, both SPEF files and both mode constraints) is byte for byte
the file of SO19 listed in section 3, although SO19's were written on 8 threads, and the check passed with no
miss (100 items)::

    check_views: PASS, 0 misses

5 Not Checked
=============

The windows of SO19's GDS that no DRC draw reached were not checked (``drc_coverage.rst``, sections 3 and 4).
