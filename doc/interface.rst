.. ============================================================================
.. interface.rst: vertex grouper ports, registers and results
.. ============================================================================

======================================
Vertex Grouper Interface Specification
======================================

1 Overview
==========

The vertex grouper has three interfaces in two clock domains. Tracks arrive from the sorter on the north edge, two per beat, with a valid and ready handshake on ``clk``. Results leave for the trigger formatter on the south edge, one 64-bit word at a time, with a valid and ready handshake on ``clk``. Registers are read and written through a four-phase request and acknowledge port on ``cfg_clk`` on the west edge. The two clocks are asynchronous. The function behind the ports is described in the specification.

2 Ports
=======

2.1 Port List
-------------

The ports are listed in the following table. Inputs go straight into flip-flops and outputs come straight from flip-flops, except that ``result_ready`` may drive the load enable of the result output register through one or two gates.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 17 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns in mode ``func``, 10 ns in mode ``shift``. In mode ``func`` any period from 1.111 ns to 10 ns may be used.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``track_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``track_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat offered
   * - ``track_data``
     - in
     - 96
     - ``clk``
     - slot 0 track in [47:0], slot 1 track in [95:48]
   * - ``track_start``
     - in
     - 1
     - ``clk``
     - first beat of an event
   * - ``track_end``
     - in
     - 1
     - ``clk``
     - last beat of an event
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - a result word is offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - the formatter takes the word offered
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - result word, defined while ``result_valid`` is 1
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 10 ns. It may be stopped once the register domain has left reset, while no access is in progress, and the core runs on without it.
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register domain reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access complete
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, defined while ``cfg_ack`` is 1, and 0 after a write
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in scan test, where it bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - 0 in mode ``func``, 1 during scan shift
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``cfg_clk``
     - input of chain n at bit n, chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``cfg_clk``
     - output of chain n at bit n, 0 until scan insertion

2.2 Port Timing
---------------

The time allowed outside the block at each port is given in the following table. It counts from the mean clock arrival at the port registers. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - Ports
     - Clock
     - Input delay, maximum
     - Output delay, maximum
   * - ``track_*``
     - ``clk``
     - 40% of the period (444 ps)
     - 40% of the period (444 ps)
   * - ``result_*``
     - ``clk``
     - 50% of the period (556 ps)
     - 50% of the period (556 ps)
   * - ``cfg_*``
     - ``cfg_clk``
     - 5 ns
     - 5 ns
   * - other ports
     - their clock
     - 50% of the period
     - 50% of the period

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF. The clock uncertainty is 30 ps for setup and 8 ps for hold.

3 Track Input
=============

3.1 Handshake
-------------

A beat is transferred on a rising ``clk`` edge where ``track_valid`` and ``track_ready`` are both 1. ``track_data``, ``track_start`` and ``track_end`` are read only on that edge. The sorter may hold a beat with ``track_valid`` at 1 for any number of cycles while ``track_ready`` is 0, and the block does not require the beat to stay offered. ``track_ready`` is a flip-flop output. The beats enter a two-entry buffer, which lets ready fall one cycle late without loss.

``track_ready`` is 0 while the core is in reset, while a beat's stored edges take extra cycles (the specification, section 5.4), and while the next event waits for a free track buffer side (the specification, section 11).

3.2 Track Word
--------------

A beat carries two 48-bit track words. Slot 0 (``track_data[47:0]``) holds the earlier track and slot 1 (``track_data[95:48]``) the later one. The fields of a track word are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Format
   * - 47:36
     - z0
     - signed, 12 bits
   * - 35:26
     - time
     - signed, 10 bits
   * - 25:20
     - z0 uncertainty
     - unsigned, 6 bits
   * - 19:12
     - weight
     - unsigned, 8 bits
   * - 11:0
     - index and quality
     - 12 bits, not interpreted

3.3 Events and Framing
----------------------

An event runs from a beat with ``track_start`` at 1 to a beat with ``track_end`` at 1, and one beat may carry both. Slot 1 is empty when its word equals the slot 0 word of the same beat, which is legal only on the ``track_end`` beat. A single beat with both flags and a z0 that falls from slot 0 to slot 1 is an empty event and gets a header only. Tracks beyond ``LABEL_DEPTH`` are dropped and set the track-overflow flag. The framing errors F1 to F3 and their outcomes are defined in the specification, section 4.3. Each event, including one ended by F1 and an empty event, produces one header. A beat dropped by F2 forms no event.

4 Results
=========

4.1 Handshake
-------------

A word is transferred on a rising ``clk`` edge where ``result_valid`` and ``result_ready`` are both 1. While ``result_valid`` is 1 and ``result_ready`` is 0, ``result_valid`` and ``result_data`` hold their values. Back-pressure may last any number of cycles and loses no word. While it lasts, the stages behind the port stop in turn, and ``track_ready`` falls once the load stage cannot continue.

4.2 Stream
----------

Each event sends, in event order, one header, then one vertex record for each vertex v = 0 to vertex_count - 1, then ceil(track_count / 8) association words. An empty event sends its header only. Bits [63:62] give the type of each word, as listed in the following table. Type 00 is not sent.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - [63:62]
     - Word
   * - 01
     - header
   * - 10
     - vertex record
   * - 11
     - association word

Header words and vertex records can follow one per cycle. Association words follow at most one in four cycles.

4.3 Header
----------

The fields of the header are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Bits
     - Field
     - Width
     - Meaning
   * - 63:62
     - type
     - 2
     - 01
   * - 61:53
     - track_count
     - 9
     - tracks stored, at most ``LABEL_DEPTH``
   * - 52:41
     - edges_found
     - 12
     - edges found among the stored tracks, at most 3,960
   * - 40:31
     - edges_stored
     - 10
     - the smaller of edges_found and 768
   * - 30:24
     - vertex_count
     - 7
     - vertices, 0 to 64
   * - 23:22
     - sweeps
     - 2
     - sweeps run, 0 to 3
   * - 21
     - edge_overflow
     - 1
     - more than 768 edges were found
   * - 20
     - vertex_overflow
     - 1
     - more than 64 roots had members
   * - 19
     - non_converged
     - 1
     - the third sweep ran and changed a label
   * - 18
     - framing
     - 1
     - a framing error was charged to this event
   * - 17
     - track_overflow
     - 1
     - the event had more than ``LABEL_DEPTH`` tracks
   * - 16
     - reserved
     - 1
     - 0
   * - 15:0
     - event_number
     - 16
     - events started since the core reset, modulo 65,536, the first being 0

4.4 Vertex Record
-----------------

The fields of a vertex record are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Bits
     - Field
     - Width
     - Meaning
   * - 63:62
     - type
     - 2
     - 10
   * - 61:56
     - vertex
     - 6
     - vertex number
   * - 55
     - zero_weight
     - 1
     - the sum of weights is 0, and z and t are reported as 0
   * - 54:46
     - ntracks
     - 9
     - tracks in the vertex
   * - 45:30
     - sum_w
     - 16
     - sum of the weights
   * - 29:18
     - z
     - 12
     - weighted mean z0, signed, rounded to nearest with ties away from zero
   * - 17:8
     - t
     - 10
     - weighted mean time, signed, rounded in the same way
   * - 7:0
     - reserved
     - 8
     - 0

4.5 Association Word
--------------------

Association word w covers tracks 8w to 8w+7. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Bits
     - Field
     - Width
     - Meaning
   * - 63:62
     - type
     - 2
     - 11
   * - 61:57
     - word
     - 5
     - w
   * - 56
     - reserved
     - 1
     - 0
   * - 55:0
     - codes
     - 56
     - track 8w+k at bits [7k+6:7k], k = 0 to 7

The codes are given in the following table. Codes 7'h40 to 7'h7D are not sent.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Meaning
   * - 0 to 63
     - the track belongs to the vertex of that number
   * - 7'h7E
     - padding, for a position at or beyond track_count in the last association word of an event
   * - 7'h7F
     - the track belongs to no vertex (the specification, section 7)

When track_count is not a multiple of 8, the padding code marks the end of the event in its last association word. Otherwise the end follows from the header's track_count. Releases up to 1.4 sent 7'h7F at positions at or beyond track_count as well (the specification, section 21).

5 Register Port
===============

5.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The user sets ``cfg_addr``, ``cfg_write`` and ``cfg_wdata``, raises ``cfg_req``, and holds all four until ``cfg_ack`` is 1. The block then raises ``cfg_ack`` with ``cfg_rdata`` valid and holds both while ``cfg_req`` is 1. The user drops ``cfg_req``, and the block drops ``cfg_ack`` no later than the second edge after the first one at which ``cfg_req`` is sampled at 0. The next request may start once ``cfg_ack`` is 0. A request raised while ``cfg_ack`` is still 1 breaks the protocol and has no defined outcome.

The request crosses into the core, where the registers are held, and the response crosses back, each through a two-flop synchroniser. The time from ``cfg_req`` to ``cfg_ack`` is therefore a few ``cfg_clk`` cycles and is not fixed, and a user must wait for ``cfg_ack`` rather than count cycles. Outside resets it is at most 6 ``cfg_clk`` periods plus 6 ``clk`` periods. A core reset lengthens it (section 6). The following table shows one read, by ``cfg_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 10 16 30

   * - Edge
     - ``cfg_req``
     - ``cfg_addr``, ``cfg_write``, ``cfg_wdata``
     - ``cfg_ack``
     - ``cfg_rdata``
     - Phase
   * - t0
     - 0
     - not read
     - 0
     - not defined
     - idle
   * - t1
     - 1
     - set and held
     - 0
     - not defined
     - the user raises the request
   * - t1+1 to ta-1
     - 1
     - held
     - 0
     - not defined
     - the request crosses to the core and the response returns
   * - ta
     - 1
     - held
     - 1
     - read data
     - the block acknowledges
   * - ta+1 to tr-1
     - 1
     - not read
     - 1
     - read data
     - the user sees ``cfg_ack``
   * - tr
     - 0
     - not read
     - 1
     - read data
     - the user drops the request
   * - by the second edge after ``cfg_req`` is first sampled at 0
     - 0
     - not read
     - 0
     - not defined
     - the block drops ``cfg_ack``, and the port is idle

A write has the same phases, with ``cfg_rdata`` at 0 while ``cfg_ack`` is 1.

5.2 Register Map
----------------

The registers are listed in the following table. Addresses are byte addresses. Any other address, an unaligned one included, reads 0, ignores writes and is acknowledged. Unused bits read 0, and writes to read-only registers are ignored. A core reset returns every register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 12 38

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x5654_4701
     - block identifier
   * - 0x0004
     - ``Z_TOLERANCE``
     - RW
     - 7:0
     - 3
     - z0 tolerance added to the two uncertainties
   * - 0x0008
     - ``T_WINDOW``
     - RW
     - 10:0
     - 16
     - largest time difference of an edge
   * - 0x000C
     - ``STATUS``
     - RO
     - 2:0
     - 0
     - bit 0 load busy, bit 1 group busy, bit 2 emit busy
   * - 0x0010
     - ``EVENT_COUNT``
     - RO
     - 31:0
     - 0
     - headers sent, modulo 2^32
   * - 0x0014
     - ``FRAMING_COUNT``
     - RO
     - 15:0
     - 0
     - framing errors, saturating at 0xFFFF
   * - 0x0018
     - ``NONCONVERGED_COUNT``
     - RO
     - 15:0
     - 0
     - events with non_converged set, saturating
   * - 0x001C
     - ``OVERFLOW_COUNT``
     - RO
     - 15:0
     - 0
     - events with an edge, vertex or track overflow, one count per event, saturating
   * - 0x0020
     - ``SCRATCH``
     - RW
     - 31:0
     - 0
     - no function

``Z_TOLERANCE`` and ``T_WINDOW`` are copied at the start of each event, and a write therefore changes the events that start after it (section 7). Bit 0 of ``STATUS`` is 1 from an event's ``track_start`` beat until S1 hands the event on, bit 1 from then until S2 hands it on, and bit 2 from then until its last result word has been transferred, so ``STATUS`` reads 0 only when no event is inside the block. A count may change before the header of its event has been sent. When ``STATUS`` reads 0, the counts cover all beats and events received since the core reset.

6 Resets
========

6.1 Effects
-----------

Each reset is asynchronous at its pin and active low. Inside the block each is synchronised, and the core's is delayed by ``CORE_RESET_DELAY`` (48 ``clk`` cycles), as described in the specification, section 14. No port accepts a transfer while the logic behind it is in reset. The effect of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Track input and results
     - Register port
     - Registers and events
   * - ``rst_n`` alone
     - ``track_ready`` and ``result_valid`` fall one cycle before the core enters reset. Events open or in flight are discarded, and no further word of them is sent.
     - The register domain sees the core reset before the core acts on it. From then on it acknowledges no new access until the core has left reset.
     - Every register returns to its reset value, and event numbers start again at 0. A framing flag held for the next event is cleared.
   * - ``cfg_rst_n`` alone
     - No effect.
     - ``cfg_ack`` falls one cycle before the rest of the domain. The handshake returns to idle and a pending request is withdrawn.
     - Unchanged, except for a write still unacknowledged at the reset, which takes effect completely or not at all. The user reads the register back to know which.
   * - Both
     - As for ``rst_n``.
     - As for ``cfg_rst_n``.
     - Every register holds its reset value.

6.2 Minimum Lengths
-------------------

The minimum length of each reset is given in the following table. Each reset must be sampled at two ``cfg_clk`` edges. For ``cfg_rst_n`` this clears the port handshake register and then the rest of the domain, and for ``rst_n`` it makes sure that the register domain sees the core reset. The derivation is in the specification, section 14.2.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Minimum
     - What it must reach
   * - ``rst_n`` alone
     - 30 ns (3 ``cfg_clk`` periods)
     - the core synchroniser, and the register domain, which must see a core reset (DR-14)
   * - ``cfg_rst_n`` alone
     - 30 ns (3 ``cfg_clk`` periods)
     - the register domain synchroniser and the port handshake
   * - Both together
     - 30 ns each, overlapping
     - the union of the two

6.3 Reset During a Beat or a Result Word
----------------------------------------

The core reset acts 48 ``clk`` cycles after the synchronised ``rst_n`` falls, about 54 ns after the pin, and ends 48 cycles after the synchronised ``rst_n`` rises. With a short pulse the core therefore enters reset after the pin has already been released. ``track_ready`` falls one cycle before the rest of the core enters reset. A beat transferred on or before the edge where ``track_ready`` falls is taken by logic that is not yet in reset, and it is discarded with its event, even if it was offered after ``rst_n`` rose. No beat is transferred while ``track_ready`` is 0. A beat that continues an event cut by the reset arrives with no event open, and it is dropped as a framing error F2. The sorter should start a new event once ``track_ready`` has fallen and risen again after the reset.

Counted from the first ``clk`` edge at which ``rst_n`` is sampled low, ``track_ready`` and ``result_valid`` are 0 after the 49th edge and the rest of the core is cleared at the 50th. Counted from the first edge at which it is sampled high, ``track_ready`` can be 1 again after the 50th edge. With ``test_mode`` at 1 both counts are two edges smaller.

``result_valid`` falls in the same way. A word transferred on or before that edge counts as sent. The first word after the reset is the header of event 0. An event cut off by the reset is recognised by the header that follows its last word.

``cfg_rst_n`` alone has no effect on beats or result words.

6.4 Reset During a Register Transfer
------------------------------------

The outcome of a reset during each phase of a register transfer is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Phase when the reset reaches the register domain
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
     - Both
   * - ``cfg_req`` at 1, ``cfg_ack`` still 0
     - The access waits with ``cfg_ack`` at 0. It is made after the core reset, against the reset values, and then acknowledged. A write is therefore in force after the reset.
     - The request is withdrawn and gets no ``cfg_ack``. A write takes effect completely or not at all.
     - The request is withdrawn. Every register holds its reset value.
   * - ``cfg_req`` and ``cfg_ack`` at 1
     - The access is complete. ``cfg_ack`` stays 1 until ``cfg_req`` falls. A write is cleared by the core reset.
     - The access is complete. ``cfg_ack`` falls with the reset, and a write stays in force.
     - The access is complete, and a write is cleared.
   * - ``cfg_req`` at 0, ``cfg_ack`` still 1
     - ``cfg_ack`` falls as usual.
     - ``cfg_ack`` falls with the reset.
     - ``cfg_ack`` falls with the reset.

When ``rst_n`` is asserted, a write acknowledged before the register domain sees the core reset is cleared by it. A request that is still 1 when ``cfg_rst_n`` is released is taken as a new request.

6.5 First Access After a Reset
------------------------------

A register access may start in the first ``cfg_clk`` cycle after either reset is released. It is held pending until the block can serve it. ``cfg_ack`` may then come later than usual, and the access is not lost. After ``cfg_rst_n`` the port serves it once the core's response level is low. After ``rst_n`` it is served once the core has left reset. A beat offered in the first cycle after ``rst_n`` is released may still be taken by the core before its reset acts, and is then discarded, as in section 6.3.

7 Requests That Meet
====================

The cases in which two requests can meet on one address or resource are listed in the following table, each with its outcome or a statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A write of ``Z_TOLERANCE`` or ``T_WINDOW`` and the ``track_start`` beat of an event
     - When ``cfg_ack`` of the write rises before the beat is transferred, the event uses the new value. When ``cfg_req`` rises after the beat, the next event is the first to use it. Between these, within one synchroniser round trip, the order is free and either outcome is correct (DR-3).
   * - A register read and a change of the register in the same core cycle
     - The order is free. The read returns the value before or after the change.
   * - Two lanes writing one label entry in one cycle
     - The smaller label wins.
   * - An edge reading an entry that another edge of the same read cycle writes
     - The edge sees the label from before that write (the specification, section 6.1).
   * - Consecutive accumulator updates of one vertex
     - The later update takes the earlier result by forwarding, and both are counted.
   * - A read and a write of one address of a two-port memory in one cycle
     - Never requested. In the accumulators the read is not made and the forwarded value is used instead. Each wrapper asserts the rule in simulation.
   * - S1 of an event and S3 of the event two before it, on one track buffer side
     - S1 waits with ``track_ready`` at 0 until S3 releases the side.
   * - S2 of an event and S3 of the previous event, on the accumulators
     - S2 waits at the start of association until S3 releases them after its last divider read (DR-2).
   * - S1 writing the edge banks while S2 reads them
     - They use different halves and never meet.
   * - Several stored edges of one beat in one bank
     - They are written on consecutive cycles, with ``track_ready`` at 0 for the extra cycles.
   * - Result back-pressure
     - The word is held and nothing is lost. The stages behind stop in turn.
   * - A ``track_start`` beat while an event is open
     - Framing error F1, as the specification, section 4.3, defines.
   * - A reset during a beat or a result word
     - As in section 6.3.
   * - A reset during a register transfer
     - As in section 6.4.
   * - Both resets at once
     - The union of their effects, as in section 6.1.
