.. ============================================================================
.. design_review.rst: design review findings and their coverage
.. ============================================================================

=============================
Vertex Grouper Design Review
=============================

1 Review
========

The architecture of the vertex grouper was reviewed against the requirements before design work began. Each finding is a fault shown by a concrete case worked through the architecture step by step. The architecture was then corrected, and the specification describes the result. No requirement was eased. Findings DR-12 to DR-15 were added later from the same kind of case analysis, and each of them held for the architecture as it then stood. Finding DR-16 concerns the use of the association words by the trigger formatter and is fixed in release 1.5.

A finding is serious when it gives a wrong or lost result, breaks a port protocol, or makes the layout impossible to build. It is minor when it corrects a budget or a statement without a functional fault. The status column gives the result of the bench runs at ``LABEL_DEPTH`` 192 and of placement run P2, which are recorded under runs/.

2 Findings
==========

The findings are listed in the following table, each with the failing case, its severity, the fix and the tests or runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Four lanes read four consecutive edges per cycle, and a write stays hidden from the next 12 to 16 edges. A chain of five tracks with edges (0,1), (1,2), (2,3) and (3,4) ends the third sweep with labels 0, 0, 0, 0, 1, sets the non-converged flag and leaves track 4 outside the vertex.
     - serious
     - In cycle 2 each operand takes the smallest of its read label and the labels in flight to its entry from the three previous read cycles. The compactor replaces each label by the label of its label before the root test (the specification, sections 6.3 and 7). The five tracks then form one vertex, although the chain can still set the non-converged flag.
     - dr_cases (five-track chain in each bank arrangement), random_events (non-converged rate), the model's unit tests
     - passed: dr_cases; random_events gives a non-converged rate of 6.7%
   * - DR-2
     - The accumulators have one copy. A 128-track event directly behind a worst-case event reaches association at cycle 1,446, while S3 of the first event reads the sums until cycle 1,597. Holding the accumulators for whole stages instead would take 1,358 cycles per event.
     - serious
     - S3 releases the accumulators after the dividers' last read. S2 claims them at the start of association and waits for that release, and the first-update flags are cleared at the hand-over (the specification, section 11).
     - dr_cases (short event behind a worst-case one, against the model), the single-owner assertion in the RTL
     - passed: dr_cases, with the one-owner assertion
   * - DR-3
     - A tolerance write at beat 40 of a 128-beat event changes the edge test partway through the event, at a beat that the synchroniser timing moves.
     - serious
     - The tolerance and window are copied on the ``track_start`` beat and held for the event. A write within one synchroniser round trip of that beat may apply to this event or the next (the interface specification, section 7).
     - dr_cases (register writes during loading, which accepts either stated outcome only)
     - passed: dr_cases
   * - DR-4
     - With the registers in the register domain and a copy in the core, a core reset alone restores the copy while reads still show the written value. A register-domain reset during a crossing can corrupt the held word as it is captured.
     - serious
     - The configuration and status registers are held in the core. The register domain holds only the port handshake, and the crossing words have no reset.
     - reset_core, reset_cfg and reset_transfer, each followed by a read of every register and an event
     - passed: reset_core, reset_cfg, reset_both, reset_transfer
   * - DR-5
     - From a random start, the formatter's control resets to idle and its clock gate closes, so its counters and ``result_valid`` leave reset with random values.
     - serious
     - Each gate's enable is ORed with its domain's reset, and its test enable is ``scan_en``.
     - the gate-level runs from random starts, the four-state simulation
     - four-state simulation passed; gate-level runs on the synthesized netlist pass from three random starts and all ones (signoff gatesim at commit 8751d20)
   * - DR-6
     - With an asynchronously asserted reset and a registered ``track_ready``, the sorter counts a beat as taken on the same edge that clears the input register.
     - serious
     - Each reset is asserted and released on clock edges through a synchroniser, and the port handshake registers are cleared one cycle before the rest of their domain.
     - reset_core, reset_cfg, reset_both and reset_transfer, with each reset in every phase of a beat and of a register transfer
     - passed: reset_core, reset_both, reset_transfer
   * - DR-7
     - An edge bank is 8.36 x 33.6 um with its pins along its full height. Two banks cannot share a column in a 66 um core, and four columns need 33.4 um against a band of 26.4 um.
     - serious
     - The banks stand in a row flush with the south edge, in back-to-back pairs served by three pin channels (about 50 um), under the edge finder in a band of 35%.
     - the floorplan check in CI, the first placement's congestion map under runs/
     - passed: floorplan check on P2; congestion map of P2 shows no overflow
   * - DR-8
     - 256 tracks that all pass the test against 16 predecessors give 3,960 edges. If each beat with more than four edges stalled, S1 would take 1,012 cycles and hold its track buffer side 2,370 cycles against the 2,160 available.
     - serious
     - Only stored edges cost cycles, and after the cap of 768 beats are accepted every cycle.
     - limits (dense events back to back, checking cycles per event)
     - passed: limits, 647 cycles per dense event
   * - DR-9
     - S3 was budgeted at 97 cycles of words. An association word gathers eight tracks from four addresses of single-port buffers, so the words take 128 cycles and S3 takes 493.
     - minor
     - The S3 budget is 493 cycles (the specification, section 17.1).
     - workload (reports the length of S3)
     - passed: workload, 843 cycles per event
   * - DR-10
     - The last loop cycle ends at a clock-gate enable, whose clock arrives early and whose setup is longer than a flip-flop's. Cycle 4 has about 800 ps, not 900.
     - minor
     - The budget gives cycle 4 about 800 ps (the specification, section 17.2).
     - placed timing at SS, reported for each loop stage
     - placement P2: cycle 4 slack +292 ps at SS; not yet timed after routing
   * - DR-11
     - The macros' pins were taken to be on a short side. They run along the full height of the west side in R0, which was found while fixing DR-7.
     - minor
     - The floorplan faces each macro's pin side, west in R0 or east in MY, towards its channel.
     - the floorplan check in CI, which compares macro orientation with pin side
     - passed: floorplan check on P2
   * - DR-12
     - An index and quality field of all ones marked an empty slot, yet it is a legal track. A 256-track event whose last slot holds index 255 and quality 15 loses that track without a flag. A model written from the same rule agrees, so tests pass.
     - serious
     - Slot 1 is empty when its word repeats the slot 0 word. An all-ones field is an ordinary value (the specification, section 4.2).
     - framing (a full last beat with an all-ones field in slot 1, and a true empty slot), the model's unit tests
     - passed: framing
   * - DR-13
     - An event without tracks could not be sent. A beat with both slots marked empty still counted one track, and sending nothing gave no header. Results matched to events by order then shift by one for every later event.
     - serious
     - A single beat with ``track_start`` and ``track_end`` and a z0 that falls from slot 0 to slot 1 is an empty event, answered by a header alone. Headers carry an event number.
     - framing (empty event), the model's unit tests
     - passed: framing
   * - DR-14
     - The core applies a write and raises its response, and a core reset one cycle later restores the register. The response already inside the ``cfg_clk`` synchroniser raises ``cfg_ack`` 10 to 20 ns later, while the core is in reset.
     - serious
     - ``rst_n`` is also synchronised into ``cfg_clk``, and the core's reset is delayed by 48 ``clk`` cycles, so the register domain blocks ``cfg_ack`` first. A pending access is made after the reset (the specification, section 14.3).
     - reset_core, reset_transfer
     - passed: reset_transfer, reset_core
   * - DR-15
     - A write of 5 over a tolerance of 3 reaches the core and is applied, and ``cfg_rst_n`` is asserted before ``cfg_ack`` returns. The core keeps 5, while the user and the model expect 3 because a register-domain reset leaves the configuration unchanged.
     - serious
     - A write not yet acknowledged at a ``cfg_rst_n`` takes effect completely or not at all, and the user reads the register back. All other configuration is unchanged (the interface specification, section 6.4).
     - reset_cfg, reset_transfer (either outcome, confirmed by a read-back)
     - passed: reset_transfer, reset_cfg
   * - DR-16
     - An event of 13 tracks whose tracks 9 and 12 join no vertex ends with an association word that carries 7'h7F at positions 9 and 12 to 15. The trigger formatter forwards association words without the header, so it counts five tracks without a vertex instead of two and cannot find the event's last track.
     - serious
     - Positions at or beyond track_count carry the padding code 7'h7E, and a track without a vertex keeps 7'h7F (release 1.5, the interface specification, section 4.5).
     - framing (padding after one to seven empty positions beside tracks without a vertex, whole last words, ``LABEL_DEPTH`` tracks), the code check of every association word in every run, the model's unit tests
     - passed: framing and every other run on the RTL of release 1.5. The RTL of release 1.4 fails framing and eight other runs.

3 Tests and Checks
==================

The testbench runs are selected by the plusarg ``+test=NAME``. They and the other checks named above are listed in the following table. Every run also checks the fields and codes of each association word that it receives against the interface specification, section 4.5.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test or check
     - Content
   * - workload
     - Worst-case events back to back, checked against the model. It reports cycles per event and the length of S3, and gives the activity for power.
   * - random_events
     - Random realistic events against the model. It reports the share of events with the non-converged flag set.
   * - dr_cases
     - The five-track chain in each bank arrangement (DR-1), a short event behind a worst-case one (DR-2), and register writes during loading (DR-3).
   * - limits
     - 768 and 769 edges, dense events, ``LABEL_DEPTH`` and ``LABEL_DEPTH`` + 1 tracks, 65 candidate vertices, zero weight, and three sweeps that each change a label.
   * - backpressure
     - Result back-pressure of random and long patterns, with no word lost or changed.
   * - framing
     - Framing errors F1 to F3, the empty slot (DR-12) and the empty event (DR-13). A padding case follows, with one to seven empty positions in the last association word beside tracks without a vertex, padding in both tracks of a beat, whole last words, and ``LABEL_DEPTH`` tracks with and without track overflow (DR-16).
   * - reset_core
     - ``rst_n`` alone in mid-traffic and in every phase of a beat, followed by an access and a beat in the first cycle after the reset.
   * - reset_cfg
     - ``cfg_rst_n`` alone in mid-traffic, followed by an access in the first cycle after the reset.
   * - reset_both
     - Both resets together at their minimum length, from a random start state.
   * - reset_transfer
     - Each reset, alone and together, in each cycle of a register transfer (DR-4, DR-14, DR-15).
   * - status_handover
     - One event of 81 tracks sent alone, again and again, with one ``STATUS`` read in each pass. The read is served one cycle later in each pass, so that the reads cover every cycle of a window around the S1 to S2 hand-over and of one around the S2 to S3 hand-over. A ``STATUS`` of 0 fails unless ``EVENT_COUNT``, read after it, counts every event sent and the event's last result word was already transferred (interface specification, section 5.2).
   * - model unit tests
     - The reference model's tests under model/tests.
   * - floorplan check
     - The CI check of the placed design against the floorplan targets, including macro orientation against pin side.
   * - congestion map
     - The first placement's congestion map, kept under runs/.
   * - placed timing
     - Setup slack at SS after placement, for each label loop stage.
   * - four-state simulation
     - A short Icarus simulation in which no control output is unknown after reset.
   * - gate-level runs
     - The testbench on the synthesized and final netlists, from random start states.
