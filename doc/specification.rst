.. ============================================================================
.. specification.rst: vertex grouper design specification
.. ============================================================================

============================
Vertex Grouper Specification
============================

1 Design
========

The vertex grouper receives one event of up to 256 tracks sorted by z0, finds the pairs of tracks that are compatible in z0 and time (edges), joins connected tracks by label propagation, numbers each group of two or more tracks as a vertex, fits the weighted mean z0 and time of each vertex, and sends the vertex records followed by the track-to-vertex association words. It is a flat ASAP7 hard macro with a core clock of 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C). The chip places two instances from one abstract. The trigger sends each instance one event every 48 bunch crossings (1.2 us), which is 1,080 core cycles.

Each event passes three stages. Load (S1) accepts the beats, stores the tracks, and finds and stores the edges. Group (S2) joins the tracks by label propagation, numbers the vertices, and accumulates the weighted sums of each vertex. Fit and emit (S3) divides the sums and sends the results. The stages work on different events at the same time, and the longest stage sets the throughput.

Registers are reached through a request and acknowledge port on ``cfg_clk`` (100 MHz), which is asynchronous to the core clock. The registers themselves are held in the core domain. The ports, the register map and the result word formats are specified in the interface specification.

The design has one level. It has no hardened partitions, and every check runs on the flat layout.

2 Fixed Names
=============

The names in the following table are used by the sign-off limits and the flow scripts and must be kept as they are.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module, level and sign-off configuration
     - ``vertex_grouper``
   * - Core clock port and constraint clock
     - ``clk``, 1.111 ns in mode ``func`` and 10 ns in mode ``shift``
   * - Register clock port and constraint clock
     - ``cfg_clk``, 10 ns in both modes
   * - Resets, active low
     - ``rst_n`` (core domain) and ``cfg_rst_n`` (register domain)
   * - Modes
     - ``func`` (functional) and ``shift`` (scan shift at 100 MHz)
   * - Port prefixes
     - ``track_`` (input), ``result_`` (output), ``cfg_`` (register port), ``scan_`` and ``test_mode`` (test)
   * - Sizing parameter
     - ``LABEL_DEPTH``, the maximum number of tracks per event, 192 to 256 (default 192, the built size)
   * - Core reset delay
     - ``CORE_RESET_DELAY``, 48 ``clk`` cycles

3 Ports
=======

The ports are grouped by interface in the following table. The signal-level description of each port is in the interface specification, section 2.

.. list-table::
   :header-rows: 1
   :widths: 18 44 8 14 16

   * - Interface
     - Ports
     - Pins
     - Edge
     - Clock
   * - Track input
     - ``track_valid``, ``track_ready``, ``track_data`` (96), ``track_start``, ``track_end``
     - 100
     - north
     - ``clk``
   * - Results
     - ``result_valid``, ``result_ready``, ``result_data`` (64)
     - 66
     - south
     - ``clk``
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr`` (16), ``cfg_wdata`` (32), ``cfg_ack``, ``cfg_rdata`` (32)
     - 83
     - west
     - ``cfg_clk``
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - north, middle
     -
   * - Register clock and reset
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - west
     -
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
     - 34
     - west
     - ``clk`` for chains 0 to 14, ``cfg_clk`` for chain 15

Every signal port is registered at the boundary. Inputs go straight into flip-flops and outputs come straight from flip-flops. The one exception is ``result_ready``, which drives the load enable of the result output register through one or two gates (section 10).

4 Track Input
=============

4.1 Beats and Track Words
-------------------------

A beat is transferred on a rising ``clk`` edge where ``track_valid`` and ``track_ready`` are both 1. It carries two track words. Slot 0 (``track_data[47:0]``) holds the earlier track and slot 1 (``track_data[95:48]``) the later one. The fields of a 48-bit track word are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Format
   * - 47:36
     - z0
     - signed, 12 bits
   * - 35:26
     - time (t)
     - signed, 10 bits
   * - 25:20
     - z0 uncertainty (dz)
     - unsigned, 6 bits
   * - 19:12
     - weight (w)
     - unsigned, 8 bits
   * - 11:0
     - index and quality
     - 12 bits, stored and not interpreted

4.2 Events, Empty Slots and Empty Events
----------------------------------------

An event is the sequence of beats from one with ``track_start`` at 1 to one with ``track_end`` at 1. One beat may carry both. The tracks of an event are numbered 0, 1, 2 and on in input order, slot 0 before slot 1. This track position, and not the index field, is what labels, edges and association words refer to.

Slot 0 of every beat is a track. Slot 1 is empty when its 48-bit word equals the slot 0 word of the same beat. Two tracks of one event do not share an index, so a real pair of tracks cannot look like this. An index and quality field of all ones is therefore an ordinary value (DR-12). An empty slot 1 is legal only on the ``track_end`` beat.

A single beat with ``track_start`` and ``track_end`` both at 1 and a z0 in slot 1 lower than the z0 in slot 0 (signed compare) is an empty event. Sorted tracks do not fall in z0 within a beat, and this beat is therefore taken to carry no tracks. An empty event takes an event number and produces a header with a track count of zero and no other word (DR-13).

The input is expected in ascending z0. Apart from the empty-event test, the order is not checked.

4.3 Track Overflow and Framing Errors
-------------------------------------

Tracks beyond ``LABEL_DEPTH`` in one event are dropped. They are not stored or compared, they produce no edges and no association code, and they set the track-overflow flag. Beats are still accepted until the end of the event.

The framing errors are listed in the following table. Each error sets the framing flag in the header of the event named and adds one to the register ``FRAMING_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Error
     - Case
     - Outcome
   * - F1
     - A beat with ``track_start`` at 1 arrives while an event is open.
     - The open event ends after its previous beat and is processed with the tracks that it has, with its framing flag set. The new beat starts a new event.
   * - F2
     - A beat arrives with ``track_start`` at 0 while no event is open.
     - The beat is dropped. The framing flag is set in the next event that starts. The beat counts as one error, whatever its slot 1 holds.
   * - F3
     - Slot 1 is empty on a beat without ``track_end``.
     - The slot is dropped and the event continues with its framing flag set. The next track takes the next position.

5 Loader and Edge Finder
========================

5.1 Track Storage
-----------------

Event n uses side s = n mod 2 of the track buffers and of the edge banks, where n is the event number of section 10. Side 0 is the buffer pair ``track_buffer_a0`` and ``track_buffer_a1``, and side 1 the pair ``track_buffer_b0`` and ``track_buffer_b1``. Each event, an empty one included, passes the three stages and takes a side.

Track p is written to buffer p mod 2 of its side, at address p div 2, as the word {16'b0, track[47:0]}. Without an F3 error this address is the beat number and the buffer is the slot. After an F3 error one beat writes both buffers at two adjacent addresses, which a single-port buffer allows because each buffer takes one write.

5.2 Configuration Snapshot
--------------------------

The registers ``Z_TOLERANCE`` and ``T_WINDOW`` are copied on the ``track_start`` beat and held for the whole event (DR-3). A register write close to that beat may apply to this event or to the next. The window in which the order is free is given in the interface specification, section 7.

5.3 Edge Test and Numbering
---------------------------

Each stored track j is compared with the stored tracks j-1 down to j-16, where they exist. The pair (i, j) with i < j is an edge when both conditions below hold, in exact integer arithmetic without wrap.

::

   |z0(j) - z0(i)| <= dz(i) + dz(j) + Z_TOLERANCE
   |t(j) - t(i)|   <= T_WINDOW

A beat brings two tracks and therefore 32 comparisons. Edges are numbered from 0 in order of j and then of the distance d = j - i from 1 to 16, which is the order beat, slot, distance. Edges 0 to 767 are stored. Edges from 768 on are only counted, and they set the edge-overflow flag. The header's count of edges found includes them.

5.4 Edge Storage
----------------

Edge e is stored in one 16-bit field of a 64-bit bank word. The mapping is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - Bank
     - b = e mod 4
   * - Index within the bank
     - k = e div 4, from 0 to 191
   * - Word and field
     - w = k div 4 (0 to 47), field s = k mod 4
   * - Bank address, 7 bits
     - {side, w[5:0]}
   * - Field contents
     - bits [16s+15:16s] = {i[7:0], j[7:0]}, written through the bank's bit mask

A bank takes one write per cycle. Because a beat's edges have consecutive numbers, a beat with n stored edges puts at most ceil(n/4) of them into one bank and takes max(1, ceil(n/4)) cycles. ``track_ready`` is held low for the extra cycles. These cycles can come some beats later, because found edges are queued ahead of the banks. A beat is still taken no more than 16 cycles after it is offered or after the beats before it have had their cycles, whichever is later. Edges beyond the cap cost no cycles, and a dense event therefore does not lengthen S1 beyond its budget (DR-8).

6 Label Propagation
===================

6.1 Value Semantics
-------------------

The label file holds ``LABEL_DEPTH`` entries of 8 bits in standard cells. The reference model follows the semantics below, and the RTL reproduces them bit for bit.

At the start of S2, label[p] = p for every p below the track count, in one cycle. Let E be the number of stored edges and K = ceil(E/4). Sweep 1 runs forward, sweep 2 backward and sweep 3 forward. No sweep runs when E is 0. A sweep has K read cycles. Read cycle c (c = 0 to K-1) handles index k = c in a forward sweep and k = K-1-c in a backward one. In the read cycle for index k, lane b handles edge e = 4k + b when e < E and idles otherwise.

Each lane takes the operands la = label(i) and lb = label(j) as they stand after all edges of the earlier read cycles of this sweep, and of the earlier sweeps, have been applied. Edges of the same read cycle do not see each other. When la equals lb nothing is written. Otherwise the target is the endpoint with the larger label, and the new label is the smaller one. At the end of the read cycle each entry takes the minimum of its label and all new labels targeted at it in that cycle. A sweep has changed the file when any entry has decreased.

Sweeps stop after a sweep that changed nothing, or after sweep 3. The non-converged flag is set when sweep 3 ran and changed the file. The header reports the number of sweeps run. The first edge of sweep 1 always joins two different labels. An event with edges therefore runs two or three sweeps.

6.2 Four-Cycle Loop
-------------------

Each lane handles one edge per clock cycle in the four-cycle loop of the following table. The edges of read cycle c enter cycle 1 in clock cycle c of the sweep.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - Read the labels of both endpoints (two read ports per lane, eight in all).
   * - 2
     - Forward the in-flight labels into both operands, compare, and choose the target and the new label.
   * - 3
     - Merge the four lanes' targets. Where two lanes target one entry, the smaller label wins.
   * - 4
     - Write through the four write ports, only where the new label is lower than the stored one.

A label written in cycle 4 is visible to a read in the next clock cycle, four cycles after the read that produced it. This meets the specification's label-loop limit. Without forwarding, each write would be hidden from the 12 to 16 edges that follow it, and a chain of five tracks would need four sweeps (DR-1).

6.3 Forwarding, Merge and Guard
-------------------------------

In cycle 2 each operand is replaced by the minimum of its read label and all new labels targeted at its entry by the edges of the three previous read cycles, in any lane. These are the candidates taken before the merge, twelve for each operand. With them, each operand equals the value that section 6.1 defines. The merge in cycle 3 and the guard in cycle 4 apply the minimum rule, and the guard keeps labels from rising. A write that lowers a stored label marks the sweep as changed.

6.4 Sweep Order, Stop Rule and Drain
------------------------------------

A sweep takes K read cycles. The next sweep starts only after the last write of the previous sweep has been made, and the sweeps do not overlap. The budget allows eight cycles per sweep for the first edge-word read and the drain of the loop. The stop rule is applied once the sweep has drained. The cycles outside the read cycles change no label, and the model follows only the read cycles.

7 Compactor
===========

The compactor works on the label file L left by the sweeps and the track count N, in the steps below.

1. Pointer jump. Every entry takes new[p] = L[L[p]], all from the same snapshot of L. The RTL handles four tracks per cycle in descending order of p and writes in place. Since L[p] <= p, no entry is read after it has been overwritten, and the in-place result equals the snapshot result. This repairs a chain whose last link was written in the final sweep.
2. Roots. Track r is a root when new[r] = r. A root has members when some other track q has new[q] = r.
3. Numbering. Roots with members are vertices, numbered 0, 1, 2 and on in increasing r (z order). The first 64 are vertices. Any further root with members sets the vertex-overflow flag and is not a vertex.
4. Codes. Track p belongs to vertex v when new[p] is the root of v, the root itself included. Any other track has no vertex, code 7'h7F. Positions at or beyond the track count hold no track and are sent with the padding code 7'h7E (section 10).

8 Association and Accumulation
==============================

Association handles one track per cycle in input order. It reads the track word from the track buffer, finds the vertex code from the label file, writes the code back into bits [54:48] of the same word, and updates the sums of the vertex. The accumulators hold the per-vertex sums as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Word at address v
   * - ``vertex_sum_z``
     - {11'b0, ntracks[8:0], sum_wz[27:0], sum_w[15:0]}
   * - ``vertex_sum_t``
     - {38'b0, sum_wt[25:0]}

The sums are sum_w = sum(w) (unsigned), sum_wz = sum(w z0) (signed), sum_wt = sum(w t) (signed) and ntracks, the number of tracks in the vertex. Their widths are derived in section 17.3. Each update is a read, add and write. When consecutive updates hit one vertex, the later one takes the earlier result forwarded past the memory latency, and both are counted. The first update of a vertex in an event writes its values instead of adding. The 64 first-update flags are cleared when S2 claims the accumulators.

9 Fit
=====

For each vertex v below the vertex count, in order, the fit gives the values below.

::

   if sum_w = 0    z = 0, t = 0, zero_weight = 1
   otherwise       z = round(sum_wz / sum_w), t = round(sum_wt / sum_w)
   round(n / d)    sign(n) * floor((2|n| + d) / (2d))

This rounds to the nearest integer with ties away from zero, for example 5/2 to 3 and -5/2 to -3. Because the mean of values in a range lies in that range, z fits 12 signed bits and t fits 10. The dividers handle 64 vertices in at most 300 cycles. The result is bit-exact with the reference model.

10 Result Stream
================

Each event sends one header, then one record for each vertex in vertex order, then ceil(track_count/8) association words in track order. An empty event sends its header only. When the track count is not a multiple of 8, the positions of the last association word at or beyond it carry the padding code 7'h7E. The trigger formatter forwards association words without the header, so this code must differ from the code 7'h7F of a track without a vertex. Results are sent in event order and are not reordered. The header carries an event number, which counts the events started since the core reset, modulo 65,536, from 0. The bit fields of the three word types are given in the interface specification, section 4.

A word transfers on a ``clk`` edge where ``result_valid`` and ``result_ready`` are both 1. The output register loads when ``result_ready`` is 1 or ``result_valid`` is 0, and a word is therefore held for as long as the formatter holds ``result_ready`` low. Back-pressure has no limit and loses nothing. The header and the records can go out one per cycle. An association word gathers eight tracks from four addresses of the two single-port buffers of a side, and these words therefore go out at most one in four cycles.

11 Stages and Ownership
=======================

Each stage owns its resources until it hands them on. The owners and hand-over points are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Resource
     - Taken
     - Released
   * - Track buffer side s (two buffers)
     - by S1 of an event on side s, at its ``track_start`` beat
     - by S3 of that event, after its last word has been transferred
   * - Edge-bank half s
     - with side s (S1 writes, S2 reads)
     - with side s
   * - Label file
     - by S2 at its start
     - by S2 at its end
   * - Accumulators
     - by S2 at the start of association, once S3 of the previous event has released them
     - by S3, after the dividers' last read
   * - Result port
     - by S3 at its start
     - by S3 after the last word

S1 of an event waits, with ``track_ready`` low, while its side is still held. S2 starts when S1 of the same event has finished and S2 is free. S3 starts when S2 of the same event has finished and S3 is free. Because the accumulators have one copy, they change hands inside the stages (DR-2). S2 waits at the start of association until S3 of the previous event has released them. A short event behind a long one therefore waits instead of overwriting sums that are still being divided. Within a side, the track buffers are used by one stage at a time, through a multiplexer that the side's current owner selects.

12 Memories
===========

The ten macros are the platform's fake memories. Each stands behind a wrapper module and has a simulation model in the project under the macro's name. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 20 22 14 20

   * - Instances
     - Macro
     - Ports
     - Size (um)
     - Use
   * - ``track_buffer_a0``, ``_a1``, ``_b0``, ``_b1``
     - ``fakeram7_128x64``
     - one, read or write
     - 16.72 x 21.60
     - track words with their vertex codes, sides 0 and 1
   * - ``edge_bank_0`` to ``_3``
     - ``fakeregfile_128x64``
     - one write with bit mask, one read
     - 8.36 x 33.60
     - edges of lane b, 64 words for each half
   * - ``vertex_sum_z``
     - ``fakeregfile_64x64``
     - one write, one read
     - 8.36 x 28.00
     - sum_w, sum_wz and ntracks
   * - ``vertex_sum_t``
     - ``fakeregfile_64x64``
     - one write, one read
     - 8.36 x 28.00
     - sum_wt

A two-port macro is never read and written at the same address in one cycle, because its behaviour there is not modelled. Each wrapper asserts this in simulation, and the reference model asserts it too. The edge banks meet the rule because S1 writes one half while S2 reads the other. In the accumulators, a read that would meet the write of the same vertex is not made, and the forwarded value is used instead (section 8). S2 and S3 never hold the accumulators at once.

The macros have typical timing views only. Timing derates them by 10%, and figures that rest on these views are estimates.

13 Clocks
=========

The core clock has one tree from the ``clk`` pin at the middle of the north edge. It serves the registers, the clock gates and the ten macros. The macros' clock pins are taken off the tree while it is built, and each is then fed from a tap of the ungated tree near its pins, through a buffer and delay buffers that bring it to the registers' mean arrival. The label file's port gate is fed from an earlier net of the tree, ``PORT_GATE_ADVANCE_PS`` (50 ps) ahead of its place in the tree, and the read stage of the label loop meets timing only with that advance. ``cfg_clk`` enters on the west edge and has a small tree of its own in the register band.

Each unit has a clock gate on its enable, and each label entry is written through a separate clock gate. The gates are instances of the wrapper ``clock_gate`` around ``ICGx1_ASAP7_75t_L`` (ports ``clk``, ``enable``, ``test_enable`` and ``gated_clk``). Each gate's enable is ORed with its domain's internal reset, so that a synchronous reset reaches the flip-flops behind a closed gate (DR-5). Its test enable is ``scan_en``.

Out of reset and with ``scan_en`` low, every gate but the loader's capture gate is closed while its unit has no work. The capture gate follows ``track_ready``, because the capture register must take a beat in every cycle after ``track_ready`` was high, so it stays open while the loader waits for beats. S1 is held while the edge writer stores a beat's edges in its extra cycles (section 5.4). The gates, their enable terms besides the reset, and when each is closed are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Enable terms
     - Closed while
   * - ``registers.u_config_gate``
     - register write served
     - no register write is served
   * - ``registers.u_counter_gate``
     - header sent, framing error, non-converged event, overflow event
     - no status pulse
   * - ``load.beat_loader.capture_gate``
     - ``track_ready``
     - ``track_ready`` is low (open while idle)
   * - ``load.beat_loader.skid_gate``
     - beat taken, beat in the skid buffer
     - no beat is taken or buffered
   * - ``load.beat_loader.token_gate``
     - beat at the head of the loader or beat token out, unless S1 is held
     - no beat at the head and no token, or S1 is held
   * - ``load.beat_loader.write_gate``
     - beat at the head unless S1 is held, track buffer write, framing error
     - none of these
   * - ``load.pair_finder.finder_gate``
     - beat token or found beat, unless S1 is held
     - no token and no found beat, or S1 is held
   * - ``load.bank_writer.rank_gate``
     - found or ranked beat, unless S1 is held
     - no found and no ranked beat, or S1 is held
   * - ``load.bank_writer.write_gate``
     - ranked beat, edge writes left or in the bank ports, end of event
     - none of these
   * - ``group.u_lane_gate``
     - sweep active
     - no sweep runs
   * - ``group.u_compactor_gate``
     - initialisation, end of the sweeps, compaction
     - S2 is not initialising or compacting
   * - ``group.u_association_gate``
     - end of compaction, association
     - S2 is not associating
   * - ``group.u_label_file.u_port_gate``
     - S2 busy
     - S2 is idle
   * - ``group.u_label_file.gen_entry[n].u_entry_gate``
     - write to entry n, initialisation
     - entry n is not written
   * - ``emit.u_clock_gate``
     - S3 busy, S3 start, port reset
     - S3 is idle
   * - ``sequencer.sequencer_gate``
     - start or end of a stage, accumulator grant, pass or release, header sent
     - no hand-over takes place

The emit gate also opens on the port reset, one cycle before the unit reset, so that ``result_valid`` is cleared first (section 14.1). The block is idle once it is out of reset, every event that it has started has sent its last result word, and for the last 32 cycles ``track_valid`` has been low and no register write has been requested. Every gate but the capture gate is then closed. A register read opens no gate.

The register domain holds only the port handshake. The crossings between the domains are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Form
   * - Request (address, write flag, write data)
     - ``cfg_clk`` to ``clk``
     - held word with a synchronised request level
   * - Response (read data)
     - ``clk`` to ``cfg_clk``
     - held word with a synchronised response level
   * - Core reset, early view
     - ``rst_n`` pin to ``cfg_clk``
     - two-flop synchroniser
   * - Core reset window, from the synchronised pin to the release of every unit
     - ``clk`` to ``cfg_clk``
     - two-flop synchroniser

The held words have no reset, so a reset on one side cannot corrupt a word while the other side captures it (DR-4). A held word is set before its level rises and stays unchanged while the level is high. Each synchroniser is an instance of the wrapper ``sync_cell`` (two flip-flops without reset). The register domain treats the core as in reset from the early view until the window has ended, and it raises no request in that time. The core serves a request whose level is high while its response level is low, so a request held pending through a core reset is served once the core is out of it.

14 Resets
=========

14.1 Structure
--------------

Each domain has its own reset. The raw reset reaches only its two-flop synchroniser, so the domain's reset is asserted and released on clock edges (DR-6). The synchronised reset is distributed through registered stages to the units. Flip-flops with a reset use a synchronous one, because the ASAP7 scan flip-flops have no asynchronous reset. The synchroniser flip-flops and the held crossing words have no reset. When ``test_mode`` is 1 the two reset synchronisers are bypassed, and the core reset still passes the ``CORE_RESET_DELAY`` line.

The port handshake registers (``track_ready`` and ``result_valid`` in the core, ``cfg_ack`` in the register domain) are cleared one cycle before the rest of their domain. A port therefore accepts no transfer while the logic behind it is in reset.

``rst_n`` is also synchronised into ``cfg_clk``. The core's internal reset follows the ``clk``-synchronised ``rst_n`` delayed by ``CORE_RESET_DELAY`` (48 ``clk`` cycles), in assertion and in release. The register domain thus sees a core reset before the core acts on it, and it holds ``cfg_ack`` low and keeps a pending access waiting until the core is out of reset (DR-14). The effect of each reset at the ports is given in the interface specification, section 6.

14.2 Minimum Lengths
--------------------

The minimum length of each reset follows from what it must clear, which is given below.

* A raw reset is sampled as data by a synchroniser without reset. A pulse is sure to be sampled at a given number of edges only when it spans that many periods of the sampling clock plus the flip-flop's setup and hold window (under 50 ps).
* Once sampled, the synchronised reset is as long as the pulse to within one period. The delay line and the distribution stages move it without shortening it.
* Because the resets are synchronous and the gates open during reset, one cycle of internal reset clears a unit. The port handshake registers take one more cycle, because they are cleared a cycle early. A domain therefore needs two sampled edges. The memories need no reset, because no word is used in an event before that event has written it. The held words need none, because they are read only after a level announces them.
* ``rst_n`` must also be seen by the register domain (DR-14), whose clock is the slowest at 10 ns.

Two sampled ``cfg_clk`` edges need a pulse of more than 20.05 ns. The minimum length is set at three ``cfg_clk`` periods, which is 30 ns and leaves one period of margin, for ``rst_n`` alone, for ``cfg_rst_n`` alone and for both together. For the core, 30 ns is 27 ``clk`` cycles in mode ``func`` and three in mode ``shift``, against the two that it needs.

14.3 Core Reset Delay
---------------------

The register domain acts on ``rst_n`` at most three ``cfg_clk`` periods (30 ns) after the pin falls, one period to the first sampling edge and two through the synchroniser. The core acts no earlier than one ``clk`` cycle through its synchroniser plus ``CORE_RESET_DELAY`` after the pin, 49 x 1.111 ns = 54.4 ns. The register domain therefore blocks ``cfg_ack`` at least 24 ns, more than two ``cfg_clk`` periods, before any core register changes. A response that is already inside the ``cfg_clk`` synchroniser at that point is held back and not acknowledged.

15 Scan and Test
================

Scan uses ``SDFHx1`` flip-flops, swapped in by a script on the database, in 16 chains stitched by location. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``cfg_clk``, so no chain crosses a domain. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. The reset synchronisers' flip-flops are the only ones left out of the chains. The scan ports are declared in the RTL, with ``scan_out`` tied low until scan insertion.

The modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``cfg_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns, gates open through their test enable, reset synchronisers bypassed

16 Floorplan
============

16.1 Outline
------------

The outline is 4:1, with the long edges north and south, set by the sorter and the formatter on either long side. Its size follows from the cell and macro area at 52% utilisation over the core. From the estimate of 50,000 cells at about 0.12 um2 each, the figures are the ones below.

::

   cells   50,000 x 0.12 um2                              =  6,000 um2
   macros  4 x 361.2 + 4 x 280.9 + 2 x 234.1              =  3,037 um2
   core    (6,000 + 3,037) / 0.52                         = 17,378 um2
   4:1     height = sqrt(17,378 / 4) = 65.9, so 264 x 66 um  = 17,424 um2

These are estimates. The floorplan script takes the coordinates from the area measured at the first synthesis (measured: see runs), and the outline is frozen then.

16.2 Bands
----------

Data flows from west to east along the length, through the bands of the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - Band
     - Share
     - Length (um)
     - Contents
   * - 1
     - 6%
     - 15.8
     - register port and test pins on the west edge, port handshake, synchronisers, configuration and status registers
   * - 2
     - 25%
     - 66.0
     - label file, alone in one exclusive region over the full height
   * - 3
     - 10%
     - 26.4
     - the four propagation lanes and the compactor, beside the label file
   * - 4
     - 35%
     - 92.4
     - the four edge banks in a row flush with the south edge, with the loader, edge finder and edge writer above them under the track pins
   * - 5
     - 24%
     - 63.4
     - track buffers, accumulators, dividers and result formatter, with the result pins on the south edge

The label region is at most a quarter of the outline's length. At 66 x 66 um it offers 4,356 um2, and the label file's estimate of 26,000 cells and 3,000 um2 fills 69% of it. The label region is the main congestion risk and the edge finder's 32 comparators under the north pins are the second. Both are judged on the first placement's congestion map (measured: see runs).

The label file is made up of the cells of the synthesized ``label_file`` instance and the buffers that the clock tree builder adds on its entry clocks. Every synthesized cell must be placed inside the region. The entry clock buffers belong to the clock tree and are placed where the tree needs them, which can be outside the region, although they carry the label file's instance name. The label file's cells are therefore counted from the synthesized netlist and not by name.

16.3 Macros
-----------

The fake memories have all their signal pins on the west side in orientation R0, on M4 along the macro's full height. Because an edge bank is 33.6 um tall, two cannot share a column in a 66 um core (DR-7, DR-11). The four banks stand in two back-to-back pairs, each pair as R0 and MY, so that their pins face outward. Three channels of at least 5 um serve the pins, one west of the first pair, one between the pairs and one east of the second. The row is 4 x 8.36 um of banks plus the channels, about 50 um of the band's 92.4 um. The other six macros lie flush with the north or south edge of band 5, with their pin side towards the logic that they serve. Each pin channel also holds the hold buffers of the macro's inputs.

16.4 Pins
---------

The pin edges are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Span
   * - North
     - track input over band 4, with ``clk`` and ``rst_n`` at the middle, where no macro lies below
     - 102
     - 92.4 um, about 0.9 um per pin
   * - South
     - results over band 5
     - 66
     - 63.4 um, about 1.0 um per pin
   * - West
     - register port, ``cfg_clk``, ``cfg_rst_n`` and test ports
     - 119
     - 66 um, about 0.55 um per pin
   * - East
     - none
     - 0
     -

16.5 Power Grid and Routing
---------------------------

Signals route on M2 to M7. The grid has followpins on M1 and M2 along the rows, straps on M5, M6 and M7, and a mesh on M8 and M9, which carry only power. The layers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Layer
     - Width (um)
     - Pair pitch (um)
     - Direction
     - Joined to
   * - M1, M2
     - 0.018
     - 0.54
     - rows
     - each other and M5
   * - M5
     - 0.12
     - 5.4 (2.16 over macros)
     - north-south
     - M6; the macros' M4 pins
   * - M6
     - 0.288
     - 5.4
     - east-west
     - M7
   * - M7
     - 0.288
     - 21.6 (4.0 over macros)
     - north-south
     - M8
   * - M8
     - 1.6
     - 5.4
     - east-west
     - M9
   * - M9
     - 1.6
     - 10.8
     - north-south
     - block pins

Every connection steps one layer at a time, since vias stacked from M6 to M9 leave M7 landings wider than the M7 width rule allows. M7 straps are 0.288 um wide, so that the kit's V6 bars are exactly as wide as the strap. The block's supply pins are the M9 straps. The macros draw most of the block's current through their M4 supply pins, so their own M5 and M7 straps give them a denser path up to M8. The static IR drop must stay within 3% of the supply on each rail, with 1.5 mW assumed for each macro (measured: see runs).

17 Derived Sizes and Margins
============================

17.1 Stage Cycle Budgets
------------------------

The worst case is ``LABEL_DEPTH`` 256, 768 stored edges, three sweeps and 64 vertices, with ``result_ready`` held at 1. The budget of each stage is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycles
     - Derivation
   * - S1
     - 336
     - 128 beats, plus at most 192 extra edge-write cycles, plus 16 for the pipeline and the hand-over
   * - S2
     - 961
     - 1 initial cycle, plus 3 sweeps of 192 read cycles and 8 drain cycles (600), plus 100 for the compactor, plus 260 for association (256 tracks and 4 of latency)
   * - S3
     - 493
     - 300 for the dividers, plus 65 words (header and 64 records), plus 32 association words at 4 cycles each (128)

The extra edge-write cycles are bounded as follows. A beat with n stored edges takes ceil(n/4) cycles, of which at most n/4 are beyond its first. Summed over the event this is at most 768/4 = 192. The compactor's budget includes the pointer jump over 256 tracks at four per cycle, 64 cycles.

The margins that follow from these budgets are given below.

* S2 is the longest stage. It takes 961 of the 1,080 cycles per event and leaves 119 (11%).
* A track buffer side is held from the start of S1 to the end of S3 of one event, 336 + 961 + 493 = 1,790 cycles. It is needed again by S1 two events later, 2,160 cycles after the first start, which leaves 370.
* S2 claims the accumulators 1 + 600 + 100 = 701 cycles after it starts, and S3 releases them 300 cycles after it starts. They are busy 260 + 300 = 560 cycles per event.

These figures are estimates of the schedule and are checked by the workload run (measured: see runs).

17.2 Label Loop Stage
---------------------

Each cycle of the label loop must fit in one clock period with no timing exception. The budget of a loop stage is derived in the following table from the kit's Liberty tables at SS for the LVT scan flip-flop, read at mid-table slew and load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - 30
   * - Clock to output, ``SDFHx1``
     - 73
   * - Setup, ``SDFHx1``
     - 24
   * - 5% late derate on about 930 ps of path and 5% early derate on about 300 ps of capture clock
     - 62
   * - Left for logic and wire
     - about 920

After the clock skew between the loop's registers, about 900 ps remain for logic and wire. Cycle 2 carries the forwarding and is expected to be the tightest. Cycle 4 ends at the enable of an entry's clock gate, whose setup is 45 ps instead of 24 and whose clock arrives earlier than the flip-flops' by the delay of the gate and its branch. It has about 800 ps (DR-10). These are estimates, and placed timing at SS is reported for each loop stage (measured: see runs).

17.3 Sum Widths
---------------

The widths of the sums and counts are derived in the following table for 256 tracks of the largest weight and magnitude.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Quantity
     - Largest magnitude
     - Width
   * - sum_w
     - 256 x 255 = 65,280
     - 16 bits unsigned (65,535)
   * - sum_wz
     - 256 x 255 x 2,048 = 133,693,440
     - 28 bits signed (2^27 = 134,217,728)
   * - sum_wt
     - 256 x 255 x 512 = 33,423,360
     - 26 bits signed (2^25 = 33,554,432)
   * - ntracks, track count
     - 256
     - 9 bits
   * - edges found
     - 15 x 16 / 2 + 240 x 16 = 3,960
     - 12 bits
   * - edges stored
     - 768
     - 10 bits

17.4 Area Estimate
------------------

The cell estimate by unit is given in the following table, with ``LABEL_DEPTH`` at 256.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells (estimate)
     - Cells (measured)
   * - Label file
     - 26,000
     - (measured: see runs)
   * - Edge finder and edge writer
     - 8,000
     - (measured: see runs)
   * - Lanes and compactor
     - 5,000
     - (measured: see runs)
   * - Fit
     - 5,000
     - (measured: see runs)
   * - Formatter, loader and control
     - 6,000
     - (measured: see runs)
   * - Total
     - 50,000
     - (measured: see runs)

A label entry costs about 100 cells (26,000 / 256 = 102), so ``LABEL_DEPTH`` 192 removes about 64 x 102 = 6,500 cells. The final value of ``LABEL_DEPTH`` is set after trial synthesis, and the per-event track limit follows it. SLVT cells are limited to 35% of the total, and LVT comes first.

18 Throughput
=============

The block takes one worst-case event of 256 tracks and 768 edges every 1,080 cycles with ``result_ready`` held at 1, which is one event per 1.2 us at 900 MHz. S2 sets the rate at 961 cycles, with 11% to spare. S1 and S3 overlap with S2 of other events. A smaller ``LABEL_DEPTH`` shortens every stage.

The testbench's workload run feeds worst-case events back to back and reports the steady-state cycles between the first beats of consecutive events, together with the length of S3 (measured: see runs). The random_events run reports the share of realistic events with the non-converged flag set (measured: see runs).

19 RTL Freeze
=============

The RTL is frozen at commit 87e8357, whose RTL last changed in commit 0282a8e. From then on an RTL change needs a reason from a report, a review or a failing test, and that reason is given in the commit message and in the run record of the run that calls for it.

20 Release
==========

Release 1.5 (the flow of commit a4b7ecd, run SO24) is signed off: one ``make signoff`` from a fresh clone with
an empty build folder built release 1.4 byte for byte and the functional ECO on it, and its sign-off ended
SIGNOFF PASS with the pending list empty; with the release bars it passed as well (run FE13). The flow repeats
byte for byte at the same thread count, and the SHA-256 of each delivered file is recorded with the run.
Release 1.6 (section 21) is a functional ECO on release 1.5's final database and is not yet signed off.

21 Change Record
================

Releases 1.0 to 1.4 are built from the RTL frozen in section 19 and differ only in layout. Release 1.5 is a functional ECO on the layout of release 1.4, and release 1.6 is one on the layout of release 1.5. Their changes are given in the following table. No other port or register changes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Release
     - Change
     - Reason
   * - 1.5
     - Positions of an association word at or beyond track_count carry the padding code 7'h7E instead of 7'h7F. A track without a vertex keeps 7'h7F, and a track in a vertex keeps its vertex number, 0 to 63.
     - The trigger formatter forwards association words without the header, so it could not tell the padding of an event's last association word from tracks without a vertex (DR-16).
   * - 1.6
     - ``STATUS`` bit 1 is also 1 while an event passes from S1 to S2, and bit 2 while it passes from S2 to S3 (the interface specification, section 5.2).
     - ``STATUS`` read 0 for a few cycles at each hand-over, while the event was held between the stages, so counts read after it could miss that event.
