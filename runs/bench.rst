.. ============================================================================
.. bench.rst: testbench and mutants at depth 192
.. ============================================================================

==================================
Run Record: Testbench and Mutants
==================================

1 Run
=====

Run B1 is ``signoff run signoff/vertex_grouper.toml --only lock,design,bench,mutants`` on commit 0282a8e, pinned to
seven cores. Lock, design, bench (ten runs, 14 of 14 items) and mutants passed::

    PASS  bench        14 of 14 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 401 s
    figures: bench_cycles_per_event=843 bench_emit_cycles=293 bench_first_event_latency_cycles=1392
             bench_nonconverged_rate_pct=6.7 bench_dense_cycles_per_event=647

The workload runs ten worst-case events of 192 tracks, 768 stored edges, three sweeps and 64 vertices back to back,
so 843 cycles per event leaves 237 cycles (22%) of the 1,080-cycle budget.

2 Surviving Mutants
===================

Two mutants of the 30 drawn over all modules survived. Both were worked through by hand, and no input was found
that shows either at an output, so they stay listed here as a weakness of the bench rather than of the design.

- ``emit_stage.sv`` line 62, ``port_reset`` inverted in the clock-gate enable. The gate then stays open while the
  emit stage is idle, and nothing behind it changes state when clocked while idle. It costs power only. Since run
  B2 (section 4) the idle gate watch catches it.
- ``propagation_lane.sv`` line 196, a ``both_equal`` term stuck at 0. It adds a candidate whose label equals the
  one forwarded from the previous read cycle, which is already the entry's label, so the write is blocked and the
  change flag is already set by that cycle's own candidate.

A third forwarding mutant (``both_larger`` of lane 2) survived the first runs. It needs an edge whose two endpoint
labels both come from the previous read cycle, which only the backward sweep gives, so the case ``dr_forwarding``
was added to ``dr_cases`` and catches it now.

3 Known Weakness
================

With a random or all-ones start state, several RTL assertions (event sequencer ownership, ``start_idle``, the
memory wrappers' and macro models' same-address checks) fire in the first ten cycles, before each unit's reset
copy has left its random value. Sign-off's bench starts from zeros and does not see this; its gate-level runs from
random starts will, through the macro models. The row for gatesim in ``signoff/pending`` carries it.

4 Idle Clock Gates, Run B2
==========================

The specification now states which clock gates close while their unit has no work (every gate but the loader's
capture gate). The bench flags the block idle once every event that it started has been answered and the ports
have been quiet for 32 cycles, out of reset and with ``scan_en`` low. Built with ``IDLE_GATE_WATCH``, a watch
bound into every ``ICGx1_ASAP7_75t_L`` instance fails the run on a rising gated clock edge in such a window.
Sign-off's design check allows no reference into the design from the main bench (``bench/inside``), so the
watch runs as an extra bench in ``signoff/vertex_grouper.toml`` (workload, framing and reset tests).

On the RTL the watched bench passed all ten runs, with 207 gates checked over 1,436 to 38,817 idle cycles a
run. On a copy of the RTL with the surviving mutant written in by hand, all ten runs failed, for example::

    BENCH ERROR at 198.313 ns: clock gate vertex_grouper_tb.dut.emit.u_clock_gate.u_icg open while the block is idle
    BENCH FAIL: 1439 errors in test=workload

Run B2 is ``signoff run signoff/vertex_grouper.toml --only design,bench,mutants -j 2`` in a copy of the checkout holding
the bench and configuration of commit 32ee38b: design and bench passed, and mutants passed with 29 of 30 (96.7%) and 19 of 20 control mutants. The
emit gate's mutant is now caught by the framing test. Sign-off notes that at a release only the design's own
bench counts (28 of 30, 93.3%), since extra benches do not. The main bench, without the watch, passed on SO11's
synthesised netlist from random starts (three runs).

The watch sees only windows in which the whole block is idle. A unit that is idle while others are busy is not
checked, because the bench cannot tell it from the ports. Survivors 29 (``propagation_lane.sv`` line 196, above)
and 92 (control: ``result_formatter.sv`` line 114, ``state == IDLE`` stuck at 1 in ``header_push``) remain.

5 Surviving Control Mutant 98, Release 1.5
==========================================

The sign-off run of release 1.5 (FE11, ``runs/release_1_5.rst``) drew a new control mutant that survived:
``event_sequencer.sv`` line 224, bit 9 of ``start_number``'s next value stuck at 0. The draw changed because the
RTL changed. Only bit 0 of ``start_number`` is read (``load_side``); bits 1 to 15 feed only their own increment.
``flow/tests/mutant_cone.sh`` elaborates the event sequencer with no optimisation and lists the outputs in the
forward cone of one register bit. For bit 9 the cone holds 7 registers (bits 9 to 15) and reaches no output; for
bit 0, the control, it holds all 16 and reaches ``load_side`` and ``load_side_free``, and the script fails when
bit 0 is claimed to reach nothing. The mutant therefore changes nothing at any port of the block, and no bench
can catch it. It stays listed as a survivor; neither the RTL nor the draw is changed for it.
Both cones run in ``make ci-scripts``. In the sign-off runs of FE13 and SO24 the mutants check marked
mutant 98 equivalent, and only 29 and 92 survived.
